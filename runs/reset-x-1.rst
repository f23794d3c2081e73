Reset check run 1: four-state chip reset
========================================

This run took the RTL of ``smr_chip`` through the four-state reset check, and
then through its bad input. Both were started from the repository root as
``scripts/reset_x_check.sh`` and ``scripts/reset_x_check.sh --bad``, the
commands of ``make reset-x`` and ``make reset-x-bad``, with ``SIM`` set to the
simulator command of the make variable and the simulator held to two threads.
The seed was 1. Each run took under a second of wall time for 3.6 us of
simulated time.

.. list-table::
   :header-rows: 1

   * - run
     - output checks
     - unknown outputs
     - ``ID``
     - exit
   * - RTL
     - 399
     - none
     - 0x534D5201
     - 0
   * - RTL without the reset of ``irq`` (``--bad``)
     - 399
     - ``irq`` at 250.5, 258.47 and 266.98 ns
     - 0x534D5201
     - 0 (the check failed, as it should)

The RTL passed::

    reset-x: rst_n low at 1.000 ns
    reset-x: rst_n high at 251.000 ns
    reset-x: 48 output checks since the end of the reset, 0 failures
    reset-x: ID read as 534d5201
    RESET-X PASS
    reset-x-check: PASS no control output unknown after reset, ID read without X

The bad copy lost the one line that clears ``irq`` in the reset branch of
``smr_regs``. ``irq`` was then unknown at the end of the 250 ns reset and in
the first two core cycles after ``rst_n`` rose, while the core reset was still
passing its synchronizer. From the third cycle ``irq`` was loaded from
``IRQ_STATUS & IRQ_ENABLE`` and read 0, so a check made only after the settling
time would have passed it::

    reset-x: FAIL irq at 250.500 ns: x at the end of the reset
    reset-x: FAIL irq at 258.470 ns: x after reset
    reset-x: FAIL irq at 266.980 ns: x after reset
    RESET-X FAIL irq
    reset-x-check: simulator exit 1, verdict: RESET-X FAIL irq
    reset-x-check: the bad input failed as it should: RESET-X FAIL irq

Two more copies were run by hand to see the other checks fire, and are not
part of the script. With ``spi_miso_oe`` tied to 1 the check reported
``spi_miso`` driven to 0 while ``spi_cs_n`` was high. With bits 7 to 4 of the
``ID`` value made unknown it reported ``spi_miso`` unknown in those four data
bits and the ``ID`` mismatch (``RESET-X FAIL spi_miso ID``). With the
simulator command missing the script stopped with exit 1.

In a first version the testbench let ``rst_n`` fall at 40 ns, after four core
clock edges. The index engine's ``chains_in_step`` assertion then failed at
7.425 ns, the first ``clk_core`` rise, because its disable condition is
unknown before the first reset, and the simulator exited 1 although every
output check passed. The testbench now pulls ``rst_n`` low at 1 ns, before any
clock edge. The assertion itself is unchanged.

Not checked in this run: netlists, the other resets, test mode, and other
phases between the clocks.
