Index engine
============

The index engine (``smr_index_engine``) turns the 50 Hz records of every
band-channel into the phase index (sigma-phi) and the amplitude index (S4) of
each window. It detrends phase and intensity record by record, keeps the sums
of each window in ``u_index_sums``, and at the end of the window computes the
two indices on two bit-serial chains, one for phase and one for intensity. The
reference model is ``model/smr_model/index.py``, and the engine matches it bit
for bit. Its ``mended`` option gives the engine of releases 1.6 to 1.8, which this
page describes. Releases 1.0 to 1.4 hold a pending band-channel's record until
the pass reads its sums and divide a first record's intensity by itself, and
release 1.5 holds the first record of a band-channel enabled again during a
pass. Releases 1.0 to 1.5 also let a record that is still in the engine when
its band-channel is enabled again enter the new window (see the release
list).

Records
-------

A record (``record_valid``) enters a queue of 8 entries and passes three
stages in turn: detrend, intensity ratio and sums. The detrend stage has a
reader and a writer of one record each, and the other two stages hold one
record each, so up to 12 records can be in the engine. The reader reads a
record's two state words and computes while the writer writes back the words
of the record before it. The four loop-state accesses of a record fit the four
cycles in 16 that back-to-back loop services leave free (cycles 7, 8, 9 and 14
of the loop engine's schedule), the ratio takes two quotient bits a cycle and
the sums stage about 11 cycles, so the engine takes a record every 16 cycles,
as fast as the loop engine sends them. A round of dumps with a record in every
service therefore leaves at most one record in the queue. A record of a band
or channel that does not exist is dropped without a trace. A record that finds the queue full
is dropped and counted in ``records_lost``, a 16-bit counter that saturates at
0xFFFF and is cleared by ``rst_n`` and ``rx_reset``. The engine has no port
for it, so it is visible only in simulation. In the unit test, bursts of 18
records 24 to 44 cycles apart pass without a drop while the loop-state grant
is withheld at random.

Detrend
~~~~~~~

The detrend state of band ``b``, channel ``c`` sits in loop-state words
``(b * NUM_CHANNELS + c) * 12 + 6`` and ``+ 7``. Words 8 to 10 hold moved
sums (see Results), and word 11 is unused. The reader reads the two words
and computes, and the writer writes them back, each access through the
request and grant of the loop-state port. The port serves the writer first,
then the writes of a move, then the result pass's reads of moved sums, and
the reader last. A reader waits while the writer still holds the words of its
band-channel.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 6
     - 63:32
     - previous ``record_phase``
   * - 6
     - 31:0
     - Doppler estimate, signed, 2^-18 cycle a record
   * - 7
     - 63:24
     - intensity trend, unsigned, 8 fraction bits
   * - 7
     - 23:0
     - detrended phase state, signed, 2^-18 cycle

Phase passes two identical first-order high-pass sections with the pole at
1 - 2^-7, which puts the corner of the pair at 0.097 Hz. The sections work on
the phase difference, so the modular phase never needs unwrapping. With ``d``
the phase difference clamped to a signed 24-bit value, the steps of one
record are:

.. code-block:: text

   e       = d * 256 - doppler
   doppler = sat32(doppler + (e >> 7))
   phi     = sat24(phi - (phi >> 7) + e)
   output  = phi >> 8                       (signed 16 bits, 2^-10 cycle)

Intensity is divided by its own low-pass trend (pole 1 - 2^-6, corner
0.13 Hz). The ratio is unsigned Q2.14, so 16384 is the trend level.

.. code-block:: text

   trend = trend + ((intensity * 256 - trend) >> 6)
   ratio = floor(intensity * 2^14 / (trend >> 8))
           or 0xFFFF if that is 4.0 or more, or if trend is below 256 (trend >> 8 = 0)

Shifts are arithmetic and round towards minus infinity. The SRAMs are never
cleared, so the engine keeps a first-record flag for each band-channel in
flip-flops. The flag is set by ``rst_n``, ``rx_reset`` and ``enable_rise``. On
a flagged record the words are not read. The record sets the previous phase,
a zero Doppler and phase state, and a trend equal to its own intensity, and
gives a phase of 0 and a ratio of 16384 without a division, also at zero
intensity. The second record seeds the Doppler estimate with its own phase difference, so a
channel starts without a phase transient.

Sums
~~~~

Each band-channel has three words in ``u_index_sums`` at
``(b * NUM_CHANNELS + c) * 3``.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 27:0
     - sum of phase, signed
   * - 0
     - 55:28
     - sum of ratio
   * - 1
     - 41:0
     - sum of squared phase
   * - 1
     - 53:42
     - record count
   * - 2
     - 43:0
     - sum of squared ratio

Unused bits are written as 0. The first record of a window is written, not
added. A window-start flag for each band-channel selects this, and it is set
by ``rst_n``, ``rx_reset`` and ``enable_rise``, at a window end for a
band-channel with no record in the ended window, and otherwise when the result
pass reads the band-channel's sums. A record's read, add and write of the three
words are one step of the sums stage, and the result pass reads only while
that stage is idle, so a record falls wholly in the window before the read or
the window after it. A window holds at most 4095 records of a band-channel,
and later ones are left out of the sums.

Window end
----------

A window ends when one of these holds:

.. list-table::
   :header-rows: 1

   * - mode
     - condition
   * - normal
     - the 60th synchronized ``pps`` rising edge since the last window end
   * - normal, no ``pps`` edge for 2 s
     - 60 s of core cycles (7,050,000,000, or 7,856,640,000 in the fast grade)
       since the last window end
   * - ``test_window_en``
     - ``window_records`` records of L1 channel 0 since the last window end

The engine applies the end at the first cycle in which the queue and all three
stages are empty, so a record always falls wholly in one window. From that
cycle a band-channel's records belong to the next window once the result pass
has read its sums (see Results). A condition met while the results of the
previous window are still being computed waits for them.

While ``test_window_en`` is 1 the PPS edge count and the 60 s timer are held
at zero. A normal window therefore counts its 60 edges, or its 60 s, from the
cycle in which you leave test-window mode, and PPS edges seen during test
windows never end it early.

``pps`` passes a two-flop synchronizer. ``pps_edge`` pulses for one cycle on
each synchronized rising edge, in every mode and during ``rx_reset``, because
the registers latch ``SAMPLE_COUNT`` with it.

Results
-------

At a window end every band-channel that summed a record in the window is
marked pending, and the engine computes its results one band-channel at a
time, in ascending ``band * NUM_CHANNELS + channel``. A pending band-channel's
window closes when the pass reads its sums. Its records summed until then
belong to the closing window, and its next record opens the new one, so no
record waits for a result.

A record that opens a window on sums that are still pending, after an enable
pulse of its band-channel, moves them. In its sums step it reads the three
old words, writes its own first sums in their place, and goes on. The old
words then go out to the band-channel's loop-state words 8 to 10 behind it,
and the next record reads each sums word only after that word has gone out.
The band-channel is marked moved, the pass reads its sums from the loop-state
words, and its new window stays open. A band-channel moves at most once in a
window, and the receiver reset clears the marks. With n the count, the
results are as follows.

.. code-block:: text

   A         = n * sum(phi^2) - sum(phi)^2
   B         = n * sum(ratio^2) - sum(ratio)^2
   sigma_phi = floor(isqrt(16 * A) / n)
   s4        = floor(isqrt(B) * 2^14 / sum(ratio))

``isqrt`` is the floor of the square root. Each quotient that reaches 2^16 is
given as 0xFFFF.

Each chain has one 56-bit adder. It forms ``n * sum(x^2)`` in 12 steps, most
significant count bit first, then takes off ``sum(x)^2`` in 28 steps, least
significant bit first, so the scaled sum stays in place while the product
shifts out below it. The root takes 29 steps and the quotient 16 after one
load step. Both chains start together and finish in the same cycle.

.. list-table::
   :header-rows: 1

   * - output
     - format
   * - ``result_s4``
     - unsigned Q2.14, where 0xFFFF means 4.0 or more, or a zero ratio sum
   * - ``result_sigma_phi``
     - unsigned, 2^-12 cycle (0.0015 rad), so the largest value is 16 cycles
   * - ``result_count``
     - records summed in the window, 1 to 4095. In a test window L1 channel 0
       counts ``WINDOW_RECORDS``. Another band-channel counts about
       ``WINDOW_RECORDS``, depending on where its records fall against the
       window end and the read of its sums. Reads of moved sums lengthen a
       pass, so the read of a band-channel late in the pass can move by more
       than a round of records from one pass to the next (10 records in a
       window of 8 in the floor bench). Its first window after an enable or
       receiver reset also holds the records that arrive between the window
       end and that read. The count always equals the records in the sums,
       but only L1 channel 0's count tells a full window from a partial one.

``result_valid`` pulses once for each result. After the last result
``window_done`` pulses once and ``window_count`` increments. A window with no
records gives only ``window_done``. A result takes 97 cycles when the sums
port is free, so 18 band-channels take 1,747 cycles in the run of
``tb/unit/run_index_engine.sh``, and 21 take about 2,040 cycles. The pass
for 21 band-channels must end within 3,000 cycles. The registers clamp
``WINDOW_RECORDS`` to at least 8 records, so a test window at the shortest
dumps (64 samples) lasts at least 3,676 cycles at 117.5 MHz (4,096 at
130.944 MHz, 3,072 at six cycles a sample) and never ends while the pass
of the previous window still runs.

Records that arrive during a pass are summed as they come, into the closing
window of a band-channel still pending, into the new window of one already
read, and into the new window of one that moved, so a pass holds no record
back. The queue holds 8 records because at the test-window floor the detrend
stage needs every free loop-state cycle, and the moves' writes and the pass's
reads of moved sums put records behind it. ``records_lost`` stays in the
engine as a guard.

Resets and enables
------------------

``rx_reset`` holds and clears the engine from its first cycle. The queue,
stages, pending results, counters and ``window_count`` are cleared, and the
first-record and window-start flags of every band-channel are set. A record
offered during the reset is dropped, and the SRAM requests stay low. Results
of a window that was being computed are lost, and the window that was open is
discarded. The engine needs one cycle of ``rx_reset`` (the unit test applies
4). The first record after the reset is taken normally.

``enable_rise`` sets the band-channel's first-record and window-start flags
and discards the records it summed in the open window. It also voids every
record of that band-channel that is still in the engine, in the queue, the
detrend reader or writer, the ratio stage, or waiting for or inside the sums
step, and a record offered in the same cycle. A void record passes the stages
in its turn, so their order and port timing stay as they were, but it changes
no flag, sum or count. The first record after the pulse is therefore
detrended as a first record, and void records of L1 channel 0 do not count
towards ``WINDOW_RECORDS``. A move of pending sums that a record began before
the pulse still completes, because the pass reads the ended window's sums
from the moved words. The loop engine sends no record of a service during
which the band-channel's enable rose, so the next window of the band-channel
holds exactly the records of dumps served after the pulse. A result that is
pending when the pulse comes still belongs to the ended window and is given.

Verification
------------

``tb/unit/run_index_engine.sh`` writes the vectors
``tests/cases/index_stimulus.hex`` and ``index_expected.hex`` with
``model/make_index_vectors.py`` and runs ``tb/unit/index_engine_tb.sv`` with
6 channels and a one-second length of 2,000 cycles. The loop-state SRAM
withholds its grant at random in about 2 of 5 cycles, and both SRAMs start
filled with random words. The run covers test windows of 10 and 8 records, a
window cut by ``rx_reset``, L2 channel 3 enabled again mid-window with a new
satellite, records that wait behind a result pass, 70 ``pps`` edges in
test-window mode followed by a normal window closed by the 60th edge after
the mode change, and a window closed by the timer. All 162 results of its 9
windows match the model. The test was seen to fail on a wrong window
condition, and on a PPS count that kept counting in test-window mode (the
window closed at the mode change with one record). It does not cover 7
channels, a full queue, ``records_lost``, records arriving at the test-window
floor during a pass, or ``window_records`` of 4,096 records or more.

Releases 1.6 to 1.8 run the same bench on each part's sources with the
mended model's vectors (``model/make_index_vectors.py --seed 2 --channels 6
--mended``, in ``tests/cases/smr_mend``, ``smr6_mend`` and ``smr6f``),
through ``make unit-engines``. The bench sets its own engine to six channels,
so the four-channel part takes the six-channel vectors. The mended stimulus
adds enable pulses of four band-channels during one pass, with records of
every band-channel 16 cycles apart after them, the re-enabled ones first,
two more band-channels enabled after their record went into the closing
window, and a moved band-channel enabled a second time. The generator checks
that every record it sends ends in a compared result, in a window that an
enable or receiver reset discards, or in the open window. All 234 results of
its 13 windows match the model on each part, and the bench fails on release
1.5's engine (records lost, run engine-mends-2).

The locked bench grants the loop-state port at random, not in the loop
engine's free cycles, so the floor bench (``tb/unit/index_floor_tb.sv``,
``make index-floor``) drives the engine as the test-window floor does: the
port is granted only in cycles 7, 8, 9 and 14 of each 16-cycle service, and
every band-channel records in rounds of 384, 459 and 512 cycles with windows
of 8 records. Its 63 runs a part pulse the enables of the 4 highest
band-channels, of all but L1 channel 0, of those with a receiver reset in a
pass, and at random (seeds 1 to 6), and each run checks that no record is
lost, every record sent is in a result, a discarded window or the open
window, each result's count equals its sums, moved words read back as they
were written, accesses stay in words 6 to 10, and a pass ends within a
window. All runs passed on the three parts, with at most 7 of the 8 queue
entries in use at six channels and 5 at four, and the longest pass 2,170
cycles. ``make index-floor-bad`` fails on release 1.5's engine (61 of 63
runs lose records) and on the mended engine with a queue of 4 (51 of 63).
These floor cases check counts and records, not S4 and sigma-phi, which the
locked bench compares with the model.

The bench's sweep cases (``mends/15-index-floor-enable-records.patch``)
pulse enables that meet a record. In every window of 8 records the highest
band-channel is pulsed 0 to 47 cycles after its record is offered, one
offset a window, and the next band-channel down is pulsed once at the window
end and again 0 to 47 cycles after the record that moves its pending sums.
A probe of the engine's state names the stage the record is in at each
pulse, and every stage must be met: offered in the pulse's cycle, queue,
reader, writer, ratio, waiting for the sums step, in it, and in a move. The
cases run at rounds of 384, 459 and 512 cycles, and of 256 on the
four-channel part (the lowest core clocks that drop no sample give 256 and
384), in order and shuffled. A reference in the bench, a port of the index
model, checks S4, sigma-phi and count of every result, with the window
after each pulse holding only the records sent after it. All 8 cases pass on
the four-channel part (768 pulses, of which 678 met a record) and all 6 on
each six-channel part (576 pulses, 500 met a record), and ``make
index-floor-bad`` fails every sweep case on each part's engine without
``mends/02-enable-records.patch``, with 655 and 486 windows unlike the
reference (run enable-records-1). L1 channel 0 is never pulsed, so a void
record's place in the ``WINDOW_RECORDS`` count is not checked, and no
receiver reset falls in a sweep case. Pulses on a band-channel whose record
is in its sums write during a pass, with its sums pending, are left out,
because the bench's check of moved words reads them before that write.

Three mutants survive both benches: the
record handed on a cycle early, and the pass or the add not waiting for the
move's writes. The read-clear interlock and the port's priority keep the
same order, so they are taken as equivalent, without a proof.
Limits and known gaps
---------------------

* The queue's depth was measured, not derived. The floor bench (see
  Verification) fills at most 7 of its 8 entries, one entry short of a loss,
  and 6 entries lost a record in 1 of 720 random runs of the probe it came
  from. Rounds shorter than the 64-sample floor, with services back to back,
  were not run. Enable pulses of many
  band-channels within one or two rounds of dumps at the floor, together with
  the pass's reads of moved sums, could still fill it, and a lost record is
  counted in ``records_lost``.
* A pass with moved band-channels reads them through the loop-state port,
  behind the detrend stage. With 17 moves at rounds of 384 cycles a pass
  took up to 2,425 cycles in the probe, against 1,782 without moves, under the
  3,072 cycles of the shortest window. The bound of 3,000 cycles for 21
  band-channels is not checked with moves.
* A first record of zero intensity gives the ratio 16384 and a zero trend, and
  every later record gives 0xFFFF until the trend reaches 256. A band-channel
  whose records all have zero intensity, such as L2 at a 64-sample dump, whose
  prompt values are 0 or -1, therefore reads an S4 of about 0.27 in its first
  window and 0 in later ones.
