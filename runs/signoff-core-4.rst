Sign-off run 4: the core's mutants with the new bench checks
============================================================

Run signoff-core-3 caught 24 of the 30 mutants drawn over the core's own
modules, against the 26 that the bar asks for. Each of the six survivors got
a bench check written from the specification and the reference model, with
the RTL unchanged (RTL freeze at df51513). The core's layout is that of run
signoff-clean-1, equal to signoff-core-3's.

Survivors and their checks
--------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - check that sees it
     - first failing line
   * - 8, L5 channel 1 carrier phase bit 14 stuck at 0
     - tracking run: every channel's set-up and in-use words read back, and
       every channel's carrier and code words after its first loop service
       compared exactly with the model
     - ``band 2 channel 1 field 6 reads 0xb6182245, expected 0xb6186245``
   * - 11, L1 G1 bit 9 stuck at 1 in the early chip
     - the same first-service check (the mutant changes only the early chip,
       so the published first chips of the code, which the bench also
       checks, cannot see it)
     - ``band 0 channel 0 code word after its first service (DLL term -135): read 0x0fff4659, expected 0x0ffef059``
   * - 25, the sample clock multiplexer's test-mode input
     - registers run: test mode with ``scan_en`` low, where every FIFO must
       overflow on ``clk_core`` with the sample hold masked
     - ``STATUS in test mode: every FIFO dropped samples on clk_core ...: read 0x00002000, expected 0x00002700``
   * - 30, the core reset synchronizer's bypass in functional mode
     - registers run: a ``pps`` pulse that ends 1 ns before, then 1 ns
       after, the third ``clk_core`` edge after ``rst_n`` rises
     - ``PPS_SEEN stays clear for a pps pulse that ends before the third clk_core edge after rst_n rises``
   * - 32, the loop arbiter's pointer compare inverted
     - new order run: two rounds of 50 Hz records in service order
     - ``order: round 0 service 1 is band 0 channel 2, expected band 0 channel 1``
   * - 19, the L2 history's request held high
     - none; a bench monitor bound to the SRAM model caught it in every run,
       but the sign-off's design check refuses a bench that reaches inside
       the design (``bench/inside``), so it was removed
     - survives

The same checks catch the control mutants 93, 101, 102 and 104. Control
mutant 92 (bit 23 of the PPS silence counter) needs about 71 ms of silence
and survives.

Runs
----

The whole run in the project's checkout (``signoff run -j 4``, 60 minutes
for the mutants) gave::

    FAIL  mutants      2 of 3 items passed, 3579 s
            fail pending/all: nothing fails under the pending row smr_core:mutants:all: remove the row
            note: survivor 19 (all): rtl/smr_sram_512x32.sv:58: u_history_l2.request stuck at 1
            note: survivor 92 (control): rtl/smr_index_engine.sv:686: ... pps_silence ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL smr_core (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Both mutant bars were met (29 of 30 and 19 of 20), and every other check
passed, record included, after the missing figures had been recorded from
this layout. The run had read the pending row of the mutants before it was
removed, so it failed on that row alone.

The whole run was then repeated on the same layout at commit 8b5b649
(``signoff run -j 8``, 66 minutes)::

    PASS  mutants      2 of 2 items passed, 2587 s
            note: survivor 19 (all): rtl/smr_sram_512x32.sv:58: u_history_l2.request stuck at 1
            note: survivor 92 (control): rtl/smr_index_engine.sv:686: ... pps_silence ...
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smr_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of run signoff-clean-1: setup +0.903 ns, hold
+0.044 ns, 56.71 mW, 62,916 synthesized cells, wire length 4.86 m.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-core-3
     - this run
   * - mutants caught, all modules
     - 24 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 15 of 20
     - 19 of 20
   * - bench run time (sum of the runs)
     - 16 to 19 s, 11 runs
     - about 21 s, 12 runs
   * - record
     - no row
     - 19 of 19 within 2%

What was not checked
--------------------

- No bench check sees the history macros' accesses, which reach no pin.
- The order run has no faded band, so the fade rule of the service order is
  not exercised there.
- Only the first loop service is compared exactly with the model.
