Sign-off run 3: the core with the index sums 2.0 um above host buffer 1
=======================================================================

The whole sign-off run of the route-2 layout (run signoff-core-2) failed DRC
on 113 NW.b1 markers in the 1.44 um strip between ``u_host_buffer1`` and
``u_index_sums``. The command takes the kit's SRAMs as black boxes and keeps
their well shapes where another macro lies close by, so the two macros'
NWells stood closer than the rule's 1.8 um. The floorplan now puts the index
sums 2.0 um above buffer 1 (``macros(index_sums_gap_um)``, commit 2fc0832)
instead of snapping it one row up.

The core was then laid out again from an empty build folder with the
committed flow, and the chip flow was run on its views. This record gives the
core's whole sign-off run on that layout (``signoff run`` with four jobs, 70
minutes, of which the mutant check took most) and the chip's layout and
timing groups on the new core's views.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - this layout
   * - router violations, antenna violations, overflow
     - 0, 0, 0
     - 0, 0, 0
   * - setup slow, flow's extraction after the ECO (ns)
     - 1.194
     - 1.017
   * - hold fast, flow's extraction after the ECO (ns)
     - 0.077
     - 0.066
   * - worst SRAM input hold at the tree stage (ns, slow)
     - ..
     - 0.124 (``u_history_l1``, under the 0.15 ns margin)
   * - fill densities
     - meet
     - meet (Metal5 47.1%, TopMetal1 43.6%, Activ 36.3%, GatPoly 22.9%)

Two SRAMs keep less than the tree stage's 0.15 ns margin of input hold at
the slow corner, which the stage reports and does not repair. Sign-off's
hold at slow is +0.246 ns over every path, so the margin is a flow target and
not a miss.

Sign-off verdict
----------------

::

    SIGNOFF FAIL smr_core (not signed off): 26 passed; failed: mutants, drc, record; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or item
   * - slack
     - pass, 63 items
     - setup +0.903 ns (``func`` and ``bist`` at slow), +1.379 ns in ``shift``; hold +0.044 ns at fast in every mode
   * - electrical, clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
     -
   * - placement, macros, grid, routing, antenna
     - pass
     - wire length 4.86 m
   * - power, ir
     - pass
     - 56.7 mW on the workload (clock 16.2 mW); drop 0.046% (0.55 mV) with ideal supplies at the TopMetal1 pins, limit 2%
   * - drc
     - fail, 3 of 4 items
     - every rule passes; the only failure is the pending row for NW.b1, under which nothing fails now, so the row was removed
   * - lvs
     - pass, 12 items
     -
   * - bench, coverage, gatesim, design, lock
     - pass
     - gatesim 22 of 22 on the synthesized and the routed netlist
   * - equiv, rtl, structure, crossings, size
     - pass
     - 62,916 synthesized cells
   * - mutants
     - fail, 1 of 2 items
     - 24 of 30 caught (80%, at least 85%), 3 proved equivalent
   * - record
     - error
     - no row for ``smr_core`` in ``runs/signoff.csv``

The mutant check draws its mutants over the core's own modules here, while
CI runs it only at the chip, where it passes. The six survivors of the
first set are::

    rtl/smr_corr_channel.sv:189: g_band[2].u_engine.g_channel[1].u_channel.carrier_now[14] stuck at 0
    rtl/smr_code_gen_l1.sv:45: g_band[0].u_engine.g_l1.u_code_gen.g1_next[9] stuck at 1
    rtl/smr_sram_512x32.sv:58: u_history_l2.request stuck at 1
    rtl/smr_clock_mux.sv:12: ...u_gate_acc.clk stuck at 1 at pin A1 of u_clock_reset.u_sample_clock_mux.u_cell
    rtl/smr_reset_sync.sv:24: u_clock_reset.u_core_reset.test_mode stuck at 1
    rtl/smr_loop_engine.sv:275: 'INDEX_BITS'(i) > pointer' inverted in the arbiter's eligible_after

Each needs a bench check that sees it. None was written in this run.

Own checks on this layout
-------------------------

``make own-checks`` on the core and the chip laid out on its views passed::

    scan-shift: PASS        (3,300, 3,300, 3,299, 3,299 bits, 0 wrong, 0 X)
    scan-balance: PASS
    keepout-check: PASS     (no instance, wire or pin in the square at either level)
    utilization-check: PASS (54.6% starting, 55.6% placed, 57.4% routed)
    skew-check: PASS        (SRAM leads 0.925 to 1.488 ns at slow)
    flat-timing: PASS       (func and bist: setup +0.868 ns, hold +0.044 ns; shift: setup +9.986 ns, hold +0.044 ns)

The chip's layout and timing groups on the new views passed but for the two
pending items (the MISO pad's 10.25 pF and the bond pads' TopMetal2 pins):
setup +6.147 ns and hold +1.251 ns on the pad paths.

What failed or was not run
--------------------------

- ``mutants`` at the core's level fails and stands in ``signoff/pending``.
- ``record`` failed for want of ``runs/signoff.csv``. The file was then
  written by the command itself, from a run of the placement, size and slack
  groups on this layout with ``--record`` (seven figures, equal to this
  run's), and no whole run has compared against it yet.
- The kit's extra DRC rules were not run (``decks.extra_rules`` is false),
  and the core's density is not judged by the command.
- The chip's whole run, its DRC and LVS, and its power and IR were not run
  on this core.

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
   * - signoff-core-3
     - whole sign-off of the relaid core; fails mutants, and record before ``runs/signoff.csv`` was written
     - 0.903
     - 0
     - 0.044 (fast)
     - 0
     - 0
     - 57.4% of 3.403 mm2
