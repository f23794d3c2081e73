Capture run 1: release 1.0 timed in the scan capture mode
==========================================================

This run timed the routed layouts of release 1.0 in the new ``capture`` mode,
at the slow and the fast corner, at both levels and flat, and ran the new
test-mode structural check on both routed netlists. The layouts were those
that ``make`` had just rebuilt into ``build/smr_core`` and ``build/smr_chip``.
Release 1.0 meets ``capture`` everywhere, with no miss, so the engineering
change of release 1.1 has no capture path to mend. It must only keep these
figures while it adds its cells.

The mode
--------

In ``capture`` the constraints hold ``test_mode`` at 1 and ``scan_en`` at 0,
and ``clk_core`` runs at 40 ns from the tester. The clock multiplexers then put
the sample registers, the SCK registers, the MISO register and the flip-flop
that arms the SPI frame onto ``clk_core``, so every path between two registers
has a setup and a hold check, including those that cross between clocks in
``func``. The tester's window of ``shift`` applies to every pin (inputs 1.9 to
10.8 ns after the edge at the core's pins and 2 to 10 ns at the chip's,
outputs valid 15.8 ns and 10 ns before the next edge). At the chip
``smp_clk`` and ``spi_sck`` are held at 0 and ``spi_cs_n`` at 1, as in
``shift``. The constraints cut no path.

``rst_n`` is timed as a tester input, not held high by case analysis. In a
trial session at the fast corner with ``set_case_analysis 1`` on ``rst_n``
added, a report to the 12,943 reset pins of the core's flip-flops found no
path at all, so recovery and removal would have gone unchecked::

    rstcase: 12943 reset pins
    [WARNING STA-9771] report_checks: no timed path runs by -from, -through and -to.
    No paths found.

At each corner the sign-off times 37,490 endpoints of the core in
``capture``, against 24,556 in ``shift``. The difference is the D pins of the
flip-flops, whose clock to D checks ``shift`` disables: 13,126 D pins are
timed, against only the 192 of the lock-up latches in ``shift``.

What was run
------------

The sign-off runs used scratch copies of the two configurations of release
1.0 with a ``[[mode]]`` named ``capture`` added, and at the core the tester
budget extended from ``shift`` to ``capture``, as the configurations of release
1.1 have it. ``CORE`` and ``CHIP`` stand for these two files in the table.
Every run had four threads.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - core timing
     - ``signoff run CORE --only slack,constrained,sdc,clocks -j 4``
     - slack 84 of 84, constrained 33 of 33, clocks 26 of 26, sdc 40 of 40
   * - core exceptions
     - ``signoff run CORE --only exceptions -j 4``
     - 3 of 3
   * - core crossings
     - ``signoff run CORE --only crossings -j 4``
     - 16 of 16, with no register unclocked and no crossing unlisted in
       ``capture``
   * - core electrical
     - ``signoff run CORE --only electrical -j 4``
     - 37 of 37
   * - chip timing
     - ``signoff run CHIP --only slack,constrained,sdc,clocks -j 4``
     - slack 66 of 66, constrained 33 of 33, clocks 4 of 4, sdc 40 of 40
   * - chip exceptions
     - ``signoff run CHIP --only exceptions -j 4``
     - 3 of 3
   * - chip electrical and crossings
     - ``signoff run CHIP --only electrical,crossings -j 4``
     - crossings 11 of 11, and electrical 25 of 37, where only the MISO
       pad's 10.25 pF fails, in every mode and corner as in ``func``
   * - flat timing
     - ``make flat-timing`` with ``SIGNOFF_CORE`` and ``SIGNOFF_CHIP`` at the
       two timing runs
     - pass in all four modes at both corners, and ``make flat-timing-bad``
       fails in all four (``capture`` slow: hold WNS -5.997 ns)
   * - paths by class
     - own session on the core's sign-off netlist and parasitics, one a corner
     - worst paths below
   * - structural check
     - ``make test-mode-check`` and ``make test-mode-check-bad``
     - pass at both levels, and the bad input fails

A chip run with ``--only slack`` alone also extracted the layout and timed
every mode at every corner (66 items), so ``slack`` is the smallest set that
gives the slack. The other checks were run to judge the new constraints. The 1.0 configurations have no
``capture`` mode and their whole runs were not repeated.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - setup (ns)
     - hold (ns)
     - recovery (ns)
     - removal (ns)
   * - core
     - slow
     - +1.378
     - +0.246
     - +7.832
     - +1.643
   * - core
     - fast
     - +2.809
     - +0.044
     - +8.596
     - +1.664
   * - chip, on the core's views
     - slow
     - +20.392
     - +6.978
     - none timed
     - none timed
   * - chip, on the core's views
     - fast
     - +25.851
     - +2.722
     - none timed
     - none timed
   * - flat
     - slow
     - +10.227
     - +0.246
     - +10.078
     - +1.438
   * - flat
     - fast
     - +9.986
     - +0.044
     - +9.996
     - +1.639

Each worst figure of the core and of the flat timing equals that of
``shift``, because the worst paths are scan and port paths, which both modes
time alike. The paths that only ``capture`` times are in the tables below.
The worst setup path of the core runs from the MISO register, on the falling
edge, to the ``spi_miso`` pin against the 15.8 ns budget. The flat timing leaves that
pin out, because the MISO pad is disabled while ``spi_cs_n`` is high. The chip
on the core's views sees only the pads and the core's functional views, whose
arcs refer to the held ``smp_clk`` and ``spi_sck``, so its ``capture`` figures
equal those of ``shift``. The flat lines::

    flat-timing: setup asynchronous: rst_n to u_core/u_spi_slave.u_frame.spi_miso$_DFF_NP0_, slack 10.078 ns
    flat-timing: setup clk_core: scan_in[2] to u_core/u_spi_slave.u_frame.spi_miso$_DFF_NP0_, slack 10.227 ns
    flat-timing: hold asynchronous: rst_n to u_core/u_spi_slave.u_frame.hold_wdata[17]$_DFFE_PN0P_, slack 1.438 ns
    flat-timing: hold clk_core: u_core/u_host_buffer0.rdata[10]$_DFF_P_ to u_core/u_host_buffer0.macro_din[10]$_DFFE_PP_, slack 0.246 ns
    flat-timing: PASS capture slow
    flat-timing: hold clk_core: u_core/u_index_engine.sums_words[1][61]$_DFFE_PP0P_ to u_core/u_index_engine.sums_words[2][61]$_DFFE_PP0P_, slack 0.044 ns
    flat-timing: PASS capture fast

Worst paths by class
--------------------

The classes are taken in the core, where every capture path lies. Each
register was put in a class by the clock branch that the structural check
traced from its clock pin. The sample, SCK and arming registers are those
behind the three clock multiplexers (161, 140 and 1). The setup figures are
from the slow corner and the hold figures from the fast one, where each is
worst. The worst setup and hold of these sessions lie within 5 ps of the
sign-off command's.

.. list-table::
   :header-rows: 1

   * - class
     - setup (ns)
     - hold (ns)
     - worst hold path
   * - inside ``clk_core``
     - +32.394
     - +0.044
     - ``u_index_engine.sums_words[1][61]`` to ``sums_words[2][61]``, scan input
   * - sample registers to ``clk_core``
     - +38.016
     - +0.102
     - ``g_band[1].u_fifo.write_gray[3]`` to ``u_write_sync.stage1[3]``
   * - ``clk_core`` to sample registers
     - +38.754
     - +0.166
     - ``g_band[0].u_fifo.read_gray[3]`` to ``u_read_sync.stage1[3]``
   * - SCK registers to ``clk_core``
     - +38.469
     - +0.069
     - ``u_spi_slave.u_frame.hold_addr[12]`` to ``u_spi_slave.u_bus.bus_addr[12]``
   * - ``clk_core`` to SCK registers
     - +38.525
     - +0.218
     - ``u_regs.bus_rdata[14]`` to ``u_spi_slave.u_frame.shift_out[14]``
   * - among the moved registers
     - +18.827
     - +0.160
     - ``g_band[0].u_fifo.write_binary[2]`` to ``store[4][0]``
   * - from the arming flip-flop
     - +19.334
     - +0.158
     - ``u_clock_reset.frame_armed`` to ``scan_lockup_2_32``
   * - into the arming flip-flop
     - +18.449
     - +20.238
     - from ``scan_lockup_2_31``, half a period
   * - into the lock-up latches
     - +19.045
     - +0.114
     - ``g_band[0].u_engine.g_channel[1].u_channel.code_phase[2]`` to ``scan_lockup_2_31``
   * - from the lock-up latches
     - +18.449
     - +19.936
     - half a period
   * - into the MISO register
     - +9.815 (from ``scan_in[2]``)
     - +20.149
     - half a period
   * - from the MISO register
     - +1.379 (to ``spi_miso``)
     - +20.257
     - half a period
   * - SRAM inputs
     - +36.017
     - +0.094
     - ``u_history_l1.u_collar.macro_addr[8]`` to A_BIST_ADDR[8]
   * - SRAM outputs
     - +33.269
     - +1.012
     - ``u_index_sums`` DOUT to ``rdata[56]``
   * - clock gate enables
     - +34.277
     - +0.344
     - ``g_band[2].u_engine.a_select[1]`` to a channel's accumulator gate
   * - ``rst_n`` to ``clk_core`` registers (recovery, removal)
     - +22.134
     - +1.733
     - to ``u_clock_reset.u_core_reset.u_sync.stage1``
   * - ``rst_n`` to the moved registers (recovery, removal)
     - +7.835
     - +1.663
     - to ``u_spi_slave.u_frame.hold_wdata[10]``

The MISO register has the smallest recovery margin, because it is released
against the falling edge.

Crossings of the functional mode
--------------------------------

No path that crosses between clocks in ``func`` misses its hold in
``capture``, but some margins are thin, and ``func`` does not time them. At
the fast corner 16 endpoints are within 0.15 ns of a hold miss in
``capture`` and not in ``func``:

.. list-table::
   :header-rows: 1

   * - endpoints
     - hold at fast (ns)
   * - ``u_spi_slave.u_bus.bus_addr[12]``, ``[11]`` (D)
     - +0.069, +0.070
   * - ``g_band[1].u_fifo.u_write_sync.stage1[3:0]``, ``u_overflow_sync.stage1``
     - +0.102 to +0.117
   * - ``g_band[0].u_fifo.u_write_sync.stage1[3:0]``, ``u_overflow_sync.stage1``
     - +0.122 to +0.149
   * - ``g_band[2].u_fifo.u_write_sync.stage1[3,2,1]``, ``u_overflow_sync.stage1``
     - +0.142 to +0.148

A repair that loads only the three modes of release 1.0 does not see these
checks, since ``func`` and ``bist`` cut the hold of every crossing. Release
1.1 must therefore repair with ``capture`` loaded too. No hold buffer is
needed for it on the 1.0 layout.

Structural check
----------------

The check traced, with ``test_mode`` at 1 and ``scan_en`` free, every clock
pin back to a port through buffers, inverters, the clock gates' clock paths
and the gates that ``test_mode`` turns into buffers, and every reset pin
likewise::

    test-mode-check: clocked elements: 192 latches, 7 macros, 12943 registers
    test-mode-check: tracing 13149 clock pins to clk_core, 13135 reset pins to rst_n
    test-mode-check: clock pins: 13149 from clk_core, 1 of them on the inverted clock
    test-mode-check: reset pins: 10544 from rst_n, 2591 tied inactive
    test-mode-check: passed through test-mode gates: sg13g2_a21oi_1, sg13g2_mux2_1, sg13g2_mux2_2
    test-mode-check: PASS smr_core, build/smr_core/5_2_eco.v
    test-mode-check: PASS smr_chip, build/smr_chip/views/smr_chip.v

The 13,149 clock pins include the fourteen clock pins of the SRAMs, and the
one on the inverted clock is the MISO register. The 2,591 reset pins tied
inactive belong to the 192 lock-up latches and the flip-flops without reset.
At the chip the core is a black box, whose ``clk_core``, ``rst_n`` and
``test_mode`` pins were traced to the pins of the same names through their
input pads. The bad input, in which the reset pin of
``u_spi_slave.u_frame.bit_index[0]`` is moved onto the arming flip-flop's
output, failed::

    test-mode-check:   reset u_spi_slave.u_frame.bit_index[0]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1): driven by register u_clock_reset.frame_armed$_DFF_PN0_ (sg13g2_sdfrbpq_1)
    test-mode-check: FAIL smr_core: 1 pins not reached as test mode needs, in build/smr_core/5_2_eco.v

Not run or not checked
----------------------

* The whole sign-off was not run with ``capture``, only the timing checks,
  ``crossings`` and ``electrical`` named above. The chip's scratch
  configuration has another name than ``smr_chip``, so the open row of the
  MISO pad's load did not apply to it and its ``electrical`` failed on that
  row's item alone.
* The typical corner was timed by the sign-off runs and passed, but its
  figures are not listed here.
* The delay of the ``scan_en`` tree is still not timed, because every mode
  holds ``scan_en`` by case analysis.
* No capture cycle has been simulated, and no ATPG pattern exists.
* The structural check judges clock and reset pins only, and its bad input
  was made only at the core.
