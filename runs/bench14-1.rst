Bench run 1 of release 1.4: the locked bench on the fast grade
==============================================================

Release 1.4 runs release 1.3's bench on the grade's RTL with ``clk_core`` at
7.636 ns. The grade's sources are 1.3's with two patches. The RTL patch
``smr6f/01-fast-grade.patch`` renames the levels to ``smr6f_core`` and
``smr6f_chip``, sets ``ID`` to 0x534D5263 and sets the index engine's
``CYCLES_PER_SECOND`` to 130,944,000. The bench patch
``smr6f/10-bench-fast-grade.patch`` renames the instantiated chip and sets
the expected ``ID`` in the chip bench and in the four-state reset check. The
sign-off adds ``+period_ns=7.636`` from the design description to every run.
The targets are in ``scripts/smr6f_checks.mk``, and every output went to a
scratch folder under ``build/``.

Sign-off bench
--------------

::

    make bench-chip-smr6f
    PASS  lock         3 of 3 items passed, 1 s
    FAIL  design       13 of 14 items passed, 2 s
            fail macros: 1 macros of the RTL are missing from "macros": smr6f_core
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  bench        17 of 17 items passed, 137 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 538 s
    figures: bench_sample_drop_ack_edges=5 bench_sample_drop_irq_edges=3 bench_mbist_cycles=5127 bench_engine_cycles_per_sample=6 bench_fade_switch_cycles=18 bench_dump_service_cycles=334
    SIGNOFF FAIL smr6f_chip (not signed off): 4 passed; failed: design; ...
    make bench-core-smr6f
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 45 s
    SIGNOFF PARTIAL smr6f_core (not signed off): 3 passed; ...

The chip's ``design`` check fails because ``designs/smr6f_chip.json`` still
lists ``smr6_core``, the core of 1.3, among its macros, where the grade's
chip instantiates ``smr6f_core``. A copy of the description with that one
name changed passed the check with 14 of 14 items. The description was left
as it is, so the chip's bench command fails until it is corrected.

Every run passed at both levels. The figures equal those of 1.3 but one.
The last record of a dump was served within 334 cycles of the dump sample's
pin edge, against 333 on 1.3 and the bound of 384, with 17.9 cycles a service
against 17.8. The MBIST took 5,127 cycles against the 6,000 allowed.

.. list-table::
   :header-rows: 1

   * - run
     - chip (s)
     - core (s)
     - 1.3 chip, run bench13-1 (s)
   * - ``registers``
     - 4.03
     - 5.29
     - 4.63
   * - ``resets``
     - 3.98
     - 2.98
     - 2.86
   * - ``drops``
     - 1.34
     - 1.65
     - 1.01
   * - ``mbist``
     - 1.53
     - 1.06
     - 1.26
   * - ``workload``
     - 3.15
     - 1.94
     - 3.00
   * - ``correlation``
     - 7.79
     - 5.29
     - 6.63
   * - ``tracking``
     - 5.74
     - 5.57
     - 6.36
   * - ``fade``
     - 3.41
     - 2.90
     - 3.14
   * - ``aiding``
     - 3.10
     - 2.71
     - 2.60
   * - ``index``
     - 2.68
     - 1.47
     - 2.12
   * - ``buffers``
     - 1.52
     - 1.05
     - 1.94
   * - ``service``
     - 3.88
     - 3.13
     - 3.57
   * - all twelve, as sign-off reports them
     - 41.8
     - 34.7
     - 38.9

Every run passed with ``BENCH PASS`` at both levels. Each time is the
simulator's own wall time from the run's log.

Wall time against the 40 s
--------------------------

Review row F1. Each run lasts a fixed simulated time (``registers`` ends at
1 ms and ``drops`` at 578 us on both releases), so at 7.636 ns it takes
8.51 / 7.636 = 1.114 times the core clock edges. From 1.3's 32.8 s alone the
review expected about 36.6 s.

The chip's twelve runs took 41.8 s in the sign-off run above, 1.8 s over the
guidance, and the sign-off printed its note. They took 38.5 s in the second
draw below. The machine carried a load of 10 to 15 on 15 cores from other
work throughout, so both figures are loaded ones.

To compare the releases at the same load, the twelve runs of each were
started again one after the other from the ``.cmd`` files of the sign-off
folders, alternating the two releases:

.. list-table::
   :header-rows: 1

   * - pass
     - 1.3 (s)
     - fast grade (s)
     - load
   * - 1
     - 28.6
     - 34.9
     - 8 to 10
   * - 2
     - 26.9
     - 30.7
     - 9 to 11
   * - 3
     - 36.0
     - 29.9
     - 14 to 15

The spread between passes of one release (9 s for 1.3) is larger than the
difference between the releases, so these passes do not measure the 11%.
They place the grade's twelve runs at 30 to 35 s run one after the other,
and at 38.5 to 41.8 s inside a loaded sign-off run. The bench has no room left for another run
under the 40 s.

Core clock of the slow stretches
--------------------------------

Two runs slow ``clk_core`` for a while and then set it to 8.51 ns, the period
of 1.3, and not back to the period given by ``+period_ns``. In ``buffers``
(``tb/smr_tb_run_receiver.svh``, ``run_buffers``)::

    core_period_ns = 20.0;
    wait_samples(60);
    core_period_ns = 8.51;

and the same after the stretches at 100 ns and 500 ns. In ``drops`` (added to
``smr_tb_run_drop.svh`` by ``smr6_eco1/11-bench-sample-drop.patch``)::

    core_period_ns = 12.0;
    ...
    core_period_ns = 8.51;

So the rest of ``buffers`` after its first stretch, and the rest of
``drops`` after its 12 ns stretch, run at 8.51 ns. The sign-off's clock item
shows it: ``period_ns is 7.636; the runs applied 7.636, 8.093, 8.427 ns``.
Ten runs are at 7.636 ns and the two with stretches at their mean periods.
The four-state reset check has its own period (``CORE_PERIOD_NS = 8.51`` in
``tb/reset_x_tb.sv``) and runs wholly at 8.51 ns. The bench is locked, so
these stay as they are.

Coverage and mutants
--------------------

The chip's run draws over the RTL of both levels. The core's run takes the
bench alone, as for 1.3.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run bench13-1)
     - fast grade, this run
   * - lines covered
     - 99.41% (2,019 of 2,031)
     - 99.41% (2,019 of 2,031)
   * - branches covered
     - 98.09% (874 of 891)
     - 98.09% (874 of 891)
   * - mutants, all
     - 29 of 30
     - 29 of 30
   * - mutants, control
     - 19 of 20
     - 19 of 20
   * - mutants, all, ``--seed 2``
     - 26 of 30
     - 26 of 30
   * - mutants, control, ``--seed 2``
     - 17 of 20
     - 17 of 20

The list of uncovered lines equals 1.3's, file for file. It includes the
``else`` arms of ``if (!timer_expired)`` and ``else if (!pps_absent)`` in
``smr_index_engine``, the two lines whose outcome ``CYCLES_PER_SECOND``
decides, because no run reaches the end of a 60 s window or a 2 s PPS
time-out.

Both draws equal 1.3's mutant for mutant, with the same verdicts
(``mutants.csv`` compared with the sign-off folders of run bench13-1), and
neither drew a mutant on a changed line
(``CHIP_ID``, ``CYCLES_PER_SECOND``, the module names). The first draw set
aside mutants 7 and 22 (SRAM idle pins) by rule. Its two survivors are those
of release 1.2 in ``smr_corr_engine``, whose reasons stand in the verification
guide (run mutants6-1)::

    survivor 0 (all): smr_corr_engine.sv:502: bit 4 of '~read_hit' stuck at 1 in 'dump_event & dump_valid & ~read_hit', in the logic of u_core.g_band[1].u_engine.dump_overrun
    survivor 99 (control): smr_corr_engine.sv:137: '!rx_reset' stuck at 1 in '!rx_reset && !fifo_empty', in the logic of u_core.g_band[2].u_engine.fifo_pop

The second draw (``--seed 2``, output in its own folder) left the seven
survivors that run bench13-1 lists for 1.3, with the same numbers and places
(2, 3, 5, 29, 95, 99, 107). They lie in units that the grade leaves alone and
still have no better test.

Since no drawn mutant lay on a changed line, no second bench patch was
written.

Faults of the changed lines
---------------------------

Each changed line was given a fault by hand in a copy of the grade's RTL:

.. list-table::
   :header-rows: 1

   * - fault
     - the bench
     - the own checks
   * - ``CHIP_ID`` of 1.3 (0x534D5262, bit 0 off), on 1.3's RTL with the grade's module names
     - fails ``registers``: five checks of ``ID``, the first ``ID after power-up: read 0x534d5262, expected 0x534d5263``
     - the four-state reset check fails with ``RESET-X FAIL ID``
   * - ``CYCLES_PER_SECOND`` of 1.3 (117,500,000), alone
     - passes all twelve runs from a random start (``scripts/bench_starts.py``, seed 1, 12 of 12)
     - the index timer check fails on ``CYCLES_PER_SECOND 117500000``
   * - a module name not renamed
     - does not elaborate
     - does not elaborate

A wrong ``CYCLES_PER_SECOND`` is invisible to the bench, as review row F2
expected. The bench ends its index windows in the test-window mode, which
holds the window timer at zero, or with 60 PPS edges (``correlation``). No
run lets the timer run out or PPS stay silent for 2 s, which is 261,888,000
core cycles, where the bench's longest run lasts 2 ms. The bench cannot read the
value otherwise, because it may not reach inside the design or override its
parameters. The index timer check below stands in for it.

Index timer check
-----------------

Review row F2. ``make index-timer-smr6f`` runs
``scripts/index_timer_check.py``. It elaborates ``smr6f_core`` in the
simulator with every input unconnected, so that ``u_index_engine`` takes its
defaults and the core's ``NUM_CHANNELS``, prints the engine's figures from the
elaborated hierarchy, and counts the timer registers in the synthesized
netlist ``build/smr6f/synth/smr6f_core.v``. The expected figures are typed
into the script from review row F2.

::

    index-timer-check: ok    elaborated CYCLES_PER_SECOND 130944000, expected 130944000
    index-timer-check: ok    elaborated window cycles 7856640000, expected 7856640000
    index-timer-check: ok    elaborated window timer bits 33, expected 33
    index-timer-check: ok    elaborated PPS time-out cycles 261888000, expected 261888000
    index-timer-check: ok    elaborated PPS timer bits 28, expected 28
    index-timer-check: ok    netlist u_index_engine.window_timer 33 register bits, expected 33
    index-timer-check: ok    netlist u_index_engine.pps_silence 28 register bits, expected 28
    index-timer-check: PASS CYCLES_PER_SECOND, window and PPS time-out of the fast grade

The window of 7,856,640,000 cycles is below 2^33 (8,589,934,592). 1.3's
timers have the same widths (7,050,000,000 cycles also need 33 bits), so
two more bad inputs show the widths being checked.

Checks and their bad inputs
---------------------------

``make smr6f-bench-checks`` gave 3 passed and 1 failed.
``make smr6f-bench-checks-bad`` gave 4 passed, with every bad input failing
as it must.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``bench-chip-smr6f``
     - FAIL on ``design`` alone (the macro name above). Bench 17 of 17, coverage 3 of 3, mutants 2 of 2
   * - ``bench-core-smr6f``
     - PASS, lock, design and bench 17 of 17
   * - ``bench-starts-smr6f``
     - PASS, 24 runs from random starts at 7.636 ns (``registers``, ``resets +quick``, ``drops +quick`` at seeds 1 to 8), 18 s with the build
   * - ``reset-x-smr6f``
     - PASS, ``ID read as 534d5263``, 399 output checks
   * - ``unit-regs-smr6f``
     - FAIL, 7 of 941 checks at seed 1, every one on ``ID`` (below)
   * - ``index-timer-smr6f``
     - PASS
   * - ``bench-starts-smr6f-bad``
     - PASS. 1.3's RTL with the grade's module names, whose differences from the grade are only ``CHIP_ID`` and ``CYCLES_PER_SECOND``, fails ``registers`` at seed 1 on ``ID`` alone (5 checks)
   * - ``reset-x-smr6f-bad``
     - PASS. The check's own bad input fails with ``RESET-X FAIL irq``, and the same copy of 1.3's RTL with ``RESET-X FAIL ID`` (``read 534d5262, expected 534d5263``)
   * - ``unit-regs-smr6f-bad``
     - PASS. ``SAMPLE_DROP`` from one band alone, for L1, L2 and L5 in turn, fails ``irq one cycle after the overflow bits ... rise`` beside the seven ``ID`` checks
   * - ``index-timer-smr6f-bad``
     - PASS. 1.3's sources fail on ``CYCLES_PER_SECOND 117500000; window cycles 7050000000; PPS time-out cycles 235000000``. A copy with ``TIMER_BITS`` one short fails on ``window timer bits 32`` and on the window beyond the timer. The netlist with ``window_timer[32]`` renamed fails on ``netlist window_timer 32 bits``
   * - ``smr6f-bench-checks``
     - FAIL, 3 passed, ``unit-regs-smr6f`` failed
   * - ``smr6f-bench-checks-bad``
     - PASS, 4 of 4

The register block's unit bench fails on the grade because its expected
``ID`` is still 1.3's. ``smr6f/10-bench-fast-grade.patch`` changes the value
in ``tb/smr_tb_setup.svh`` and ``tb/reset_x_tb.sv`` but not in
``tb/unit/spi_regs_tb.sv``, which keeps ``ID_VALUE = 32'h534D_5262``::

    FAIL  46918.03 ns: reset value of register 0x00 read 0x534d5263, expected 0x534d5262
    FAIL 131118.03 ns: ID after write read 0x534d5263, expected 0x534d5262
    ...
    spi_regs_tb: 941 checks, 7 errors

The run stops after its first seed. Seeds 2, 3 and 4 were run one at a time
by the bench's own script and failed the same 7 of 941 checks, each on
``ID``, and no other. The unit bench was not mended.

What failed or was not checked
------------------------------

* The chip's sign-off bench command fails on the ``design`` check until
  ``designs/smr6f_chip.json`` names ``smr6f_core`` as its macro.
* The register block's unit bench fails 7 of 941 checks at every seed on the
  expected ``ID``, as above.
* The chip's twelve runs took 41.8 s in one loaded sign-off run, over the
  40 s guidance, and 38.5 s in another. No quiet machine was available for
  a clean figure.
* Parts of ``drops`` and ``buffers``, and all of the four-state reset check,
  run at 8.51 ns rather than 7.636 ns.
* No bench run can see ``CYCLES_PER_SECOND``. Only the index timer check
  covers it, and the figures it expects come from the review. The
  interface did not yet give them in cycles when this run was made.
* The seven survivors of the second draw, listed for 1.3, still have no
  better test.
* Only the sign-off groups lock, design, bench, coverage and mutants were
  run. No netlist of the grade was simulated (``gatesim``), because no
  routed layout of the grade existed when this run was made.

Fixes and rerun
---------------

Both failures were mended in the commit that recorded this run.
``smr6f/10-bench-fast-grade.patch`` now also sets ``ID_VALUE`` in
``tb/unit/spi_regs_tb.sv`` to 0x534D5263, and ``designs/smr6f_chip.json``
names ``smr6f_core`` as its macro. The two failing targets were then run
again on the patched sources::

    make unit-regs-smr6f
    spi_regs_tb: seed 1, 6 channels
    spi_regs_tb: 941 checks, 0 errors
    ...
    spi_regs_tb: seed 4, 6 channels
    spi_regs_tb: 941 checks, 0 errors
    spi_regs_tb: all runs passed
    unit-regs: PASS
    make bench-chip-smr6f
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 114 s
    PASS  bench        17 of 17 items passed, 123 s
    PASS  mutants      2 of 2 items passed, 620 s
    SIGNOFF PARTIAL smr6f_chip (not signed off): 5 passed; ...

The chip's twelve runs took 32.5 s together in the rerun (the sign-off's
``rtl_simulation_s``), and the sign-off printed no note on the 40 s. The
load on the machine was not recorded. Coverage (99.41% of lines, 98.09% of
branches), the mutant scores (29 of 30, 19 of 20), the two survivors and the
bench figures equal those above.

.. list-table::
   :header-rows: 1

   * - target
     - this run
     - rerun
   * - ``unit-regs-smr6f``
     - FAIL, 7 of 941 checks on ``ID`` at each seed
     - PASS, 941 checks at each of seeds 1 to 4
   * - ``bench-chip-smr6f``
     - FAIL on ``design`` (13 of 14)
     - SIGNOFF PARTIAL with lock, design, bench, coverage and mutants passing
   * - chip's twelve runs, wall time
     - 41.8 s and 38.5 s
     - 32.5 s

The other targets of ``smr6f-bench-checks`` and the bad inputs of
``smr6f-bench-checks-bad`` were not run again after the fixes.
