Clocks, resets, sample FIFOs and memories
=========================================

This unit contains the parts that every other unit uses: the clock
multiplexers and reset generation in ``smr_clock_reset``, the three sample FIFOs, the wrappers
of the seven SRAM macros with their BIST collars, and the March C- sequencer
``smr_mbist``. Synchronizers, clock gates and clock multiplexers are used only
through ``smr_sync``, ``smr_clock_gate`` and ``smr_clock_mux``.

Clocks
------

The three clock pins are mutually asynchronous. ``clk_core`` passes through
``smr_clock_reset`` unchanged, and the layout places its root buffer. In test
mode the sample and SCK domains are switched onto the core clock pin, so every
flip-flop shifts on one clock. Each switch is an ``smr_clock_mux``, which holds
one ``sg13g2_mux2_1`` named ``u_cell``, so the constraints can set the case of
its select and find it by name.

.. list-table::
   :header-rows: 1

   * - clock
     - multiplexer
     - ``func`` and ``bist``
     - ``shift``
   * - ``clk_core``
     - none
     - ``clk_core`` pin
     - ``clk_core`` pin
   * - ``smp_clk``
     - ``u_sample_clock_mux``
     - ``smp_clk`` pin
     - ``clk_core`` pin
   * - ``spi_sck``
     - ``u_sck_mux``
     - ``spi_sck`` pin
     - ``clk_core`` pin
   * - ``spi_sck_n``
     - inverter after ``u_sck_mux``
     - inverted SCK, for the MISO register
     - inverted ``clk_core``
   * - frame arming clock
     - ``u_frame_clock_mux``
     - inverted ``spi_cs_n`` (its falling edge)
     - ``clk_core`` pin

The frame arming clock drives one flip-flop, described under the frame reset
below. ``scan_en`` enters ``smr_clock_reset`` but is not used there, because
``test_mode`` alone selects every bypass.

Resets
------

Every reset is asserted asynchronously. The core and sample resets are
released by a two-flop synchronizer on their own clock, built from ``smr_sync``
in ``smr_reset_sync``. In test mode each reset output follows ``rst_n``
directly, and the sample hold is masked, so a scan shift through the register
block never resets the sample domain.

.. list-table::
   :header-rows: 1

   * - reset
     - asserted by
     - released
     - what it clears
     - minimum length
   * - ``rst_core_n``
     - ``rst_n`` low
     - second ``clk_core`` edge after ``rst_n`` rises
     - every core-domain register with a reset
     - ``rst_n`` low for 250 ns
   * - ``rst_smp_n``
     - ``rst_n`` low, or ``smp_hold`` high
     - second ``smp_clk`` edge after both end
     - FIFO write sides and their read pointer synchronizers
     - as ``rst_n``, or as the sample hold
   * - sample hold (``clear`` of each FIFO)
     - ``smp_hold`` high (``CTRL.SMP_RESET`` or the receiver reset)
     - one ``clk_core`` cycle after ``smp_hold`` falls
     - FIFO read pointers, and masks the read side
     - 3 ``clk_core`` cycles
   * - ``rst_frame_n``
     - ``spi_cs_n`` high, or ``rst_n`` low, or no ``spi_cs_n`` high since the chip reset
     - ``spi_cs_n`` falling edge
     - SPI shift and frame logic
     - ``spi_cs_n`` high for 50 ns between frames
   * - ``rst_chip_sck_n``
     - ``rst_n`` low
     - ``rst_n`` rising, without a synchronizer
     - SPI hold register and request and acknowledge toggles
     - as ``rst_n``

Keep ``rst_n`` low for at least 250 ns, which is 4 sample clock periods and 29
core cycles. Because every domain is cleared asynchronously, no clock edge is
needed while ``rst_n`` is low, and 250 ns is far above the pulse width that the
reset tree and the reset pins of the flip-flops need. The testbench applies
exactly this length.

The sample hold must last 3 core cycles. The write side is reset within the
cycle in which ``smp_hold`` rises. Its zero pointer reaches the read side
through the two synchronizer stages, and the read side keeps the FIFO empty
from a local copy of ``clear`` that lags by one cycle. After 3 cycles the read
side therefore sees a zero write pointer when it restarts, and never replays an
old sample. ``smp_hold`` comes from register bits that the host changes by
separate SPI writes, or from a BIST run, so in use it always lasts far longer.

``smp_hold`` is the OR of register outputs in the core, not one register. The
only glitch that the OR can make is a short low pulse when one input falls in
the same cycle as another rises. That pulse can only let the sample-domain
synchronizer take a 1 into its first stage, and the reset that follows clears
it again before the second stage sees it, so ``rst_smp_n`` does not move.

The SCK domain has no clock between frames, so the frame reset cannot be
released by a synchronizer. A flip-flop clocked by the falling edge of
``spi_cs_n`` and cleared by ``rst_n`` arms the frame logic, and
``rst_frame_n`` is that flip-flop ANDed with ``spi_cs_n`` low. After a chip
reset the frame logic is therefore held until ``spi_cs_n`` falls, and a frame
that a chip reset cuts stays held until it ends and the next one starts. The
10 ns set-up of ``spi_cs_n`` before the first SCK rise covers the release as a
recovery check. When ``rst_n`` rises within a few nanoseconds of a
``spi_cs_n`` fall, the arming flip-flop may resolve either way, so that frame
is either decoded whole or ignored whole.

``rst_chip_sck_n`` is released without a synchronizer. This is safe because the
frame logic is held at that moment, so no toggle or hold register in the SCK
domain has a next value different from its reset value, even if SCK is running.

While a reset is held, the ports of these units answer as follows.

.. list-table::
   :header-rows: 1

   * - reset
     - port
     - answer while held
   * - chip reset
     - FIFO ``empty``, ``overflow``
     - 1 and 0 at once. ``pop`` is ignored, and every sample is dropped.
   * - chip reset
     - SRAM wrapper
     - launch registers cleared, so no macro access is made. ``rdata`` keeps its last value, which is unknown after power-up.
   * - chip reset
     - ``smr_mbist``
     - ``busy``, ``done``, ``fail``, ``macro_fail`` and ``cycles`` are 0, and ``start`` is ignored. ``bist_done`` and ``bist_fail`` pins are low.
   * - sample hold
     - FIFO ``empty``
     - 1 from the cycle after ``clear`` rises until the first sample after the release has crossed. ``pop`` is ignored.
   * - sample hold
     - FIFO ``overflow``
     - falls 2 core cycles after ``smp_hold`` rises.
   * - frame reset
     - SPI frame logic
     - held, given in the SPI slave's own description

The SRAM wrappers share the chip reset with every master, so no master issues
a request while they are held. ``m1_gnt`` still follows the arbitration during
that time.

Sample FIFO
-----------

Each band has one ``smr_sample_fifo`` of 8 entries of 4 bits. A port register
takes the pins at every ``smp_clk`` rising edge, and at the next edge the
sample is written into the store, or dropped when the store is full. There is
no write enable, because every edge is one sample. A dropped sample sets the
sticky ``overflow`` flag, which only the sample reset clears. The core reads
``overflow`` through a synchronizer as a level.

The pointers are 4-bit Gray counters. The write pointer crosses to the core
and the read pointer to the sample domain, each through a two-flop
``smr_sync``. The core side reads first word through: ``data`` is valid while
``empty`` is low, and ``pop`` in such a cycle advances the read pointer. The
store words are held data, qualified by the synchronized write pointer, and are
never rewritten before the writer has seen them read.

After a sample reset the first sample the engines see is the one that the port
register took at the ``smp_clk`` edge on which ``rst_smp_n`` is released. That
edge is the second one after ``smp_hold`` falls, so the sample arrived after
the release.

Depth
~~~~~

The writer must never find the store full at the engine's normal rate. With a
sample period of 61.09 ns and a core period of 8.51 ns there are 7.18 core
cycles a sample, and an engine takes one sample every ``NUM_CHANNELS`` cycles,
at most 7.

.. list-table::
   :header-rows: 1

   * - step
     - worst case
   * - write pointer reaches the core, two stages and the phase
     - 3 core cycles, 25.5 ns
   * - sample waits for the engine to finish the previous one
     - 7 core cycles, 59.6 ns
   * - pop updates the read pointer
     - 1 core cycle, 8.5 ns
   * - read pointer reaches the writer, two stages and the phase
     - 3 sample periods, 183.3 ns
   * - total
     - 276.9 ns, 4.53 sample periods

An entry written at one edge is therefore seen free by the writer 5 edges
later, so the writer holds at most 4 older entries when a sample arrives, and
needs 5. Gray pointers need a power of two, so the depth is 8, which leaves 3
entries of margin.

SRAM wrappers
-------------

``smr_sram_512x32``, ``smr_sram_256x64`` and ``smr_sram_64x64`` have one port
list, with 9, 8 and 6 address bits. Each holds the macro as ``u_macro``, its
launch registers, its capture register and its BIST collar. ``A_DLY`` is tied
to 1, and ``A_BM`` and ``A_BIST_BM`` to all ones. The launch registers drive
``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN`` and ``A_REN`` with no logic
between, and ``A_DOUT`` goes straight into the capture register, which loads in
every cycle.

Master ``m0`` is always taken. ``m1`` is taken only in a cycle in which ``m0``
does not request, and ``m1_gnt`` is high in that cycle. An ``m1`` master keeps
its request until it sees the grant. Requests are taken in cycle order, so a
read taken after a write to the same address returns the new word.

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - t
     - request taken
   * - end of t
     - launch registers load
   * - end of t+1
     - macro access
   * - end of t+2
     - ``A_DOUT`` into the capture register
   * - t+3
     - ``rdata`` valid for the reader

``rdata`` keeps that word until the next read reaches the capture register.
The datasheet's write-through mode is never used.

The read path sets the period. At the slow corner the 512x32 macro needs
6.45 ns from clock to ``A_DOUT``, which leaves 8.51 - 0.25 - 1.05 x 6.45 - 0.3
= 1.19 ns of the period for wire and skew with balanced clocks (0.25 ns setup
uncertainty, 5% OCV on the access, 0.3 ns for the capture register). The
64-bit macros need 5.22 ns and leave 2.48 ns. The macro clock pins (``A_CLK``
and ``A_BIST_CLK``) are clocked about 0.7 ns ahead of the registers, which the
read path gains, and which meets the macro's input hold of up to 0.93 ns on
``A_ADDR`` and ``A_DIN``.

While the BIST owns the macro (the broadcast ``bist_en`` or the collar's
``A_BIST_EN`` register is high), every functional request is dropped before the
launch registers. Such a request is still taken, so ``m1_gnt`` follows the
arbitration, but it makes no access, and its ``rdata`` is undefined. The
receiver reset and the register block's buffer blocking keep every master
quiet during a run, so this case does not arise in use.

MBIST
-----

``smr_mbist`` runs March C- on all seven macros at once over 512 addresses:
up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. It sends each
operation over registered broadcast signals, and each collar drives the
macro's ``A_BIST_*`` pins through its own registers.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``bist_en``
     - BIST owns the macros, registered once more into ``A_BIST_EN``
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - operation, registered into ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
   * - ``bist_addr[8:0]``
     - word address, registered into ``A_BIST_ADDR``
   * - ``bist_data``
     - background bit of a write, registered once and driven to every ``A_BIST_DIN`` pin
   * - ``bist_check``, ``bist_expect``
     - compare strobe and expected bit, in the cycle the read's word sits in the capture register
   * - ``bist_clear``
     - clears every collar's sticky fail bit, in the cycle after ``start``

A collar drops ``A_BIST_MEN`` for addresses beyond its macro (256 and 64
words) and skips the compare of those reads, so an access never wraps. A read
broadcast in cycle b is at the pins in b+1, reaches the macro at the end of
b+1, sits in the capture register in b+3, and is compared in b+3, two cycles
after it reached the macro. A mismatch in any bit sets the collar's sticky
``bist_fail``.

With ``start`` in cycle S, a run goes as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - S
     - ``start`` pulse from the register block
   * - S+1
     - ``busy`` high, ``done``, ``fail`` and ``macro_fail`` cleared, ``bist_clear`` broadcast
   * - S+2
     - ``bist_en`` broadcast high
   * - S+3
     - ``A_BIST_EN`` high with both ports idle, first operation broadcast
   * - S+4
     - first operation at the pins
   * - S+5122
     - last operation broadcast (the r0 of address 511)
   * - S+5123
     - last operation at the pins
   * - S+5124
     - ``A_BIST_EN`` still high with both ports idle, ``bist_en`` broadcast low
   * - S+5125
     - ``A_BIST_EN`` low, last compare
   * - S+5127
     - ``busy`` low, ``done`` high, ``fail`` and ``macro_fail`` loaded

The 10 operations on each of 512 words take 5,120 cycles, and entry and exit
add 7, so ``cycles`` reads 5,127 after a run (unit testbench run ``bench``),
within the 6,000 the specification allows. ``cycles`` counts during a run and
holds its value at ``done``. ``done`` stays high until the next start, and a
start while ``busy`` is high is ignored. The last element reads zero, and the
element before it writes zero, so every macro is left cleared.

``macro_fail`` has one bit for each macro, with ``fail`` their OR.

.. list-table::
   :header-rows: 1

   * - bit
     - macro
   * - 0
     - ``u_history_l1``
   * - 1
     - ``u_history_l2``
   * - 2
     - ``u_history_l5``
   * - 3
     - ``u_host_buffer0``
   * - 4
     - ``u_host_buffer1``
   * - 5
     - ``u_loop_state``
   * - 6
     - ``u_index_sums``

A chip reset during a run drops ``A_BIST_EN`` at once, which can corrupt the
word being accessed. The macros' contents are then undefined, and you must run
the BIST again before you rely on them being zero.

A_BIST_EN rule
~~~~~~~~~~~~~~

The macro datasheet allows no read or write in the cycle before and the cycle
after ``A_BIST_EN`` changes, with ``A_MEN`` and ``A_BIST_MEN`` low. The
sequencer keeps ``A_BIST_MEN`` low in S+2, S+3, S+5124 and S+5125. The
wrapper drops functional requests while ``bist_en`` or ``A_BIST_EN`` is high,
which keeps ``A_MEN`` low in S+3, S+5124 and S+5125. ``A_MEN`` in S+2 comes
from a request in S+1, which the wrapper cannot see coming. That cycle is
covered by the masters, which are held by the receiver reset and the buffer
blocking from the start write on.

Each wrapper holds an assertion (``bist_switch_idle_check``) that both enables
are low in the cycles before and after every change of ``A_BIST_EN``. The
testbench shows it firing when a host buffer read is issued in S+1 (run
``bad_bist_edge``).

Unit testbench
--------------

``tb/unit/run_infra.sh`` builds ``infra_tb`` with Verilator, the kit's
functional SRAM models and the behavioural cell models in ``tb/cells``, with
the clocks at 117.5 MHz and 16.368 MHz, and runs it four times. The run
``bench`` must pass. The other three feed one bad input each, and one named
check must fail. The same testbench also passes in the project's four-state
simulator, where every register starts unknown, but the script does not run
it there.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``bench``
     - Reset assertion and release counts, the frame reset with no SCK edge and a frame cut by a 250 ns chip reset, and the test-mode bypass. FIFO streaming at the engine's rate and at one pop in 2 cycles, overflow at 16 read pointer positions (8 samples kept, then one gap), 48 sample holds of 3 to 40 cycles and 16 chip resets in mid-traffic, each checked for the first sample after release. Random traffic on both masters of all seven wrappers against a model, with a write in the first cycle after reset. A full BIST run after random contents with dropped functional writes, checking the March C- sequence at the pins, busy against ``A_BIST_EN``, the cycle count, zero contents after the run, a stuck ``A_DOUT`` bit in each macro setting only that macro's bit, and a clean run clearing them.
   * - ``bad_bist_edge``
     - a host buffer read in S+1 must fire ``bist_switch_idle_check``
   * - ``skipped_sample``
     - one skipped sample value must fail the FIFO order check
   * - ``stuck_dout``
     - a stuck ``A_DOUT`` bit during functional traffic must fail the SRAM read check

The testbench does not model metastability, propagation delay or the macros'
timing, and the kit's functional SRAM model does not check the ``A_BIST_EN``
rule itself. Data values in the FIFO checks wrap at 16, so a loss of exactly 16
samples would go unseen. The SPI frame logic behind ``rst_frame_n`` is not in
this testbench.
