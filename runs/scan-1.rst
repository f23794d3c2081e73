Scan run 1: first stitched chains of smr_core
=============================================

This run took smr_core through the floorplan, the grid and placement with the
scan chains stitched after the first global placement, and then shifted a
pattern through all four chains of the placed netlist. The netlist was the
synthesized one of 62,896 cells and 12,943 flip-flops. A second layout of the
same netlist with ``scan(stitched)`` at 0 gave the figures before stitching.
Both used the settings of the flow as they stand, with placement seed 1.

Chains
------

The stitch found 137 clock nets at the flip-flops (``clk_core``, 132 clock
gate outputs, the sample and SCK multiplexers, the frame arming multiplexer and
the inverted SCK), and 34 synchronizer first stages, each kept in front of its
second stage::

    scan: 12943 scan flip-flops on 137 clock nets
    scan: 12909 units, 34 of them synchronizer pairs
    scan: chain 2, 3236 flip-flops, 43 lock-up latches, 3235 shift cycles, from u_spi_slave.u_frame.spi_miso$_DFF_NP0_ to ...
    scan: 3236 tie cells of the swap removed
    scan: 4 chains of 3235 to 3236 flip-flops, 213 lock-up latches, written build/scan/smr_core/scan_chains.tsv

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops
     - lock-up latches
     - shift cycles
   * - 0
     - 3,236
     - 48
     - 3,236
   * - 1
     - 3,236
     - 31
     - 3,236
   * - 2
     - 3,236
     - 43
     - 3,235
   * - 3
     - 3,235
     - 91
     - 3,235

Repair built the ``scan_en`` tree: 2,209 buffers and inverters in 20 levels,
at most 8 loads each, reaching all 12,943 flip-flop SCE pins and the 132
clock gates. Before stitching, the same net had 36 buffers for the clock gates
alone.

Checks
------

The floorplan check passed every item on the placed DEF, the chain items
included, and its self-test caught all eight mutated copies, three of them
new (a chain link cut, ``scan_out[1]`` taken off its chain, one SCE pin cut)::

    PASS  scan chain 2: 3236 flip-flops and 43 lock-up latches from scan_in[2] to scan_out[2]
    PASS  scan chain 2 heads: 1 falling-edge flip-flops, all ahead of the rising-edge ones
    PASS  scan chains balance: lengths [3236, 3236, 3236, 3235], 12943 of 12943 flip-flops, within 10%
    PASS  scan enable: 13075 of 13075 SCE pins on scan_en
    self-test: caught scan chain cut: FAIL  scan chain 2: 1669 flip-flops and 1 lock-up latches from scan_in[2], broken: 0 chain loads after u_regs.ctrl\[3\]$_DFFE_PP1P_
    self-test: 8 passed, 0 failed

The shift test of ``3_place.v`` passed in 8 s of wall time (6,536 cycles at
40 ns, seed 1). It then failed, as it must, on the two broken copies that its
``--break`` option makes:

.. list-table::
   :header-rows: 1

   * - netlist
     - chain 0
     - chain 1
     - chain 2
     - chain 3
     - exit
   * - as placed
     - 3,300 bits, 0 wrong
     - 3,300 bits, 0 wrong
     - 3,299 bits, 0 wrong
     - 3,299 bits, 0 wrong
     - 0
   * - ``--break cut``
     - 0 wrong
     - 1,645 wrong
     - 0 wrong
     - 0 wrong
     - 1
   * - ``--break swap``
     - 0 wrong
     - 1,648 wrong
     - 0 wrong
     - 0 wrong
     - 1

A copy of the layout settings naming a lock-up cell that the kit lacks made
``core-place`` stop in the stitch, with exit status 2 from make::

    scan: ERROR no master sg13g2_nolatch_1 or sg13g2_tiehi
    layout: build/scan/flow_bad/place.tcl failed (1)

A third copy of the netlist, in which the lock-up latch ``scan_lockup_1_5``
was bypassed (the next SCD moved onto the latch's D net), passed the shift
test. The test has no delays, so it cannot see a missing or misclocked
latch, and that is left to the ``shift`` hold check after the clock tree.

Timing before and after stitching
---------------------------------

Slack was read at the slow corner with ideal clocks and placement parasitics,
on the placed databases of both layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - before stitching
     - after stitching
   * - ``func`` setup, ``clk_core`` WNS (ns)
     - -0.38
     - -0.67
   * - ``func`` setup, ``spi_cs`` WNS (ns)
     - no path
     - -1.00
   * - ``func`` setup TNS, all groups (ns)
     - -23.40
     - -26.48
   * - ``func`` with CLK to SCD disabled, ``clk_core`` WNS (ns)
     - -0.38
     - -0.40
   * - ``func`` with CLK to SCD disabled, TNS (ns)
     - -23.40
     - -24.82
   * - ``func`` hold TNS (ns)
     - -169.51
     - -148.38
   * - ``shift`` setup WNS (ns)
     - 2.75
     - 2.72
   * - ``shift`` hold WNS (ns)
     - -0.69
     - -0.65
   * - utilization after legalizing
     - 55.9%
     - 56.0%
   * - legalized wire length (um)
     - 4,059,990
     - 4,199,327
   * - buffers inserted by repair
     - 1,050
     - 3,523

Both new ``func`` misses are chain links between clock domains, which the
functional constraints time because the kit gives the SCD checks no scan
enable condition. ``scan_en`` is held at 0 there, so SCD is never sampled::

    Startpoint: scan_lockup_2_2 (negative level-sensitive latch clocked by spi_cs')
    Endpoint: g_band[2].u_engine.g_channel[0].u_channel.setup_carrier[23]$_DFF_PP0_
       0.47 8450.47 ^ scan_lockup_2_2/Q (sg13g2_dllrq_1)
       0.00 8450.47 ^ g_band[2].u_engine.g_channel[0].u_channel.setup_carrier[23]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
              -0.67   slack (VIOLATED)

With the CLK to SCD arcs of the scan flip-flops disabled in a scratch session,
as the ``shift`` constraints already disable CLK to D, ``clk_core`` is back to
the loop engine's CORDIC path at -0.40 ns. The hold misses of both layouts are
the SRAM data inputs, which the early SRAM clock branch is to mend after the
clock tree.

What failed or was not checked
------------------------------

- ``core-place`` stops in its ``func`` report, as before this run, on
  unconstrained endpoints. There are now six: the two synchronizer first
  stages that run place-1 found and the SCD pins of the four chain heads,
  which ``scan_in`` reaches only through ``set_max_delay`` from an input
  without a clock.
- The functional and BIST constraints still time CLK to SCD, so the misses
  above stand in the placed design until they disable those arcs.
- The layout's rule for placement does not yet count ``scan_stitch.tcl`` or the
  ``scan`` settings in its signature, so a change to either alone does not
  rerun placement. For this run the placement signature was removed before each rerun.
- Hold in ``shift`` across clock branches, and so the lock-up latches, were not
  judged: clocks are ideal until the clock tree is built.
- The ``scan_en`` tree is 20 levels deep. Its delay was not read, since no mode
  times ``scan_en`` as a signal.
- No sign-off run and no equivalence check were made on the stitched netlist.

Rows for the run table
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - scan-1
     - smr_core detailed placement with four stitched chains
     - -16.52 (``clk_core`` -0.67)
     - -26.48
     - -0.65 (ideal clocks)
     - not routed
     - not routed
     - 56.0% of 3.403 mm2
