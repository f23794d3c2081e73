Jamnagar-SMR interface
======================

Jamnagar-SMR takes 2-bit I and Q samples of the L1 C/A, L2C (CM) and L5I bands
from an RF front end, tracks up to ``NUM_CHANNELS`` satellites on each band, and
gives the host 50 Hz records, a raw 1 kHz capture and the phase index and S4 of
every 60 s window. You reach all of it over a mode 0 SPI slave.

Pins
----

Every input pad is ``sg13g2_IOPadIn``. Outputs use ``sg13g2_IOPadOut16mA``, and
``spi_miso`` uses ``sg13g2_IOPadTriOut16mA``. The input pads have no pull
resistors, so every input must be driven or tied on the board, also while it
is ignored. The last column gives what a pin does during a chip reset and
while it is not in use.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - side
     - function
     - reset or idle state
   * - ``smp_clk``
     - in
     - west
     - forwarded sample clock, 16.368 MHz
     - running or stopped at either level. Its samples are dropped during a
       chip reset, and while it is stopped no sample is taken and nothing is
       flagged.
   * - ``smp_l1_i[1:0]``, ``smp_l1_q[1:0]``
     - in
     - west
     - L1 sample, sampled at the ``smp_clk`` rising edge
     - dropped during a chip reset
   * - ``smp_l2_i[1:0]``, ``smp_l2_q[1:0]``
     - in
     - west
     - L2 sample
     - dropped during a chip reset
   * - ``smp_l5_i[1:0]``, ``smp_l5_q[1:0]``
     - in
     - west
     - L5 sample
     - dropped during a chip reset
   * - ``spi_sck``
     - in
     - east
     - SPI clock, 20 MHz at most
     - low between frames (mode 0)
   * - ``spi_cs_n``
     - in
     - east
     - SPI chip select, low during a frame
     - high between frames
   * - ``spi_mosi``
     - in
     - east
     - SPI data in, sampled at the SCK rising edge
     - ignored between frames
   * - ``spi_miso``
     - out, tristate
     - east
     - SPI data out, changes at the SCK falling edge
     - released while ``spi_cs_n`` is high, and low while ``spi_cs_n`` is low
       during a chip reset and to the end of a frame that the reset cut
   * - ``irq``
     - out
     - east
     - interrupt, high while an enabled interrupt is pending
     - low during a chip reset
   * - ``pps``
     - in
     - east
     - pulse per second, asynchronous. It must stay high and low for at least
       two ``clk_core`` periods each, and every rising edge counts.
     - any level
   * - ``clk_core``
     - in
     - south
     - core clock at any rate up to the grade's (see ID), or 25 MHz in scan
       shift. Below ``NUM_CHANNELS`` times the sample rate, samples are
       dropped (see Sample input), and a slow clock can make SPI words late
       (see SPI frames).
     - running in use, with no edge needed while ``rst_n`` is low
   * - ``rst_n``
     - in
     - south
     - chip reset, low active, asserted asynchronously
     - high in use, low to reset the chip
   * - ``test_mode``
     - in
     - north
     - scan test mode
     - low outside scan test
   * - ``scan_en``
     - in
     - north
     - scan shift enable
     - low outside scan test
   * - ``scan_in[3:0]``
     - in
     - north
     - scan chain inputs
     - ignored while ``scan_en`` is low
   * - ``scan_out[3:0]``
     - out
     - north
     - scan chain outputs
     - low while ``test_mode`` is low, a chip reset included (release 1.1)
   * - ``bist_done``
     - out
     - north
     - high once a BIST run has ended
     - low during a chip reset
   * - ``bist_fail``
     - out
     - north
     - high when the last BIST run found a fault
     - low during a chip reset
   * - ``test_spare``
     - in
     - north
     - read back in ``STATUS.TEST_SPARE``, for a board check
     - any level

Each ``scan_out`` pin is driven by the last flip-flop of its chain through a
2-input AND with ``test_mode``, so the four pins stay low in functional use
and in MBIST, and their pads do not switch beside the RF front end. The chain
order follows the placement, so which flip-flop that is depends on the
layout. In release 1.0 the gates are absent, and each pin changes with its
flip-flop outside scan test. You can leave the scan outputs unconnected in
functional use.

Pad order
~~~~~~~~~

The pads are placed in the order below. Each side is listed from the corner
where it starts, the west and east sides from the south and the north and
south sides from the west. The package pin numbers, as the specification's
Levels section gives them, run the other way along the west and north sides.
``VDD`` and ``VSS`` are the core supply pads, and ``IOVDD`` and ``IOVSS``
supply the pad ring. Every side carries at least one pair of each.

.. list-table::
   :header-rows: 1

   * - side
     - starts at
     - core VDD/VSS pairs
     - I/O VDD/VSS pairs
     - pads in order from that corner
   * - west
     - south-west
     - 1
     - 1
     - ``IOVSS``, ``smp_l1_i[0]``, ``smp_l1_i[1]``, ``smp_l1_q[0]``, ``VDD``,
       ``smp_l1_q[1]``, ``smp_l2_i[0]``, ``smp_l2_i[1]``, ``smp_clk``,
       ``smp_l2_q[0]``, ``smp_l2_q[1]``, ``smp_l5_i[0]``, ``VSS``,
       ``smp_l5_i[1]``, ``smp_l5_q[0]``, ``smp_l5_q[1]``, ``IOVDD``
   * - north
     - north-west
     - 1
     - 1
     - ``IOVDD``, ``test_mode``, ``scan_en``, ``scan_in[0]``, ``scan_in[1]``,
       ``scan_in[2]``, ``scan_in[3]``, ``test_spare``, ``VDD``, ``scan_out[0]``,
       ``scan_out[1]``, ``scan_out[2]``, ``VSS``, ``scan_out[3]``,
       ``bist_done``, ``bist_fail``, ``IOVSS``
   * - east
     - south-east
     - 2
     - 2
     - ``IOVSS``, ``VDD``, ``spi_sck``, ``VSS``, ``spi_cs_n``, ``IOVDD``,
       ``spi_mosi``, ``IOVSS``, ``spi_miso``, ``VDD``, ``irq``, ``VSS``,
       ``pps``, ``IOVDD``
   * - south
     - south-west
     - 2
     - 1
     - ``VDD``, ``IOVSS``, ``VSS``, ``clk_core``, ``rst_n``, ``VDD``, ``IOVDD``,
       ``VSS``

Sample input
~~~~~~~~~~~~

Each 2-bit value is coded as sign and magnitude. Bit 1 is the sign (1 is
negative) and bit 0 the magnitude (1 is 3, 0 is 1), so ``2'b00`` is +1,
``2'b01`` is +3, ``2'b10`` is -1 and ``2'b11`` is -3. Every ``smp_clk``
rising edge writes one sample of each band into that band's FIFO. The FIFOs
hold 8 samples. A FIFO that is full when a sample arrives drops the sample and
sets its ``STATUS.FIFO_OVERFLOW`` bit, which stays set until the next sample
reset (a receiver or chip reset also asserts it).

Each engine takes one sample from its FIFO every ``NUM_CHANNELS`` core cycles,
so the FIFOs fill only while samples arrive faster than that: while
``clk_core`` runs below ``NUM_CHANNELS`` times the sample rate (98.2 MHz on
the six-channel part, 65.5 MHz on the four-channel part) or stops, or while
``smp_clk`` runs above ``clk_core`` divided by ``NUM_CHANNELS``. A stop of
``clk_core`` of up to 5 sample periods (about 300 ns) loses no sample, and a
stop of 6 periods or more can, because the read pointer reaches the write side
through a synchronizer. The three FIFOs share ``smp_clk``, so in practice they
fill and drop together. A dropped sample spoils the correlation of its epoch
and the index window in progress, and from release 1.3 the six-channel part
signals it by ``IRQ_STATUS.SAMPLE_DROP``.

SPI frames
----------

The slave uses mode 0 (clock idle low, data sampled at the rising edge, most
significant bit first). A frame starts when ``spi_cs_n`` falls and ends when it
rises. The first 16 bits on ``spi_mosi`` are the command: bit 15 is the read
flag and bits 14 to 0 the word address.

In a write frame each following group of 32 bits is one word, written to the
address, then the address plus one, and so on. A word lands once its 32nd bit
has been sampled, even if ``spi_cs_n`` rises 5 ns later. A word cut short by
``spi_cs_n`` is discarded.

In a read frame 8 dummy clocks follow the command, and ``spi_miso`` then
carries the words from the address upwards, 32 bits each. The most significant
bit of the first word is driven after the SCK falling edge that follows the
24th rising edge. If the core could not answer in time, the word reads as
``0xBAD0_5EAD`` and ``STATUS.SPI_LATE`` is set.

The address wraps at 15 bits. Reads of unmapped addresses return 0, and writes
to them or to read-only fields are ignored.

Registers
---------

Every register is 32 bits wide. W1C marks a bit that you clear by writing 1
to it. Bits that have no function read as 0, and a write to them is not
stored. The table under Unassigned bits lists them.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``ID``
     - RO
     - see below
     - part and revision
   * - 0x0001
     - ``CTRL``
     - RW
     - 0x00000009
     - receiver and sample resets, loop and test controls
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - see below
     - BIST, FIFO and SPI status
   * - 0x0003
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable for each ``IRQ_STATUS`` bit
   * - 0x0004
     - ``IRQ_STATUS``
     - W1C
     - 0
     - pending interrupt causes
   * - 0x0005
     - ``BIST_CTRL``
     - WO
     - 0
     - bit 0 starts a BIST run
   * - 0x0006
     - ``BIST_RESULT``
     - RO
     - 0
     - result of the last BIST run
   * - 0x0007
     - ``BIST_CYCLES``
     - RO
     - 0
     - core cycles of the last BIST run
   * - 0x0008
     - ``TEST_WINDOW``
     - RW
     - 0xBB814040
     - shortened dump, record and window lengths
   * - 0x0009
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - samples taken by the L1 engine
   * - 0x000A
     - ``PPS_SAMPLE_COUNT``
     - RO
     - 0
     - ``SAMPLE_COUNT`` at the last ``pps`` rising edge
   * - 0x000B, 0x000C, 0x000D
     - ``IF_L1``, ``IF_L2``, ``IF_L5``
     - RW
     - 0
     - intermediate frequency of each band, in carrier-word units
   * - 0x000E, 0x000F
     - ``LOOP_CONFIG0``, ``LOOP_CONFIG1``
     - RW
     - see the loop section
     - loop thresholds and bandwidths
   * - 0x0010
     - ``BUFFER_STATUS``
     - RO
     - 0x00000001
     - host buffer state
   * - 0x0011
     - ``BUFFER_RELEASE``
     - WO
     - 0
     - any write releases the buffer that the host holds
   * - 0x0012
     - ``CAPTURE_CTRL``
     - RW
     - 0x00000100
     - record and raw capture selection
   * - 0x0013
     - ``DUMP_OVERRUN``
     - W1C
     - 0
     - one sticky overrun bit for each channel
   * - 0x0014
     - ``LOCK_STATUS``
     - RO
     - 0
     - one lock bit for each channel
   * - 0x0015
     - ``FADE_STATUS``
     - RO
     - 0
     - one fade bit for each channel
   * - 0x0016
     - ``ENGINE_BUSY``
     - RO
     - 0
     - core cycles in which the L1 engine applied a sample to a channel
   * - 0x0017
     - ``FADE_SWITCH``
     - RO
     - 0
     - fade switch latency, last and largest
   * - 0x0018
     - ``WINDOW_COUNT``
     - RO
     - 0
     - index windows ended since the receiver reset
   * - 0x0100 to 0x01BF
     - channel set-up
     - RW, RO
     - 0
     - 8 words for each channel, below
   * - 0x4000 to 0x41FF
     - ``BUFFER0``
     - RO
     - unknown
     - host buffer 0
   * - 0x4200 to 0x43FF
     - ``BUFFER1``
     - RO
     - unknown
     - host buffer 1

Bits that carry one bit for each channel use bit ``8 * band + channel``, with
band 0 for L1, 1 for L2 and 2 for L5.

Unassigned bits
~~~~~~~~~~~~~~~

The bits below read as 0 in every release, except where a row names
releases. Every other register and set-up field uses all 32 bits.

.. list-table::
   :header-rows: 1

   * - register
     - bits that read 0
     - note
   * - ``CTRL``
     - 31:5
     -
   * - ``STATUS``
     - 31:15, 11, 7:6
     -
   * - ``IRQ_ENABLE``, ``IRQ_STATUS``
     - 31:6 on the six-channel part from release 1.3, 31:5 on the others
     -
   * - ``BIST_CTRL``, ``BUFFER_RELEASE``
     - 31:0
     - write-only
   * - ``BIST_RESULT``
     - 31:11, 7
     -
   * - ``BIST_CYCLES``
     - 31:16
     - the count is in bits 15:0
   * - ``LOOP_CONFIG1``
     - 31:24
     - the fields are in bits 23:0
   * - ``BUFFER_STATUS``
     - 15:12
     -
   * - ``CAPTURE_CTRL``
     - 31:9, 7:6
     -
   * - ``DUMP_OVERRUN``, ``LOCK_STATUS``, ``FADE_STATUS``
     - 31:24, and the bits of channels ``NUM_CHANNELS`` to 7 in each band's
       byte
     - 7:4, 15:12 and 23:20 on the four-channel part, 7:6, 15:14 and 23:22
       on the six-channel part
   * - ``FADE_SWITCH``
     - 31:16
     - the last value in bits 7:0, the largest in bits 15:8
   * - ``WINDOW_COUNT``
     - 31:16
     - the count is in bits 15:0
   * - ``CH_CTRL`` of a channel
     - 31:2
     -
   * - ``CODE_INIT`` of a channel
     - 31:10 on L1, 31:27 on L2, 31:13 on L5
     - the bits above the code generator's state

ID
~~

From release 1.3 the six-channel part gives its channel count and revision in
``ID``. Earlier releases of both parts read 0x534D5201, whose channel count
field is 0. Release 1.4 is the fast grade of the six-channel part, which is
specified at a higher core clock and reads its own revision.

.. list-table::
   :header-rows: 1

   * - bits
     - function
   * - 31 to 8
     - 0x534D52, "SMR" in ASCII
   * - 7 to 4
     - channels a band, or 0 where the part predates the field
   * - 3 to 0
     - revision

.. list-table::
   :header-rows: 1

   * - part
     - releases
     - ``clk_core``
     - ``ID``
   * - four-channel
     - 1.0, 1.1
     - 117.5 MHz
     - 0x534D5201
   * - six-channel
     - 1.2
     - 117.5 MHz
     - 0x534D5201, the same as the four-channel part (a fault of 1.2)
   * - six-channel
     - 1.3
     - 117.5 MHz
     - 0x534D5262, six channels at revision 2
   * - six-channel, fast grade
     - 1.4
     - 130.944 MHz, eight periods of ``smp_clk``
     - 0x534D5263, six channels at revision 3

Release 1.2 cannot be told from the four-channel part by ``ID`` alone. When
``ID`` reads 0x534D5201, write a non-zero word to ``START`` of L1 channel 4
(0x0125) and read it back before you enable that channel, for example right
after a chip reset. The six-channel part of release 1.2 returns the word,
while the four-channel part returns 0, because its channel 4 is unmapped.
Write 0 to the word again afterwards.

The fast grade has the function, pins and registers of release 1.3, so
``ID`` alone tells the two apart: revision 2 is the 117.5 MHz die and
revision 3 the fast grade. A die of release 1.3 must not be clocked above
117.5 MHz. It is not timed there, and at 130.944 MHz its no-PPS window
(below) would end after 53.8 s.

Index window timers
~~~~~~~~~~~~~~~~~~~

A normal index window ends at the 60th ``pps`` edge. Once no ``pps`` edge
has arrived for the PPS time-out, the window ends instead when the window
timer has counted the no-PPS window since the last window end. Both are
counted in ``clk_core`` cycles, with a number of cycles a second fixed in
each grade, so they last 60 s and 2 s only at the grade's own clock. On a
slower clock of f Hz the fast grade's no-PPS window lasts 7,856,640,000 / f
seconds and its time-out 261,888,000 / f seconds.

.. list-table::
   :header-rows: 1

   * - grade
     - cycles a second
     - no-PPS window
     - PPS time-out
     - window timer, time-out timer
   * - 117.5 MHz parts (releases 1.0 to 1.3), at 117.5 MHz
     - 117,500,000
     - 7,050,000,000 cycles, 60 s
     - 235,000,000 cycles, 2 s
     - 33 bits, 28 bits
   * - fast grade (release 1.4), at 130.944 MHz
     - 130,944,000
     - 7,856,640,000 cycles, 60 s
     - 261,888,000 cycles, 2 s
     - 33 bits, 28 bits
   * - fast grade (release 1.4), at 117.5 MHz
     - 130,944,000
     - 7,856,640,000 cycles, 66.9 s
     - 261,888,000 cycles, 2.23 s
     - 33 bits, 28 bits

CTRL
~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - reset
     - function
   * - 0
     - ``RX_RESET``
     - 1
     - receiver reset, which holds the engines, the loop and index engines and
       the host writer
   * - 1
     - ``SMP_RESET``
     - 0
     - sample reset, which holds the FIFO write sides and clears the read
       pointers
   * - 2
     - ``LOOP_OPEN``
     - 0
     - the loop engine writes no NCO words, so every channel runs on its set-up words
   * - 3
     - ``AIDING_EN``
     - 1
     - a faded band follows the strongest locked band of its channel index
   * - 4
     - ``TEST_WINDOW_EN``
     - 0
     - dumps, records and windows follow ``TEST_WINDOW``

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - access
     - function
   * - 0
     - ``BIST_BUSY``
     - RO
     - a BIST run owns the SRAMs, from the start write until two cycles after ``A_BIST_EN`` falls
   * - 1
     - ``BIST_DONE``
     - RO
     - the last run has ended, cleared by the next start
   * - 2
     - ``BIST_FAIL``
     - RO
     - the last run found a fault in some macro
   * - 3
     - ``BIST_REFUSED``
     - W1C
     - a start was written while ``CTRL.RX_RESET`` was 0 or a run was busy
   * - 4
     - ``BUFFER_BLOCKED``
     - W1C
     - a host buffer was read while BIST owned the SRAMs, and the read
       returned 0xDEADB157
   * - 5
     - ``SPI_LATE``
     - W1C
     - a read word was not ready when its first bit was due
   * - 8 to 10
     - ``FIFO_OVERFLOW``
     - RO
     - a sample was dropped on L1, L2 or L5 since the last sample reset
   * - 12
     - ``TEST_SPARE``
     - RO
     - level of the ``test_spare`` pin
   * - 13
     - ``RX_RESET_ACTIVE``
     - RO
     - the receiver reset is in force, from ``CTRL.RX_RESET`` or from a BIST run
   * - 14
     - ``PPS_SEEN``
     - W1C
     - a ``pps`` rising edge has arrived

IRQ_STATUS
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``BUFFER_SWAP``
     - the host writer hands a full buffer to the host
   * - 1
     - ``WINDOW_DONE``
     - an index window has ended and its results are written
   * - 2
     - ``DUMP_OVERRUN``
     - any channel's dump overran
   * - 3
     - ``BIST_DONE``
     - a BIST run has ended
   * - 4
     - ``RECORDS_DROPPED``
     - the host writer dropped a record because the host held its buffer
   * - 5
     - ``SAMPLE_DROP``
     - a ``STATUS.FIFO_OVERFLOW`` bit is 1 and has not been acknowledged
       since those bits were last clear (six-channel part, release 1.3)

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It is a
register on ``clk_core``, so it follows a change of either one core cycle
later. Bits 0 to 4 are set by their events and cleared by writing 1, and
``IRQ_ENABLE`` has one read/write bit for each ``IRQ_STATUS`` bit, reset to 0.

Bit 5 is not latched as bits 0 to 4 are. It is the OR of the three
``STATUS.FIFO_OVERFLOW`` bits masked by an acknowledge, which writing 1 to
bit 5 sets while those bits are set. Bit 5 then reads 0 and stays 0 while
the overflow bits stay set, however many more samples are dropped. A sample,
receiver or chip reset clears the overflow bits and with them bit 5 and its
acknowledge, whether or not bit 5 was acknowledged, and the next drop sets
bit 5 again. Writing 1 to bit 5 while no overflow bit is set does nothing.
``STATUS.FIFO_OVERFLOW`` keeps telling which bands dropped samples until the
reset.

The table gives the timing in ``clk_core`` rising edges after each event. An
edge that comes too close to the event for a synchronizer to resolve can add
one.

.. list-table::
   :header-rows: 1

   * - event
     - edge
     - what changes
   * - a sample dropped at an ``smp_clk`` rising edge
     - second after it
     - ``STATUS.FIFO_OVERFLOW`` and bit 5 read 1
   * - the same
     - third after it
     - ``irq`` rises, where bit 5 is enabled
   * - last SCK rise of a register write
     - fourth after it
     - the write takes effect
   * - the same, a write to ``IRQ_ENABLE`` or ``IRQ_STATUS``
     - fifth after it
     - ``irq`` follows the write, for example falls after bit 5 is
       acknowledged where no other enabled bit is set
   * - the same, a write that asserts the sample or receiver reset
     - sixth after it
     - ``STATUS.FIFO_OVERFLOW`` and bit 5 read 0
   * - the same
     - seventh after it
     - ``irq`` falls, where no other enabled bit is set

A drop shortly before a sample or receiver reset takes effect therefore
raises ``irq`` only until the reset clears the overflow bits. A drop in the
last or second last core cycle before the reset takes effect gives a pulse
of one or two core cycles (8.5 to 17 ns), and ``IRQ_STATUS`` reads 0 when
you come to read it. A sample that arrives after the reset has taken effect
is not dropped, because the FIFOs take no sample while it is held. Treat an
interrupt whose ``IRQ_STATUS`` reads 0 as served.

BIST
~~~~

Writing 1 to ``BIST_CTRL`` bit 0 starts a March C- run on all seven macros,
provided ``CTRL.RX_RESET`` is 1 and no run is busy. Otherwise the write is
refused and sets ``STATUS.BIST_REFUSED``. While the run is busy the receiver
reset stays in force whatever ``CTRL.RX_RESET`` says, and reads of the host
buffers return 0xDEADB157 and set ``STATUS.BUFFER_BLOCKED``. A run ends within
6,000 core cycles and leaves every macro cleared to zero.

.. list-table::
   :header-rows: 1

   * - bit of ``BIST_RESULT``
     - function
   * - 0 to 6
     - fault found in ``u_history_l1``, ``u_history_l2``, ``u_history_l5``,
       ``u_host_buffer0``, ``u_host_buffer1``, ``u_loop_state``, ``u_index_sums``
   * - 8
     - done, also on the ``bist_done`` pin
   * - 9
     - fail, the OR of bits 0 to 6, also on the ``bist_fail`` pin
   * - 10
     - busy

To test the memories from the host, follow these steps:

#. Write ``CTRL`` with ``RX_RESET`` set (it is set after a chip reset).
#. Write 1 to ``BIST_CTRL``. If ``STATUS.BIST_REFUSED`` reads 1, the receiver
   reset was not in force or a run was busy. Clear the bit and start again.
#. Wait for ``bist_done`` to rise, or poll ``BIST_RESULT`` until bit 8 is 1.
   At 117.5 MHz a run takes about 44 us (5,127 core cycles in the bench run
   ``mbist``).
#. Read ``BIST_RESULT``. Bit 9 (also the ``bist_fail`` pin) is 0 when every
   macro passed, and bits 0 to 6 name each macro that failed.
   ``BIST_CYCLES`` gives the run's length.
#. Clear ``CTRL.RX_RESET`` to start the receiver. The macros now hold zero,
   and each channel's first dump takes its loop state from its set-up words.

A tester can run the same sequence over SPI with ``test_mode`` at 0, and read
the result on the two pins alone.

TEST_WINDOW
~~~~~~~~~~~

These lengths apply while ``CTRL.TEST_WINDOW_EN`` is 1. A value below the floor
acts as, and reads back as, the floor. The dump floor of 64 samples is above
the time in which the loop engine serves all 21 channels (about 50 samples),
and the window floor of 8 records of 64 samples (3,676 core cycles at
117.5 MHz, 4,096 at 130.944 MHz) is above the index engine's result pass for
all 21 channels (under 3,000 cycles), so a short window never overruns by
itself. From release 1.6 every record is summed at every setting that the
register accepts, also when channels are enabled again during a result pass,
because the index engine takes a record as fast as the loop engine sends one
and a result pass holds no record back (see the index engine's Records and
Results sections). Releases 1.0 to 1.4 can lose records at short intervals
and with many band-channels recording, and release 1.5 after an enable pulse
during a result pass (see the release list).

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - floor
     - function
   * - 11 to 0
     - ``DUMP_SAMPLES``
     - 64
     - samples between dumps, counted alike on every band
   * - 19 to 12
     - ``RECORD_DUMPS``
     - 1
     - dumps between 50 Hz records
   * - 31 to 20
     - ``WINDOW_RECORDS``
     - 8
     - records in an index window

Channel set-up
~~~~~~~~~~~~~~

The words of channel ``c`` on band ``b`` start at ``0x0100 + 0x40 * b + 8 * c``.
Channels from ``NUM_CHANNELS`` to 7 (4 to 7 on the four-channel part, 6 and 7
on the six-channel part) are unmapped. Writes to fields 1 to 5 are ignored
while the channel is enabled.

.. list-table::
   :header-rows: 1

   * - field
     - name
     - access
     - function
   * - 0
     - ``CH_CTRL``
     - RW
     - bit 0 enable, bit 1 timed start
   * - 1
     - ``CARRIER``
     - RW
     - set-up carrier word, frequency = word x 16.368 MHz / 2^32
   * - 2
     - ``CODE``
     - RW
     - set-up code word, chip rate = word x 16.368 MHz / 2^32
   * - 3
     - ``CODE_PHASE``
     - RW
     - starting code phase, as a fraction of a chip times 2^32
   * - 4
     - ``CODE_INIT``
     - RW
     - code generator state at chip 0 of the code (10 bits of L1 G2, 27 bits
       of L2 CM, 13 bits of L5 XB)
   * - 5
     - ``START``
     - RW
     - sample count at which a timed start begins
   * - 6
     - ``CARRIER_NOW``
     - RO
     - carrier word in use
   * - 7
     - ``CODE_NOW``
     - RO
     - code word in use

When the enable bit rises, the channel starts at chip 0 of its code with the
set-up words, a carrier phase of 0 and the set-up code phase. Until it starts,
the channel reads bit 1 at every sample. With the bit at 0 it begins at the
next sample, and with the bit at 1 at the sample whose ``SAMPLE_COUNT`` equals
``START``. Clearing bit 1 while the channel waits (a write of 1 to
``CH_CTRL``) therefore starts it at the next sample. The L1 and L5 codes
repeat every 1 ms and the L2 CM code every 20 ms, so a timed start reaches
every code phase.

A channel's dumps from before it was disabled are still served, so its old
satellite can have a record in the engines when the enable bit rises again.
In releases 1.6 to 1.8 such a record is not sent if its service is under way,
and is discarded if it is already in the index engine, so the channel's next
window holds only records dumped after the write. The own NCO words of a
service under way at the write still replace the set-up words (see the loop
engine's Limits).

LOOP_CONFIG0 and LOOP_CONFIG1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop thresholds and gains are described with the loop engine in the
specification. Their fields are as follows.

.. include:: units/loop.rst
   :start-after: window at its 64-sample floor.
   :end-before: Resets

BUFFER_STATUS and CAPTURE_CTRL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - function
   * - ``BUFFER_STATUS``
     - 0
     - the buffer that the host reads, 1 after any reset while the writer
       fills buffer 0
   * - ``BUFFER_STATUS``
     - 1
     - the host holds that buffer and has not released it
   * - ``BUFFER_STATUS``
     - 11:2
     - words written in the buffer being filled, 0 to 512
   * - ``BUFFER_STATUS``
     - 31:16
     - records dropped since the last reset, saturating at 0xFFFF
   * - ``CAPTURE_CTRL``
     - 0
     - raw capture on, one record for each dump of the selected channel
   * - ``CAPTURE_CTRL``
     - 2:1
     - band of the captured channel
   * - ``CAPTURE_CTRL``
     - 5:3
     - channel of the captured channel
   * - ``CAPTURE_CTRL``
     - 8
     - 50 Hz records on (1 after reset)

Host buffers and records
------------------------

.. include:: units/host_writer.rst
   :start-after: is full. The record format is also coded in ``model/smr_model/records.py``.
   :end-before: Verification

Requests that meet
------------------

Where two requests can reach one resource in the same cycle, the outcome is
fixed as below. None of them changes the result of a request that the host can
see, except where the table says so.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - a host buffer
     - the host writer's record write and an SPI read
     - The writer goes first and the read waits for the next free cycle. A
       read of the buffer being filled returns the word stored at that moment,
       so the order of a read and a write of one word is free.
   * - ``u_loop_state``
     - the loop engine and the index engine
     - The loop engine goes first and the index engine waits. Each owns its
       words of a channel (0 to 5 and 6 to 11), so the order is free.
   * - a channel's frequency words
     - a loop engine NCO write, a host set-up write, the engine's write-back
     - They never meet. Set-up writes of fields 1 to 5 are ignored while the
       channel is enabled, loop writes to a disabled channel are dropped, and
       the engine's write-back does not write the frequency words.
   * - the loop engine
     - dumps of many channels at once
     - Dumps are served round-robin over bands and channels, one every 16
       cycles. A faded band's dump waits behind the same channel index on a
       band that is not faded, and with aiding every other band's dump waits
       for the source's (see the loop engine's Service section), so records
       and captures come in that order. 18 channels at once are served in
       about 300 cycles (302 in the bench's service run), within the 64-sample floor of the dump window, and
       no dump overruns.
   * - a dump register
     - a new dump and the loop engine's read of the old one
     - the read takes the earlier record, the new one waits for its own
       service, and no overrun is flagged
   * - a W1C bit
     - the event that sets it and a clearing write, in one cycle
     - the event wins and the bit stays set
   * - ``IRQ_STATUS.SAMPLE_DROP``
     - the overflow bits becoming 1 and a write of 1 to bit 5
     - The write acknowledges the drop where bit 5 read 1 in the core cycle
       before the write took effect. Where the overflow bits become 1 at the
       edge at which the write takes effect, the drop wins and bit 5 stays 1.
   * - ``IRQ_STATUS.SAMPLE_DROP``
     - a drop and a sample or receiver reset
     - the reset wins, and a drop in the two core cycles before it takes
       effect gives the short ``irq`` pulse described with ``IRQ_STATUS``
   * - the SRAMs
     - a BIST run and SPI reads of the host buffers
     - While ``STATUS.BIST_BUSY`` is 1 such reads return 0xDEADB157 and set
       ``STATUS.BUFFER_BLOCKED``, with no macro access. Registers answer as
       usual.
   * - the SRAMs
     - a BIST run and the receiver
     - a start is refused unless ``CTRL.RX_RESET`` is 1, and the receiver
       reset stays in force until two cycles after ``A_BIST_EN`` falls
   * - an SPI word
     - a word that completes while the previous one is still being served
     - This happens only after a host buffer read has waited about 160 core
       cycles. The word is dropped and ``STATUS.SPI_LATE`` is set.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - a transfer in flight
     - what the ports answer while it is held
   * - chip reset (``rst_n`` low)
     - 250 ns
     - A frame that it cuts is ignored to its end, with ``spi_miso`` low. The
       next frame after ``spi_cs_n`` has risen is decoded.
     - ``spi_miso`` low while ``spi_cs_n`` is low and released while it is
       high, ``irq``, ``bist_done`` and ``bist_fail`` low, every sample
       dropped without setting ``STATUS.FIFO_OVERFLOW``. Every register
       returns to its reset value, ``IRQ_ENABLE`` bit 5 and the acknowledge
       of ``IRQ_STATUS.SAMPLE_DROP`` included (release 1.3).
   * - sample reset (``CTRL.SMP_RESET``, or the receiver reset)
     - 3 core cycles; any register write lasts longer
     - Samples in the FIFOs are dropped, and the first sample processed after
       the release arrived after it. The bands' write pointers reach their
       engines up to one cycle apart, so a sample reset alone can shift the
       count of the L2 or L5 engine by one sample against ``SAMPLE_COUNT``.
       A timed ``START`` on those bands is met at the engine's own count.
       Make timed starts after a receiver reset, which aligns the counts.
     - ``STATUS.FIFO_OVERFLOW`` cleared, and with it
       ``IRQ_STATUS.SAMPLE_DROP`` and its acknowledge (release 1.3).
       ``SAMPLE_COUNT`` held. ``IRQ_ENABLE`` keeps its value.
   * - frame reset (``spi_cs_n`` high)
     - 50 ns between frames
     - a word that has all 32 bits lands, and a shorter word is discarded
     - ``spi_miso`` released, registers keep their values
   * - receiver reset (``CTRL.RX_RESET``, or a BIST run)
     - one core cycle; any register write lasts longer
     - Dumps and services in flight are dropped. The first dump of every
       channel after the release is seeded from its set-up words, and every
       index window starts anew.
     - ``SAMPLE_COUNT``, ``ENGINE_BUSY``, ``LOCK_STATUS``, ``FADE_STATUS``,
       ``FADE_SWITCH`` and ``WINDOW_COUNT`` read 0. It asserts the sample
       reset, which clears ``STATUS.FIFO_OVERFLOW`` and, from release 1.3,
       ``IRQ_STATUS.SAMPLE_DROP``. Registers and SPI answer as usual. The
       host buffers hold their words, and the writer starts again at
       buffer 0.
