Correlator engine
=================

There is one ``smr_corr_engine`` for each band (parameter ``BAND``, 0 for L1,
1 for L2 and 2 for L5). It takes samples from its band's FIFO and applies each
one to its ``NUM_CHANNELS`` channels (4 to 7), one channel a core cycle. Every
channel has a carrier NCO, a code NCO, a code generator and six early, prompt
and late accumulators. At the end of each code period the channel copies its
scaled accumulators into a dump register, which the loop engine reads.

Sample flow
-----------

When the engine is idle, or in the cycle in which it applies a sample to its
last channel, and the FIFO is not empty, it asserts ``fifo_pop`` and takes
``fifo_data``. In the next ``NUM_CHANNELS`` cycles it applies that sample to
channel 0, 1 and so on, and ``busy`` is 1 in each of those cycles. No other
work takes an engine cycle, so a sample costs exactly ``NUM_CHANNELS`` cycles
of ``busy`` and a full FIFO is drained at one sample every ``NUM_CHANNELS``
cycles. The core gives 7.18 cycles a sample, so the limit is 7.0 engine cycles
a sample. ``sample_count`` counts the samples popped. The index of a sample is
the value of ``sample_count`` when it is popped, so the first sample after a
reset has index 0.

``fifo_data`` is ``{I[1:0], Q[1:0]}``, each coded as sign and magnitude
(``2'b00`` is +1, ``2'b01`` is +3, ``2'b10`` is -1, ``2'b11`` is -3).

Pipeline
--------

A channel passes through four stages, one cycle each. Each group of state is
read through its own one-hot multiplexer in the stage that first needs it and
written back through its own clock gate at the end of the stage that produces
it. This keeps the widest multiplexer at 160 bits and the pipeline registers
small.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - reads
     - work
     - writes back
   * - R
     - t
     - carrier and code phase, carrier and code word in use, ``CODE_PHASE``
     - read multiplexer only
     - nothing
   * - N
     - t+1
     - nothing
     - start substitution, carrier and code phase adds, carrier wipe-off
     - both phases
   * - M
     - t+2
     - chip count, generator state, ``CODE_INIT``
     - code generator step, early, prompt and late chips, the six products
     - chip count and generator state
   * - A
     - t+3
     - accumulators
     - saturating adds, dump
     - accumulators, dump register

A group read in cycle t is written by the end of t+3, and the same channel is
read again no sooner than t+``NUM_CHANNELS``. With at least 4 channels every
read sees the write of the previous sample, so the pipeline has no bypass.

State bank
----------

Every channel holds the fields below in flip-flops with the asynchronous chip
reset. Each row with a clock gate is written through one ``smr_clock_gate``
per channel, whose enable is a one-hot register bit, and its flip-flops take
the shared write bus of that group.

.. list-table::
   :header-rows: 1

   * - group
     - fields
     - L1 bits
     - L2 bits
     - L5 bits
     - written by
   * - phases
     - carrier phase, code phase
     - 64
     - 64
     - 64
     - stage N
   * - code state
     - chip count, generator state, previous chip or CL-slot bit
     - 35
     - 42
     - 41
     - stage M
   * - accumulators
     - ``E_I``, ``E_Q``, ``P_I``, ``P_Q``, ``L_I``, ``L_Q``
     - 108
     - 132
     - 108
     - stage A
   * - dump
     - six 16-bit values
     - 96
     - 96
     - 96
     - stage A, at a dump
   * - carrier word in use
     - ``CARRIER_NOW``
     - 32
     - 32
     - 32
     - enable rise, receiver reset, loop write
   * - code word in use
     - ``CODE_NOW``
     - 32
     - 32
     - 32
     - enable rise, receiver reset, loop write
   * - set-up
     - ``CARRIER``, ``CODE``, ``CODE_PHASE``, ``START``, one gate each
     - 128
     - 128
     - 128
     - host, while disabled
   * - set-up
     - ``CODE_INIT``
     - 10
     - 27
     - 13
     - host, while disabled
   * - flags
     - enable, timed start, running, dump valid, overrun, enable rise
     - 6
     - 6
     - 6
     - ordinary enable logic
   * - total
     -
     - 511
     - 559
     - 520
     -

The generator state is 20 bits on L1 (G1 and G2), 27 on L2 (CM) and 26 on L5
(XA and XB). The chip count has 14 bits. L1 and L5 keep the previous chip for
the late replica, and L2 keeps the CL-slot bit instead. An engine has 11 clock
gates a channel.

NCOs
----

Both NCOs are 32-bit phase accumulators stepped once a sample. The sample uses
the phases that the channel holds, and stage N then adds the word in use:

* carrier frequency = ``CARRIER_NOW`` x 16.368 MHz / 2^32;
* chip rate = ``CODE_NOW`` x 16.368 MHz / 2^32. The nominal words are 2^28 on
  L1 and L2 (L2 counts CM and CL slots, 1.023 M a second) and
  0.625 x 2^32 on L5.

The carry out of the code phase moves the replica to the next chip. Bit 31 of
the code phase (the fraction is 0.5 or more) selects the early and late chips:

.. list-table::
   :header-rows: 1

   * - code phase bit 31
     - early
     - prompt
     - late
   * - 0
     - current chip
     - current chip
     - previous chip
   * - 1
     - next chip
     - current chip
     - current chip

A chip of logic 0 is +1 and a chip of logic 1 is -1.

Carrier wipe-off
----------------

The top 3 bits of the carrier phase, p, select a cosine and sine from the
table below, which samples the phase at the middle of each 45 degree step.

.. list-table::
   :header-rows: 1

   * - p
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - +2
     - +1
     - -1
     - -2
     - -2
     - -1
     - +1
     - +2
   * - sin
     - +1
     - +2
     - +2
     - +1
     - -1
     - -2
     - -2
     - -1

The wiped sample is I' = I cos + Q sin and Q' = Q cos - I sin, which lies in
-9 to +9. The six products are early, prompt and late chip times I' and Q'.

Code generators
---------------

Each generator restarts from ``CODE_INIT`` at chip 0 of every code period and
steps once at each chip boundary. The chip count runs from 0 to the last chip
of the period.

.. list-table::
   :header-rows: 1

   * - band
     - code
     - period
     - registers
     - ``CODE_INIT``
   * - L1
     - C/A (IS-GPS-200, section 3.3.2.3)
     - 1023 chips
     - G1 (1 + x^3 + x^10) starts at all ones, G2 (1 + x^2 + x^3 + x^6 +
       x^8 + x^9 + x^10), chip = G1 stage 10 xor G2 stage 10
     - G2 stages 10 down to 1 in bits 9 to 0. The G2 delay of the PRN is
       folded in, so ``CODE_INIT`` is the first 10 chips of the delayed G2
       sequence and the first 10 C/A chips are its complement.
   * - L2
     - CM (IS-GPS-200, section 3.3.2.4)
     - 10230 CM chips, 20460 slots, 20 ms
     - 27-stage modular register (1 + x^3 + x^4 + x^5 + x^6 + x^9 + x^11 +
       x^13 + x^16 + x^19 + x^21 + x^24 + x^27), chip = stage 27
     - the published CM initial state, stage 1 in bit 26 and stage 27 in
       bit 0
   * - L5
     - I5 (IS-GPS-705, section 3.2.1)
     - 10230 chips, 1 ms
     - XA (1 + x^9 + x^10 + x^12 + x^13) starts at all ones and returns to all
       ones after the state 1111111111101, XB (1 + x + x^3 + x^4 + x^6 +
       x^7 + x^8 + x^12 + x^13), chip = XA stage 13 xor XB stage 13
     - the published XB initial state, stage 1 in bit 12 and stage 13 in
       bit 0

The L2 modular register shifts from bit 26 towards bit 0. Bit 0 is the chip,
and when it is 1 the new state is the old one shifted right, xor
``0x494_953C``. The L5 Neuman-Hofman code is not applied.

The L2 replica runs at 1.023 M slots a second. Even slots carry the CM chip
and odd slots (CL) carry 0, so they add nothing to any accumulator. The early
chip in a CM slot with bit 31 set and the late chip in a CM slot with bit 31
clear are therefore 0, and the late chip of a CL slot is the CM chip before
it.

At a start the previous chip is taken as logic 0 (+1), not as the last chip of
the code, so the late products of the first half chip after a start differ
from a continuous replica on L1 and L5. On L2 the slot before chip 0 is a CL
slot, so no difference arises there.

Accumulators and dumps
----------------------

Each product lies in -9 to +9. The accumulators saturate at the two's
complement limits of their width.

On L1 and L5 a 1 ms period holds 16,368 samples, so a fully coherent input
could reach 9 x 16,368 = 147,312. Real inputs come nowhere near it: the noise
gives a standard deviation of about 550 per millisecond, and a 60 dB-Hz signal
about 25,000. The 18-bit range of 131,071 leaves about 14 dB above that, and
saturation covers a full-scale interferer and code words far below nominal.
On L2 a 20 ms period holds 327,360 samples, of which only the CM half
contributes, so the coherent limit is 9 x 163,680 = 1,473,120, which 22 bits
hold. Saturation is still needed there, because a code word below nominal
lengthens the period without bound.

A dump value is the accumulator shifted right arithmetically by its width less
16 (2 on L1 and L5, 6 on L2), so every accumulator value fits the 16-bit field
and the scaling needs no saturation of its own. Noise then reads about 140 on
L1 and L5 and about 27 on L2.

The dump register holds ``{E_I, E_Q, P_I, P_Q, L_I, L_Q}`` in bits 95 to 0.

Dump rules
----------

A code epoch is the chip boundary that leaves the last chip of the period (the
last CL slot on L2). The sample whose code phase add makes that carry is the
last one of the period. Its products are added, the sums are scaled into the
dump register, the accumulators are cleared, and ``dump_valid`` of the channel
is set. The generator restarts from ``CODE_INIT`` at the same boundary.

While ``test_window_en`` is 1, code epochs still restart the generator but no
longer dump. Instead a 12-bit counter in the engine counts samples from the end
of the receiver reset, also while ``test_window_en`` is 0. The sample at which
it reaches ``dump_samples`` - 1 dumps every running channel in the same way,
and the counter restarts at 0 with the next sample. ``test_window_en`` is
sampled when a sample is popped, so all channels treat one sample alike.

The counter is compared with ``dump_samples`` at every sample, so a new value
also applies to the period in progress, counted from the last dump. A value
above the count already reached ends that period at the new length. A value at
or below it is met only after the counter wraps at 4,096, and that period then
lasts 4,096 samples plus the new value.

A dump that finds ``dump_valid`` still set overwrites the record and sets the
channel's sticky ``dump_overrun``. A one-cycle ``overrun_clear`` bit clears
it.

From releases 1.6 to 1.8 each channel also gives the loop engine notice of
its next dump. In stage A of every sample of a running channel, ``dump_soon``
is set when either rule would dump within the next 4 samples, in either mode,
and cleared otherwise, at the dump sample itself, and when the channel is
enabled, disabled or the receiver reset comes. For the code epoch, stage N
forms the number of chip boundaries (slots on L2) that the next 4 code phase
adds cross, floor((code phase + 4 x code word) / 2^32), which stage M
compares with the boundaries left in the period. For the counter, the sample
is popped with ``dump_samples`` - 1 - count between 1 and 4. The loop engine
holds the other bands of a source's channel index on it (see the loop
engine's Service).

Loop engine reads
-----------------

A one-cycle ``dump_read`` with ``dump_channel`` clears that channel's
``dump_valid``. In the next cycle ``dump_record`` holds

.. list-table::
   :header-rows: 1

   * - bits
     - contents
   * - 159 to 128
     - carrier word in use at the read
   * - 127 to 96
     - code word in use at the read
   * - 95 to 0
     - dump register

and it holds that value until the next read. A read of a channel number of
``NUM_CHANNELS`` or more returns 0 and changes no flag.

An NCO write (``nco_we``, ``nco_channel``, and ``nco_carrier_we`` or
``nco_code_we`` with their words) replaces the word in use of an enabled
channel and is dropped for a disabled one. A write in cycle t is used by every
sample that the channel reads in stage R after t. The pipeline never writes
the words in use. Host set-up writes of ``CARRIER`` and ``CODE`` are refused
while the channel is enabled, and loop writes are dropped while it is
disabled, so the two can never meet on one word.

Set-up
------

``setup_we`` writes ``setup_wdata`` into field ``setup_field`` of channel
``setup_channel``. Fields 1 to 5 are written only while the channel's enable
bit is 0, and fields 6 and 7 are never written. ``setup_rdata`` gives field
``setup_rd_field`` of channel ``setup_rd_channel`` one cycle later, with the
unused upper bits of ``CH_CTRL`` and ``CODE_INIT`` at 0. ``channel_enabled``
shows the enable bits.

A write that raises the enable bit of a channel does these things at once:

* ``enable_rise`` of the channel is 1 in the next cycle;
* the set-up carrier and code words are copied into the words in use;
* ``dump_valid`` of the channel is cleared.

The channel then starts at the first sample popped after the write, or with a
timed start at the sample whose index equals ``START``. A ``START`` that has
already passed is met only when ``sample_count`` wraps, about 262 s later. The
start sample uses carrier phase 0, code phase ``CODE_PHASE``, chip 0, the
generator at ``CODE_INIT`` and cleared accumulators, whatever the bank held
before.

A write that clears the enable bit stops the channel at once. Its samples
still in the pipeline, other than one in stage A in the write cycle, are
dropped, so it neither accumulates nor dumps again. Its ``dump_valid`` and
record stay readable. A channel whose enable bit is 0 adds nothing and never
dumps.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - requests in one cycle
     - outcome
   * - ``dump_read`` and a dump of the same channel
     - the read returns the earlier record, the new record is left with
       ``dump_valid`` set, and no overrun is flagged
   * - a dump that overruns and ``overrun_clear`` of the same channel
     - the overrun flag stays set
   * - an NCO write and the write that raises the same channel's enable
     - the NCO write is dropped and the set-up words are used
   * - an NCO write and the write that clears the same channel's enable
     - the NCO write lands, with no effect on samples
   * - ``fifo_pop`` and a set-up write of ``CH_CTRL``
     - the popped sample sees the enable bits from before the write

Receiver and chip reset
-----------------------

``rst_n`` clears every flip-flop of the engine, set-up registers included.
``rx_reset`` is synchronous and one core cycle is enough for it. It clears the
sample counters, the pipeline, every channel's running, ``dump_valid``,
``dump_overrun`` and ``enable_rise`` flags, and ``dump_record``, and it keeps
the set-up registers and enable bits. It does not clear the phases, the code
state, the accumulators or the dump registers, because a channel always
starts from its set-up words and no port shows them before they are written
again. After the reset every enabled channel starts as if its enable had just
risen, without an ``enable_rise`` pulse.

.. list-table::
   :header-rows: 1

   * - port
     - while ``rx_reset`` is 1
   * - ``fifo_pop``, ``busy``
     - 0
   * - ``sample_count``
     - 0
   * - ``setup_we``, ``setup_rdata``, ``channel_enabled``
     - work as usual
   * - ``enable_rise``
     - 0
   * - ``nco_we``
     - ignored
   * - ``dump_valid``, ``dump_overrun``, ``dump_soon``
     - 0
   * - ``dump_read``, ``overrun_clear``
     - ignored
   * - ``dump_record``
     - 0
   * - words in use (fields 6 and 7)
     - follow the set-up words

Checks
------

The reference model is ``model/smr_model/corr.py``. It checks its generators
against a few published values:

* the first 10 chips of L1 PRNs 1 to 10 in IS-GPS-200, Table 3-Ia, built both
  from ``CODE_INIT`` and from the G2 phase taps of the same table,
* the initial and end states of L2 CM PRN 1 in IS-GPS-200, Table 3-IIa,
* the XB advances and initial states of L5 PRNs 1 and 2 and the XA
  short-cycle state in IS-GPS-705, section 3.2.1 and Table 3-Ia.

The L2 end state confirms the feedback and the order of the
stages. That the L2 chip is stage 27, and the L5 chip values themselves, were
not compared with published chips.

The unit testbench ``tb/unit/corr_engine_tb.sv`` runs the RTL against the
vectors in ``tests/cases/corr_*.hex``, which ``model/make_corr_vectors.py``
writes, and ``tb/unit/run_corr_engine.sh`` runs all four cases. The cases
cover L1 with 6 channels (timed start, a start and a stop in mid-stream, loop
writes, an unread channel that overruns), L2 with 4 channels and a 2,000-sample
test window, L5 with 7 channels over two code periods, and L1 with 4 channels
at the 64-sample window floor, followed by a receiver reset in mid-traffic and a
restart. The testbench drives its inputs at the falling clock edge, because
some simulators let a gated clock see inputs that change at the rising edge.
