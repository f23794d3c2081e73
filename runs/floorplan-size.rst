Floorplan size
==============

The core of ``smr_core`` is square and starts at 53% utilization, counting the
cells of the first placed netlist with their scan flip-flops, and the seven
macros. The die adds the core ring, the I/O cells, the bond pads and the gap
to the seal ring on every side. Both sides are written to ``flow/size.tcl`` by
``make size``, which runs ``scripts/floorplan_size.py`` on the last synthesis,
and the layout reads them from there.

Inputs
------

The figures come from the synthesis of :doc:`synth-1` at ``NUM_CHANNELS`` = 4.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - flip-flops
     - 12,943
   * - cell area without buffers
     - 1,069,827 um2
   * - area added by the scan flip-flops
     - 188,269 um2
   * - cell area with scan flip-flops
     - 1,258,096 um2
   * - macro area (five 512x32, one 256x64, one 64x64)
     - 542,269 um2

Each plain flip-flop is counted at the area of its scan twin from the slow
Liberty (``sg13g2_dfrbpq_1`` at 48.99 um2 becomes ``sg13g2_sdfrbpq_1`` at
63.50 um2). Buffers are left out, because synthesis leaves the buffering of
wide nets to the layout and the placer's repair replaces what it adds.

Core and die
------------

The core's area is (1,258,096 + 542,269) / 0.53 = 3,396,915 um2, so its side
is 1,844 um. Each side of the die adds 60 um of core ring, 180 um of I/O cell,
a 70 um bond pad and 70 um to the seal ring, 380 um in all, so the die is
2,604 um square.

.. list-table::
   :header-rows: 1

   * - ``NUM_CHANNELS``
     - cells
     - flip-flops
     - core side (um)
     - die side (um)
   * - 4
     - 62,896
     - 12,943
     - 1,844
     - 2,604
   * - 5
     - 67,361
     - 14,632
     - 1,912
     - 2,672
   * - 6
     - 72,469
     - 16,323
     - 1,978
     - 2,738
   * - 7
     - 77,067
     - 18,012
     - 2,041
     - 2,801

The plan's estimate of 1,630 to 1,700 um for the core assumed 10,000 to 12,000
flip-flops and about 20,000 other cells at six channels. At four channels the
first synthesis has 12,943 flip-flops and about 46,500 other cells, so the core
is about 150 um wider than the plan's upper figure. The south strip sets no
limit, since its macros and keep-out need about 1,500 um.

What was not checked
--------------------

The side rests on cell areas of the synthesized netlist. Tie cells for
flip-flops without a reset, the clock tree and repair buffers come on top and
raise the utilization after placement, which the floorplan check reads from
the placed database.
