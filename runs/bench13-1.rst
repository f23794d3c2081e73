Bench run 1 of release 1.3: part identifier and sample-drop interrupt
=====================================================================

Release 1.3 gives the six-channel part its own ``ID`` (0x534D5262) and a
sixth interrupt source, ``IRQ_STATUS.SAMPLE_DROP``, in the register block
(``smr6_eco1/01-id-sample-drop.patch``). The interface was written first, and
the bench patches were written from it:

.. list-table::
   :header-rows: 1

   * - patch
     - what it checks
   * - ``smr6_eco1/10-bench-id.patch``
     - ``ID`` against 0x534D5262 typed into the bench, never the package
       constant, in ``registers``, ``resets`` and the four-state reset
       check; ``IRQ_ENABLE`` bit 5 read/write; ``SAMPLE_DROP`` read in test
       mode, where every FIFO drops
   * - ``smr6_eco1/11-bench-sample-drop.patch``
     - the new run ``drops`` and its random-start form ``drops +quick``
   * - ``smr6_eco1/12-unit-regs-sample-drop.patch``
     - the register block's unit bench: every set of the three overflow
       bits, acknowledge, enable, an overflow bit rising against the
       acknowledge, and the chip reset

Release 1.2 keeps its own expected ``ID``, because the patches apply to the
copy of release 1.3 alone, so the four-state reset check of 1.3 takes its
value from the patched ``tb/reset_x_tb.sv`` and needs no option.

Drops made at the pins
----------------------

A receiver reset also asserts the sample reset, so no sample is taken while
the engines are held, and a drop needs samples that arrive faster than the
engines take them. The interface now states this condition. The run makes
drops in three ways:

* ``clk_core`` stopped for 16 sample periods while ``smp_clk`` runs;
* ``clk_core`` slowed to 12 ns, where six core cycles last longer than a
  sample period, with both clocks running (``irq`` rose 40 samples after the
  slow-down);
* the FIFOs filled to 8 samples with ``clk_core`` stopped and ``smp_clk``
  stepped by hand, then a single ``smp_clk`` edge at a chosen core cycle.
  This places one drop in a known cycle, which the reset sweep needs.

The run measures at the pins, in ``clk_core`` edges, what the interface's
timing table gives: ``irq`` rose at the third edge after every drop
(``FIGURE sample_drop_irq_edges 3``), and fell or rose at the fifth edge
after the last SCK rise of every write of ``IRQ_ENABLE`` or ``IRQ_STATUS``
(``FIGURE sample_drop_ack_edges 5``), and at the seventh after a write that
asserts a sample or receiver reset.

It then checks masking with ``IRQ_ENABLE`` bit 5, writes of 1 to bits 0 to 4,
``IRQ_ENABLE`` written with all ones as a driver does, the acknowledge with
the overflow bits still 1, further drops that leave bit 5 at 0, and a buffer
swap 460 samples after the acknowledge that raised ``irq`` with
``IRQ_STATUS`` reading 0x00000001 (review row C1). Bit 5 came back only after
a sample, receiver or chip reset. Each reset was given alone with the
receiver running and bit 5 pending, the chip reset cutting a burst read, and
the first frame after each reset read or wrote the interrupt registers: one
core cycle after ``rst_n`` rose for the chip reset, and in the words after
the releasing ``CTRL`` word for the other two.

Drop in each cycle around a reset write
---------------------------------------

Review row C3. Each line is one drop, placed by the single ``smp_clk`` edge,
and the reset stays asserted while ``STATUS`` and ``IRQ_STATUS`` are read.
Both resets gave the same figures:

.. list-table::
   :header-rows: 1

   * - drop
     - ``irq`` high
     - ``STATUS.FIFO_OVERFLOW``, ``IRQ_STATUS`` afterwards
   * - one SCK period before the write's last SCK rise
     - 10 cycles (85.10 ns)
     - 0, 0
   * - 4th core cycle before the reset takes effect
     - 4 cycles (34.04 ns)
     - 0, 0
   * - 3rd
     - 3 cycles (25.53 ns)
     - 0, 0
   * - 2nd
     - 2 cycles (17.02 ns)
     - 0, 0
   * - 1st
     - 1 cycle (8.51 ns)
     - 0, 0
   * - 1st and 2nd core cycle after it takes effect
     - no pulse, no sample dropped
     - 0, 0

Every pulse ended at the seventh edge after the last SCK rise, and with the
receiver reset ``STATUS`` read 0x00002000 (``RX_RESET_ACTIVE``). The run
fails unless pulses of one and of two cycles are both seen.

Sign-off bench
--------------

A level's bench holds twelve runs, so ``drops`` took the place of ``resets
+quick`` in the plusargs lists of ``designs/smr6_chip_eco1.json`` (seed 8) and
``designs/smr6_core_eco1.json`` (seed 4). The short reset run moved to the
own random-start step, ``make bench-starts-smr6-eco1``, which runs it with
``registers`` and ``drops +quick`` at seeds 1 to 8.

::

    make bench-chip-smr6-eco1
    PASS  bench        17 of 17 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  mutants      2 of 2 items passed, 614 s
    figures: bench_sample_drop_ack_edges=5 bench_sample_drop_irq_edges=3 bench_mbist_cycles=5127 ...
    make bench-core-smr6-eco1
    PASS  bench        17 of 17 items passed, 47 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run mutants6-1)
     - release 1.3, this run
   * - lines covered
     - 99.41% (2,017 of 2,029)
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

Every line and branch of ``smr_regs`` was covered. The draw follows each
expression's own text, and it drew the same 50 mutants as release 1.2, so
none lay on a changed line. The two in ``smr_regs`` (numbers 5 and 103) were
caught. The two survivors are those of release 1.2 in ``smr_corr_engine``,
whose written reasons stand in the verification guide (run mutants6-1).

A second draw, for review, with ``--seed 2`` (same command, its own output
folder) caught 26 of 30 and 17 of 20. It drew three mutants in ``smr_regs``,
none on a changed line, and caught them. Its seven survivors lie in units that
release 1.3 leaves alone and are listed here as a weakness of the bench,
without an answer yet::

    survivor 2 (all): smr_corr_engine.sv:315: bit 9 of 'm_code_init | ({INIT_BITS{m_select[c]}} & bank_setup_code_init[c])' stuck at 0
    survivor 3 (all): smr_loop_engine.sv:993: bit 0 of a constant inverted in 'end else if (rx_reset) begin', in the logic of u_core.u_loop_engine.aided_carrier_write
    survivor 5 (all): smr_mbist.sv:181: u_core.u_mbist.bist_men inverted in 'bist_men & bist_ren', in the logic of u_core.u_mbist.check_delay1
    survivor 29 (all): smr_mbist_collar.sv:58: u_core.u_history_l1.u_collar.macro_en stuck at 1
    survivor 95 (control): smr_corr_engine.sv:137: '!rx_reset' stuck at 1 in '!rx_reset && !fifo_empty' (L1)
    survivor 99 (control): smr_sram_512x32.sv:74: u_core.u_history_l2.request inverted as the condition of 'if (request) begin'
    survivor 107 (control): smr_loop_engine.sv:813: 'commit && context_index == INDEX_BITS'(i)' stuck at 1, in the logic of u_core.u_loop_engine.lock

The sign-off allows 40 s of simulator wall time for a level's runs together.
The chip's twelve runs took 38.9 s in the run above, with a machine load of
about 10 on 15 cores. Run one after the other at a load of about 13, the
bench alone took 31.5 s on release 1.2 and 32.8 s on 1.3, where ``drops``
took 1.6 s and the ``resets +quick`` run that it replaced 0.9 s. Run bench6-1
recorded 26.6 s for release 1.2 on a quieter machine.

Faults of the changed lines
---------------------------

Since the draw missed the changed lines, each was given a fault by hand in a
copy of ``smr_regs.sv`` and run through ``drops`` and ``registers``, and
through the unit bench:

.. list-table::
   :header-rows: 1

   * - fault
     - chip bench
     - unit bench
   * - acknowledge kept through a reset (``ack <= ack | clear``)
     - fails: no ``irq`` for the drop after the sample reset
     - fails
   * - acknowledge for one cycle only
     - fails: ``irq`` rises again after the acknowledge
     - fails
   * - status without the acknowledge
     - fails: ``irq`` stays high after the acknowledge
     - fails
   * - ``irq`` ignores ``IRQ_ENABLE`` bit 5
     - fails: ``irq`` high for a masked drop
     - fails
   * - ``IRQ_ENABLE`` bit 5 not written
     - fails: ``IRQ_ENABLE`` reads 0x1F
     - fails
   * - bit 5 not in the read data
     - fails
     - fails
   * - ``SAMPLE_DROP`` from the L1 bit alone (row C6)
     - passes
     - fails: no ``irq`` for the L2 bit alone
   * - acknowledge set with no overflow bit (``ack <= ack & drop | clear``)
     - passes
     - fails: the acknowledge wins over an overflow bit rising at the edge
       at which it takes effect

The last fault differs from the design only when the overflow bits rise at
the edge at which the acknowledge takes effect. The unit bench raises an
overflow bit at that edge and in the cycle before, as the interface's table of
requests that meet gives the outcome of both.

Checks and their bad inputs
---------------------------

The targets are in ``scripts/smr6_eco1_checks.mk``. They were run from a
copy of the Makefile that includes it, as ``make smr6-eco1-bench-checks`` (3
passed) and ``make smr6-eco1-bench-checks-bad`` (3 passed, every bad input
failing as it must), with their output in a scratch folder. Each check passed
on the sources of 1.3 and failed on its bad inputs:

.. list-table::
   :header-rows: 1

   * - check
     - on 1.3
     - bad input and its failure
   * - ``bench-starts-smr6-eco1``
     - PASS, 24 runs from random starts, 15 s with the build
     - the RTL of 1.2 with the bench of 1.3: ``ID after power-up: read
       0x534d5201, expected 0x534d5262``; the same RTL given the ID of 1.3:
       ``drop from a stopped core clock: irq rises once and stays high (0
       changes)`` and ``IRQ_ENABLE all ones ... read 0x0000001f``
   * - ``reset-x-smr6-eco1``
     - PASS, ``ID read as 534d5262``, 399 output checks
     - the check's own bad input (``RESET-X FAIL irq``); the RTL of 1.2,
       ``RESET-X FAIL ID``
   * - ``unit-regs-smr6-eco1``
     - PASS, 941 checks at each of seeds 1 to 4
     - ``SAMPLE_DROP`` from one band alone, for L1, L2 and L5 in turn:
       ``irq one cycle after the overflow bits 010 rise`` (L1), 001 (L2 and
       L5)
   * - the sign-off bench
     - 17 of 17 at both levels
     - the same bench as the random starts, whose bad inputs are above

The ``drops`` and ``registers`` runs also passed on a flat gate-level
netlist, the synthesized core of 1.3 inside the synthesized chip of 1.2
(``scripts/flat_sim.py``, 8,317 and 32,338 checks, 7 s and 16 s).

The unit bench of every release expects ``LOOP_CONFIG1`` to keep bits 31 to
24, which reads 0 since its fields were fixed, so it fails two checks at four
and at six channels. The patch of 1.3 expects the interface's value. The unit
bench is run by no make target of the earlier releases.

Software can tell release 1.2 from the four-channel part by ``START`` of L1
channel 4, as the interface gives: the unit bench writes and reads every word
of channels 0 to 7 and passed the mapped and unmapped channels at four
channels on ``rtl/`` and at six on ``build/smr6/src`` (apart from the two
``LOOP_CONFIG1`` checks above), and the registers run of release 1.2 writes
and reads back channel 4.

What failed or was not checked
------------------------------

* The sign-off runs were partial (lock, design, bench, coverage, mutants).
  The gate-level check was not run, and no routed netlist of 1.3 was
  simulated with the new runs, because the change's layout was not finished
  when this run was made.
* No drop was made by ``smp_clk`` running fast, one of the interface's
  conditions; the drops came from ``clk_core`` stopped or slowed.
* The single-edge drop relies on the FIFO's write side learning of the
  engine's reads only on ``smp_clk`` edges, so it drops the first sample
  after ``smp_clk`` resumes although the engine emptied the FIFO meanwhile.
* The extra synchronizer edge that the interface allows was never seen: in
  the zero-delay simulation every count was the nominal one.
* The chip bench cannot see the OR of the three bands (row C6); only the unit
  bench checks it.
* The seven survivors of the review draw with ``--seed 2`` have no better
  test yet.
* The chip's twelve runs took 38.9 s of the 40 s allowed on a loaded
  machine, so the bench has little room for more runs.
