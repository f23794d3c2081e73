Release run signoff-release-6: release 1.4 from an empty build folder
=====================================================================

``make signoff PART=smr6f RELEASE=1 THREADS=8`` ran in a clean clone of
commit 424996e with an empty build folder and an empty ``HOME``. It built the
fast grade's sources and both syntheses, laid out ``smr6f_core`` and
``smr6f_chip`` to GDS, signed off both configurations under the release
bars, ran every own check on the grade's layouts and held its five DEFs to
the release list. ``make handoff PART=smr6f THREADS=8`` then wrote 19 files
and one manifest at 424996e. The run took 85.5 min.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - ``smr6f-synth``
     - 0.2
     - passed: 73,065 cells, 16,325 flip-flops
   * - ``smr6f-core``
     - 10.5
     - passed: ECO stage setup +0.776 ns at slow, hold +0.099 ns at fast on
       the scaled extraction, one clock leaf split
   * - ``smr6f-chip``
     - 11.2
     - passed
   * - ``signoff-smr6f-core``
     - 31.9
     - SIGNOFF PASS, 29 checks
   * - ``signoff-smr6f-chip``
     - 30.3
     - SIGNOFF FAIL on ``electrical`` alone (the MISO pad's pending row,
       which the release bars do not allow), 29 checks passing
   * - ``own-checks-smr6f``
     - 1.3
     - passed
   * - ``layout-digests-smr6f``
     - 0.0
     - passed: 5 DEFs equal to the release list

Every DEF came out equal to the digests that the release list took from a
clean rebuild before this run (``smr6f_core`` 3_place, 4_cts, 5_route and
5_2_eco, and ``smr6f_chip`` 4_route), and the core GDS equal to the working
build's, on which run extra-smr6f-1 ran the kit's extra rules.

.. code-block:: text

   SIGNOFF PASS smr6f_core: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  electrical   25 of 37 items passed, 21 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: ...]
   SIGNOFF FAIL smr6f_chip (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults

The twelve electrical items that fail are the MISO pad's 10.25 pF in each
mode and corner, the row that stands in ``signoff/pending`` for every chip.
``lock`` is not applicable in a clone, which holds no locked copy to compare
with; ``signoff lock`` passes in the working checkout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-release-5)
     - release 1.4
   * - ``clk_core`` in ``func`` and ``bist``
     - 8.51 ns
     - 7.636 ns
   * - core setup at slow, func and shift (ns)
     - +0.263, +1.006
     - +0.844, +0.847
   * - core hold at fast (ns)
     - +0.048
     - +0.099
   * - core power on the workload, static drop
     - 68.69 mW, 0.085%
     - 75.01 mW, 0.077%
   * - core clock-pin slew at typical, latency, skew
     - ..
     - 82.6 ps, 2.066 ns, 0.695 ns
   * - core wire length
     - 6,401,466 um
     - 6,285,640 um
   * - chip setup at slow, hold at fast (ns)
     - +5.547, +1.383
     - +4.795, +1.336
   * - chip power, static drop at the top
     - 68.85 mW, 0.315%
     - 75.17 mW, 0.344%
   * - the bench's twelve runs (simulation time at the core, at the chip)
     - 32.8 s alone, 38.9 s loaded
     - 24.9 s, 24.2 s
   * - coverage, mutants
     - 99.4%, 98.1%; 29 of 30, 19 of 20
     - 99.4%, 98.1%; 29 of 30, 19 of 20
   * - gate-level runs of the bench on the routed netlist
     - 24 of 24
     - 24 of 24 at both levels

The bench's twelve runs took 24.9 s at the core and 24.2 s at the chip in
this run, under the sign-off's 40 s guidance (design review row F1). The
mutants that survive are those of release 1.3: ``u_history_l2.request``
stuck at 1 (``smr_sram_512x32.sv``) and bit 23 of ``pps_silence``'s clear
value (``smr_index_engine.sv`` line 686), neither on a line that the grade
changes.

Own checks
----------

The own checks shifted all four chains pad to pad on the flat routed chip
(4,145, 4,146, 4,144 and 4,145 bits, none wrong). The flat simulation of the
routed chip passed ``mbist``, ``index``, ``registers`` and ``drops``, and the
four-state reset check read ``ID`` as 534d5263. Keep-out, signal layers,
pad list, test-mode check, chain balance, utilization and skew passed, the
SRAM clock leads within the grade's 0.8 to 1.8 ns (``u_host_buffer0``
1.615 ns at slow).

.. list-table::
   :header-rows: 1

   * - mode
     - flat setup, slow (ns)
     - flat hold, slow (ns)
     - flat setup, fast (ns)
     - flat hold, fast (ns)
   * - func
     - +0.452
     - +0.331
     - +2.298
     - +0.099
   * - bist
     - +0.452
     - +0.331
     - +2.298
     - +0.099
   * - shift
     - +10.204
     - +0.331
     - +10.002
     - +0.099
   * - capture
     - +8.614
     - +0.331
     - +9.430
     - +0.099

The flat timing's worst ``clk_core`` path at slow, +0.452 ns, runs from the
lock-up latch ``scan_lockup_1_42`` to
``g_band[0].u_engine.g_channel[4].u_channel.code_phase[0]``, a path that
starts on the clock's falling edge. The core alone reads +0.844 ns on its
worst path, and the difference was not traced. A half-period path depends on
the clock's duty cycle at the core's pin, which only the flat timing sees
through the clock pad, and that is the likely cause.

Not run in this release run: the earlier releases (their DEFs were held to
the release list by run digests-smr6f-1), and the kit's extra DRC rules
(run extra-smr6f-1, on a core GDS equal to this run's).
