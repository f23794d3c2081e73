Release run 1: make signoff RELEASE=1 from an empty build folder
================================================================

This is the release run of Jamnagar-SMR 1.0: ``make signoff THREADS=8
RELEASE=1`` in a fresh clone of commit 2c31471, with an empty build folder.
It rebuilds both levels to GDS, runs the sign-off command on ``smr_core`` and
then on ``smr_chip`` with ``--release`` (the release bars, under which nothing
may be open), and runs the own checks. It started at 18:43 and took
2 h 52 min (largest resident set 10.0 GB); a pad trial, a density probe and a
CI run shared the machine during its first hour.

The placed, clock tree and routed DEFs of the core and the chip's routed DEF
came out equal to those of runs signoff-clean-1, signoff-core-4 and
signoff-chip-2 apart from time stamps, and the regenerated layout pictures and
pad list equal the committed ones.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - minutes
   * - ``synth``
     - pass, 62,923 cells in the core netlist (62,916 as the sign-off counts them)
     - 0.4
   * - ``core-gds``
     - pass, floorplan to GDS with fill
     - 14.3
   * - ``core-views``
     - pass, one session a corner
     - 0.6
   * - ``chip``
     - pass, pad ring to GDS with seal ring and fill
     - 26.6
   * - ``signoff-core``
     - SIGNOFF PASS under the release bars
     - 42.0
   * - ``signoff-chip``
     - SIGNOFF FAIL under the release bars: only ``electrical``, the MISO pad's open row
     - 85.5 (DRC 85)
   * - ``own-checks``
     - pass, all nine
     - 2.5
   * - total
     - failed step: ``signoff-chip``
     - 171.8

Verdicts
--------

::

    SIGNOFF PASS smr_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL smr_chip (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

The chip's one failure is the item that stands open in the pending list, which
a release run does not let stay open::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)

It fails in the same way in all three modes and corners (10.24 pF at typical
and fast); the other 19 electrical items pass. Its cause and the three pad
trials are in run miso-pad-1.

Right after, on the same build, the chip's whole run without ``--release``
(``signoff run -j 8 signoff/smr_chip.toml --out build/signoff/smr_chip-whole``)
said::

    SIGNOFF OPEN smr_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

Notes of the release runs
-------------------------

- Core DRC: the kit's main rules, no marker; the extra rules were left out, as
  at every release of over 10,000 cells, and density was not checked (run
  density-core-1 ran the density rules on this layout). The three SRAMs are
  the kit's black boxes.
- Chip DRC: the main and extra rules with density over the filled die, no
  marker; the core is a black box there, passed in the core's run of this
  build; 747 markers where a bond pad meets its I/O cell, inside the kit's
  black boxes, are not counted.
- LVS: core 12 of 12, chip 25 of 25.
- Mutants: core 29 of 30 and 19 of 20 in control (survivors 19, the L2
  history request held high, and control 92, bit 23 of the PPS silence
  counter); chip 2 of 2 items.
- ``lock`` passed at both levels (the clone stood beside the limits it
  compares).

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
   * - static IR drop (%)
     - 0.046, at the TopMetal1 pins (share 2)
     - 0.304 VDD, 0.205 VSS, at the pads (share 1)
   * - DRC markers
     - 0 (main rules)
     - 0 (main and extra rules, density)
   * - die area (um2)
     - 3,427,534 (goal at most 3,435,000)
     - 6,780,816 (goal at most 6,790,000)
   * - MBIST cycles (bench)
     - 5,127
     - 5,127

Own checks on these layouts: scan shift of all four chains from the
``scan_in`` to the ``scan_out`` pads of the flat routed chip (3,300, 3,300,
3,299 and 3,299 bits, none wrong, none X or Z); chain balance (3,236, 3,236,
3,236 and 3,235 flip-flops); keep-out at both levels; starting utilization
54.6% (placed 55.6%, routed 57.4%); the chip's signal layers; skew and SRAM
lead (0.925 to 1.488 ns at slow); flat timing (``func`` and ``bist``: setup
+0.868 ns, hold +0.044 ns; ``shift``: setup +9.986 ns, hold +0.044 ns);
the flat chip's ``mbist`` run (5,127 cycles, 5,132 core cycles from the write
to ``bist_done``, 11,767 checks) and ``index`` run (3,755 checks); and the pad
list (56 pads, 6 core and 5 I/O supply pairs).

The timing and IR report pages were generated again from this run
(``make reports``); their figures are unchanged from runs signoff-core-4 and
signoff-chip-2.

What followed
-------------

A bare ``make`` in the same clone then ran only the tool version target of
the first include and wrote no ``build/handoff``. With the hand-off views named
as the default goal (commit 360d8bd, a change to the Makefile alone), ``make
THREADS=8`` reused the layouts of this run and wrote the 17 hand-off files of
both levels with their manifest: the chip's GDS, netlist, SPEF, SDCs and pad
list, and the core's GDS, LEF, Liberty at slow, typical and fast, netlist,
SPEF and SDCs.

What was not run
----------------

- The kit's extra DRC rules and the density rules at the core's own level in
  this run (see run density-core-1 for density).
- Scan capture (``test_mode`` high, ``scan_en`` low) is neither timed nor
  simulated.
