Project sign-off checks
=======================

The sign-off command judges each level on its own. Eleven scripts of the
project cover the targets that it leaves out, which the table below lists.
Each script prints its progress, and its last line is ``NAME: PASS`` or
``NAME: FAIL`` with the reasons. A file that is missing, a report that
cannot be read or a section that is not found makes the check fail.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - what it holds
     - reads
   * - ``scan-shift``
     - ``scripts/scan_shift.py``
     - every chain shifts a random pattern from the chip's ``scan_in`` pads
       to its ``scan_out`` pads after exactly its length, with no X or Z
     - both levels' routed netlists, stitch report
   * - ``scan-balance``
     - ``scripts/scan_balance.py``
     - four chains within 10% of each other, every flip-flop on one chain,
       the MISO register first, no chain ending on a synchronizer's first
       stage, chains equal to the stitch report
     - routed DEF, stitch report
   * - ``keepout-check``
     - ``scripts/keepout_check.py``
     - no instance, signal wire, via or pin in the 200 um square at both
       levels, and the abstract obstructs Metal1 to Metal5 over it
     - routed DEFs of both levels, the core's LEF
   * - ``utilization-check``
     - ``scripts/utilization_check.py``
     - starting utilization of 53% within the floorplan tolerance, and the
       layout's die equal to the one that the settings give
     - floorplan, placed and routed DEFs, settings and size file
   * - ``chip-layers``
     - ``scripts/check_floorplan.py --chip-routed``
     - every signal wire and via of the routed chip, pad nets included, on
       Metal1 to Metal5
     - the chip's routed DEF
   * - ``skew-check``
     - ``scripts/skew_check.tcl``
     - SRAM clock lead within the flow's window at the slow corner, with the
       skew over the flip-flops reported
     - routed netlist and parasitics of the core
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - no negative setup or hold slack, no unconstrained endpoint and no net
       without parasitics, in every mode at the slow and fast corners
     - both levels' netlists and parasitics, the constraints of the mode
   * - ``flat-sim``
     - ``scripts/flat_sim.py``
     - the ``mbist`` and ``index`` runs of the chip testbench end with
       ``BENCH PASS`` on the routed chip with the routed core inside it
     - both levels' routed netlists, the bench that ``design.json`` names
   * - ``pad-list``
     - ``scripts/pad_list.py``
     - every pad on its side and in the interface's pad order, six core and
       five I/O supply pairs, ``clk_core`` and ``rst_n`` mid-edge, one pad for
       each of the package's 56 pins; writes the pad list with each pin's
       package side beside its pad's die side
     - the chip's routed DEF, the interface
   * - ``test-mode-check``
     - ``scripts/test_mode_check.py``
     - with ``test_mode`` at 1, every register's clock pin is reached from
       ``clk_core`` and every asynchronous reset pin from ``rst_n`` alone,
       through buffers, inverters, clock gates and the test-mode
       multiplexers, at both levels
     - both levels' routed netlists, the kit's Liberty
   * - ``reset-x-check``
     - ``scripts/reset_x_check.sh``
     - no control output of the chip is unknown after a reset from an
       all-unknown start (run by ``own-checks-smr6``, and in CI as
       ``reset-x`` on the sources of release 1.0)
     - a part's RTL and its ``tb/reset_x_tb.sv``
   * - ``bench-starts``
     - ``scripts/bench_starts.py``
     - the ``registers`` and ``resets +quick`` runs of the patched chip
       testbench pass from 16 random starts (run in CI, not by
       ``own-checks``)
     - the RTL and bench of release 1.1

Running the checks
------------------

``make own-checks`` runs the ten checks from ``scan-shift`` to ``test-mode-check`` one after another and ends with
``own-checks: PASS`` or a list of the checks that failed. ``make
own-checks-bad`` runs each check on its bad input and passes only when every
check fails there with its own verdict. Each check also has a target of its
own and one with ``-bad`` added. The bad input of ``chip-layers`` lifts the
first wire of one pad net to TopMetal1. The floorplan check that CI runs
stops at the core's placement, so the chip's layers are held only here, on
the routed chip. The chip cases of the keep-out need a routed
chip DEF, since a wire cannot be moved into the square of an unrouted one.

``make own-checks-eco1`` runs them on the layouts of release 1.1, which
``make signoff`` does: the change's build folders and sign-off runs, release
1.0's floorplan and placement for the utilization check, and the patched
bench for the flat simulation. For release 1.0 the checks read, by default, the layout stages
under ``build/smr_core`` and ``build/smr_chip``, and for the two timing
checks and the two simulations the final netlists and extracted parasitics
that the sign-off command writes under ``build/signoff/smr_core`` and
``build/signoff/smr_chip`` (``layout/final.v`` and
``parasitics/CORNER.spef``). You point a check at other
files with the variables below, for example at a frozen layout of your own.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``CHECK_SETTINGS``, ``CHECK_SIZE``
     - ``flow/smr_core/settings.tcl``, ``flow/size.tcl``
   * - ``SCAN_NETLIST``, ``SCAN_CHIP_NETLIST``
     - both levels' sign-off netlists
   * - ``SCAN_DEF``, ``SCAN_CHAINS``
     - ``5_2_eco.def`` and ``scan_chains.tsv`` of the core's build
   * - ``KEEPOUT_CORE_DEF``, ``KEEPOUT_CORE_LEF``, ``KEEPOUT_CHIP_DEF``
     - the core's ``5_route.def`` and ``views/smr_core.lef``, the chip's ``4_route.def``
   * - ``SKEW_NETLIST``, ``SKEW_SPEF_slow``, ``SKEW_SPEF_fast``
     - the core's sign-off netlist and parasitics
   * - ``FLAT_CORE_NETLIST``, ``FLAT_CHIP_NETLIST``
     - both levels' sign-off netlists, for the flat timing and the flat
       simulation
   * - ``FLAT_SIM_TESTS``
     - ``mbist index``
   * - ``FLAT_CORE_SPEF_slow``, ``_fast``, ``FLAT_CHIP_SPEF_slow``, ``_fast``
     - both levels' sign-off parasitics, where ``none`` reads no top
       parasitics and fails
   * - ``FLAT_SDC_MODE``, ``FLAT_CORE_SDC_MODE``, with MODE one of ``func``, ``bist``, ``shift`` and ``capture``
     - ``flow/sdc/smr_chip*.sdc`` and ``flow/sdc/smr_core*.sdc`` of the mode
   * - ``THREADS``, ``OWN_BUILD``
     - the tool settings' thread count, ``build/own``

The scan shift and the flat simulation run in the simulator with its
netlist command (``SIM_NETLIST``), and the two timing checks in the layout
tool, with the commands that ``tools/`` gives. A timing session reads one
corner, as the sign-off command does.

Six-channel part
----------------

``make own-checks-smr6`` runs the same checks on the layouts of the
six-channel part, and ``make own-checks-smr6-bad`` runs their bad inputs.
They read ``build/smr6_core``, ``build/smr6_chip`` and the sign-off runs
under ``build/signoff/smr6_core`` and ``build/signoff/smr6_chip``, and write
to ``build/own-smr6`` (``SMR6_OWN_BUILD``). The part differs from release
1.1 in these settings:

.. list-table::
   :header-rows: 1

   * - variable
     - release 1.1
     - six-channel part
   * - ``CHECK_CORE_TOP``, ``CHECK_CHIP_TOP``
     - ``smr_core``, ``smr_chip``
     - ``smr6_core``, ``smr6_chip``, which also name the views
   * - ``CHECK_PART_SETTINGS``, ``CHECK_SIZE``
     - none, ``flow/size.tcl``
     - ``flow/smr6/core.tcl``, read after the core's settings as the flow
       reads it, and ``flow/smr6/size.tcl``
   * - ``CHECK_SPARES``
     - none
     - ``spare_*``
   * - ``FLAT_SDC_capture``, ``FLAT_CORE_SDC_capture``
     - ``flow/sdc/smr_chip_capture.sdc``, ``flow/sdc/smr_core_capture.sdc``
     - ``flow/sdc/smr6_chip_capture.sdc``, ``flow/sdc/smr6_core_capture.sdc``
   * - ``FLAT_SIM_DESIGN``, ``FLAT_SIM_TESTS``
     - ``designs/smr_chip_eco1.json``, ``mbist index``
     - ``designs/smr6_chip.json``, ``mbist index registers``
   * - pad list
     - ``doc/pad_list.rst``
     - ``doc/pad_list_smr6.rst``, also written by ``make pad-list-smr6``

The spare flip-flops are the one exception to the rule that every
flip-flop is on a chain. With ``CHECK_SPARES`` set, ``scan-shift`` and
``scan-balance`` name every flip-flop that matches it, and ``scan-balance``
fails on any other flip-flop that is on no chain. Its added bad input
renames one spare flip-flop, which must then fail. The starting utilization
counts the spare cells too. The flow creates them after global placement,
so those that the floorplan DEF lacks are taken from the placed DEF. In
``capture`` the flat timing reads the part's capture constraints, where
``scan_en`` is a tester input on ``clk_core``, so the tree from its pad to
every scan enable and clock-gate test enable is timed.

The flat simulation adds the ``registers`` run, which reads every set-up
word of channels 4 and 5. The ``mbist`` and ``index`` runs use channels 0
and 1 alone, and they passed with the six-channel bench on a copy of the
release 1.1 netlists renamed to ``smr6_core`` and ``smr6_chip``, where
``registers`` failed on channels 4 and 5. The own checks also run the
four-state reset check on the part's sources in ``build/smr6/src``.

Both targets were run on that renamed copy of the release 1.1 layouts
before the six-channel layouts existed. Every check passed there but two,
which failed as they must on a four-channel layout: ``utilization-check``,
because its die is not the size that ``flow/smr6/size.tcl`` gives, and
``flat-sim``, on channels 4 and 5 in the ``registers`` run. Every check
failed on its bad input. On a routed six-channel core of the flow still in
progress, ``scan-balance``, ``utilization-check``, the core half of
``test-mode-check`` and ``reset-x-check`` passed. The other checks need the
part's chip and sign-off runs, which did not exist yet.

Scan shift
----------

The shift test simulates the routed chip. The chip's netlist takes the kit's
pad models and port-only stand-ins for the bond pads, and holds the routed
core netlist as ``u_core``, with the kit's cell models, the project's models
of the clock gate and the clock multiplexer, and port-only stand-ins for the
SRAMs. Clock tree buffers, hold buffers and antenna diodes are simulated as
they stand. The procedure is the one of the scan section of the
specification, at 40 ns on the ``clk_core`` pad, and every pin is driven and
read at the chip's ports. For each chain the test compares the chain's length
plus 64 bits after exactly the length that the stitch report gives, counts
every X or Z, and fails on any wrong or unknown bit, on a chain that was not
compared in full, or on a stitch report whose flip-flop count differs from
the netlist's. It has no delays, so it does not see a missing or misclocked
lock-up latch, which the ``shift`` hold check judges. Without ``--chip`` the
script drives the core's own ports, which is how you check a stitched core
before a chip exists.

On the routed core of run signoff-core-3 and the chip laid out on its views,
every chain shifted correctly from pad to pad, with the lengths below. The
first flip-flop is the one next to the ``scan_in`` pad. Names are the RTL
registers.

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops
     - lock-up latches
     - shift cycles
     - first flip-flop
     - last flip-flop
     - bits compared, wrong
   * - 0
     - 3,236
     - 59
     - 3,236
     - ``u_history_l1.u_collar.macro_addr[0]``
     - ``g_band[2].u_engine.g_channel[0].u_channel.setup_code_init[2]``
     - 3,300, 0
   * - 1
     - 3,236
     - 9
     - 3,236
     - ``u_loop_engine.age[3][3]``
     - ``g_band[0].u_engine.g_channel[2].u_channel.acc[57]``
     - 3,300, 0
   * - 2
     - 3,236
     - 36
     - 3,235
     - ``u_spi_slave.u_frame.spi_miso``
     - ``g_band[2].u_engine.g_channel[0].u_channel.setup_carrier[2]``
     - 3,299, 0
   * - 3
     - 3,235
     - 88
     - 3,235
     - ``u_history_l2.rdata[16]``
     - ``g_band[0].u_engine.g_channel[3].u_channel.carrier_phase[10]``
     - 3,299, 0

The simulation of 6,536 cycles took about a minute with three threads.

Scan chain structure
--------------------

``scan-balance`` traces each chain in the routed DEF from its ``scan_in``
pin, through the SCD pins, lock-up latches, buffers, inverter pairs and hold
delay cells, to its ``scan_out`` pin. It uses the chain tracing of the
floorplan check, which follows each clock pin back through the tree's
buffers and inverters to its source net. A clock change on a chain therefore
means a change of source or of edge, not of tree branch. It then holds the
MISO register (``u_spi_slave.u_frame.spi_miso``) to the first place of its
chain and compares every traced chain, element by element, with the stitch
report.

Keep-out
--------

The square is 200 um on each side at the south-west corner of the core area,
which starts at the lowest and leftmost row of the core's DEF. In the chip it
lies at the same offset from the origin of ``u_core``, turned with the
instance. The check reads every instance with its LEF size and orientation,
every routed wire piece and via of the signal nets (``NETS``, and any
``SPECIALNETS`` net that is not a supply), and every signal pin shape. A
shape that overlaps the square by any area fails, and so does an instance that is not placed. Supply nets may cross
the square and are only counted. In the core's abstract the obstructions of
each layer from Metal1 to Metal5 must cover the square together, and the
abstract's size must be the core DEF's die, so that an abstract of another
layout fails. A chip DEF with no routed net fails, because its wires cannot
be judged.

Utilization
-----------

The starting utilization counts the netlist as it enters placement, with its
scan flip-flops, as the specification's floorplan defines it: the area of
every cell but fill, decap and tap cells, plus the seven macros, over the
core area. The core side is the size file's, snapped to whole rows and sites
as the floorplan does, and the die of each DEF must be that side plus the
settings' margin on each side, so that a layout of other settings fails. The
target is held with the settings' ``floorplan(utilization_tolerance)``. The
placed and routed figures are reported, not judged.

Clock skew and SRAM clock lead
------------------------------

For each corner the check reads the routed core, its parasitics and the
``func`` constraints, and takes the clock arrival at every flip-flop on the
rising edge of ``clk_core``, with the late derate, leaving out the SRAM
clock pins. It reports the spread of these arrivals and the timer's worst
skew between registers joined by a path (which counts the SRAM pins and the
clock uncertainty). The specification gives no skew limit at the
registers, so neither figure is judged.

The lead of an SRAM clock pin (``A_CLK`` and ``A_BIST_CLK``) is the earliest
clock arrival at the launch registers of that macro's address, data and
enable pins less the arrival at the pin, as the clock tree stage measures
it. At the slow corner every lead must lie in the part's range,
``skew(sram_lead_window_ns)`` where the part's settings give one (the fast
grade, 0.8 to 1.8 ns, derived in the specification's section on the fast
grade), else the flow's window ``cts(sram_lead_window_ns)``. The fast
corner's leads are reported only,
because they shrink with the cell delays. Any driver of the core without
parasitics fails the check.

Flat timing
-----------

Each session links ``smr_chip`` with ``u_core`` from the core's netlist,
reads the core's parasitics under ``u_core`` and the chip's on the top, then
the chip constraints of the mode and, inside ``u_core``, the core
constraints of the mode for their exceptions alone. The core's clocks,
margins, case analysis, port delays and loads are left to the top's, and a
clock that the core creates must exist at the top. An exception that names a
core port binds the top's port of the same name, so its paths include the
pad, and a bound there is tighter than the core's own. The session fails on
any negative setup or hold slack, any unconstrained endpoint and any driver with no parasitics or with
parasitics on only part of its net, and lists the worst path of each path
group. An endpoint that no path reaches, such as ``spi_miso`` in ``shift``,
where the flat-only constraints of ``flow/sdc/smr_chip_shift_flat.sdc`` cut
the disabled MISO pad's data arc, is listed and left out. The top's
parasitics come from two files read in order: the flow's, which holds every
net of the top, and then the sign-off command's, which holds only the nets
from the pads to the core and gives them per corner. Its reports stand in
``OWN_BUILD/flat/MODE_CORNER``. Without the top's parasitics the core's port nets are annotated only in part, so a run without
them always fails.

Flat simulation
---------------

The flat simulation runs the chip testbench on the routed chip netlist, with
the routed core netlist as ``u_core``. The bench's top and files come from
``design.json``, and of the RTL only the package that the bench imports is
read. Cells take the kit's models less the clock gate and the clock
multiplexer, which the project models. The SRAMs take the kit's functional
models, the pads the kit's pad models, and the bond pads port-only
stand-ins. A master with no model fails the check before it simulates. The
simulation starts from X and has no delays, because the cells' specify
blocks are off. The bench sets no time unit, so a generated header ahead of
it gives 1 ns with 1 ps precision, as in its RTL runs.

Each name in ``FLAT_SIM_TESTS`` is run as ``+test=NAME`` with seed 1. A run
passes only when the simulator exits with 0, the bench's only verdict is
``BENCH PASS`` and no ``FAIL`` line was printed. The ``mbist`` run must also
report its ``mbist_cycles`` figure. A run that takes more than 900 s fails.
After each run the check prints the bench's progress lines, figures and
first ten failures, and it keeps each run's log in ``OWN_BUILD/flat-sim``.

The default runs are ``mbist`` and ``index``. ``index`` is the shortest run
of the bench that both drives the receiver and compares its results with
the reference model. Samples pass through the correlators, the loop engine
and the index engine, and S4 and sigma-phi are compared with the model's.
``workload`` is shorter and keeps every channel busy, but it compares no
correlator output with the model. It passed with one sample bit cut between
its pad and the core, so it would not show a fault in the receiver's data
path.

On the fast grade (release 1.8) the ``index`` run stands in for the
sign-off's ``rtl`` item ``registers``, which is open as a tool row in
``signoff/pending``: the check's second reading of the RTL names bits 3 to
43 of word 2 of ``u_index_engine.sums_words`` by bit alone, so those 41
registers find no partner in the final netlist, and the 82 SRAM input bits
they feed into ``u_index_sums`` and ``u_loop_state`` are reported different
(run signoff-release-9). The fast grade's ``index`` run ends with the enable
pulses in result passes, whose moved sums go through ``u_loop_state``, and
compares S4 and sigma-phi of every window with the model, so a netlist whose
ratio-square sums differed from the RTL's would fail it. It simulates the
netlist, with seed 1 and from X; it is not a proof.

Every run of the bench passed on the routed core of run signoff-core-3 and
the chip laid out on its views, with the bench of commit 4cabd88. The bench
list's ``resets +quick`` entry, a shortened ``resets`` from a random start
state, was not run. Its random start is an option of the simulator that the
sign-off command uses, and the flat simulation starts from X.

.. list-table::
   :header-rows: 1

   * - run
     - simulated time (us)
     - checks
     - figures
     - wall time (s)
   * - ``mbist``
     - 489.2
     - 283
     - ``mbist_cycles`` 5,127
     - 8
   * - ``index``
     - 740.2
     - 66
     -
     - 11
   * - ``registers``
     - 710.2
     - 355
     -
     - 11
   * - ``resets``
     - 963.1
     - 301
     -
     - 14
   * - ``workload``
     - 588.8
     - 119
     - ``engine_cycles_per_sample`` 3.999
     - 9
   * - ``correlation``
     - 2,187.1
     - 236
     -
     - 31
   * - ``tracking``
     - 740.9
     - 113
     -
     - 13
   * - ``fade``
     - 955.8
     - 106
     - ``fade_switch_cycles`` 18
     - 13
   * - ``aiding``
     - 810.9
     - 93
     -
     - 12
   * - ``buffers``
     - 634.3
     - 161
     -
     - 11

Limits of the checks
--------------------

* The shift test has no delays, and no capture cycle or ATPG pattern is
  simulated.
* The flat simulation has no delays either. It shows that the routed
  netlists do what the bench asks, and the flat timing judges whether they
  do it in time. The SRAMs run the kit's functional models, which have no
  timing, and only the runs of ``FLAT_SIM_TESTS`` are simulated, from one
  seed.
* A via whose shape neither the technology LEF nor the DEF gives is taken
  as a 2 um square around its point, which can only make the keep-out check
  stricter.
* The skew figures and the fast corner's SRAM clock leads are reported, not
  judged, because the specification gives no limit for them.
* The flat run applies the core's exceptions on its ports to the chip's
  ports of the same names. ``spi_miso_oe`` has no chip port, so its
  exceptions bind nothing there.
* A timing check reads whatever parasitics it is given. The router's
  extraction is one file for both corners, so a run on it times both
  corners with the same wires.

Bad inputs
----------

Each check was seen to fail on a broken copy of its input, made by its
``--break`` option or by ``scripts/spef_scale.py``, which writes a SPEF with
one net's capacitance scaled. A ``-bad`` target passes only when the check
ends with its own FAIL line and reports the fault that was put in, so a
check that stops early, or fails only for another reason, does not count.
The table gives what the checks printed on the routed core of run route-1
(the layout with the index sums one row above host buffer 1), except for the
two chip rows of the keep-out, which need a routed chip and were seen on the
first routed layout of ``smr_chip`` (run chip-1), and the rows of the scan shift and the
flat simulation, which were seen on the flat chip of run signoff-core-3.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result on the bad input
   * - ``scan-shift``
     - SCD of one flip-flop in the middle of chain 1 tied low
       (``u_loop_engine.lock[4]``)
     - chain 1: 1,645 of 3,300 bits wrong
   * - ``scan-shift``
     - two neighbours of chain 1 swapped
     - chain 1: 1,648 of 3,300 bits wrong
   * - ``scan-shift``
     - SCD of the same flip-flop tied to X
     - chain 1: 3,300 bits wrong, all X
   * - ``scan-balance``
     - SCD of one flip-flop in the middle of chain 1 taken off its net
     - chain 1 broken after 1,624 flip-flops, chains unbalanced, chain 1
       differs from the stitch report
   * - ``keepout-check``
     - one cell of the core moved into the square
     - 1 core instance in the square
   * - ``keepout-check``
     - one 10 um Metal2 segment added to a signal net of the core inside the square
     - 2 core signal wire pieces in the square
   * - ``keepout-check``
     - one cell of the pad ring moved into the square
     - 1 chip instance in the square
   * - ``keepout-check``
     - one 10 um Metal2 segment added to a signal net of the chip inside the square
     - 2 chip signal wire pieces in the square
   * - ``utilization-check``
     - core side 10% under the size file's
     - starting utilization 67.1%, and every DEF's die differs from the settings'
   * - ``skew-check``
     - clock net of ``u_history_l1`` 1,000 times heavier in the core's SPEF
     - lead of ``u_history_l1`` 0.106 ns at the slow corner, under the window
   * - ``flat-timing``
     - the same SPEF
     - hold -2.419 ns at slow and -0.896 ns at fast, from the collar's
       ``macro_addr[1]`` into ``u_history_l1``
   * - ``flat-sim``
     - ``A_BIST_EN`` of ``u_loop_state.u_macro`` tied low in the core's
       netlist, ``mbist`` run
     - 19 checks failed, the first ``bist_fail low after a good run``, and
       ``BIST_RESULT`` read as ``0x00000XX0``
   * - ``flat-sim``
     - the core's ``smp_l1_i[0]`` cut from its pad and tied low in the
       chip's netlist, ``index`` run
     - 4 checks failed, S4 and sigma-phi of the scintillating L1 channel
       and of the first window after a receiver reset differ from the model

The bad inputs below were added with the six-channel part. The pad list
case was seen on the release 1.1 chip, whose DEF matches the digest of the
release list, the spare case on the copy of the release 1.1 core renamed to
``smr6_core``, and the reset case on the six-channel sources.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result on the bad input
   * - ``scan-balance``
     - one spare flip-flop renamed, with ``CHECK_SPARES`` set
     - 7 spares and 1 flip-flop not named as a spare off the chains
   * - ``pad-list``
     - ``test_spare`` taken out of both the DEF and the interface
     - 55 pads for the 56 pins of the package
   * - ``reset-x-check``
     - the reset of ``irq`` removed from a copy of the RTL
     - ``irq`` unknown at the end of the reset

Release 1.3
-----------

``make own-checks-smr6-eco1`` runs the same checks on the layouts of the
metal-only change, in ``build/smr6_core_eco1`` and ``build/smr6_chip_eco1``,
with the sign-off runs under ``build/signoff/smr6_core-eco1`` and
``build/signoff/smr6_chip-eco1``, and writes to ``build/own-smr6-eco1``.
``make own-checks-smr6-eco1-bad`` runs their bad inputs. The settings are the
six-channel part's, with these differences:

.. list-table::
   :header-rows: 1

   * - variable
     - six-channel part (1.2)
     - release 1.3
   * - ``SCAN_CHAINS``
     - the core's own stitch report
     - release 1.2's stitch report, whose chains the change keeps
   * - ``UTILIZATION_START``
     - the core's own build
     - release 1.2's core build, whose floorplan and placement the change keeps
   * - ``FLAT_SIM_DESIGN``, ``FLAT_SIM_TESTS``
     - ``designs/smr6_chip.json``, ``mbist index registers``
     - ``designs/smr6_chip_eco1.json``, ``mbist index registers drops``
   * - ``RESET_X_DESIGN``, ``RESET_X_SRC``
     - ``designs/smr6_chip.json``, ``build/smr6/src``
     - ``designs/smr6_chip_eco1.json``, ``build/smr6_eco1/src``

The two spare flip-flops that the change takes keep their names, so
``scan-shift`` and ``scan-balance`` still name them as spares off the
chains. The pad list is written into the checks' own folder, so that the
committed pad list of release 1.2 stays as it is.

The change leaves four tie cells whose every spare input it took, so their
nets reach no other pin and have no wire. ``skew-check`` and
``flat-timing`` leave out such a driver of no load, as they leave out an
output on no net, and print both counts. A driver with loads and no
parasitics still fails both checks (run eco13-1).

