Six-channel run floorplan-1: first synthesis, outline and first placement of smr6_core
=========================================================================================

This run took the six-channel part from its first synthesis to a detailed
route, to judge the floorplan at placement and global route before the
rest of the flow. The sources are the frozen RTL at six channels, made by
the part's patch on a copy (``make smr6-synth``).

Synthesis
---------

The core synthesized to 72,498 cells, 68,276 of them without buffers, with
16,323 flip-flops, 198 clock gates and 1,294,038 um2 of cells without
buffers beside 542,269 um2 of macros. With ideal clocks and wires from
fan-out the worst slack was -1.70 ns, as at four channels. The unit split
comes from ``scripts/unit_split.py``, which gives each gate the unit of the
nearest register that it feeds.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
   * - engine L1
     - 10,696
     - 3,526
     - 244,794
   * - engine L2
     - 11,195
     - 3,814
     - 260,906
   * - engine L5
     - 10,534
     - 3,580
     - 245,162
   * - loop engine
     - 19,085
     - 1,705
     - 244,942
   * - index engine
     - 12,755
     - 1,745
     - 185,981
   * - SRAM wrappers with the macros
     - 2,356
     - 656
     - 590,034
   * - registers, host writer, SPI slave, MBIST, FIFOs, clocks and resets
     - 5,872
     - 1,297
     - 104,658

Outline
-------

``make smr6-size`` counts the cells without buffers, 237,324 um2 for the
scan twins of the flip-flops, the macros and 7,345 um2 of spare cells (684
gates, 8 flip-flops and 160 ties by the part's spare settings), so 2,081,975
um2 at 53% needs a 1,982 um core. The four-channel floorplan snaps the side
to 30.24 um, the common step of sites and rows, which here gives 1,995.84 um
and a block of 4,010,246 um2 with its 3.36 um margins, over the goal of
3,990,000 um2. The part therefore snaps its width to sites and its height
to rows: the core is 1,981.92 by 1,980.72 um (4,129 sites, 524 rows) and the
block 1,988.64 by 1,987.44 um, 3,952,271 um2. The die side is 2,742 um
(7,518,564 um2 against 7,605,000).

The histories stand each centred over a third of the core's width. An
engine of about 0.31 mm2 of scan cells needs 0.52 mm2 of rows at 60%, which
over a third of the width is 790 um under the history and its halo, so the
engine columns reach down to half the core's height (0.40 at four channels).
The starting utilization was 54.6% counted after the scan swap with the
swap's ties, against 53% within 2 points.

First placement
---------------

The first placement missed func setup by 0.464 ns at the slow corner with
ideal clocks. The path was no functional path: chain 2 passed from the SPI
frame registers on ``spi_sck`` through a lock-up latch into the first stage
of the sample reset synchronizer on ``smp_clk``, and the func constraints,
which leave these two clocks unrelated because no functional path joins
them, timed the scan input at the clocks' common edge::

    Startpoint: scan_lockup_2_66 (negative level-sensitive latch clocked by spi_sck)
    Endpoint: u_clock_reset.u_sample_reset.u_sync.stage1$_DFF_PN0_
    -0.464   slack (VIOLATED)

The stitch now traces each clock net to its clock ports and never lets a
run on the sample clock follow a run on SCK or the reverse
(``scan(separate_clocks)`` in the part's settings; empty for the
four-channel part, whose DEFs are unchanged). A ``clk_core`` run goes
between them. The chains are 4,080 and 4,081 flip-flops long with 384
lock-up latches.

The placement then met func within 0.051 ns, 0.6% of the 8.51 ns period,
with scan flip-flops, clock gates, 5% OCV and 250 ps uncertainty. The one
path below zero runs inside the loop engine, through a long net from an
``xnor2_1`` that the placement's repair leaves to the clock tree stage. The
watched paths had ample margin.

.. list-table::
   :header-rows: 1

   * - path at placement, func, slow corner
     - slack (ns)
     - end points
   * - worst
     - -0.051
     - ``u_loop_engine.early_i[0]`` to ``u_loop_engine.early_envelope[15]``
   * - engine state read (six-way multiplexer into stage N)
     - +5.498
     - ``g_band[2].u_engine.g_channel[4].u_channel.carrier_now[13]`` to ``g_band[2].u_engine.n_carrier_now[13]``
   * - fade path (loop engine NCO word into an engine's in-use word)
     - +5.630
     - ``u_loop_engine.nco_code[76]`` to ``g_band[0].u_engine.g_channel[4].u_channel.code_now[12]``

The engine columns were at 52.8%, 57.9% and 51.5% density against the
limit of 65%, and the core at 56.2% with the placement's buffers. The spare
step put 738 gates in 41 clusters at the units' centres, 8 flip-flops on
the ``clk_core`` net and the core reset, and 172 ties.

Correction: this record first said 40 clusters, which is the target that
the spare step prints in its last line (722 gates wanted, in clusters of 18).
The units then get 5, 3, 2, 2, 8, 8, 8 and 5 clusters (loop engine,
registers, SPI slave, MBIST, engines L1, L2 and L5, index engine), because
each gets at least two and its share is rounded, so 41 were placed, and 738
gates are 41 clusters of 18. The count of 41 was taken from the routed
netlist of release 1.2 (``build/smr6_core/5_2_eco.v``, whose DEF has the
digest f9f88bb5eb57efd0 of the release list) by the distinct
``spare_<unit>_<cluster>`` names, each with 18 gates and 4 ties, and the
DEF gives the same.

Clock tree and global route
---------------------------

The tree's SRAM branch clocks each macro 1.12 to 1.40 ns ahead of its
launch registers at the slow corner, inside the flow's window of 0.8 to
1.5 ns, with 0.150 to 0.388 ns of input hold to spare there. Global route
left 1 gcell edge over capacity after repair, and timing after its repair
was +0.845 ns setup at slow and +0.057 ns hold at fast. Detailed routing
followed, with 0 router and antenna violations, and the core's ECO stage
ended at +0.838 ns setup (slow) and +0.061 ns hold (fast) on the flow's own
extraction, in every mode.

.. list-table::
   :header-rows: 1

   * - stage
     - func setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - overflow
   * - first placement, ideal clocks
     - -0.464
     - not timed
     - ..
   * - placement after the stitch fix
     - -0.051
     - not timed
     - ..
   * - global route after repair
     - +0.845
     - +0.057
     - 1 gcell edge
   * - routed, after the ECO stage
     - +0.838
     - +0.061
     - 0 router violations
