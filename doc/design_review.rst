Design review
=============

The plan was reviewed twice before design work, by reviewers who had only the
requirements and the plan. Each finding below was worked through a concrete
case, and the specification carries its fix. The last column names the
testbench run (``+test=NAME`` of the chip-level testbench) or flow run that
covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With L5 faded and L1 strongest, the L1 code word scaled by 115/154
       gives 0.76 Mchip/s against L5I's 10.23 Mchip/s, so the replica leaves
       the early-late range in two samples.
     - serious
     - Only the carrier word takes the carrier ratio. The faded band's code
       word follows its aided carrier Doppler scaled by chip rate over carrier
       frequency, with its DLL held.
     - ``fade``, ``aiding``
   * - R2
     - L1 faded with L5 strongest needs 154/115 = 1.339. A table of three
       directions applies 115/154 and leaves the L1 NCO 1.78 kHz off at
       3 kHz Doppler.
     - serious
     - A six-entry ratio table indexed by faded and source band, in a format
       that holds values up to 1.34.
     - ``aiding``
   * - R3
     - Each carrier word is IF plus Doppler. Scaling the whole word puts the
       aided L2 word 903 kHz off with L1 and L2 at a 4.092 MHz IF.
     - serious
     - One IF word per band. The aided word is IF(faded) + ratio x
       (word(source) - IF(source)).
     - ``aiding``, ``tracking``
   * - R4
     - The faded band's own service overwrote the aided carrier word with its
       noise-driven PLL word for the rest of the millisecond; served first, the
       aided word landed after 34 cycles.
     - serious
     - A faded band writes no NCO word while another band of its channel index
       holds lock, its PLL is seeded from the aided word, and its dump waits
       behind pending dumps of the same channel index.
     - ``fade`` (figure ``fade_switch_cycles``)
   * - R5
     - The host may raise ``spi_cs_n`` 5 ns after the last SCK rise, and the
       frame reset cleared the last word before the core took it.
     - serious
     - A hold register loaded when the request toggles, reset only by
       ``rst_n``, which the core reads.
     - ``registers``
   * - R6
     - An SCK-clocked reset synchronizer lost command bits 15 and 14 of the
       first frame, and a chip reset in mid-frame decoded the rest of the frame
       as a new command.
     - serious
     - The frame logic is held while ``spi_cs_n`` is high or the chip is in
       reset, stays held after a chip reset until ``spi_cs_n`` has been high
       once, and is released by the ``spi_cs_n`` falling edge.
     - ``registers``, ``resets``
   * - R7
     - A channel moved to a new PRN at another Doppler read the old
       satellite's loop state at its first dump. A mid-window reset mixed old
       sums into the next S4.
     - serious
     - A per-channel first-dump flag makes the loop engine write its state from
       the set-up words. The index engine writes the first sample of each
       window, and reset sets its window-start flag.
     - ``tracking``, ``index``
   * - R8
     - SPI bursts of the host buffers across a BIST run returned March data,
       and a read next to an ``A_BIST_EN`` edge broke the macro's access rule.
     - serious
     - BIST starts only in receiver reset, with one idle cycle before and
       after each ``A_BIST_EN`` edge. Host-buffer reads during the run return
       a fixed word ahead of the launch registers and set a status bit.
     - ``mbist``, and an assertion in each SRAM wrapper
   * - R9
     - With all 21 channels started together, the last dump is served about
       357 cycles after the first, so a dump window under about 50 samples
       overruns every window.
     - minor
     - The test window register clamps its dump, record and window settings
       above the service time of every channel.
     - ``workload``
   * - R10
     - 10,000 scan flip-flops alone take 0.635 mm2, so a 1,550 um core would
       start at 58.6%.
     - serious
     - Utilization counts the first placed netlist with its scan flip-flops,
       and the core is sized from the first synthesis.
     - synthesis and placement run records, floorplan check
   * - R11
     - At 7 channels one engine's bank and read multiplexer fill 73% of a
       column in the north half before its datapath and repair buffers.
     - serious
     - The engine columns run down to about 40% of the core height, and global
       placement keeps each column below 65% density.
     - placement run records (column density)
   * - R12
     - The middle of the south edge is always covered by ``u_loop_state``,
       whose Metal1 to Metal4 are obstructed.
     - serious
     - ``clk_core`` and ``rst_n`` pins and the clock root sit in a gap of at
       least 80 um between ``u_loop_state`` and ``u_host_buffer0``.
     - floorplan check (pins on macro spans)
   * - R13
     - With balanced clocks about 350 SRAM input pins miss hold by about
       0.5 ns, and no cell may be added to those nets.
     - serious
     - The SRAM clock pins are clocked about 0.7 ns ahead of the registers.
     - runs route-2 and signoff-core-2 (worst SRAM input hold +0.098 ns at fast, no cell on those nets)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - When no band of a satellite is locked, nothing steered its carriers and
       the PLL was seeded from an aided word hours old, so the satellite was
       lost when the fade cleared.
     - serious
     - A band's own PLL and DLL are suspended only while another band of its
       channel index holds lock, and are seeded from the carrier word in use.
     - ``fade`` (all bands faded)
   * - S2
     - The host could not start a channel at a known code phase. An enable
       time uncertain by 1 us starts the L5 code up to 10 chips off.
     - serious
     - A sample counter common to all bands, latched at PPS, and a timed start
       at a programmed sample count.
     - ``tracking`` (timed start)
   * - S3
     - A channel reassigned mid-window added the new satellite's samples to the
       old one's sums, and reported S4 of 0.57 for a quiet satellite.
     - serious
     - Channel enable sets the channel's window-start flag, and each result
       reports its record count.
     - ``index``
   * - S4
     - Clearing ``CTRL.RX_RESET`` during a BIST run let the loop engine write
       initial state through the functional port while BIST owned the macro.
     - serious
     - A BIST run holds the receiver reset until two cycles after
       ``A_BIST_EN`` falls.
     - ``mbist``
   * - S5
     - During a long receiver reset the FIFOs filled with old samples, which
       were replayed after the release.
     - serious
     - The receiver reset asserts the sample reset, and the FIFO write side is
       released only after the engines are ready.
     - ``resets``

Review of the clock change
--------------------------

The layout delays the SRAM launch registers by 0.24 ns on their own leaf nets
(see Clock tree in the specification). That change was reviewed once, by a
reviewer who had only the requirements, the plan and the specification's
clock sections, and who worked the cases by hand from their figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With the lead at its floor of 0.8 ns, the SRAM clock leads the capture
       registers by only 0.56 ns, so the 512x32 read path has
       1.19 + 0.56 = 1.75 ns, not the 1.9 ns that the specification gave.
     - minor
     - The specification gives the budget as 1.19 ns plus the lead over the
       capture registers.
     - run signoff-core-2 (setup +0.759 ns at slow, every mode)
   * - C2
     - The lead rule names only the functional launch registers. If the
       collar's registers that drive ``A_BIST_*`` see a 0.24 ns larger lead,
       their macro input hold could miss by 0.09 ns in ``bist``.
     - minor
     - None in the tree. The ``A_BIST_*`` nets may carry hold buffers, and the
       flow repairs hold in every mode.
     - run signoff-core-2 (hold +0.076 ns at fast in ``bist``)
   * - C3
     - The SRAM clock may lead the capture register by up to 1.26 ns at slow,
       which DOUT's shortest delay must cover for the capture register's
       hold, with no cell allowed on DOUT.
     - open in the review, for want of the macro's figures
     - Sign-off times that hold at both corners.
     - run signoff-core-2 (every hold item passes)
   * - C4
     - The flow holds the 0.15 ns input hold margin at the slow corner only.
     - open in the review, for want of the macro's fast figures
     - Sign-off times the macro's input hold at fast as well.
     - run signoff-core-2 (worst SRAM input hold +0.098 ns at fast)

Review of the release 1.1 change
--------------------------------

Release 1.1 is an engineering change on the routed core of release 1.0 (see
the release list). Its plan was reviewed once, with the requirements and the
plan's section on the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - In shift with ``rst_n`` high, the frame-arming register is a scan
       flip-flop. If it still drove the frame reset, a 0 shifted into it
       would clear the frame logic's flip-flops mid-load. Shift was covered
       in release 1.0, capture was not.
     - serious
     - In test mode every clock pin is reached from ``clk_core`` and every
       asynchronous reset pin from ``rst_n`` alone. ``capture`` is timed with
       recovery and removal.
     - own check ``test-mode-check`` on both routed netlists, with its bad
       input; run capture-1 (release 1.0) and the ``capture`` mode of the
       release 1.1 sign-off runs
   * - E2
     - A capture hold miss, a toggling ``scan_out`` or the power-up fault
       would pass a run that has only the modes and bench of release 1.0.
     - serious
     - The release 1.1 configurations add ``capture``, and the bench patch
       adds the random starts and the ``scan_out`` assertion, which the bench
       and gate-level checks judge.
     - the release 1.1 sign-off runs; run power-up-1 (the assertion failing
       on the routed core of release 1.0); own step ``bench-starts``
   * - E3
     - Collar and wrapper registers take pattern bits in shift and capture,
       so an SRAM access can fall beside an ``A_BIST_EN`` edge, and ``DOUT``
       is undefined at the capture edge.
     - minor
     - No gate. Patterns mask the 288 ``DOUT`` capture registers, and a
       receiver start after a scan test follows MBIST or a chip reset.
     - test procedures (Masked bits, After a scan test); run capture-1 (SRAM
       input and output paths in ``capture``)

Review of the six-channel part
------------------------------

Release 1.2 adds ``smr6``, the frozen RTL at six channels with its own
outline and pad ring (see the specification's section on the six-channel
part). Its plan was reviewed once, with the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The outline was locked 1% over the plan's formula side, while the
       four-channel core came out 0.8% over its own formula and the spare
       cells add about 0.4%, so a correct floorplan would have missed the
       goal.
     - serious
     - The 53% counts the first synthesized netlist with scan twins,
       macros and spares, and the goals allow 2% (core 3,990,000 um2, die
       7,605,000 um2). Snapping the side to the common step of sites and
       rows (30.24 um) would still give 4,010,246 um2, so the part snaps
       its width to sites and its height to rows.
     - run smr6-floorplan-1 (1,982 um from 2,081,975 um2 with 7,345 um2 of
       spares; block 3,952,271 um2); the sign-off's outline goal of both
       levels
   * - D2
     - Built from the frozen RTL, the part seemed to drop the power-up fix
       of release 1.1, which in fact lay in the bench.
     - serious
     - The part takes the release 1.1 bench with its power-up sequence, and
       the bench, model and random starts cover channels 4 and 5.
     - run bench6-1 (``registers`` reads all 48 set-up words of every band
       after power-up); own step ``bench-starts-smr6`` (16 random starts,
       its bad input failing at seed 2)
   * - D3
     - An engine grows from about 0.22 to 0.30 mm2 while the core widens
       7%, so the engine columns grow about a quarter taller, and the
       state-read and fade paths grow with them.
     - serious
     - Column size from the six-channel synthesis: the columns reach down
       to half the core's height. The state-read and fade paths are listed
       at the first placement.
     - run smr6-floorplan-1 (state read +5.50 ns, fade +5.63 ns, columns
       at 52.8, 57.9 and 51.5%)
   * - D4
     - A spare flip-flop with a tied clock fails the test-mode check, and
       every spare flip-flop breaks the rule that each flip-flop is on a
       chain.
     - serious
     - Spare flip-flops hang on the ungated ``clk_core`` net, which the tree
       takes to a leaf, and the core reset. They are the named exception
       to the chain rule.
     - own checks ``test-mode-check``, ``scan-balance`` (8 spares named)
       and the floorplan check on the routed six-channel core
   * - D5
     - The dump service margin against the test window's floor was taken
       from the fade latency; at about 24 cycles a dump, 18 dumps take 60
       of the 64 samples.
     - minor
     - No margin is quoted in the plan. The service is measured at six
       channels.
     - bench run ``service`` (18 channels started together at the floor,
       no overrun, served within 333 cycles against 384)

Review of the release 1.3 change
--------------------------------

Release 1.3 gives the six-channel part its own ``ID`` and the sample-drop
interrupt, made in metal alone with the spare cells of release 1.2 (see the
specification's section on release 1.3). Its plan was reviewed once, with
the requirements and the plan's section on the change. Several rows are
covered by the sign-off of ``smr6_core-eco1`` and ``smr6_chip-eco1`` and the
own checks on the changed layouts, which the release run signoff-release-5
made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - As first planned, ``IRQ_STATUS`` bit 5 was the level of the overflow
       bits, and writing 1 to it did nothing. A driver that writes all ones
       to ``IRQ_ENABLE`` and writes the status that it read back saw ``irq``
       stay high. A level-sensitive host then re-entered its handler without
       end, and an edge-sensitive one saw no edge for a later
       ``BUFFER_SWAP`` and lost records. Only a sample reset or masking the
       bit got the host out.
     - serious
     - Writing 1 to bit 5 acknowledges it. A second state bit holds the
       acknowledge while the overflow bits stay set (``ack <= drop & (ack |
       clear5)``, bit 5 = ``drop & ~ack``), in the spare flip-flop of
       ``u_spi_slave``.
     - bench run ``drops`` (run bench13-1: ``irq`` rose at the third
       ``clk_core`` edge after every drop and fell at the fifth after the
       last SCK rise of the acknowledge, and a buffer swap 460 samples
       after the acknowledge raised ``irq`` with ``IRQ_STATUS`` reading
       0x00000001); own step
       ``bench-starts-smr6-eco1`` (``drops +quick`` at seeds 1 to 8). On the
       routed netlist, the sign-off's gate-level check (24 of 24) and the
       flat simulation's ``drops`` run on the routed chip passed in
       signoff-release-5
   * - C2
     - Renaming the spare flip-flop to the RTL register's name makes the
       [frozen] placement check see one cell removed and one added against
       goals of 0, changes the clock tree's sink list, and makes the chain
       check report a flip-flop off the chains that is not named as a
       spare, which is that check's own bad input.
     - serious
     - The spares keep their instance names, and the specification maps
       each spare to its register. The sign-off's equivalence check matches
       the two spare flip-flops to the renamed registers. The sign-off's
       ``equiv`` passed with the two spare flip-flops matched.
     - the [frozen] check and goals of ``smr6_core-eco1`` and the own check
       ``scan-balance`` (spares named by ``spare_*``) on the changed DEF,
       both passing in signoff-release-5 (no cell added, removed, moved or
       resized; 57 nets rerouted)
   * - C3
     - A drop one or two core cycles before a host-written receiver or
       sample reset takes effect gives an ``irq`` pulse of 8.5 to 17 ns,
       after which ``IRQ_STATUS`` reads 0. The bench found the same for
       any drop during the frame that writes the reset, with a longer
       pulse.
     - minor
     - None in metal, because a latched event would need a third flip-flop
       out of reach. The interface states the pulse and tells you to treat
       an interrupt whose ``IRQ_STATUS`` reads 0 as served.
     - bench run ``drops`` (run bench13-1: a drop in each core cycle around
       each reset write gave pulses of 1 to 4 core cycles for the four
       cycles before the reset takes effect and 10 cycles (85.10 ns) for a
       drop one SCK period before the write ends, with ``IRQ_STATUS`` and
       ``STATUS.FIFO_OVERFLOW`` reading 0 after each, and no pulse after it)
   * - C4
     - With no decode net reused, the change needed about 35 two-input
       gates against 30 usable gates in the three clusters of ``u_regs``.
     - minor
     - The clusters and the spare flip-flop of ``u_spi_slave`` are in reach
       too, existing decode nets of the register block are reused, and the
       change script prints the spares that it takes from each cluster.
     - run eco13-1 (28 spare gates and 2 spare flip-flops: 15 gates from
       the clusters of ``u_regs``, 13 from those of ``u_spi_slave``, and 62
       gates left in the five clusters)
   * - C5
     - The four-state reset check typed in 0x534D5201, and the main bench
       compared ``ID`` with the package constant, so a wrong constant in
       the patch would pass.
     - minor
     - Both take 0x534D5262, typed in from the interface.
     - own check ``reset-x-smr6-eco1`` (run bench13-1: ``ID`` read as
       534d5262, and ``RESET-X FAIL ID`` on the RTL of release 1.2); bench
       run ``registers`` at both levels on the RTL and on the flat
       synthesized netlist (run bench13-1). On the routed chip the
       flat simulation's ``registers`` run and the four-state reset check
       passed in signoff-release-5
   * - C6
     - One ``smp_clk`` feeds all three FIFOs, so they overflow in the same
       cycle, and a fault that takes one band's bit alone passes the
       chip-level testbench.
     - minor
     - The register block's unit bench drives the bands one at a time.
     - own check ``unit-regs-smr6-eco1`` (run bench13-1: 941 checks at each
       of seeds 1 to 4, failing on copies that take the L1, L2 or L5 bit
       alone). The mutant draw of run bench13-1 hit no changed line, so the
       faults of the changed lines were given by hand there
   * - C7
     - The two spare flip-flops are off the chains and hold whatever shift
       left, and ``u_regs.irq`` and ``u_regs.bus_rdata[5]`` capture values
       that depend on them.
     - minor
     - The test procedures mask those two registers in scan capture.
     - test procedures (six-channel part, Release 1.3). ``capture`` was
       timed at both levels and flat in signoff-release-5 (core setup
       +1.006 ns at slow)
   * - C8
     - With ``base_layers`` alone in the [frozen] table, a change that
       rerouted on TopMetal1 or TopMetal2 would pass, and the count of
       changed masks would rest on words.
     - minor
     - The [frozen] table of ``smr6_core-eco1`` holds TopMetal1, TopMetal2,
       TopVia1 and TopVia2, and that of ``smr6_chip-eco1`` every metal and
       via layer of the top. The change touches Metal1 to Metal5 and Via1
       to Via4, nine masks. Metal4 and Metal5 were not held: the router
       took them for 18 of the 57 nets, among them branches of old nets
       whose wires run there, and holding new wires below them made it
       strip those old wires (run eco13-1).
     - run eco13-1 (the masks counted from the DEFs before and after); the
       [frozen] check of both configurations passed in signoff-release-5

Review of the fast grade
------------------------

Release 1.4 is the fast grade of the six-channel part, specified at
130.944 MHz (see the specification's section on the fast grade). Its plan
was reviewed once, with the requirements and the plan's section on the
grade.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The plan ran release 1.3's twelve bench runs at 7.636 ns and again
       at 8.51 ns. 1.3's twelve took 32.8 s alone and 38.9 s in a loaded
       sign-off run, against the sign-off's guidance of 40 s. Each run lasts
       a fixed simulated time, so at 7.636 ns it has 1.114 times the core
       clock edges, about 36.6 s for the twelve, and a second pass would
       double that. The locked bench cannot be shortened.
     - serious
     - The configurations run the twelve runs once, at 7.636 ns, and the
       plan claims no second pass. The two runs with slow stretches return
       to 8.51 ns after them, as the verification document's section on the
       fast grade states.
     - run bench14-1 (41.8 s and 38.5 s for the chip's twelve runs in
       loaded sign-off runs, 34.7 s for the core's, 32.5 s in the rerun
       after its fixes); the twelve runs in signoff-smr6f-1 (27.9 s at
       the chip, 31.0 s at the core) and in release run signoff-release-6
       (24.2 s at the chip, 24.9 s at the core)
   * - F2
     - ``CYCLES_PER_SECOND`` was 117,500,000, so at 130.944 MHz the no-PPS
       window would end after 53.8 s (about 2,692 of 3,000 records) and
       PPS would be declared lost after 1.8 s. No bench run sees it, since
       the unit bench sets its own figure and the chip bench ends its
       windows in the test-window mode or by ``pps``.
     - serious
     - The grade's RTL patch sets 130,944,000, which gives 7,856,640,000
       cycles a window in the 33-bit timer and 261,888,000 cycles of
       time-out in the 28-bit timer. The interface gives both in cycles and
       seconds for each grade and on a slower clock, and the grade is
       specified at 130.944 MHz.
     - own check ``index-timer-smr6f`` (run bench14-1: the elaborated
       figures and both timer widths, in the elaborated core and in the
       synthesized netlist; it fails on 1.3's sources, on a window timer one
       bit short and on a netlist with 32 timer bits); the interface's table
       of index window timers. A wrong figure passes all twelve bench runs
       (run bench14-1)
   * - F3
     - Both grades fit one board. A die of release 1.3 on a 130.944 MHz
       board would read the same ``ID`` as a fast die, start, and then miss
       timing when hot (1.3's worst path by about 0.61 ns at 7.636 ns),
       with the short window of F2 as well.
     - serious
     - The fast grade reads 0x534D5263 (revision 3). Its bench patch
       renames the chip and sets the expected ``ID``, typed in from the
       interface, in the chip bench, the register block's unit bench and
       the four-state reset check.
     - bench run ``registers`` at both levels (run bench14-1; 1.3's RTL
       under the grade's names fails it at seed 1 on ``ID`` alone); own
       check ``reset-x-smr6f`` (``ID read as 534d5263``, and ``RESET-X FAIL
       ID`` on 1.3's RTL); own check ``unit-regs-smr6f`` (941 checks at
       each of seeds 1 to 4 in the rerun of bench14-1). On the routed
       core the sign-off's gate-level check passed 24 of 24 in
       signoff-smr6f-1 and in signoff-release-6, ``registers`` among its
       runs on the synthesized and the final netlist, and so did the chip's
       on its pad ring

Review of the release 1.5 engine mends
--------------------------------------

Release 1.5 mends four faults of the loop and index engines in the fast
grade (see the specification's section on the fast grade). The plan, with the
loop and index engine pages as first changed, was reviewed once, by hand and
without the RTL. The loop engine's rules and the pages were then changed as
below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - L1 is the source and L5 holds lock, both dumps on one sample. L1 is
       served first, its block end in cycle 15 makes L5 the source, and L5
       starts at 16 and aids at 34 and 35. ``FADE_SWITCH`` reads 34 with no
       other index pending. Release 1.4 does the same.
     - serious
     - A band aids only if it was the source when its dump rose, so L5
       aids from its next dump, which is served first (18 cycles).
     - the loop engine's unit case for a source change (run
       engine-mends-1)
   * - G2
     - A wrong prediction of the source's rise: the test window switched
       on or off and a ``DUMP_SAMPLES`` write each give two, and a sample
       reset or an ``smp_clk`` stop of more than 8 samples gives one. A
       faded band's dump one cycle ahead of the source's on the same sample
       is then served first, for a fade switch of 33, or 34 for a second
       faded band. The plan listed one wrong prediction and 33.
     - serious
     - Every held dump is also held for the cycle it rises and the 2 after,
       which serves the source first on the same sample. The loop engine's
       limits give the rest: a source dump 3 to 15 cycles behind, once or
       twice per such event, up to 33 and 34 cycles.
     - the loop engine's unit case for a wrong prediction (run
       engine-mends-1); the loop engine's Limits section
   * - G3
     - The index engine's Sums section still set the window-start flag at
       every window end, which would overwrite a pending band-channel's
       sums, and the plan gave no order between a record's read-add-write
       of the sums and the result pass's read of the same band-channel.
     - serious
     - The Sums section gives when the flag is set, and that the pass reads
       only while the sums stage is idle, so a record falls wholly in one
       window. The RTL already did both.
     - the index engine's unit run with records during a pass and the
       bench's record-stream checks (run engine-mends-1)
   * - G4
     - A band-channel enabled again while its result is pending holds its
       first record in the sums stage for up to one result, and the 7
       places behind it fill at one record every 16 cycles.
     - minor
     - none; the index engine's limits give it, since it needs an enable
       during a pass at the test-window floor with many band-channels
     - the index engine's Limits section
   * - G5
     - A held faded band started 16 cycles after its source and read its
       carrier word one cycle before the aided word was in use, so its
       record depended on contention.
     - minor
     - The hold lasts until the source's service reaches cycle 19. A first
       try that ended it at cycle 18 still let the second faded band, whose
       aided word is at the port in cycle 19, read the old word; the model
       of the mended engine found it.
     - the loop engine's unit cases (run engine-mends-1)
   * - G6
     - All records of zero intensity (L2 at a 64-sample dump) give the
       first ratio 16384 and then 0xFFFF, so the first window's S4 reads
       about 0.27 and later ones 0.
     - minor
     - none; the ratio of a zero trend is the specification's 0xFFFF, and
       the index engine's limits give the case
     - the index engine's Limits section
   * - G7
     - Figures left from earlier releases: the fade budget of 17 against
       the schedule's 18 and 19, a service of 17 cycles, twelve channels in
       200 cycles, the test window's 3,676 cycles at 117.5 MHz alone, and
       the fast grade's "no other RTL change".
     - minor
     - each figure given again
     - the pages
   * - G8
     - Release 1.5 reads the same ``ID`` as release 1.4, so a host cannot
       tell a mended die from a 1.4 die.
     - minor
     - none; the change was asked for without a new feature, and the
       release list gives what each release carries
     - the release list

Releases 1.6 to 1.8 replace the prediction of G2 with the correlator's
notice of a coming dump, so the wrong predictions and their limits are gone,
and mend G4 by moving a pending band-channel's sums, so no first record waits
for the pass (see the loop and index engine pages).
