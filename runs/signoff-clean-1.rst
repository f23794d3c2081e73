Clean rebuild 1: make signoff from an empty build folder
========================================================

This run is the first ``make signoff`` from a fresh clone, with an empty build
folder and the thread count pinned (``make signoff THREADS=8``). It rebuilds
both levels to GDS, runs the sign-off command on ``smr_core`` and then on
``smr_chip``, and runs the own checks. The checkout was commit 3cf2408, whose
layout scripts and RTL have not changed since. The layouts came out equal to
the final ones of run signoff-core-3: the placed, clock tree and routed DEFs
of the core, the chip's routed DEF, and both GDS files differ only in their
time stamps.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - minutes
   * - ``synth``
     - pass, 62,923 cells in the core netlist
     - 0.3
   * - ``core-gds``
     - pass, floorplan to GDS with fill
     - 14.7
   * - ``core-views``
     - pass
     - 0.5
   * - ``chip``
     - pass, pad ring to GDS with seal ring and fill (fill 18 minutes)
     - 21.8
   * - ``signoff-core``
     - SIGNOFF FAIL: record; mutants open
     - 33.8
   * - ``signoff-chip``
     - SIGNOFF FAIL: drc, lvs; electrical, levels and record open
     - 69.7
   * - ``own-checks``
     - pass, all seven
     - 1.9
   * - total
     - failed steps: ``signoff-core``, ``signoff-chip``
     - 142.7 (largest resident set 10.7 GB)

Verdicts
--------

::

    SIGNOFF FAIL smr_core (not signed off): 27 passed; failed: record; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL smr_chip (not signed off): 25 passed; failed: drc, lvs; open: electrical, levels, record; not applicable: lock, frozen, rebuilt, faults

The clone stands outside the project's parent folder, so ``lock`` had
nothing to compare (N/A). Every failure was one of the project's own lists
and not of the design:

- core ``record``: ``runs/signoff.csv`` held only seven figures, from an
  earlier run of three groups, and the whole run wants ten more
  (``bench_*``, ``exceptions``, ``excepted_endpoints``, ``max_delays_ns``,
  ``multicycles``, ``timed_endpoints``, ``wire_length_um``, ``power_mw``).
- core ``mutants``: open under its pending row with the bench of this commit
  (four survivors at the chip's draw are listed in the verification guide;
  the core's draw is in run signoff-core-4).
- chip ``lvs``: ``nothing fails under the pending row smr_chip:lvs:inside/smr_core``.
  The core passes LVS and is taken as a black box.
- chip ``drc``: ``nothing fails under the pending row smr_chip:drc:rule/M*Fil.h``.
  The kit's 863 rules with density ran on the filled die and left no
  marker. The command noted the same for ``metal1_pin_Offgrid``: the core,
  whose own DRC passed, is now a black box at the top, so the SRAM layouts
  inside it are not read there.
- chip ``electrical``: the MISO pad's 10.25 pF, open under its row.
- chip ``levels``: the core's run of the same build says FAIL.
- chip ``record``: no row for ``smr_chip`` in ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``smr_core``
     - ``smr_chip``
   * - setup slack, slow (ns)
     - +0.903
     - +6.147 (pad paths, on the core's views)
   * - hold slack, fast (ns)
     - +0.044
     - +1.251
   * - power on the workload (mW)
     - 56.71
     - 56.83 (the core's own run and 0.11 mW of pads)
   * - static IR drop VDD, VSS (%)
     - 0.046, at the TopMetal1 pins (limit 2)
     - 0.304, 0.205, at the pads (limit 1)
   * - DRC markers
     - 0 (main deck, extra rules off)
     - 0 (main and extra rules, density), 747 bond pad markers not counted
   * - die area (um2)
     - 3,427,530 (goal at most 3,435,000)
     - 6,780,800 (goal at most 6,790,000)

The own checks passed on these layouts: scan shift of all four chains on the
routed core (3,300, 3,300, 3,299 and 3,299 bits, none wrong, none X), chain
balance, keep-out at both levels, starting utilization 54.6% (placed 55.6%,
routed 57.4%), the chip's signal layers (35 nets on Metal1 to Metal5), skew
and SRAM lead, and flat timing (``func`` and ``bist``: setup +0.868 ns, hold
+0.044 ns; ``shift``: setup +9.986 ns, hold +0.044 ns).

What followed
-------------

The stale pending rows of the chip's LVS and fill windows and of the Metal1
pin grid were removed, the core's missing figures were recorded from this
layout (``--only bench,constrained,exceptions,routing,power --record``),
and the core was run whole again with the bench of run signoff-core-4.

What was not run
----------------

- The own checks of this commit did not yet hold the flat chip's
  simulations or the scan shift from the pads, which came later; they were
  run on this run's netlists afterwards (run signoff-core-4).
- The kit's extra DRC rules were not run at the core.
