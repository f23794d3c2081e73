Route run 2: a repeatable routed core from a fresh build
========================================================

This run took ``smr_core`` from an empty ``build/smr_core`` through
``make core-place core-cts core-groute core-route core-eco core-gds
core-views`` with the committed flow, on 8 threads. The netlist was
``build/synth/smr_core.v`` as synthesized from the RTL of commit df51513
(62,923 cells, 12,943 flip-flops). Every figure below comes from the last
pass of that sequence, and the sign-off run on its result is recorded in
:doc:`signoff-core-2`.

The run of :doc:`route-1` stopped at global route on the flow's own check
when it was repeated from a fresh build, and its sign-off run
(:doc:`signoff-core-1`) left a hold miss at the fast corner, three kinds of
electrical miss and fill under the kit's density minima. Each cause and its
fix is given below.

SRAM input nets
---------------

Placement's repair put an inverter pair on ``u_loop_state`` ``A_ADDR[1]``,
and the clock tree stage took off buffers only, so the route stage failed::

    route: ERROR net2835 into u_loop_state.u_macro is driven by rebuffer2835

Two things made those nets attractive to repair. The launch register's net
also fed its own enable multiplexer and the next scan data pin, so the
repair split it at the driver, and the launch registers sat up to 617 um
from their pins (``u_loop_state``), which also gave the 1.067 ns slew on
``u_index_sums`` ``A_DIN[63]`` in the earlier sign-off run.

``flow/smr_core/sram_nets.tcl`` now holds the rules for these 368 nets
(address, data and enables of the seven macros), and placement, the clock
tree, global route and the ECO stage all use it:

* After the first global placement every launch register is moved to its
  SRAM pin, just outside the macro's halo, before the scan chains are
  stitched, so that the chain order follows the new places. Detailed
  placement legalizes them.
* Every other load of a launch register goes behind a ``sg13g2_buf_1`` of
  its own, so that the held net is the register, the SRAM pin and that
  buffer. Hold repair can then pad the scan link behind the buffer, which it
  could not do on the held net in route-1 (the -0.002 ns miss).
* After each repair the SRAM pins are joined to their launch registers
  again, past any chain of buffers and inverters that keeps the polarity,
  and the cells left driving nothing are removed. An odd chain fails the
  stage. Synthesis had already buffered 84 of the 368 nets, and those are
  cleared before the registers are moved.

The check was seen to fail on a copy of the routed database with an
inverter pair, and then with a single inverter, put on one SRAM net::

    probe: clean copy, 0 changed SRAM nets
    probe: ERROR probe_inv_1_out into u_history_l1.u_macro/A_DIN[16] is driven by probe_inv_1
    sram nets: 1 SRAM pins joined to their launch registers again, 2 cells removed
    probe: after clearing, 0 changed SRAM nets
    sram nets: ERROR u_history_l1.u_macro/A_DIN[15] sits behind an odd chain probe_inv_2

Early SRAM clock
----------------

With the launch registers at their pins, the tree reached them at about
2.07 ns, and no tap of the tree gave ``u_history_l1`` the wanted lead: the
best tap came 0.78 ns ahead with 0.03 ns of input hold. A tap cell of
``sg13g2_inv_1`` that drove the long branch wire alone had also grown
0.35 ns slower from placement to global route in the failed rerun, which cut
the lead of ``u_host_buffer1`` and gave -0.579 ns of input hold there.
Repeaters every 400 um along the branch made it slower still.

The clock tree stage now does three things:

* A ``sg13g2_buf_8`` beside the tap drives the branch wire, so the tap cell
  sees a short stub.
* Each leaf net's launch registers are clocked through two ``sg13g2_buf_2``
  in series (222 buffers), so they launch about 0.24 ns after the rest of the
  tree. That adds to the lead, and costs only hold at their own inputs, which
  repair pads. With one buffer the worst SRAM input hold after extraction was
  0.067 ns.
* The tap is the one that meets the input hold margin, now 0.15 ns, with the
  lead nearest its window, now 0.8 to 1.5 ns, and else the one with the most
  hold. The upper end was 1.3 ns, which made ``u_host_buffer1`` take a tap
  with 0.09 ns of hold over one with 0.31 ns and a lead of 1.32 ns. The write
  path from the launch registers has setup to spare.

.. list-table::
   :header-rows: 1

   * - SRAM
     - tap
     - launch registers (ns)
     - SRAM clock (ns)
     - lead (ns)
     - input hold at the tree (ns)
   * - ``u_history_l1``
     - ``clknet_7_0_0_clk_core``
     - 2.477
     - 1.484
     - 0.993
     - 0.140
   * - ``u_history_l2``
     - ``clknet_leaf_0_clk_core``
     - 2.467
     - 1.389
     - 1.078
     - 0.152
   * - ``u_history_l5``
     - ``clknet_6_0_0_clk_core``
     - 2.472
     - 1.368
     - 1.104
     - 0.190
   * - ``u_host_buffer0``
     - ``clknet_3_0_0_clk_core``
     - 2.458
     - 1.192
     - 1.267
     - 0.248
   * - ``u_host_buffer1``
     - ``clknet_7_3_0_clk_core``
     - 2.481
     - 1.464
     - 1.017
     - 0.170
   * - ``u_index_sums``
     - ``clknet_6_1_0_clk_core``
     - 2.474
     - 1.290
     - 1.184
     - 0.186
   * - ``u_loop_state``
     - ``clknet_3_0_0_clk_core``
     - 2.482
     - 1.169
     - 1.313
     - 0.230

Arrivals are late ones at the slow corner, and the hold is the least over
the SRAM's address, data and enable pins in every scene. Only
``u_history_l1`` stays under the margin. After extraction the worst SRAM
input hold is 0.098 ns, at the fast corner on ``u_host_buffer1``
``A_DIN[17]``.

Modes
-----

The clock tree and route stages timed and repaired ``func`` only. Both now
read the ``shift`` constraints as a mode of their own, with a scene at each
corner, through ``flow/smr_core/modes.tcl``, and every repair sees all four
scenes. ``bist`` takes the ``func`` constraints whole and needs no scene.
The placement report now covers ``shift`` too. In the pass before the last
one, ``shift`` missed hold at the slow corner before repair at the tree,
where ``func`` met it by 0.328 ns::

    cts: before repair, shift_slow setup WNS 0.448 ns TNS 0.000 ns, hold WNS -0.011 ns TNS -0.011 ns
    cts: after repair, shift_slow setup WNS 0.925 ns TNS 0.000 ns, hold WNS 0.133 ns TNS 0.000 ns

Ports, slew and load
--------------------

Placement now runs ``buffer_ports`` after the scan chains are stitched, so
that ``scan_in`` and ``scan_out`` are included, and puts a ``sg13g2_buf_2``
on each port that it skips but for the clocks (``test_mode`` and
``scan_en``, which are under case analysis). Repair keeps 10% of the slew
and load limits in hand at placement, and 20% and 25% at global route, to
cover sign-off's slow extraction, which reads 12% more capacitance than
the flow's.

In earlier passes two capture registers of the host buffers still missed
the load limit after detailed routing (``u_host_buffer0.rdata[14]`` at
337.8 fF in a first sign-off run of the layout groups, then
``u_host_buffer1.rdata[15]`` at 0.32 pF by the flow's own extraction).
Their loads lie north of ``u_index_sums``, and their detailed routes go
round its west end, much further than their global routes. A new stage,
``core-eco`` (``flow/smr_core/eco.tcl``), reads the routed database and its
extraction, repairs slew, load and fanout on the extracted wires with every
other cell locked, takes the wires off each net whose pins changed or moved,
and routes those again. In the pass that missed on ``rdata[15]``::

    eco: 1 slew, load and fanout misses on the extracted wires
    eco: 33 cells placed or moved, 66 nets to route again
    eco: 0 router violations, 0 antenna violations
    eco: 0 slew, load and fanout misses left

A first version let the placer move neighbouring cells too. Their nets came
back longer and one of them missed the slew limit (2.58 ns against 2.51),
so the stage now locks every cell but the new and resized ones. The GDS,
views and sign-off take the ECO's database (``5_2_eco``).

In the last pass the extracted wires met every limit by the flow's own
count, but the first whole sign-off run on that layout found four slew
misses at the slow corner (2.644 ns against 2.507 ns at ``_079288_/B1``),
where sign-off reads 12% more capacitance. The ECO therefore repairs with
the route stage's margins in any case. On this layout it found 8 slew and
30 load misses within those margins, put in 39 buffers and routed 78 nets
again::

    eco: 0 slew, load and fanout misses on the extracted wires
    eco: 39 cells placed or moved, 78 nets to route again
    eco: 0 router violations, 0 antenna violations
    eco: extracted, fast setup WNS 3.535 ns TNS 0.000 ns, hold WNS 0.077 ns TNS 0.000 ns
    eco: 0 slew, load and fanout misses left

The ECO's new routes took the worst hold at the fast corner from 0.091 to
0.077 ns, since it repairs no hold.

Global route
------------

The overflow of route-1 sat at the west end of ``u_index_sums``, where the
routes from the host buffers' channel turn north past the macro. Three
changes took it to none, before and after repair:

* Placement holds the cells to 40% density in a box at the macro's west end
  (140 by 165 um).
* The die margin beside the macros on the east and south edges is blocked
  for signal routing, because routes round the macros squeezed into that
  3.36 um strip (one edge over at x = 1,843 um).
* The layer adjustments are now 0.15, 0.05, 0 and 0.05 on Metal2 to Metal5.
  Giving the full capacity back in a box round the macro's corner instead
  moved 32 overflowing edges to that box's sides, and was dropped.

::

    route: 0 gcell edges over capacity after repair
    route: 0 router violations, 0 antenna violations

The stage now routes the whole design again after repair, in place of an
incremental route, so that its congestion report counts every edge.

Supply wires outside the die
----------------------------

The rails at the core's edge and their TopMetal1 via stacks stood 0.22 to
0.63 um outside the die (``GRT-0041`` on ``VSS``), because the core filled
the die. The die now has a margin of 3.36 um on each side, a whole number of
tracks in both directions, so the die is 1,851.36 um square around the same
1,844.64 um core. The chip's floorplan takes the partition's size from its
abstract. No ``GRT-0041`` is left.

``initialize_floorplan`` starts the first row a whole number of rows above
the die's edge, which put it 0.42 um above the margin, cut the core's top
row and moved the macros off the core's edges, so the floorplan check failed
on the keep-out and the macro edges. The floorplan stage now lays the 488
rows from the margin itself and sets the core area to match, and
``make core-check`` passes.

Fill
----

The fill is now ``flow/smr_core/fill.py``. It fills each layer's free room
with KLayout's ``fill_region``, largest box first and each smaller box in
what the larger left, at the kit's 0.42 um from other metal (3 um on
TopMetal1). No metal box is under 1 um in either direction, the least
filler width of the kit's extra rules. Long boxes of 1 um width along the
routing direction of Metal2 fill the narrow gaps there. Metal5 and
TopMetal1 fill may cross the SRAMs, whose obstructions end at Metal4.
The keep-out square takes fill on every layer: the specification keeps it
free of cells, SRAMs and signal wires, and fill is none of those, while
Metal2 missed the kit's minimum by 0.4% without it. The abstract still
blocks Metal1 to Metal5 there, so the top routes nothing over the square.
Each metal layer, and the two device layers together, run as a process of
their own, four at a time. The stage took 5.4 minutes with all seven side
by side, and 8.4 to 10.6 minutes four at a time while other jobs shared the
machine, against 14 in route-1.

The figures are the stage's own measurement over the die, with the SRAMs
counted at their mean density, and the lowest 800 um window stepped by
400 um.

.. list-table::
   :header-rows: 1

   * - layer
     - route-1 density
     - route-2 density
     - lowest window
     - kit's minimum (global, window)
   * - Metal1
     - 34.9%
     - 44.8%
     - 43.0%
     - 35%, 25%
   * - Metal2
     - 25.0%
     - 36.2%
     - 30.3%
     - 35%, 25%
   * - Metal3
     - 26.7%
     - 36.9%
     - 29.6%
     - 35%, 25%
   * - Metal4
     - 29.8%
     - 42.6%
     - 32.5%
     - 35%, 25%
   * - Metal5
     - 26.7%
     - 47.0%
     - 35.9%
     - 35%, 25%
   * - TopMetal1
     - 21.6%
     - 43.6%
     - 43.2%
     - 25%
   * - Activ
     - 34.7%
     - 36.3%
     - 35.0%
     - 35%, 25%
   * - GatPoly
     - 23.4%
     - 22.9%
     - 21.6%
     - 15%

Activ and Metal2 are within 1.3% of their minimum. The partition draws no
TopMetal2, whose stripes and fill over the partition belong to the top.

Views
-----

The abstract and the slow, typical and fast Liberty views were written each
in a session of its own, from the ECO's database and extraction, with the
constraints read without the input drivers. The abstract blocks Metal1 to
Metal5 over the keep-out square. Clock to ``spi_miso`` at the smallest load
reads 1.45, 0.93 and 0.62 ns, so the fast view carries the fast corner's
delay.

Before and after
----------------

Slack in ns. The route-1 column is its gap layout, the route-2 column this
run after the ECO, both by the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - fresh build reaches
     - global route, failed
     - GDS and views
   * - setup WNS, slow, ``func``
     - 0.968
     - 1.194
   * - hold WNS, fast, ``func``
     - 0.017
     - 0.077
   * - hold WNS, fast, ``shift``
     - not timed
     - 0.077
   * - setup WNS, slow, ``shift``
     - not timed
     - 1.224
   * - worst SRAM input hold, fast
     - 0.072
     - 0.098
   * - global-route overflow before detailed routing
     - 2 tracks
     - 0
   * - router violations
     - 0
     - 0
   * - cells on SRAM input nets
     - 78, taken off at the tree
     - 0
   * - supply wires outside the die
     - 0.63 um
     - none
   * - cells, without fillers
     - not recorded
     - 75,840 (10,766 buffers, 12,943 flip-flops)
   * - utilization, cells and macros over the core
     - 57.3% of 3.403 mm2
     - 57.1% of 3.403 mm2

TNS was 0 in every scene after repair at every stage. Before repair the
last pass missed setup by 0.137 ns at the slow corner and hold by 0.005 ns
at the fast corner at the tree, and met both at global route.

Run times
---------

On 8 threads: placement with the scan stitch about 1 minute, the clock tree
stage 1.5 minutes, global route with repair and the second route 30 to 70 s,
detailed route with fillers and extraction 13 to 45 s, the ECO 20 s, the GDS
with fill 5.4 to 10.6 minutes and the three views under a minute.

What failed or was not checked
------------------------------

- The flow's extraction is not sign-off's. The sign-off run on this layout is
  recorded in :doc:`signoff-core-2`. Its DRC fails on NW.b1 in the 1.44 um
  gap between ``u_host_buffer1`` and ``u_index_sums``, whose NWells stand
  closer than the rule's 1.8 um. The floorplan must leave at least 1.8 um
  there; that change was not made in this run.
- The corner box of placement and the margin strips were judged on this
  floorplan only. Giving capacity back over a box at global route made the
  overflow worse and was taken out.
- Metal2 (36.2%) and Activ (36.3%) meet the kit's minimum by 1.2 and 1.3
  points in the stage's own measurement, which counts the SRAMs at their
  mean density. Sign-off's configuration of the core sets no density check,
  so the kit's density deck was not run on this GDS.
- The ECO makes one round. A miss that it leaves fails the stage, since a
  second round would start from a database that extraction has stripped of
  the router's patches.
- Equivalence: the placed netlist was proved equal to the RTL
  (``make equiv-place``). The same proof on the routed netlist
  (``5_2_eco.v``) ran out of its budget after 831 s with no answer, which
  counts as not proved. No scan shift test was run on the routed netlist.

Rows for the run table
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area
   * - route-2
     - ``smr_core`` from a fresh build to the ECO, GDS with fill and views
     - 1.194
     - 0
     - 0.077 (fast, ``func`` and ``shift``)
     - 0
     - 0 (router)
     - 57.1% of 3.403 mm2
