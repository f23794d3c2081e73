Host interface
==============

The host reaches every register and both host buffers through a mode 0 SPI
slave. The slave is split at the clock boundary. ``smr_spi_frame`` runs on SCK
and holds the frame logic: the command and data shift registers, the bit
counter, the word address and the MISO register. ``smr_spi_bus`` runs on the
core clock and turns each SPI word into one access on a register bus.
``smr_spi_slave`` joins the two halves. ``smr_regs`` answers the bus and holds
every register of the interface specification, whose frames, addresses and
bits it follows.

Frames
------

A frame starts with the 16-bit command. At the 16th SCK rise the read flag and
the address are complete, and the frame logic either starts the 8 dummy
clocks (read) or goes straight to data words (write). The word address steps
by one after every word and wraps at 15 bits.

In a write frame, each 32nd data rise completes a word. At that rise the word
is loaded into the hold register and the request toggle flips. In a read
frame, the request for the first word is issued at the 16th rise, and the
request for word n+1 at the rise that loads word n into the output shift
register. A read word is due at the 24th rise and every 32nd rise after it.
At a due rise the output shift register is loaded with the answer, or with
0xBAD05EAD when the answer has not come back, and the MISO register, clocked
by the inverted SCK, drives its most significant bit from the next SCK fall.

``spi_miso`` is 0 through the command and the dummy clocks and through a write
frame. ``spi_miso_oe`` is the inverse of ``spi_cs_n`` through one gate, so the
pad drives whenever ``spi_cs_n`` is low, also during a chip reset.

Note that a read frame always fetches one word more than you clock out, since
the request for the next word goes out when the current word starts. Reads
have no side effect, except that a fetch of a host buffer word during a BIST
run sets ``STATUS.BUFFER_BLOCKED``, also for a word that you never clock out.

Pin timing
----------

The specification asks for inputs set up 10 ns and held 5 ns around the SCK
rise, and for MISO valid within 20 ns of the SCK fall into 10 pF. The kit's
slow library (1.08 V core, 3.0 V I/O, 125 C) gives the pad delays below.

.. list-table::
   :header-rows: 1

   * - path
     - cell
     - slow-corner delay
   * - SCK pad fall to core pin
     - ``sg13g2_IOPadIn``
     - 0.7 to 1.3 ns for input edges of 0.1 to 1.2 ns
   * - core pin to MISO pad, 10 pF
     - ``sg13g2_IOPadTriOut16mA``
     - 4.2 to 4.6 ns
   * - MOSI and ``spi_cs_n`` pad to core pin
     - ``sg13g2_IOPadIn``
     - 0.1 to 1.3 ns

The MISO budget is therefore 20 - 1.3 - 4.6 = 14.1 ns from the SCK pin of the
core to its MISO pin. That path holds the SCK input wire, the SCK tree, the
inverter for the MISO register, the register's clock-to-output and the wire to
the pad, and is estimated at 2 to 3 ns. The partition budget is set at 12 ns
from the ``spi_sck`` pin's fall to the ``spi_miso`` pin, which leaves 2.1 ns
for the two top-level wires between pads and partition pins. Nothing sits
between the MISO register and the pin. At 20 MHz the host samples MISO 25 ns
after the fall, so 20 ns leaves it 5 ns of set-up.

The inputs are sampled by SCK flops whose clock arrives 1 to 3 ns after the
SCK pad edge. A 10 ns set-up at the pin leaves at least 7 ns at the flops, and
a 5 ns hold leaves at least 2 ns after the latest clock arrival. The release
of the frame reset by the ``spi_cs_n`` fall is a recovery check against the
first SCK rise, which comes 10 ns later at the pins.

``spi_cs_n`` must stay high for at least 50 ns between frames. The frame reset
needs only a few nanoseconds to reach its flops, and 50 ns is one SCK period
at the highest rate.

Crossing between SCK and the core clock
---------------------------------------

Each word is one request and one acknowledge, both carried by toggles through
``smr_sync``. The late report is a third toggle. The hold register, the three
toggles and the synchronizer of the acknowledge see only the chip reset
(``rst_chip_sck_n``), never the frame reset.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - crossing
   * - ``req_toggle``
     - SCK
     - core
     - ``smr_sync``, flips once for every request
   * - ``hold_write``, ``hold_addr``, ``hold_wdata``
     - SCK
     - core
     - sampled with the request, no synchronizer
   * - ``ack_toggle``
     - core
     - SCK
     - ``smr_sync`` on SCK, flips once for every ``bus_ack``
   * - ``bus_rdata``
     - core
     - SCK
     - sampled at a due rise once the acknowledge is seen, no synchronizer
   * - ``late_toggle``
     - SCK
     - core
     - ``smr_sync``, flips once for every late word or dropped write
   * - ``test_spare``
     - pin
     - core
     - ``smr_sync``

The two unsynchronized buses are safe for these reasons, which also justify
their timing exceptions. The SCK side issues a request only when the previous
one has been acknowledged and the acknowledge has passed its synchronizer
(assertion ``request_only_when_answered``). The hold register is loaded at the
edge that flips the request toggle and does not change again until the
acknowledge has come back. The core samples it at the third core edge after
the toggle, two edges after the first synchronizer flop caught it, so it has
been still for at least two core periods. The core side takes a request only
when no access is open (assertion ``request_only_when_idle``). ``bus_rdata`` changes only in the cycle of
``bus_ack`` (assertion ``read_data_held``), one core cycle before the
acknowledge toggle flips, and the SCK side reads it no sooner than two SCK
rises after that toggle. It cannot change again before a new request, which
the SCK side issues at the earliest at the rise that reads it. A maximum delay
of one core period (8.51 ns), without clock skew, on both buses is therefore
enough.

Handshake latency
-----------------

The table counts core cycles at 117.5 MHz. The request needs two or three
cycles to pass the synchronizer, one more if the first flop resolves late.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - request toggle to ``bus_req``
     - 2 to 4
   * - ``bus_req`` to ``bus_ack``, register
     - 1
   * - ``bus_req`` to ``bus_ack``, channel set-up read
     - 2
   * - ``bus_req`` to ``bus_ack``, host buffer read
     - 5 plus the grant wait
   * - ``bus_req`` to ``bus_ack``, host buffer read during BIST
     - 1
   * - ``bus_ack`` to the acknowledge toggle
     - 1

On the SCK side, the acknowledge toggle must arrive before the rise that comes
two rises ahead of the due rise, because it passes two SCK flops. The first
word of a read frame is requested at rise 16 and due at rise 24, so the answer
has 6 SCK periods, which is 300 ns or 35.2 core cycles at 20 MHz. Taking 4
cycles for the request, 5 for the buffer read, 1 for the toggle and 1 for
margin, a host buffer read can wait 24 cycles for its grant. The host writer
writes a record in four cycles and queues at most four, so a full queue holds
the buffer for 16 cycles. Only records that arrive while the queue drains can
make the wait longer, and a word that misses is reported, never wrong. Every
later word of a burst has 30 SCK periods, 176 core cycles. A write word needs its acknowledge before the next word completes, 30 SCK
periods later, and a write takes 1 cycle.

When the answer misses its rise, the word reads 0xBAD05EAD and the late toggle
flips at the next rise, once you have clocked the word's first bit. If you end
the frame on the due rise, nothing is reported. The core side turns the late
toggle into one ``late_event`` pulse, and the registers set
``STATUS.SPI_LATE``. The request that was late still completes. The next word
is requested only after its acknowledge, so the two sides never fall out of
step.

If a write word completes while the previous request is still open, the word
is dropped and also reported through ``STATUS.SPI_LATE``. This can only follow
a host buffer read whose grant waited longer than about 160 cycles.

Register bus
------------

``smr_spi_bus`` drives the register bus with one access at a time.

.. list-table::
   :header-rows: 1

   * - port
     - direction at the register block
     - meaning
   * - ``bus_req``
     - in
     - one-cycle pulse, one access
   * - ``bus_write``, ``bus_addr[14:0]``, ``bus_wdata[31:0]``
     - in
     - the access, set with ``bus_req`` and held until the next ``bus_req``
   * - ``bus_ack``
     - out
     - one-cycle pulse, the access is complete
   * - ``bus_rdata[31:0]``
     - out
     - read data, changes only in the cycle of ``bus_ack`` and holds until the next one
   * - ``spi_late_event``
     - in
     - one-cycle pulse for each late word or dropped write

Because the address and data hold until the next access, the register block
drives ``setup_channel``, ``setup_field``, ``setup_wdata``,
``setup_rd_channel``, ``setup_rd_field`` and ``hb_read_addr`` straight from
them. ``setup_we``, ``overrun_clear``, ``bist_start`` and ``buffer_release``
are registered one-cycle pulses in the cycle after ``bus_req``.

A host buffer read raises ``hb_read_req`` of its buffer in the cycle after
``bus_req`` and holds it until ``hb_read_gnt``. The word is taken from
``hb_rdata`` three cycles after the granted cycle. While ``bist_busy`` is 1
the read raises no request, returns 0xDEADB157 and sets
``STATUS.BUFFER_BLOCKED``.

Register side effects
---------------------

.. list-table::
   :header-rows: 1

   * - register
     - side effect
   * - ``CTRL``
     - bits 0 to 4 drive ``rx_reset_bit``, ``smp_reset_bit``, ``loop_open``, ``aiding_en`` and ``test_window_en``
   * - ``STATUS``
     - writing 1 clears ``BIST_REFUSED``, ``BUFFER_BLOCKED``, ``SPI_LATE`` or ``PPS_SEEN``
   * - ``IRQ_STATUS``
     - writing 1 clears a bit
   * - ``BIST_CTRL``
     - bit 0 = 1 pulses ``bist_start`` if ``CTRL.RX_RESET`` is 1 and no run is busy, otherwise sets ``STATUS.BIST_REFUSED``, bit 0 = 0 does nothing
   * - ``TEST_WINDOW``
     - a field below its floor is stored as the floor
   * - ``BUFFER_RELEASE``
     - any write pulses ``buffer_release``
   * - ``DUMP_OVERRUN``
     - writing 1 pulses the matching ``overrun_clear`` bit
   * - channel set-up
     - a write to field 0 to 5 of a channel below ``NUM_CHANNELS`` pulses ``setup_we`` of its band, other writes do nothing

``STATUS`` reads 0x00002000 after a chip reset with ``test_spare`` low,
because the receiver reset is in force. ``IRQ_STATUS.DUMP_OVERRUN`` is set
when any ``DUMP_OVERRUN`` bit changes from 0 to 1, so a second overrun of a
channel whose bit is still set raises no new interrupt. Clear ``DUMP_OVERRUN``
first, then ``IRQ_STATUS``, and read ``DUMP_OVERRUN`` again. ``irq`` is
registered and follows ``IRQ_STATUS & IRQ_ENABLE`` one cycle later.
``ENGINE_BUSY`` wraps at 2^32, after about 36 s of continuous work.
``TEST_SPARE`` passes through ``smr_sync``, so it lags the pin by two core
cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests in one cycle
     - outcome
   * - a W1C write to ``STATUS`` or ``IRQ_STATUS`` and the event that sets the same bit
     - the bit stays set
   * - an ``overrun_clear`` pulse and a new overrun of the same channel
     - the overrun flag stays set (the engine's rule)
   * - a register read and an update of that register
     - the read returns the value from before the update
   * - ``rx_reset`` and ``engine_busy``
     - ``ENGINE_BUSY`` is cleared
   * - ``CTRL.RX_RESET`` written to 0 during a BIST run
     - the receiver reset stays in force until the run ends
   * - a host buffer read and a host writer write to the same buffer
     - the writer goes first, the read waits for its grant
   * - a set-up write to fields 1 to 5 and an enabled channel
     - the engine ignores the write
   * - two SPI accesses
     - they cannot meet, the bus carries one access at a time

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - SPI slave
     - registers
     - what you see
   * - chip reset (``rst_n`` low)
     - frame logic, hold register and toggles cleared at once, and the frame logic stays held until ``spi_cs_n`` has been high
     - reset values
     - ``spi_miso`` low if ``spi_cs_n`` is low, the rest of a cut frame is ignored, and the next frame is decoded
   * - frame reset (``spi_cs_n`` high)
     - frame logic only, an open request still completes
     - unchanged
     - ``spi_miso`` released, a word cut short is discarded
   * - receiver reset (``CTRL.RX_RESET`` or BIST)
     - unchanged
     - unchanged, ``ENGINE_BUSY`` held at 0
     - ``STATUS.RX_RESET_ACTIVE`` is 1
   * - sample reset
     - unchanged
     - unchanged
     - nothing
   * - BIST run
     - unchanged
     - unchanged
     - host buffer reads return 0xDEADB157

The chip reset needs no clock edge in the SPI slave or the registers, since
every flop in them clears asynchronously. The core side leaves reset when the
core reset synchronizer releases, two core cycles after ``rst_n`` rises. A
frame that starts after ``rst_n`` rises makes its first request at its 16th
rise, 800 ns later at 20 MHz, so it is answered normally. The testbench uses
20 ns pulses of ``rst_n``.

Verification
------------

``tb/unit/run_spi_regs.sh`` lints both units, builds the testbench with
Verilator for 4, 6 and 7 channels and runs each build once for every seed it is
given, from a random initial state. The testbench drives the SPI pins as a
mode 0 host at 20 MHz and at slower rates, makes the frame reset as the specification gives it, and uses
stand-ins for the engines' set-up store, the two host buffers (grant and a
three-cycle read), the MBIST sequencer and the engines' overrun flags.

.. list-table::
   :header-rows: 1

   * - test
     - what it checks
   * - first frame after reset
     - a write as the first frame with SCK idle since the reset
   * - reset values
     - all 25 registers in one burst read
   * - registers
     - bursts, every writable bit, floors of ``TEST_WINDOW``, read-only and unmapped addresses, the address wrap
   * - slower SCK
     - frames at 1, 3 and 7.3 MHz
   * - early ``spi_cs_n``
     - a write with ``spi_cs_n`` 5 ns after the last rise at 40 phases over one core period, and a three-word burst
   * - cut word
     - a word of 31 bits makes no request
   * - chip reset in a frame
     - ``rst_n`` pulsed after every one of the 80 rises of a write frame, no request after it, and the next frame decoded, then four pulses inside a read frame
   * - channel set-up
     - every field of every channel slot of the three bands, unmapped channels and band 3
   * - host buffers
     - both buffers, the boundary between them, grant waits of 0 to 20 cycles, 24 cycles at eight phases, and the measured wait at which the first word turns late
   * - late read
     - 0xBAD05EAD, ``STATUS.SPI_LATE``, one late event, and the next words of the burst correct
   * - late answer at the next due rise
     - grant waits of 205 to 235 cycles, so that the late answer of the first word returns around the second word's due rise, with every word late or correct and one late event for each late word
   * - dropped write
     - a write behind a stalled read is dropped and reported
   * - interrupts
     - each ``IRQ_STATUS`` source, ``irq`` with each enable, W1C, and an event in the W1C cycle
   * - overrun flags
     - ``DUMP_OVERRUN`` mapping and one-cycle clear pulses
   * - status and counters
     - ``STATUS`` inputs, ``LOCK_STATUS``, ``FADE_STATUS``, ``FADE_SWITCH``, ``WINDOW_COUNT``, ``BUFFER_STATUS``, ``SAMPLE_COUNT``, ``PPS_SAMPLE_COUNT``, ``PPS_SEEN`` with a W1C conflict, ``ENGINE_BUSY``
   * - BIST
     - start refused with the receiver running and while busy, blocked reads without a macro access, results and cycles
   * - bursts across BIST end
     - a 12-word buffer burst across the end of a run at six phases, each word blocked or correct and never blocked after data

The testbench also checks at every SCK edge that MISO changes only after an
SCK fall and that ``spi_miso_oe`` follows ``spi_cs_n``. The assertions in the
RTL check the handshake on every cycle.

The testbench does not check pin timing, which is left to static timing. Its
buffer stand-in holds off grants on command but makes no writer traffic of its
own, so a read that meets real host writer records is left to the top-level
testbench.
