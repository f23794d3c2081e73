Port budgets of the core partition
==================================

The specification gives the interface timing at the chip's pins. The core
partition is signed off alone, so its ports get budgets of their own, which are
the pin budgets with the pads taken off. Both levels count from the clock pin
of their own level (``against = "pin"``), so a partition budget plus the pads
adds up to the chip's budget whatever clock tree the core builds.

Pad delays
----------

The pad delays below were read with OpenSTA on a small netlist of one
``sg13g2_IOPadIn`` for data, one for the clock and one
``sg13g2_IOPadTriOut16mA``, each input driven by ``sg13g2_buf_4`` as the board
driver and each pad output loaded with 10 pF. The figures include the board
driver's own delay. The input pads drive a light load, as a core pin does.

.. list-table::
   :header-rows: 1

   * - arc
     - slow (ns)
     - fast (ns)
   * - data input, falling
     - 0.97
     - 0.40
   * - data input, rising
     - 0.42
     - 0.17
   * - clock input, rising
     - 0.39
     - 0.16
   * - clock input, falling
     - 0.97
     - 0.40
   * - output pad into 10 pF
     - 4.43
     - 1.89

In the kit's tables a falling input is more than twice as slow as a rising
one. The falling edge therefore decides the late side of every input budget,
and the launch of MISO on the SCK fall.

Derivation
----------

For an input, the data reaches the core pin a data pad later, and the clock
reaches the core's clock pin a clock pad later. The core's budget is therefore
the pin budget plus the late data pad less the early clock pad for the maximum,
and plus the early data pad less the late clock pad for the minimum. Each pad
takes the 5% derate in its own direction, and 0.15 ns is added for the wire
from the pad to the core's edge.

For MISO, the core launches on its own SCK fall, which comes one falling clock
pad after the fall at the pin, and the data then passes the output pad. The
core's output budget is the pin budget plus both, at the slow corner with the
late derate.

The worked figures, in ns:

.. list-table::
   :header-rows: 1

   * - port
     - chip pins
     - sum
     - core ports
   * - ``smp_l*``, maximum
     - 41.1
     - 41.1 + 1.05 x 0.97 - 0.95 x 0.39 + 0.15 = 41.90
     - 41.9
   * - ``smp_l*``, minimum
     - 4.0
     - 4.0 + 0.95 x 0.42 - 1.05 x 0.39 - 0.10 = 3.89
     - 3.9
   * - ``spi_mosi``, ``spi_cs_n``, maximum
     - 40.0
     - 40.0 + 0.65 + 0.15 = 40.80
     - 40.8
   * - ``spi_mosi``, ``spi_cs_n``, minimum
     - 5.0
     - 5.0 - 0.01 - 0.10 = 4.89
     - 4.9
   * - ``spi_miso``, ``spi_miso_oe``, maximum
     - 5.0
     - 5.0 + 1.05 x 4.43 + 1.05 x 0.97 = 10.67
     - 10.8
   * - ``spi_miso``, ``spi_miso_oe``, minimum
     - 0.0
     - kept at the pin's figure
     - 0.0
   * - scan shift inputs, maximum
     - 10.0
     - 10.0 + 0.65 + 0.15 = 10.80
     - 10.8
   * - scan shift inputs, minimum
     - 2.0
     - 2.0 - 0.01 - 0.10 = 1.89
     - 1.9
   * - scan shift outputs, maximum
     - 10.0
     - 10.0 + 1.05 x 4.43 + 1.05 x 0.97 = 15.67
     - 15.8
   * - scan shift outputs, minimum
     - 0.0
     - kept at the pin's figure
     - 0.0

The minimum of an output is left at the pin's 0.0 ns, which is the stricter
choice, because a larger minimum output delay would loosen the hold check at
the board.

These budgets stand in ``signoff/smr_core.toml`` as ``[[timing.port]]`` entries
and in ``flow/sdc/smr_core.sdc`` and ``flow/sdc/smr_core_shift.sdc``.

Asynchronous ports
------------------

``rst_n``, ``pps`` and ``test_spare`` enter synchronizers, and ``irq``,
``bist_done`` and ``bist_fail`` leave registers that no board clock samples.
They carry no budget. Each is bounded with ``set_max_delay -ignore_clock_latency``
and has its hold check removed: 8.51 ns in the core, and 15.0 ns at the chip's
outputs for the core's bound plus an output pad. In the functional and MBIST
modes the scan ports are handled the same way, as they only shift.
``pps``, ``test_spare`` and ``scan_in`` also get an input delay of 0 against
``clk_core``, so that the timer counts the registers they reach as
constrained. The bound replaces that clock's own check.

The flip-flop that arms the SPI frame logic is clocked by the ``spi_cs_n``
fall, which the constraints model as the clock ``spi_cs`` (period 50 ns, fall
at 40 ns, 10 ns before the SCK rise). It meets ``clk_core`` and ``smp_clk``
only on its scan chain, so every path from ``spi_cs`` into a register and every
path into ``spi_cs`` is bounded by 8.51 ns as well.

Exceptions inside one clock
---------------------------

Two pairs of multicycle paths lie inside ``spi_sck``. Sign-off does not prove
them, so their reasons are given here.

.. list-table::
   :header-rows: 1

   * - paths
     - exception
     - why it holds
   * - ``spi_cs_n`` to ``spi_miso`` and ``spi_miso_oe``, through the output
       enable (``spi_miso_oe`` is the inverse of ``spi_cs_n``) and through the
       frame reset of the MISO register
     - setup 2, hold 1
     - The interface drives the first bit that the host samples after the SCK
       fall that follows the 24th rising edge of a frame, and the host samples
       nothing after it raises ``spi_cs_n``. The enable therefore has 24 SCK
       periods, of which the exception grants two.
   * - ``spi_cs_n`` to registers on the SCK fall (the MISO register), through
       the frame reset
     - setup 2, hold 1
     - In mode 0 SCK is low while ``spi_cs_n`` is high, so the first fall after
       ``spi_cs_n`` falls comes half a period after the first rise. Without the
       exception the timer checks the release against the fall 15 ns before
       ``spi_cs_n`` falls, which no frame has.

A testbench assertion that the host model samples MISO no sooner than the
25th SCK rise of a frame, and never while ``spi_cs_n`` is high, would back the
first row in simulation. It has not been written yet.

Board load
----------

At the chip, ``sg13g2_buf_4`` drives every input and 10 pF loads every output,
as the specification's limits ask. The 10 pF is not put on the inputs as well.
With it, the board driver's edge at an input pin slows to about 13 ns and the
falling input pad alone takes 9.3 ns at the slow corner, which leaves MISO
about 4 ns short of its 20 ns. The limits name a load for every port, so
whether sign-off reads it on inputs too is settled only by the first whole
sign-off run of the chip.

What was not checked
--------------------

The pad figures come from the Liberty tables alone, without the wire between
the pad and the core's edge beyond the 0.15 ns allowed above. The core's output
load (0.1 pF, a pad input and its wire) is an estimate. Neither has been
compared with a routed chip yet.
