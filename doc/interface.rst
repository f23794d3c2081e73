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
     - running, its samples dropped during a chip reset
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
     - pulse per second, asynchronous, rising edge counts
     - any level
   * - ``clk_core``
     - in
     - south
     - core clock, 117.5 MHz, or 25 MHz in scan shift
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
reset.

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

Every register is 32 bits wide. Bits not listed read as 0. W1C marks a bit
that you clear by writing 1 to it.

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
     - 0x534D5201
     - chip identifier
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

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.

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
and the window floor of 8 records of 64 samples (3,676 core cycles) is above
the index engine's result pass for all 21 channels (under 3,000 cycles), so a
short window never overruns by itself.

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
Writes to fields 1 to 5 are ignored while the channel is enabled.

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
set-up words, a carrier phase of 0 and the set-up code phase. Without a timed
start it begins at the next sample, and with one at the sample whose
``SAMPLE_COUNT`` equals ``START``. The L1 and L5 codes repeat every 1 ms and
the L2 CM code every 20 ms, so a timed start reaches every code phase.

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
     - Dumps are served round-robin over bands and channels, in about 16
       cycles each. A faded band's dump waits behind the same channel index
       on a band that is not faded. Twelve channels at once are served in
       about 200 cycles, within the 64-sample floor of the dump window, and
       no dump overruns.
   * - a dump register
     - a new dump and the loop engine's read of the old one
     - the read takes the earlier record, the new one waits for its own
       service, and no overrun is flagged
   * - a W1C bit
     - the event that sets it and a clearing write, in one cycle
     - the event wins and the bit stays set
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
       dropped
   * - sample reset (``CTRL.SMP_RESET``, or the receiver reset)
     - 3 core cycles; any register write lasts longer
     - samples in the FIFOs are dropped, and the first sample processed after
       the release arrived after it
     - ``STATUS.FIFO_OVERFLOW`` cleared, ``SAMPLE_COUNT`` held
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
       ``FADE_SWITCH`` and ``WINDOW_COUNT`` read 0. Registers and SPI answer
       as usual. The host buffers hold their words, and the writer starts
       again at buffer 0.
