Jamnagar-SMR specification
==========================

Jamnagar-SMR is the baseband die of a triple-frequency GNSS ionospheric
scintillation monitor receiver. It takes 2-bit I and Q samples of the L1 C/A,
L2C (CM) and L5I bands from an off-chip RF front end on one forwarded
16.368 MHz clock, tracks up to ``NUM_CHANNELS`` satellites on each band, and
gives the host the phase index (sigma-phi) and S4 of every 60 s window, 50 Hz
records and a raw 1 kHz capture, over a mode 0 SPI slave. It is built in IHP
SG13G2 with the kit's standard cells, I/O cells and seven single-port SRAMs,
runs its core at 117.5 MHz, and carries memory BIST and four scan chains.

The pins and registers are given in the Jamnagar-SMR interface description.
Each unit's own section is included below.

Levels
------

The die has two levels. The core is implemented as a hardened partition and
placed once inside the pad ring.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - ``smr_chip``
     - top
     - 56 pads, corner and filler cells, bond pads, core ring, top grid, the
       ``u_core`` instance, seal ring and fill
   * - ``smr_core``
     - hardened partition
     - all logic, the seven SRAMs and the block grid

The top holds no standard-cell logic of its own. The partition has the chip's
port names on its pins, plus ``spi_miso_oe`` for the tristate MISO pad.
The 56 pads are bonded in ring order to the pins of a 56-pin QFN, whose pin 1
is the northernmost pad of the west side and whose numbers rise
counter-clockwise seen from above.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source pad
     - period
     - modes
   * - ``clk_core``
     - ``clk_core``, south
     - 8.51 ns (117.5 MHz), 40 ns in ``shift`` and ``capture``
     - ``func``, ``bist``, ``shift``, ``capture``
   * - ``smp_clk``
     - ``smp_clk``, west
     - 61.09 ns (16.368 MHz)
     - ``func``, ``bist``
   * - ``spi_sck``
     - ``spi_sck``, east
     - 50 ns (20 MHz at most)
     - ``func``, ``bist``

The three clocks are mutually asynchronous. Every signal that crosses between
them goes through a two-flop synchronizer, a Gray-coded FIFO pointer or a
toggle handshake, and the data words that such a handshake qualifies are held
stable while they are read.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - what is timed
   * - ``func``
     - 0
     - 0
     - the receiver at speed, with the SRAMs' functional ports
   * - ``bist``
     - 0
     - 0
     - MBIST at speed on ``clk_core``, with the SRAMs' BIST ports
   * - ``shift``
     - 1
     - 1
     - scan shift at 25 MHz on the ``clk_core`` pad
   * - ``capture``
     - 1
     - 0
     - the scan capture cycle at 25 MHz on the ``clk_core`` pad (release 1.1)

In ``shift`` and ``capture`` the sample and SCK domains are switched onto
``clk_core`` by the clock multiplexers of the clock and reset unit, so every
flip-flop shifts and captures on one clock, and the reset synchronizers pass
``rst_n`` straight through.

Data flow
---------

Each band's samples enter an 8-entry asynchronous FIFO. A correlator engine
pops one sample and applies it to each of its channels in the next
``NUM_CHANNELS`` core cycles, one channel a cycle. At 117.5 / 16.368 = 7.18
core cycles a sample, six channels use 6 of them and seven channels 7. Every
channel has its carrier and code NCOs, its band's code generator, and early,
prompt and late complex accumulators, held in a flip-flop state bank. At each
code epoch (1 ms on L1 and L5, 20 ms on L2C) the accumulators are dumped.

The loop engine serves one dump at a time. It writes the prompt I/Q to the
band's correlation history, computes the arctangent phase error and the
early-late code error, runs a third-order PLL and a DLL, and writes the new
carrier and code words back to the engine. It estimates C/N0 from 20-dump
blocks, steps the PLL bandwidth with it, and detects fades per band. While one
band of a satellite is faded and another holds lock, the faded band's carrier
follows the strongest locked band's Doppler scaled by the carrier ratio.

Every 20 ms for each channel the loop engine hands the index engine a phase and
an intensity. The index engine detrends both, keeps the 60 s sums, and at each
window end computes sigma-phi and S4. The host writer packs 50 Hz records, raw
1 kHz captures and the window results into two ping-pong host buffers, which
the host reads over SPI.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
   * - clocks and resets
     - ``smr_clock_reset``
     - all
   * - sample FIFOs
     - ``smr_sample_fifo`` x3
     - ``smp_clk`` to ``clk_core``
   * - correlator engines
     - ``smr_corr_engine`` x3
     - ``clk_core``
   * - loop engine
     - ``smr_loop_engine``
     - ``clk_core``
   * - index engine
     - ``smr_index_engine``
     - ``clk_core``
   * - host writer
     - ``smr_host_writer``
     - ``clk_core``
   * - SPI slave
     - ``smr_spi_slave``
     - ``spi_sck`` and ``clk_core``
   * - registers
     - ``smr_regs``
     - ``clk_core``
   * - MBIST
     - ``smr_mbist`` and ``smr_mbist_collar`` x7
     - ``clk_core``
   * - SRAM wrappers
     - ``smr_sram_512x32``, ``smr_sram_256x64``, ``smr_sram_64x64``
     - ``clk_core``

Memories
--------

Each macro sits in a wrapper whose launch registers drive the macro pins and
whose capture register takes DOUT, with no logic in between. Readers see data
three cycles after the request. ``A_DLY`` is tied to 1 and the bit masks to all
ones. The MBIST collar drives only the ``A_BIST_*`` pins and reads the shared
capture register, so BIST adds nothing to the functional address, data and
enable paths.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - master
     - contents
   * - ``u_history_l1``, ``u_history_l2``, ``u_history_l5``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - loop engine
     - 64 epochs of prompt I/Q for each channel, address {channel, epoch}
   * - ``u_host_buffer0``, ``u_host_buffer1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - host writer first, SPI reads when free
     - 128 records of 4 words
   * - ``u_loop_state``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - loop engine first, index engine when free
     - 12 words for each band and channel (loop 6, detrend 6), 252 at 7 channels
   * - ``u_index_sums``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - index engine
     - 3 words for each band and channel, 63 at 7 channels

The SRAMs are never cleared by a reset. A per-channel first-dump flag makes the
loop engine write, not read, its state at a channel's first dump, and the index
engine likewise initializes its detrend words and writes the first sample of
each window. A BIST run leaves every macro cleared to zero.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - what it clears
   * - chip reset
     - ``rst_n`` low
     - every domain, each released by its own synchronizer
   * - sample reset
     - ``CTRL.SMP_RESET``, or the receiver reset
     - the FIFO write sides and, on the core side, the FIFO read pointers
   * - frame reset
     - ``spi_cs_n`` high
     - the SPI shift logic, not the hold register or the handshake toggles
   * - receiver reset
     - ``CTRL.RX_RESET``, or a BIST run
     - engines, loop and index engines, host writer, and the first-dump and
       window-start flags, but not the registers or the SPI slave

The receiver reset also asserts the sample reset, so the FIFOs take no samples
while the engines are held and the first sample processed after the release
arrived after it. A BIST run holds the receiver reset from its start write
until two cycles after ``A_BIST_EN`` falls, whatever ``CTRL.RX_RESET`` says.
The minimum length of each reset and what every port answers while it is held
are given in the clock and reset section below.

Floorplan
---------

The core is square, at 53% starting utilization counting the cells of the first
placed netlist with their scan flip-flops and the 0.542 mm2 of the seven
macros. The SRAMs stay on the core's edges with their pin edge facing the
logic, in R0 on the north edge and MX on the south edge, and none is turned by
90 degrees.

.. list-table::
   :header-rows: 1

   * - place
     - macros, west to east
     - pins face
   * - north edge
     - ``u_history_l1``, ``u_history_l2``, ``u_history_l5``, 60 um apart
     - south, over their engines
   * - south edge
     - the keep-out, ``u_loop_state``, ``u_host_buffer0``
     - north
   * - east edge, above ``u_host_buffer0``
     - ``u_host_buffer1`` in R0, 100 um above it
     - south, sharing one channel with buffer 0
   * - above ``u_host_buffer1``
     - ``u_index_sums`` in MX, back to back with buffer 1
     - north, over the index engine

The three engines run in columns under their histories from the north strip
down to about 40% of the core height, and global placement keeps each column
below 65% density. The band between them and the south strip holds the FIFOs
at the middle of the west edge, the loop engine above the state SRAM, the MBIST
sequencer in the middle, the index engine above the index sums, and the SPI
slave and registers between the host buffers and the east pads.

The south strip needs 200 + 784.5 + 416.6 um plus three gaps, about 1,500 um,
which sets the smallest core. The gap between ``u_loop_state`` and
``u_host_buffer0`` is at least 80 um wide and holds the partition's
``clk_core`` and ``rst_n`` pins and the clock root buffer, because the middle of
the south edge lies under ``u_loop_state``. No partition pin lies on an edge
span covered by a macro or by the keep-out.

The south-west corner of the core, 200 um square, holds no cells, SRAMs or
signal wires. The partition has a placement blockage and Metal1 to Metal5
routing blockages there, its LEF shows the obstruction, and power straps may
cross it.

Core and die size
~~~~~~~~~~~~~~~~~

The core side follows from the first synthesized netlist. With ``F`` flip-flops
at the scan flip-flop's 63.5 um2 (``sg13g2_sdfrbpq_1``), ``A`` um2 of other
cells and 542,270 um2 of macros, the core side is
``sqrt((63.5 F + A + 542270) / 0.53)``. The die adds on each side about 60 um
of core ring, 180 um of I/O cell, a 70 um bond pad and 70 um to the seal ring,
760 um in all.

The first synthesis at four channels (run synth-1) has 12,943 flip-flops and 1,069,827 um2
of cells without buffers. Counting every flip-flop at its scan twin adds
188,269 um2, so the core's area is (1,258,096 + 542,269) / 0.53 =
3,396,915 um2 and its side 1,844 um. The die side is then 2,604 um. These
sides stand in ``flow/size.tcl``, which the layout reads. The plan's estimate
of 1,630 to 1,700 um assumed 31,000 cells, made of 10,000 to 12,000
flip-flops at seven channels and about 20,000 other cells at about 11 um2.
The netlist has 62,896 cells at four channels, and the placed core starts at
55.7% with the placer's buffers (run place-2). The RTL at its freeze (commit
df51513) synthesizes to 62,916 cells (run gatesim-1) and the seven macros, with the same 12,943
flip-flops.

The table splits a synthesis of the frozen RTL that keeps every unit as a
module (run synth-units-1). No logic is then shared across unit boundaries,
and its total is 2% above the flat netlist's. Areas are those of the cells before the scan swap,
without the macros.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
   * - correlator engines, three
     - 24,606
     - 7,704
     - 540,727
   * - of which the twelve channels' state banks
     - 8,274
     - 6,288
     - 327,258
   * - loop engine
     - 18,212
     - 1,583
     - 233,034
   * - index engine
     - 12,926
     - 1,715
     - 186,098
   * - host writer
     - 2,151
     - 343
     - 33,291
   * - registers
     - 1,908
     - 354
     - 31,262
   * - SPI slave
     - 636
     - 197
     - 13,739
   * - MBIST sequencer
     - 262
     - 65
     - 4,920
   * - MBIST collars, seven
     - 493
     - 105
     - 8,843
   * - SRAM wrappers without their collars, seven
     - 1,875
     - 656
     - 42,685
   * - sample FIFOs, three
     - 749
     - 216
     - 15,224
   * - clocks and resets, and buffers between the units
     - 434
     - 5
     - 3,623
   * - total
     - 64,252
     - 12,943
     - 1,113,447

Both parts of the estimate were low. Each channel holds 505 flip-flops on L1,
514 on L5 and 553 on L2: its four set-up words and code start state (138 to
155), its carrier and code words and phases (128), its accumulators and dump
registers (204 to 228), and its code state and chip count (35 to 42). Each
engine adds 472 for its dump record and the pipeline copies of the channel
words. The plan's 2,900 flip-flops for an engine at seven channels allowed
about 400 a channel, and at seven channels the netlist has 18,012 flip-flops
(run synth-1). The larger error lies in the other cells, about 50,000 instead
of 20,000, at 9.4 um2 each. The loop engine has 18,212 cells but only 1,583
flip-flops. Its multiplier takes 3,530 cells, the arctangent 1,743 and the
divider 810, and the remaining 12,129 hold the filter, C/N0, fade and aiding
logic around them and the per-channel words kept in flip-flops. The index
engine's result pass, which takes the spread, root and quotient of the phase
and the intensity, has 3,734 cells, its divider 837, and its detrending,
sums and queues the remaining 8,355. Each correlator engine also carries
about 5,400 cells outside its channels, in the multiplexers that read one
channel's state every cycle and the shared NCO, code and accumulate datapath.

Port budgets of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets are the chip's pin budgets with the slow and
fast delays of the input and output pads taken off. For example the MISO
limit of 20 ns after the SCK fall at the pins leaves about 14 ns from the
partition's ``spi_sck`` pin to its ``spi_miso`` pin, after about 1.3 ns of
input pad and 4.6 ns of output pad into 10 pF at the slow corner. The
derivation of every budget, and the proof of the two ``spi_sck`` multicycle
pairs from ``spi_cs_n``, is kept in the run record on the port budgets of the
core partition.

Timing exceptions
-----------------

Each exception in the constraints holds for the reason given below. The three
clocks are mutually asynchronous, so the bounds between them rest on the
synchronizers and handshakes of the clock and reset section, and the sign-off
crossing check judges them. The exceptions inside ``spi_sck``, and those
between ``spi_sck`` and ``spi_cs``, rest on the host's frame timing instead.
``spi_cs`` is the ``spi_cs_n`` fall modelled as a clock. The sign-off
configuration declares it related to ``spi_sck``, because the host drops
``spi_cs_n`` a fixed time before the first SCK rise. Each of these has a proof
or a testbench assertion, named in the last column of the table.

The testbench assertions watch only the chip's pins, so they hold on the
gate-level netlists too. They are the following.

* Frame start: at every ``spi_cs_n`` fall, SCK is low and has not moved for
  30 ns, and the first SCK rise comes at least 10 ns later.
* MISO sampling: at every SCK rise from the 25th of a read frame, ``spi_miso``
  is 0 or 1 and has not moved for 5 ns, and it changes only in the 20 ns after
  an SCK fall.

A frame that a chip reset cuts is left out, because the host ignores it to
its end. Note that the testbench's weak pull holds a released MISO at 1, so
MISO sampling cannot tell a released pin from a driven 1, and the enable rests
on ``miso_enable``. The 30 ns follows from the interface. ``spi_cs_n`` stays high for
50 ns between frames and rises at least 5 ns after the last SCK rise (the input
hold), so the last SCK fall comes at most 20 ns after ``spi_cs_n`` rises.

The proofs run on the RTL with SymbiYosys. ``make formal`` passes only when
every proof ends in a proof, so an undecided one fails, and ``make
formal-bad`` shows each proof failing on a copy of the RTL with one line
changed.

.. list-table::
   :header-rows: 1

   * - proof
     - design
     - what it proves
   * - ``miso_quiet``
     - ``smr_spi_frame``
     - ``spi_miso`` keeps its reset value of 0 from the end of the frame reset
       until the SCK fall after the 24th rise, whatever MOSI, the read word and
       the acknowledge do
   * - ``miso_enable``
     - ``smr_core``
     - ``spi_miso_oe`` is the inverse of ``spi_cs_n`` in every mode, reset and
       state
   * - ``frame_hold``
     - ``smr_clock_reset`` and ``smr_spi_frame``, functional mode
     - the frame logic stays held from a chip reset to the next ``spi_cs_n``
       fall, and while it is held no SCK edge changes the hold register or the
       request and late toggles, also at an edge that meets the end of the
       chip reset

.. list-table::
   :header-rows: 1

   * - exception
     - level and modes
     - why it holds
     - proof or assertion
   * - multicycle of 2 (hold 1) from ``spi_cs_n`` to ``spi_miso``, and to
       ``spi_miso_oe`` in the core
     - both, ``func`` and ``bist``
     - The host samples MISO first at the 25th SCK rise of a read frame and
       never after it raises ``spi_cs_n``. The output enable and the frame
       reset of the MISO register therefore have 24 SCK periods, of which the
       exception grants two. MISO stays 0 until the fall after the 24th rise,
       so a late enable or reset changes no bit that the host takes.
     - MISO sampling, ``miso_quiet``, ``miso_enable``
   * - multicycle of 2 (hold 1) from ``spi_cs_n`` to registers on the SCK
       fall (the MISO register, through the frame reset)
     - core, ``func`` and ``bist``
     - SCK is low when ``spi_cs_n`` falls, so the first fall of a frame comes
       after its first rise. The MISO register loads its reset value at every
       fall up to the 24th rise, so even a later release would not show at the
       pin.
     - frame start, ``miso_quiet``
   * - maximum delay of 8.51 ns, without clock latency, from ``spi_cs`` to
       every register and into ``spi_cs``
     - core, ``func`` and ``bist``
     - At the SCK registers the bound is tighter than the 10 ns from the
       ``spi_cs_n`` fall to the first SCK rise. The arming flip-flop meets
       ``clk_core`` and ``smp_clk`` only on its scan chain.
     - frame start
   * - no hold check from ``spi_cs`` to ``spi_sck`` and back
     - core, ``func`` and ``bist``
     - The frame reset is released at the ``spi_cs_n`` fall, when SCK has not
       moved for 30 ns. No SCK register feeds the arming flip-flop except on
       its scan chain, which does not shift in these modes.
     - frame start
   * - no hold check between ``spi_cs`` and ``clk_core`` or ``smp_clk``
     - core, ``func`` and ``bist``
     - asynchronous clocks, which meet only on the scan chain
     - none needed
   * - maximum delay of 8.51 ns, no hold check, between ``smp_clk`` and
       ``clk_core``
     - core, ``func`` and ``bist``
     - asynchronous clocks, with Gray pointers into two-flop synchronizers
       and FIFO words read only behind the synchronized pointer
     - sign-off crossing check
   * - maximum delay of 8.51 ns, no hold check, between ``spi_sck`` and
       ``clk_core``
     - core, ``func`` and ``bist``
     - asynchronous clocks, with toggles into two-flop synchronizers and the
       hold register and read word held while the other side reads them
     - sign-off crossing check, RTL assertions ``request_only_when_answered``
       and ``read_data_held``
   * - maximum delay of 8.51 ns, no hold check, from ``rst_n``, ``pps``,
       ``test_spare`` and ``scan_in``
     - both, ``func`` and ``bist``
     - asynchronous pins into synchronizers, and ``rst_n`` also straight into
       the SCK registers that a frame reset must not clear. ``scan_in`` only
       shifts, which ``shift`` times.
     - sign-off crossing check, ``frame_hold``
   * - maximum delay (8.51 ns in the core, 15.0 ns at the chip), no hold
       check, to ``irq``, ``bist_done``, ``bist_fail`` and ``scan_out``
     - both, ``func`` and ``bist``
     - register outputs that no board clock samples, and ``scan_out`` only
       shifts
     - none needed, no clock captures them
   * - ``clk_core`` arc of the three clock multiplexers disabled
     - core, ``func`` and ``bist``
     - ``test_mode``, held at 0 by case analysis, is the only select
     - none needed
   * - clock to D checks of the scan flip-flops disabled
     - core, ``shift``
     - with ``scan_en`` at 1 every scan flip-flop takes its scan input
     - scan shift check through every chain of the routed core
   * - data arc of the MISO pad disabled
     - chip, ``shift`` and ``capture``, flat timing
     - ``spi_cs_n`` is held high in ``shift`` and ``capture``, and the enable
       is its inverse in every mode
     - ``miso_enable``

Case analysis holds ``test_mode`` and ``scan_en`` at 0 in ``func`` and
``bist``, both at 1 in ``shift``, and ``test_mode`` at 1 with ``scan_en`` at 0
in ``capture``. In ``shift`` and ``capture`` the chip also holds ``smp_clk``
and ``spi_sck`` at 0 and ``spi_cs_n`` at 1. These values set the mode and are
not exceptions.

``capture`` (release 1.1) has no exception of its own. Every
register-to-register path is timed on ``clk_core`` with setup and hold, the
paths that cross between clocks in ``func`` and ``bist`` among them, and so
are the clock gates' enables. ``rst_n`` is timed as a tester input with the
tester's window rather than held high by case analysis, because a constant on
it would leave recovery and removal unchecked at every reset pin. The
test-mode structural check backs the case analysis on ``test_mode``: with
``test_mode`` at 1 it traces every clock pin of the routed core to
``clk_core`` and every asynchronous reset pin to ``rst_n``.

The bound from ``spi_cs`` leaves out both clock latencies. It keeps the 10 ns
before the first SCK rise only while the ``spi_cs_n`` clock path to the arming
flip-flop is at most 1.49 ns later than the SCK tree at the frame registers.
This matters only in the first frame after a chip reset, and it has not been
measured on the layout.

The sign-off configuration of the core takes the crossings of the synchronizer,
qualified and reset kinds on its own check. The one crossing that it takes on
its reason alone, ``rst_n`` straight into the arming flip-flop and the SCK
registers, rests on ``frame_hold``. The chip's crossings into ``u_core`` are
judged inside the core.

Output pads at the board load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The board loads every output pin with 10 pF. The kit's Liberty gives the pad
pins of ``sg13g2_IOPadOut16mA`` (``irq``, ``bist_done``, ``bist_fail``,
``scan_out``) and ``sg13g2_IOPadTriOut16mA`` (``spi_miso``) a maximum
capacitance far below that, and no maximum transition of their own, so the
library's default of 1.2 ns applies. The sign-off configuration of the chip
therefore lists these pad pins as macro pins, which it holds to the range of
their tables instead.

.. list-table::
   :header-rows: 1

   * - cell
     - max_capacitance, slow, typical, fast (pF)
     - max transition (ns)
     - load index (pF)
     - input slew index (ns)
   * - ``sg13g2_IOPadOut16mA``
     - 2.10, 4.21, 6.50
     - 1.2 (library default)
     - 1 to 15
     - 0.02 to 2.5
   * - ``sg13g2_IOPadTriOut16mA``
     - 2.22, 4.21, 6.50
     - 1.2 (library default)
     - 1 to 10
     - 0.02 to 2.5

The 10 pF lies inside both load indexes, at the last point of the tristate
pad's, so the delay and transition into the board are read from
characterized points and not extrapolated. At the slow corner the tables give
a transition of 3.5 to 3.8 ns into 10 pF, above the default limit, which is
not a figure characterized for these pins. The MISO budget counts the pad's
delay into 10 pF from the same tables.

Power
-----

The partition has Metal1 rails, vertical TopMetal1 stripes, which are its
supply pins, and horizontal Metal5 straps over the SRAMs, which cross the
macros' upright Metal4 supply pins. The Metal5 straps stop at the macros,
because over the rows they would run parallel to the rails, join nothing and
block the rails' via stacks. The top adds a TopMetal1 and TopMetal2 core
ring joined to the 12 core supply pads, and horizontal TopMetal2 stripes over the partition. The static
drop is shared out as 1% at the top and 2% in the partition, within the 3% per
rail, because the drops of the two levels add. Signals route on Metal1 to
Metal5 at both levels.

Clock tree
----------

``clk_core`` enters at the middle of the south edge and reaches the partition
in the gap beside ``u_loop_state``. Its tree reaches the flip-flops, the clock
gates and the fourteen SRAM clock pins, within the kit's fanout limit of 8.

The 512x32 macro needs up to 0.93 ns of hold on ``A_ADDR`` and ``A_DIN`` at the
slow corner, more than a launch register's clock-to-output, and no cell may be
added to those nets. The SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``) are
therefore clocked about 0.7 ns ahead of the registers by a shorter branch of
the tree. That meets the input hold, and the read path from DOUT to the capture
register gains the same time. The capture registers stay on the register tree.

The layout reaches that lead from both ends. Each SRAM clock branch starts on
an early tap of the register tree and is driven by its own ``sg13g2_buf_8``,
and the launch registers, which sit at their macro's pins, are clocked
through two ``sg13g2_buf_2`` in series on their leaf nets, about 0.24 ns
after the other registers. The flow holds every SRAM clock to a lead of 0.8
to 1.5 ns over its earliest launch register at the slow corner, with at least
0.15 ns of input hold. Paths into the launch registers gain the 0.24 ns for
set-up and lose it for hold, which the hold repair covers, and their paths out
lose it for set-up (run record route-2).
The sample and SCK trees are small and start at their pads' pins on the west
and east edges.

Budgets
-------

SRAM read path
~~~~~~~~~~~~~~

With balanced clocks the read path from DOUT to the capture register has
8.51 - 0.25 - 1.05 x 6.45 - 0.3 = 1.19 ns for wire and skew at the slow corner
(period, setup uncertainty, access time with 5% derate, capture set-up). The
64-bit macros have an access time of 5.2 ns and more margin. Clocking the macro
early raises the 512x32 budget by its lead over the capture registers, which is
the lead over the launch registers less their 0.24 ns, so 1.75 ns at the
flow's floor of 0.8 ns.

Fade switch
~~~~~~~~~~~

The requirement is at most 27 core cycles from the strongest band's dump to the
faded band's updated carrier word, aiding included. One satellite's dumps on two
bands arrive within a few samples of each other, so the budget covers the
strongest band's dump served first, with the faded band's dump waiting behind
it.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - arbitration and dump read
     - 2
   * - CORDIC arctangent (state SRAM read overlaps)
     - 6
   * - PLL filter, three multiply-adds
     - 4
   * - aiding scale
     - 2
   * - loop register to engine register, across the die
     - 2
   * - bank write
     - 1
   * - total
     - 17

The loop engine's schedule, which came after this budget, puts the first faded
band's aided word at the NCO port 18 cycles after the source's dump rises, and
the second's at 19.

MBIST
~~~~~

March C- has 10 operations a word, so the 512-word macros take 5,120 cycles.
With the idle cycles before and after ``A_BIST_EN`` changes and the broadcast
and compare pipeline, a run on all seven macros in parallel ends in about
5,130 cycles, within the 6,000 required.

Throughput
~~~~~~~~~~

An engine spends ``NUM_CHANNELS`` cycles on each sample, at most 7 of the 7.18
available, and nothing else takes an engine cycle. The loop engine starts a
dump every 16 cycles, so all 21 channels of a 7-channel die dumping on one
sample are served in 342 cycles, or 48 samples. The test window register
therefore has a floor of 64 samples.

Test
----

Every flip-flop is a scan flip-flop on one of four chains of equal length
within 10%. Chains are stitched by placement after the first global placement.
A lock-up latch (``sg13g2_dllrq_1``) sits where a chain changes clock branch,
and the inverted-SCK MISO register heads its chain. Clock gates are
``sg13g2_slgcp_1``, with the test enable on ``scan_en``. In test mode the reset
synchronizers pass ``rst_n`` straight through. No chain ends on the first stage
of a synchronizer.

MBIST starts from a register write, which is refused unless the receiver reset
is asserted. The sequencer sends address, operation and data background over a
registered broadcast to the seven collars. Each collar suppresses addresses
beyond its depth, compares the capture register with the expected value after
each read, and holds a sticky fail bit. Per-macro results stand in
``BIST_RESULT`` and on the ``bist_done`` and ``bist_fail`` pins.

Spare cells
-----------

Release 1.1 places spare gates in the logic rows of ``smr_core``, so that a
later fix can be made in metal alone. They are sized at 1% of the logic cells
of release 1.0 and built in clusters of one mix beside the units most likely
to change.

The logic cells are the standard cells of the routed core of release 1.0 less
those that carry no function of the design.

.. list-table::
   :header-rows: 1

   * - cells of the routed core of release 1.0
     - count
   * - standard cells, fillers and SRAMs
     - 205,182
   * - fillers
     - 128,894
   * - SRAMs
     - 7
   * - tie cells
     - 712
   * - antenna diodes
     - 3
   * - clock tree
     - 2,867
   * - SRAM clock branch (macro clock, feed and launch buffers)
     - 210
   * - repair, hold and port buffers
     - 13,425
   * - logic cells
     - 59,064

One percent of 59,064 is 591 gates. A cluster holds 18 gates, so 33 clusters
give 594 spare gates (1.01%). Every cluster has the same mix, so that a fix
finds each kind of gate near any unit: four ``sg13g2_nand2_1`` and four
``sg13g2_nor2_1`` for small functions, two each of ``sg13g2_inv_1`` and
``sg13g2_inv_2`` for polarity, two each of ``sg13g2_buf_1`` and
``sg13g2_buf_2`` as repeaters or delays, and two ``sg13g2_mux2_1`` for a
select or a bypass. The 30 inputs of a cluster are tied low to four
``sg13g2_tielo`` cells, at most 8 inputs each (the kit's fanout limit), and
the outputs are open. Every spare gate and tie is named ``spare_*`` and is
dont_touch.

.. list-table::
   :header-rows: 1

   * - unit
     - named cells
     - clusters
   * - loop engine (``u_loop_engine``)
     - 1,583
     - 4
   * - registers (``u_regs``)
     - 354
     - 3
   * - SPI slave (``u_spi_slave``)
     - 197
     - 2
   * - MBIST sequencer (``u_mbist``)
     - 65
     - 2
   * - L1, L2C and L5 correlator engines
     - 2,536, 2,728 and 2,572
     - 6 each
   * - index engine (``u_index_engine``)
     - 1,715
     - 4

Each unit gets 2 clusters, and the other 17 are shared out by the unit's count
of named cells. A unit's cells are split along the longer side of their box
into groups of equal count, one for each cluster, and each cluster is placed at
its group's centroid on the nearest sites that fillers held. No cell of release
1.0 moves, and no spare lies in the keep-out square or within 10 um of an
SRAM.

Each unit also has one spare flip-flop, ``sg13g2_dfrbpq_1``, 8 in all. It has
no scan input, so it stays off the chains. Its clock pin is on a ``clk_core``
leaf of the tree, so every mode times it as a register of ``clk_core``, and
its D is tied low and ``RESET_B`` high. The leaf is the nearest one to the
unit that drives fewer than 8 pins, carries no other spare, and whose
registers keep at least 2.0 ns of setup and 0.1 ns of hold slack in ``func``,
because the added pin delays the leaf by a few ps.

Six-channel part
----------------

Release 1.2 adds a second part, ``smr6``, which tracks six satellites a
band, the planned count. It is the frozen RTL with ``NUM_CHANNELS`` at 6, so
every engine applies a sample to its channels in 6 of the 7.18 core cycles.
Its levels are ``smr6_core`` in ``smr6_chip``, and these are also the cell
names in its netlist, LEF, Liberty and GDS, so that the views of both parts
can stand in one library. Clocks, modes, port names and the 56 pads in their
order and sides are those of release 1.1, so the part fits the same board
footprint. The four-channel part stays as released.

The part's sources are made by ``make smr6-sources``: a copy of the RTL and
the bench, with the bench patches of release 1.1 and then the part's own
patches in ``smr6/``, applied in name order. The first of these sets the
channel count and the module names, and the others change only the bench.

.. list-table::
   :header-rows: 1

   * - item
     - four-channel part (1.1)
     - six-channel part
   * - engine cycles a sample
     - 4 of 7.18
     - 6 of 7.18
   * - cells, flip-flops, clock gates (first synthesis)
     - 62,923, 12,943, 132
     - 72,498, 16,323, 198
   * - SRAM words in use
     - histories 256 of 512, loop state 144 of 256, index sums 36 of 64
     - histories 384 of 512, loop state 216 of 256, index sums 54 of 64
   * - core, die
     - 1,844.64 um square, 2,604 um
     - 1,981.92 by 1,980.72 um, 2,748 um
   * - scan chains
     - 3,235 to 3,236 flip-flops
     - 4,080 to 4,081 flip-flops, 384 lock-up latches

Size and floorplan
~~~~~~~~~~~~~~~~~~

The core is sized by the four-channel rule with the spare cells counted
too: the first synthesis's cells without buffers (1,294,038 um2), 237,324
um2 more for the scan twins of its flip-flops, the 542,269 um2 of macros and
7,345 um2 of spares, at 53%, give a 1,982 um side (``flow/smr6/size.tcl``,
written by ``make smr6-size``). The common step of sites and rows is
30.24 um, and rounding the side to it would put the block 0.5% over its goal,
so the part's width is whole sites and its height whole rows, and the block
with its margins is 1,988.64 by 1,987.44 um. The die rounds the core's side
plus 760 um up to the pad ring's 12 um step, 2,748 um.

The floorplan is that of the four-channel part, scaled by the same scripts
with the part's settings (``flow/smr6/core.tcl``). Each history is centred
over a third of the core's width, the engine column beneath it. An engine of
about 0.31 mm2 of scan cells at 60% needs 0.52 mm2 of rows, which over a
third of the core's width is 790 um under its history, so the columns reach
down to half the core's height. The south strip, the east stack, the clock
entry gap and the keep-out are as in the four-channel part.

Test and spare cells
~~~~~~~~~~~~~~~~~~~~

What release 1.1 added by its change is built in from the first placement.
The scan stitch puts each chain's end through a 2-input AND with
``test_mode`` beside its ``scan_out`` pin, one buffer of ``test_mode`` serving
the four gates, with the names of release 1.1. A chain never runs from the
sample clock's registers straight to the SCK registers or back, because the
functional constraints leave those two clocks unrelated and the scan input
would make a false functional path between them. ``capture`` is timed at
both levels and in the flat timing, with ``scan_en`` a tester input on
``clk_core``, so that its tree to every scan enable and clock-gate test
enable is timed.

The spare cells follow the rule of release 1.1, counted on the placed
netlist: 72,216 logic cells ask for 722 gates, which 41 clusters of the same
18-gate mix give as 738 (1.02%), with 172 ties. Each unit gets at least two
clusters, placed at the centres of its cells. One spare flip-flop a unit, 8
in all, hangs on the ungated ``clk_core`` net, which the clock tree then
takes to a leaf, and on the core reset, which ``rst_n`` drives alone in test
mode. They are the only flip-flops off the chains.

The SRAM clock lead is derived again for the larger tree by the same flow
step: each macro's clock branch starts on an early tap, and the slow corner
gave leads of 1.12 to 1.40 ns over the launch registers with at least
0.150 ns of input hold (run smr6-floorplan-1).

Release 1.3
~~~~~~~~~~~

Release 1.3 gives the part its own ``ID`` (0x534D5262) and the interrupt
source ``IRQ_STATUS.SAMPLE_DROP`` with its enable, ``IRQ_ENABLE`` bit 5, as
the interface describes them. It is made in metal alone on the routed core
of release 1.2, which ``make`` still rebuilds to the digests in the release
list. The patched RTL is synthesized, and the logic that differs from the
netlist of 1.2 is mapped onto spare cells of ``u_regs`` and ``u_spi_slave``,
reusing the register block's existing decode nets where the netlist has
them. Each spare is taken off its tie and wired in, the changed nets alone
are routed again, and no cell is added, removed, moved or resized.

The two new state bits are spare flip-flops. Both already hang on the
ungated ``clk_core`` net and the core reset, so they reset to 0 as the RTL
registers do. They stay off the chains. Every spare keeps its instance name,
so the placement, clock-tree and chain checks still see it as a spare, and
the table below maps each one to its function. The change stage's spare
mapping (``scripts/spare_change.py``) writes this list to
``build/smr6_core_eco1/spares.tsv``, and the table was taken from that file
of run eco13-1.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function in release 1.3
   * - ``spare_regs_flop_0``
     - ``sg13g2_dfrbpq_1``
     - ``IRQ_ENABLE`` bit 5 (``u_regs.irq_enable[5]``)
   * - ``spare_spi_flop_0``
     - ``sg13g2_dfrbpq_1``
     - acknowledge of ``SAMPLE_DROP`` (``u_regs.sample_drop_ack``)
   * - ``spare_regs_2_nor2_1_1``
     - ``sg13g2_nor2_1``
     - NOR of the L1 and L2 overflow bits
   * - ``spare_regs_2_inv_1_0``
     - ``sg13g2_inv_1``
     - OR of the L1 and L2 overflow bits
   * - ``spare_regs_2_nor2_1_2``
     - ``sg13g2_nor2_1``
     - no overflow bit set
   * - ``spare_regs_2_nor2_1_3``
     - ``sg13g2_nor2_1``
     - ``IRQ_STATUS`` bit 5, a drop not acknowledged
   * - ``spare_spi_0_inv_1_1``
     - ``sg13g2_inv_1``
     - write of ``IRQ_STATUS``, from its existing decode net
   * - ``spare_regs_2_inv_1_1``
     - ``sg13g2_inv_1``
     - write data bit 5, from an existing net
   * - ``spare_spi_0_nand2_1_2``
     - ``sg13g2_nand2_1``
     - no acknowledge written
   * - ``spare_spi_1_mux2_1_0``
     - ``sg13g2_mux2_1``
     - neither acknowledged nor acknowledging
   * - ``spare_spi_0_nor2_1_3``
     - ``sg13g2_nor2_1``
     - next state of the acknowledge
   * - ``spare_regs_1_mux2_1_0``
     - ``sg13g2_mux2_1``
     - next state of ``IRQ_ENABLE`` bit 5
   * - ``spare_regs_2_nand2_1_0``
     - ``sg13g2_nand2_1``
     - bit 5 not raising ``irq``
   * - ``spare_regs_1_mux2_1_1``
     - ``sg13g2_mux2_1``
     - sources 4 and 5 not raising ``irq``, into the existing ``irq`` logic
   * - ``spare_regs_2_inv_2_0``
     - ``sg13g2_inv_2``
     - address of ``ID``, from its existing decode net
   * - ``spare_regs_2_nand2_1_1``
     - ``sg13g2_nand2_1``
     - no access to ``ID``
   * - ``spare_regs_2_inv_2_1``
     - ``sg13g2_inv_2``
     - access to ``ID``
   * - ``spare_regs_2_nand2_1_2``
     - ``sg13g2_nand2_1``
     - no access to ``IRQ_ENABLE``
   * - ``spare_spi_0_inv_2_1``
     - ``sg13g2_inv_2``
     - access to ``IRQ_ENABLE``
   * - ``spare_regs_2_nand2_1_3``
     - ``sg13g2_nand2_1``
     - no access to ``IRQ_STATUS``
   * - ``spare_spi_0_inv_2_0``
     - ``sg13g2_inv_2``
     - access to ``IRQ_STATUS``
   * - ``spare_spi_0_nand2_1_3``
     - ``sg13g2_nand2_1``
     - ``IRQ_ENABLE`` bit 5 not read
   * - ``spare_spi_0_nand2_1_1``
     - ``sg13g2_nand2_1``
     - ``IRQ_STATUS`` bit 5 not read
   * - ``spare_spi_0_nand2_1_0``
     - ``sg13g2_nand2_1``
     - bit 5 read from ``IRQ_ENABLE`` or ``IRQ_STATUS``
   * - ``spare_spi_0_inv_1_0``
     - ``sg13g2_inv_1``
     - constant 1, its input left on its tie
   * - ``spare_spi_0_nor2_1_0``
     - ``sg13g2_nor2_1``
     - bit 5 of the read word not set
   * - ``spare_spi_0_mux2_1_0``
     - ``sg13g2_mux2_1``
     - bit 5 of the read word (``u_regs.bus_rdata[5]``)
   * - ``spare_regs_2_mux2_1_0``
     - ``sg13g2_mux2_1``
     - bit 0 of the read word, 0 in the new ``ID``
   * - ``spare_regs_2_mux2_1_1``
     - ``sg13g2_mux2_1``
     - bit 1 of the read word, 1 in the new ``ID``
   * - ``spare_spi_0_mux2_1_1``
     - ``sg13g2_mux2_1``
     - bit 6 of the read word, 1 in the new ``ID``

The change takes 28 spare gates and 2 spare flip-flops. The gates left
in the five clusters in reach stay tied, and the other units' clusters are
untouched.

.. list-table::
   :header-rows: 1

   * - cluster
     - gates taken
     - gates left
   * - ``spare_regs_0``
     - 0
     - 18
   * - ``spare_regs_1``
     - 2
     - 16
   * - ``spare_regs_2``
     - 13
     - 5
   * - ``spare_spi_0``
     - 12
     - 6
   * - ``spare_spi_1``
     - 1
     - 17
   * - ``spare_regs_flop_0``, ``spare_spi_flop_0``
     - both flip-flops
     - none

The registers that capture the two spare flip-flops' values in scan
capture are masked, as the test procedures give.

Fast grade
----------

Release 1.4 is a second speed grade of the six-channel part, specified with
``clk_core`` at 7.636 ns (130.944 MHz), eight periods of the sample clock,
for boards that make the core clock from the front end's reference. It has
the function, pins, pad ring, package, outline and test of release 1.3. Its
levels are ``smr6f_core`` in ``smr6f_chip``, which are also the cell names
in its netlist, LEF, Liberty and GDS, so that its views can stand in one
library beside those of release 1.3. ``func`` and ``bist`` are timed at
7.636 ns, ``shift`` and ``capture`` at 40 ns, and every other target is that
of release 1.2. Release 1.3 stays as released.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - fast grade
   * - ``clk_core`` in ``func`` and ``bist``
     - 8.51 ns (117.5 MHz)
     - 7.636 ns (130.944 MHz)
   * - core cycles a sample
     - 7.18, of which the engines use 6
     - 8.00, of which the engines use 6
   * - ``ID``
     - 0x534D5262
     - 0x534D5263 (revision 3)
   * - ``CYCLES_PER_SECOND`` of the index engine
     - 117,500,000
     - 130,944,000
   * - layout
     - metal change on the routed core of release 1.2
     - placed and routed anew on the floorplan of release 1.2
   * - block, die
     - 1,988.64 by 1,987.44 um, 2,748 um
     - the same

``CYCLES_PER_SECOND`` keeps the no-PPS window at 60 s and the PPS time-out
at 2 s at the grade's own clock. The interface description gives both in
cycles and seconds for each grade, in its section on ``ID``.

Sources and constraints
~~~~~~~~~~~~~~~~~~~~~~~

``make smr6f-sources`` copies ``rtl/`` and ``tb/`` to ``build/smr6f/src`` and
applies the patches of releases 1.1 to 1.3, then those in ``smr6f/``, then
the engine mends in ``mends/`` and the grade's bench patches in
``smr6f_mend/``, each folder in name order. ``smr6f/01-fast-grade.patch`` renames the levels and sets ``ID``
and ``CYCLES_PER_SECOND``. ``smr6f/10-bench-fast-grade.patch`` renames the
chip in the bench and sets the expected ``ID``, typed in from the interface,
in the chip bench, the register block's unit bench and the four-state reset
check. Release 1.4 needed no other RTL change, because no path group failed
at placement or at sign-off (run smr6f-trial-3).

Release 1.8 takes the engine mends that every current part takes from
release 1.6 on (``mends/01-engine-mends.patch``, applied after the part's own
patches): the loop engine holds the other bands of a source's channel index
on the correlator's notice of the source's dump, and the index engine takes a
record every 16 cycles, holds none back for a result pass, moves the pending
sums of a band-channel enabled again during a pass, and gives a first record
of zero intensity the ratio 16384 (see the loop engine's Service section and
the index engine's Records and Results sections). Release 1.5 mended the
fast grade alone, with a prediction of the source's dump in place of the
notice (``smr6f/release-1.5/02-engine-mends.patch``). The first synthesis of
release 1.8 has 76,963 cells and 16,893 flip-flops, against 73,065 and
16,325 for release 1.4 and 80,838 and 17,230 for release 1.5, and the core
starts at 54.8% with spares (run engine-mends-2).

``flow/sdc/smr6f_core.sdc`` and ``flow/sdc/smr6f_chip.sdc`` are the
six-channel part's functional constraints with ``clk_core`` at 7.636 ns.
Every bound of one core period follows it, so the bounds of 8.51 ns in the
table of timing exceptions are 7.636 ns in the grade. The chip's bound to
the asynchronous outputs keeps the output pad's 6.49 ns above the period, so
14.1 ns. ``bist`` takes the functional constraints whole, ``shift`` and
``capture`` use those of the six-channel part, and the timing views take
``flow/sdc/smr6f_core_views.sdc``. The sign-off configurations are
``signoff/smr6f_core.toml`` and ``signoff/smr6f_chip.toml``.

Layout settings
~~~~~~~~~~~~~~~

The floorplan, macro placement, grid, pins and keep-out are those of the
six-channel part, so the grade's abstract has the outline, signal pins and
supply pins of release 1.2. The core flow reads the six-channel part's
settings and then ``flow/smr6f/core.tcl``, which gives each of the
following with its reason.

* The wire capacitance of each corner is scaled as the sign-off's SPEF files
  declare it (1.12 at slow, 0.88 at fast), and extraction takes the
  technology LEF's via resistance, so that repair and the stage reports see
  the sign-off's wires (run correlation-1).
* Repair holds every net to 0.75 ns of slew, a tenth of the period, in place
  of the kit's 2.5 ns, because a slow edge raises a scan flip-flop's setup
  and delays every load of its net (run smr6f-trial-1).
* Repair may not use ``sg13g2_buf_1`` or ``sg13g2_inv_1``, which drove 40 to
  100 fF of routed wire on the worst paths of release 1.2 and of the first
  trial.
* The routing margins are 10% of slew and 15% of load, down from 20% and
  25%, since the 12% heavier slow wires that they also covered are now in
  the figures.
* The ECO stage repairs hold on the extracted wires to 50 ps, which also
  covers the few picoseconds that a block can lose in flat timing.
* The ECO stage splits off every clock sink with over 150 ps of slew at the
  slow corner behind a ``sg13g2_buf_8`` at the sinks (run smr6f-trial-2).

The capacitance and fanout limits stay as in the six-channel part.

SRAM clock lead at 7.636 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With balanced clocks the 512x32 read path from DOUT to the capture register
has 7.636 - 0.25 - 1.05 x 6.45 - 0.3 = 0.314 ns for wire and skew at the
slow corner. The lead of the macro's clock over the capture registers, which
is its lead over the launch registers less their 0.24 ns, adds to that, so
the path has 0.87 ns at the flow's floor of 0.8 ns. The input hold of about
0.93 ns on ``A_ADDR`` and ``A_DIN`` at slow still sets that floor, and the
flow keeps the range of 0.8 to 1.5 ns with at least 0.15 ns of input hold.
No cell was added to the SRAMs' functional address, data or enable paths.

The clock tree stage gave the seven macros leads of 1.175 to 1.475 ns over
their launch registers, with 0.163 to 0.329 ns of input hold at slow. The
sign-off measured the least read slack, +1.162 ns at slow, from the DOUT
pins of ``u_history_l1`` (lead 1.177 ns), and the least SRAM input hold,
+0.145 ns at fast, on the same macro's ``A_BIST_DIN[31]`` (runs
smr6f-trial-3 and signoff-smr6f-1).

Routing adds 0.10 to 0.14 ns to the leads that the clock tree stage
estimates, so the routed leads at slow were 1.219 to 1.615 ns, and
``u_host_buffer0`` passed the six-channel part's upper end of 1.5 ns. That
end guards two paths, and at 7.636 ns both keep ample time. At a lead of
1.615 ns the capture registers' hold from DOUT at fast had 1.577 ns and the
macro's input setup at slow 4.75 ns, and the least DOUT hold of any macro
was 1.158 ns. The grade's range is therefore 0.8 to 1.8 ns, which leaves
over 0.8 ns on both, and the own skew check holds every macro to it at
both corners. The clock tree stage still aims at 0.8 to 1.5 ns.

Test and spare cells
~~~~~~~~~~~~~~~~~~~~

The spare cells follow the rule of release 1.1, counted on the grade's
placed netlist. Its 72,825 logic cells ask for 728 gates, which 41 clusters
of the 18-gate mix give as 738 (1.01%), with 172 ties and one spare
flip-flop for each of the 8 units. The four chains hold 4,081 to 4,082
flip-flops, with 296 lock-up latches. After layout the core holds
96,789 placed cells, of which the sign-off counts 69,243 as logic cells, and
16,325 flip-flops, and the cells and macros cover 60.4% of the core (run
signoff-smr6f-1).

Units
-----

.. include:: units/infrastructure.rst

.. include:: units/correlator.rst

.. include:: units/loop.rst

.. include:: units/index.rst

.. include:: units/host_writer.rst

.. include:: units/host_interface.rst

.. include:: units/scan.rst

Engine mends
------------

From releases 1.6 to 1.8 every current part takes two RTL changes, made
against the frozen RTL and applied after the part's own patches, and is placed
and routed anew with them. ``mends/01-engine-mends.patch`` mends the loop and
index engine faults that the release list names (see the loop engine's
Service section, the correlator's Dump rules and the index engine's Records
and Results sections). ``mends/02-enable-records.patch`` voids the records of
a band-channel still in the engines when it is enabled again (see the index
engine's Resets and enables section). The other patches in ``mends/`` change
only the unit and floor benches, and each part's chip-bench patches stand in
a folder of their own.

.. list-table::
   :header-rows: 1

   * - part
     - release
     - sources (``make ...-sources``)
     - patches after the frozen RTL and bench
   * - four-channel, ``smr_core`` in ``smr_chip``
     - 1.6
     - ``build/smr_mend/src``
     - ``eco/``, ``mends/``, ``smr_mend/``
   * - six-channel, ``smr6_core`` in ``smr6_chip``
     - 1.7
     - ``build/smr6_mend/src``
     - ``eco/``, ``smr6/``, ``smr6_eco1/``, ``mends/``, ``smr6_mend/``
   * - fast grade, ``smr6f_core`` in ``smr6f_chip``
     - 1.8
     - ``build/smr6f/src``
     - ``eco/``, ``smr6/``, ``smr6_eco1/``, ``smr6f/``, ``mends/``,
       ``smr6f_mend/``

The six-channel part keeps the ``ID`` and sample-drop interrupt of release
1.3, designed in rather than made by a metal change. Each part keeps its
outline, pins, pad ring and ``ID``. The floorplan of the three parts holds
the cells that the size file was written from: the synthesis buffers are
removed before it, and the scan swap leaves ``SCD`` and ``SCE`` open until
the stitching connects them. The own skew check holds the SRAM clock leads
of the three parts to the fast grade's range of 0.8 to 1.8 ns (see Layout
settings of the fast grade); the six-channel part's host buffers reach
1.687 ns at slow (run signoff-release-8). The first synthesis and the
starting utilization with spares are below (run enable-records-1, and the
own checks of run signoff-release-9). Before the
second change they were 66,990, 76,380 and 76,963 cells and 55.0%, 54.7% and
54.8% (run engine-mends-2).

.. list-table::
   :header-rows: 1

   * - part
     - cells (without buffers)
     - flip-flops
     - starting utilization
   * - four-channel
     - 67,430 (63,669)
     - 13,506
     - 55.1%, over the target
   * - six-channel
     - 77,686 (73,058)
     - 16,906
     - 54.9%
   * - fast grade
     - 78,198 (74,054)
     - 16,906
     - 55.1%, over the target
