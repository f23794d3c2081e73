Test procedures
===============

Jamnagar-SMR carries two test structures. A memory BIST sequencer runs March
C- on all seven SRAMs at once through their BIST ports, at speed on
``clk_core``, and is started and read over SPI. Every flip-flop of
``smr_core`` sits on one of four scan chains, which shift at 25 MHz on the
``clk_core`` pad. You can run the BIST from a tester or from a host on the
board, and scan from a tester. The pins and registers themselves are
specified in the interface description.

Memory BIST
-----------

Pins and registers
~~~~~~~~~~~~~~~~~~

A BIST run is an ordinary functional-mode operation. No pin selects it, and it
is timed with the functional constraints in the ``bist`` mode.

.. list-table::
   :header-rows: 1

   * - pin
     - level during a run
   * - ``test_mode``, ``scan_en``
     - 0
   * - ``clk_core``
     - 117.5 MHz (8.51 ns)
   * - ``rst_n``
     - high, after a chip reset of at least 250 ns
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - SPI mode 0 at up to 20 MHz, for the start write and the result read
   * - ``smp_clk``, the sample pins, ``pps``, ``test_spare``
     - driven, running or at a steady level, and not used, because the
       receiver reset holds the sample FIFOs
   * - ``bist_done``
     - output, low from the start until the run ends, then high
   * - ``bist_fail``
     - output, high after a run that found a fault in any macro

.. list-table::
   :header-rows: 1

   * - register
     - address
     - bits used
   * - ``CTRL``
     - 0x0001
     - bit 0 ``RX_RESET``, which must be 1 before a start
   * - ``BIST_CTRL``
     - 0x0005
     - bit 0, a write of 1 starts a run
   * - ``STATUS``
     - 0x0002
     - bit 0 ``BIST_BUSY``, bit 1 ``BIST_DONE``, bit 2 ``BIST_FAIL``, bit 3 ``BIST_REFUSED`` (W1C)
   * - ``BIST_RESULT``
     - 0x0006
     - bits 0 to 6 one fail bit for each macro, bit 8 done, bit 9 fail, bit 10 busy
   * - ``BIST_CYCLES``
     - 0x0007
     - core cycles of the last run
   * - ``IRQ_ENABLE``, ``IRQ_STATUS``
     - 0x0003, 0x0004
     - bit 3 ``BIST_DONE``

A start is accepted only while the receiver reset is asserted
(``CTRL.RX_RESET`` at 1) and no run is busy. Otherwise the write is refused
and sets ``STATUS.BIST_REFUSED``. After a chip reset ``CTRL`` reads
0x00000009, so the receiver reset is already asserted and a tester can start
a run at once. A host whose receiver is running must assert it first.

From a tester
~~~~~~~~~~~~~

#. Hold ``test_mode`` and ``scan_en`` low, run ``clk_core`` at 117.5 MHz,
   hold ``rst_n`` low for at least 250 ns and then raise it.
#. Send one SPI write frame: the command 0x0005 (read flag 0, address of
   ``BIST_CTRL``) followed by the word 0x00000001, 48 SCK periods in all, and
   raise ``spi_cs_n``.
#. Wait for ``bist_done`` to rise. The run must end within the 6,000 cycles
   that the specification allows, and the SPI handshake and the pad add a few
   cycles (5 in the bench, which allows 12). A part whose ``bist_done`` is
   still low 6,012 core cycles (51.2 us) after the last SCK rise of the write
   fails.
#. Read ``bist_fail`` 20 ns or more after ``bist_done`` is seen high. Both
   pins are loaded on the same core edge, and the chip's constraints bound
   each to 15 ns from its register's clock pin, so 20 ns covers that bound
   and the skew between the two registers. A low ``bist_fail`` passes every
   macro.
#. To name a failing macro, read ``BIST_RESULT``: the command 0x8006, 8 dummy
   SCK periods, then 32 bits on ``spi_miso``. A good part reads 0x00000100,
   and ``BIST_CYCLES`` then reads 0x00001407 (5,127).
#. Apply a chip reset before the next test.

From the host
~~~~~~~~~~~~~

#. Write ``CTRL`` with ``RX_RESET`` set and the other bits as they were (for
   example 0x00000009). The engines, the loop and index engines and the host
   writer stop, and the sample FIFOs are held.
#. Write 1 to ``BIST_CTRL``. If ``STATUS.BIST_REFUSED`` then reads 1, clear it
   by writing 1 to it, and start again once the receiver reset is set and
   ``STATUS.BIST_BUSY`` is 0.
#. Wait for ``bist_done``, for ``irq`` with ``IRQ_ENABLE`` bit 3 set, or poll
   ``BIST_RESULT`` until bit 8 is 1. A run takes about 44 us. While it is
   busy, every read of a host buffer returns 0xDEADB157 and sets
   ``STATUS.BUFFER_BLOCKED``, and the registers answer as usual.
#. Read ``BIST_RESULT`` and ``BIST_CYCLES``.
#. Clear ``CTRL.RX_RESET`` to start the receiver again.

Reading the result
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``BIST_RESULT`` bit
     - meaning
   * - 0
     - fault in ``u_history_l1``
   * - 1
     - fault in ``u_history_l2``
   * - 2
     - fault in ``u_history_l5``
   * - 3
     - fault in ``u_host_buffer0``
   * - 4
     - fault in ``u_host_buffer1``
   * - 5
     - fault in ``u_loop_state``
   * - 6
     - fault in ``u_index_sums``
   * - 8
     - the run has ended, as on the ``bist_done`` pin
   * - 9
     - the OR of bits 0 to 6, as on the ``bist_fail`` pin
   * - 10
     - a run is busy

A fault is any read whose word differs from the expected background in any
bit. Each macro's collar keeps a sticky fail bit, so a macro with several
faults shows one bit, and the bit does not tell the address.

Cycle count
~~~~~~~~~~~

The 10 operations on each of 512 words take 5,120 cycles, and entry and exit
add 7, which the MBIST section of the specification derives. The bench's
``mbist`` run checks ``BIST_CYCLES`` against exactly this count and against
the core cycles that it counts itself from the last SCK rise of the start
write to the rise of ``bist_done``.

.. list-table::
   :header-rows: 1

   * - netlist
     - run
     - ``BIST_CYCLES``
     - cycles from the write to ``bist_done``
   * - RTL
     - bench run ``mbist`` (CI)
     - 5,127
     - 5,132
   * - synthesized core
     - gate-level runs of signoff-core-3, four starts
     - 5,127
     - 5,132
   * - routed core (``5_2_eco``)
     - gate-level runs of signoff-core-3, four starts
     - 5,127
     - 5,132
   * - routed chip with the routed core, flat
     - ``make flat-sim`` on the layouts of signoff-core-3, from X
     - 5,127
     - 5,132
   * - limit
     - specification
     - 6,000
     -

The gate-level runs have no delays, so they show the count and the result
logic on the final cells but not the timing of the run, which the ``bist``
mode of the sign-off timing judges.

After the run
~~~~~~~~~~~~~

A run leaves every macro cleared to zero. It holds the receiver reset until two
cycles after ``A_BIST_EN`` falls, and after that the receiver stays in reset
for as long as ``CTRL.RX_RESET`` is 1. When you clear that bit, every channel's
first dump takes its loop state from its set-up words, so the zeroed state
SRAM does no harm. ``bist_done``, ``bist_fail``, ``BIST_RESULT`` and
``BIST_CYCLES`` keep their values until the next start or a chip reset.

A chip reset during a run drops ``A_BIST_EN`` at once and can corrupt the
word being accessed. Run the BIST again before you rely on the macros being
zero.

Scan
----

Pins
~~~~

Scan runs with ``test_mode`` high for the whole test. The clock multiplexers
of the clock and reset unit then put the sample domain, the SCK domain and
the flip-flop that arms the SPI frame onto ``clk_core``, and every reset
synchronizer passes ``rst_n`` straight through, so ``rst_n`` acts on the
flip-flops at once. ``spi_cs_n`` then drives only the enable of the MISO pad.

.. list-table::
   :header-rows: 1

   * - pin
     - level
   * - ``test_mode``
     - 1
   * - ``scan_en``
     - 1 while shifting, 0 for a capture
   * - ``clk_core``
     - 25 MHz (40 ns), the shift and capture clock
   * - ``rst_n``
     - low once before the first load (the shift test holds it for four periods), then high
   * - ``spi_cs_n``
     - 1, which keeps ``spi_miso`` released
   * - ``smp_clk``, ``spi_sck``
     - 0
   * - sample pins, ``spi_mosi``, ``pps``, ``test_spare``
     - 0
   * - ``scan_in[3:0]``
     - new bit 2 to 10 ns after each rising edge of ``clk_core``
   * - ``scan_out[3:0]``
     - valid in the last 10 ns before each rising edge

Outside scan test, with ``test_mode`` low, each ``scan_out`` pin is held low by
a 2-input AND with ``test_mode`` in front of its pad (release 1.1; in release
1.0 the pins follow the chains' last flip-flops). A chain test therefore needs
``test_mode`` high before the first strobe.

These are the levels that the chip's ``shift`` constraints assume, so they are
the ones that were timed. In run signoff-core-3 the core met ``shift`` with
+1.379 ns of setup slack, and the flat check of both levels met it with
+9.986 ns of setup and +0.044 ns of hold slack.

Chains
~~~~~~

The figures come from the stitch report of the handed-over core
(``build/smr_core/scan_chains.tsv``, one line per flip-flop or latch in shift
order, and the stitch lines of ``3_place.log``) and were traced again in its
routed DEF (``build/smr_core/5_2_eco.def``) by the ``scan-balance`` check,
which found each chain element by element as the report gives it. This is the
layout of run signoff-core-3. A new layout changes the order and the latches,
so a tester program must take them from the stitch report of the layout that
it tests.

.. list-table::
   :header-rows: 1

   * - chain
     - region
     - flip-flops
     - lock-up latches
     - shift cycles
     - first flip-flop, at ``scan_in``
     - last flip-flop, at ``scan_out``
   * - 0
     - north-west
     - 3,236
     - 59
     - 3,236
     - ``u_history_l1.u_collar.macro_addr[0]``
     - ``g_band[2].u_engine.g_channel[0].u_channel.setup_code_init[2]``
   * - 1
     - south-west
     - 3,236
     - 9
     - 3,236
     - ``u_loop_engine.age[3][3]``
     - ``g_band[0].u_engine.g_channel[2].u_channel.acc[57]``
   * - 2
     - south-east
     - 3,236
     - 36
     - 3,235
     - ``u_spi_slave.u_frame.spi_miso``
     - ``g_band[2].u_engine.g_channel[0].u_channel.setup_carrier[2]``
   * - 3
     - north-east
     - 3,235
     - 88
     - 3,235
     - ``u_history_l2.rdata[16]``
     - ``g_band[0].u_engine.g_channel[3].u_channel.carrier_phase[10]``

The MISO register at the head of chain 2 captures on the falling edge of
``clk_core``, half a period after the rising edge that moves the rest of the
chain, so it adds no shift cycle. Each chain's input and output pass a port
buffer at the block's edge, which adds no cycle either.

The 192 lock-up latches (``sg13g2_dllrq_1``, named
``scan_lockup_<chain>_<n>``) stand wherever two neighbours of a chain sit on
different clock nets. Each is clocked by the net of the flip-flop that
launches into it and adds no shift cycle. In this layout they lie between
657 and 1,651 um from the block's south edge, clear of the SRAM strips.

.. list-table::
   :header-rows: 1

   * - clock change
     - latches
   * - between the gated clocks of two correlator channels
     - 180
   * - between a channel's gated clock and a clock multiplexer output
     - 6
   * - between ``clk_core`` and a clock multiplexer output
     - 3
   * - between ``clk_core`` and a channel's gated clock
     - 2
   * - between the frame arming clock and the sample clock
     - 1

Load, capture and unload
~~~~~~~~~~~~~~~~~~~~~~~~

The four chains shift together, so every load and unload takes 3,236 cycles,
the length of the longest chain. Chains 2 and 3 are one cycle shorter, and the
first bit that you apply to them falls out of ``scan_out`` before the capture,
so put one bit of no care at the start of their loads.

#. Set the pins as in the table above, with ``scan_en`` high, and pulse
   ``rst_n`` low once.
#. Load. Apply 3,236 bits to each ``scan_in``, one after each rising edge.
   The last ``N`` bits fill a chain of ``N`` shift cycles. The first of them
   ends in the last flip-flop of the chain, next to ``scan_out``, and each
   later one a place nearer ``scan_in``, in the order of the stitch report's
   flip-flops. In chain 2 the MISO register holds the same bit as the
   flip-flop behind it.
#. Capture. After the last load edge, set ``scan_en`` low and the inputs to
   the values of the pattern, let a whole period pass with ``clk_core`` low,
   and apply one rising edge of ``clk_core``. The MISO register captures half
   a period later, on the falling edge. After that falling edge set
   ``scan_en`` high, and again let a whole period pass before the first
   unload edge.
#. Unload. Shift 3,236 more cycles and strobe each ``scan_out`` before every
   rising edge. The first strobe, before the first unload edge, reads the last
   flip-flop of the chain. The next pattern is loaded in the same cycles.

``scan_en`` reaches the SCE pins of 12,943 flip-flops and the test enables of
132 clock gates through a buffer tree whose delay no mode times, which is why
the capture step waits a whole period after each change.

Timed capture
~~~~~~~~~~~~~

From release 1.1 the capture cycle is timed in the sign-off's ``capture``
mode, at both levels and in the flat timing of the chip, at the slow and the
fast corner. The mode holds the pins of the table above with ``scan_en`` at 0,
and ``clk_core`` runs at 40 ns. Every register, including those of the sample
and SCK domains and the flip-flop that arms the SPI frame, is then clocked by
``clk_core``, so every path between two registers has a setup and a hold
check, also where it crosses between clocks in use. The tester's window of
``shift`` applies to every pin. Hold ``rst_n`` high during the capture. The
constraints time it as an input in the same window all the same, so that
recovery and removal are checked at every reset pin.

Release 1.0 met ``capture`` with no miss (run capture-1), and release 1.1,
whose change left every path of the core in place, gave the same worst slacks
to within 1 ps in its own sign-off and flat timing (run eco1-1).

.. list-table::
   :header-rows: 1

   * - layout
     - setup (ns)
     - hold (ns)
     - recovery (ns)
     - removal (ns)
   * - core, slow
     - +1.378
     - +0.246
     - +7.832
     - +1.643
   * - core, fast
     - +2.809
     - +0.044
     - +8.596
     - +1.664
   * - flat chip, slow
     - +10.227
     - +0.246
     - +10.078
     - +1.438
   * - flat chip, fast
     - +9.986
     - +0.044
     - +9.996
     - +1.639

Masked bits
~~~~~~~~~~~

The SRAMs' functional and BIST enables are driven by scan flip-flops, which
take pattern bits while a pattern is loaded. A macro can therefore be read or
written in any cycle of shift and capture, at any address, and also next to a
change of ``A_BIST_EN``, which the macro's datasheet does not allow. Its
contents and its ``DOUT`` at the capture edge are undefined. Mask in every
unload the registers that take ``DOUT`` at the capture edge. No other register
depends on ``DOUT`` within one cycle, since no logic stands between ``DOUT``
and these registers.

.. list-table::
   :header-rows: 1

   * - macro
     - registers to mask
     - bits
   * - ``u_history_l1``, ``u_history_l2``, ``u_history_l5``
     - ``u_history_l1.rdata[31:0]`` and so on
     - 3 x 32
   * - ``u_host_buffer0``, ``u_host_buffer1``
     - ``u_host_buffer0.rdata[31:0]``, ``u_host_buffer1.rdata[31:0]``
     - 2 x 32
   * - ``u_loop_state``
     - ``u_loop_state.rdata[63:0]``
     - 64
   * - ``u_index_sums``
     - ``u_index_sums.rdata[63:0]``
     - 64
   * - total
     -
     - 288

Take each register's place in its chain from the stitch report of the layout
under test, as for the chain test.

After a scan test
~~~~~~~~~~~~~~~~~

A scan test leaves pattern data in every register and undefined contents in
every SRAM. Before the receiver starts, run MBIST, which leaves every macro
cleared, or apply a chip reset, as after power-up. The chip reset sets the
first-dump flags, so the loop engine writes the loop and detrend state of each
channel at its first dump instead of reading it, and the window-start flag, so
the index engine writes the first sums of its window.

Chain test pattern
~~~~~~~~~~~~~~~~~~

A chain test shifts with ``scan_en`` high and no capture. A bit applied to
``scan_in[i]`` after rising edge ``k`` appears on ``scan_out[i]`` after
rising edge ``k + N``, so it is strobed in the last 10 ns before edge
``k + N + 1``. The first ``N`` strobes read what the chain held and are not
compared, because the SRAM launch and capture registers have no reset.

The usual pattern repeats 0011 for ``N`` plus at least eight bits, which shows
each flip-flop holding a 0 and a 1 and passing both transitions. For chain 2
(``N`` = 3,235) it looks as follows.

.. list-table::
   :header-rows: 1

   * - rising edge of ``clk_core``
     - ``scan_in[2]`` after the edge
     - ``scan_out[2]`` before the next edge
   * - 0
     - 0
     - not compared
   * - 1
     - 0
     - not compared
   * - 2
     - 1
     - not compared
   * - 3
     - 1
     - not compared
   * - 3,235
     - 1
     - 0 (the bit of edge 0)
   * - 3,236
     - 0
     - 0 (the bit of edge 1)
   * - 3,237
     - 0
     - 1 (the bit of edge 2)
   * - 3,238
     - 1
     - 1 (the bit of edge 3)

The project's shift test does the same on all four chains at once with a
random pattern of each chain's length plus 64 bits. In run signoff-core-3 it
compared 3,300, 3,300, 3,299 and 3,299 bits on the routed netlist, with none
wrong and none unknown, in 6,536 cycles of 40 ns.

What has not been checked
~~~~~~~~~~~~~~~~~~~~~~~~~

* No ATPG patterns exist, and no capture cycle has been simulated.
* Release 1.0 was timed in ``capture`` only after its release (run
  capture-1); its own sign-off has no such mode.
* The delay of the ``scan_en`` tree has not been read.
* The shift test has no delays, so a lock-up latch that is missing or on the
  wrong clock would still pass it. The hold margin across clock branches is
  judged only by the ``shift`` mode of the sign-off timing.
* The flat runs have no delays and start from X with one seed.

Six-channel part
----------------

The six-channel part (``smr6_chip``) has the same pins, modes and MBIST
sequence as the four-channel part. MBIST takes the same 5,127 cycles, since
the macros are the same. Only the chains and the capture figures differ, and
``scan_en`` is timed as a tester input in ``capture``, so that you may move
it inside the tester's window of ``shift`` rather than hold it through the
capture cycle. The figures come from the stitch report
(``build/smr6_core/scan_chains.tsv``) of the layout that run
signoff-release-3 judged.

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops
     - lock-up latches
     - shift cycles
     - first flip-flop, at ``scan_in``
     - last flip-flop, at ``scan_out``
   * - 0
     - 4,081
     - 124
     - 4,081
     - ``g_band[1].u_engine.g_channel[1].u_channel.acc[121]``
     - ``g_band[1].u_engine.g_channel[0].u_channel.setup_code_phase[9]``
   * - 1
     - 4,081
     - 71
     - 4,081
     - ``g_band[2].u_engine.g_channel[1].u_channel.code_now[12]``
     - ``g_band[1].u_engine.g_channel[3].u_channel.setup_code[0]``
   * - 2
     - 4,081
     - 68
     - 4,080
     - ``u_spi_slave.u_frame.spi_miso``
     - ``u_clock_reset.u_sample_reset.u_sync.q``
   * - 3
     - 4,080
     - 121
     - 4,080
     - ``u_history_l2.macro_men``
     - ``g_band[0].u_fifo.store[7][0]``

Every load and unload takes 4,081 cycles. Chains 2 and 3 are one cycle
shorter, so put one bit of no care at the start of their loads. Each chain
reaches its ``scan_out`` pin through the AND gate with ``test_mode``, so the
pins are low while ``test_mode`` is low. The 8 spare flip-flops
(``spare_*_flop_0``) are on no chain and capture their tied-low D pin, so
mask nothing for them.

.. list-table::
   :header-rows: 1

   * - ``capture``, run signoff-release-3
     - setup (ns)
     - hold (ns)
   * - core, slow
     - +1.006
     - +0.153
   * - core, fast
     - +2.708
     - +0.048
   * - flat chip, slow
     - +3.784
     - +0.154
   * - flat chip, fast
     - +7.700
     - +0.048

The masked ``DOUT`` capture registers and the steps after a scan test are
as for the four-channel part.

Release 1.3
~~~~~~~~~~~

Release 1.3 changes the six-channel core in metal alone and keeps its
chains. The stitch report, chain lengths, lock-up latches and shift cycles
are those of release 1.2 in the tables above, and the own check
``scan-balance`` traces that report in the changed DEF. MBIST is unchanged.

Two spare flip-flops now hold register bits: ``spare_regs_flop_0`` holds
``IRQ_ENABLE`` bit 5 and ``spare_spi_flop_0`` the acknowledge of
``IRQ_STATUS.SAMPLE_DROP`` (see the specification's section on release
1.3). They have no scan input, but ``clk_core`` clocks them in every shift
cycle, so at the capture edge they hold whatever the shift left, which no
pattern sets. Two scan registers capture values that depend on them. Mask
these in every unload of release 1.3, together with the 288 ``DOUT``
capture registers, 290 bits in all.

.. list-table::
   :header-rows: 1

   * - register to mask
     - chain
     - position in the stitch report
     - depends on the spares through
   * - ``u_regs.irq``
     - 2
     - 679
     - ``IRQ_STATUS`` bit 5 and ``IRQ_ENABLE`` bit 5
   * - ``u_regs.bus_rdata[5]``
     - 2
     - 686
     - bit 5 of a read of ``IRQ_ENABLE`` or ``IRQ_STATUS``

Positions count from ``scan_in`` with the MISO register at 0, as in the
stitch report of release 1.2 (``build/smr6_core/scan_chains.tsv``). The other
six spare flip-flops still capture their tied-low D pin and need no mask. A
chip reset after the test returns both flip-flops in use to 0, as after
power-up.

Masking the two registers also hides from scan the logic in front of
them: the ``irq`` term of all six interrupt sources, and bit 5 of the read
word of every register. The gates that feed only the two spare flip-flops
cannot be observed by scan at all. Only the functional runs of the bench
(``drops``, ``registers``) exercise this logic, and they measure no fault
coverage.

In release run signoff-release-5 the sign-off timed ``capture`` at both
levels (core setup +1.006 ns at slow, hold +0.048 ns at fast), the flat
timing met it at slow and fast, and the shift test passed pad to pad on all
four chains with the chain lengths of release 1.2.
