Loop engine
===========

The loop engine (``smr_loop_engine``) closes the carrier and code loops of
every channel on the three bands. It serves one correlator dump at a time. For
each dump it writes the prompt I/Q to the band's history, runs a Costas phase
discriminator and an early-late code discriminator, steps a third-order PLL and
a carrier-aided DLL, and writes the new carrier and code words to the band's
correlator engine. When a band of a channel index fades while another band of
that index holds lock, the strongest locked band also writes the faded band's
words, scaled from its own Doppler. Every dump also feeds a C/N0 estimate, the
lock and fade flags, and the 50 Hz record for the index engine.

The reference model is ``model/smr_model/loop.py``. It is bit-exact with the
RTL, and every rule below is written there as one function. Its ``mended``
option gives the service rules of releases 1.6 to 1.8, which this page
describes. Without it the model follows releases 1.0 to 1.4, whose hold is a
fixed 128 cycles from a dump's rise. Release 1.5 held a dump by a prediction
of the source's next rise (see the release list).

Service
-------

A dump is started when its ``dump_valid`` bit is set, at least 16 cycles after
the previous start. The engine therefore serves one dump every 16 cycles at
most. At 7 channels, 21 dumps that land on the same sample are served within
20 x 16 + 22 = 342 cycles, and up to 3 cycles more for each channel index
whose held band waits for the end of its source's service with nothing else to
serve, inside the 460 cycles of the 64-sample test window.

Dumps are chosen round-robin over the flat index ``band * NUM_CHANNELS +
channel``, starting after the last index served. Two rules hold a dump back,
so that the source band's aiding is computed first:

* A dump of a faded band is not eligible while a dump of the same channel
  index is pending on a band that is not faded.
* With ``AIDING_EN`` set and ``LOOP_OPEN`` clear, on a channel index with a
  source band (the strongest band that holds lock, see Aiding), every other
  band's dump is not eligible while the source's dump is pending, while the
  source's correlator gives notice of a dump (``dump_soon``), while the
  source's service is in its cycles 1 to 18, and in the cycle it rises and
  the 2 cycles after. This holds also while no band of the index is faded,
  so a band that fades at its own block end has not gone ahead of the
  source that then aids it.

Each correlator engine raises ``dump_soon`` of a running channel when that
channel will dump within its next 4 samples, by either dump rule (the code
epoch at the code word in use, or the test window's sample counter against
``DUMP_SAMPLES``), in any mode. The flag is renewed at every sample of the
channel and falls in the cycle in which ``dump_valid`` rises (see the
correlator's Dump rules). Four samples are at least 28 cycles at 7.18 cycles
a sample, and at least 16 cycles while a FIFO drains at one sample every 4
cycles, so a held dump never starts within 16 cycles before a source dump
rises. The notice counts samples, not cycles, so it holds across a stop of
``smp_clk``, a sample reset, a step in the core clock's rate and a switch of
the test window. A notice under the rule that is not in force, such as a
code epoch in the test window, holds the other bands of the index for up to
4 samples more and has no other effect.

A held dump therefore starts only when the source's dump is neither pending
nor 4 samples away, and a source dump never waits behind a held service of
its own channel index, whatever the skew between the bands. A held band
starts no earlier than cycle 19 of the source's service, so its dump is read
after both aided carrier words are in use. A dump is held at most 4 samples
plus the source's wait and 19 cycles. The 3-cycle hold after a rise covers a
source dump on the same sample that a ``DUMP_SAMPLES`` write brought forward
without notice: dumps of one satellite that end on the same sample on two
bands rise at most 2 cycles apart, since each FIFO's write pointer reaches
its engine through a two-flop synchronizer (2 or 3 core cycles after the
sample clock edge) and an engine pops when it is idle or in its last
channel's cycle. Dumps k samples apart rise 8 k plus or minus 2 cycles apart
at 130.944 MHz, where k comes from the difference in group delay between the
bands (ionosphere and front end).

Each service follows a fixed schedule, counted in cycles from the start cycle
(cycle 0, in which ``dump_valid`` can rise). The twelve loop-state accesses of
a service fall on twelve different cycles modulo 16, and every other resource
is used over at most 15 cycles, so two services 16 cycles apart never meet.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - arbitration, ``dump_read`` and ``dump_channel`` registered
   * - 2
     - ``dump_record`` captured
   * - 2 to 6
     - loop state words 0, 2, 4, 5 and 1 read, data in cycles 5 to 9
   * - 3 to 9
     - CORDIC arctangent, fold and one iteration, then two iterations a cycle
   * - 3 to 17
     - multiplier operands, one product a cycle, ready three cycles later
   * - 5 to 8
     - code discriminator division, two quotient bits a cycle
   * - 4
     - ``report_valid``
   * - 6
     - history write
   * - 10 to 12
     - PLL products K1, K3 and K2
   * - 11
     - loop state word 3 read, data in cycle 14
   * - 11 to 14
     - power ratio division, two quotient bits a cycle
   * - 13
     - ``record_valid``, and the new carrier word as Doppler
   * - 15
     - lock, fade and strength flags updated at a block end
   * - 10 to 17
     - loop state words written back (word 1 in cycle 10, 5 in 12, 4 in 13, 3 in 15, 2 in 16, 0 in 17)
   * - 18, 19
     - aided carrier words of the first and second faded band at the NCO port
   * - 20
     - own carrier and code words at the NCO port
   * - 21, 22
     - aided code words at the NCO port

The multiplier registers its operands, forms two half products in the next
cycle, and adds them and applies the gain shift in the third. The code and
power ratio divisions share one divider. History, report and record data are
driven from the registers that hold the dump and the context, and are valid
while their strobes are asserted.

The NCO port outputs are registered twice after the value is computed, so the
router can place the second register beside the engine. The fade switch, from
the rise of the source band's ``dump_valid`` to the aided carrier word at the
faded band's NCO port, is 18 cycles plus the time the dump waited for its
start (19 for a second faded band). ``FADE_SWITCH`` holds the last and largest
value since the last chip or receiver reset, saturating at 255.

Every decision that depends on another band's flags uses the flags as left by
all services started before this one. A service commits its flags in cycle 15,
before the next start, so the order of services alone fixes every result.

Discriminators
--------------

The dump record carries the carrier word in use in bits 159 to 128, the code
word in use in bits 127 to 96, and ``E_I``, ``E_Q``, ``P_I``, ``P_Q``, ``L_I``
and ``L_Q`` as signed 16-bit values from bit 95 down.

The phase error ``e`` is atan(``P_Q`` / ``P_I``) in units of 2^-16 cycle,
within a quarter cycle, so a data bit flip leaves it unchanged. A vector with
``P_I`` negative is first negated. Both values are then shifted left by two
bits into 20-bit signed values, which puts two guard bits below the point.
Twelve vectoring CORDIC iterations follow, in which iteration ``k`` rotates
towards zero by the table angle round(atan(2^-k) / 2 pi x 2^16) (8192, 4836,
2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5), taking ``y >= 0`` as positive.
Shifts are arithmetic. A dump with ``P_I`` and ``P_Q`` both zero gives ``e = 0``.

The code error ``q`` is the normalized early-minus-late envelope in units of
2^-8. The envelope of a complex value is max + min/4 + min/8 of the magnitudes
of its parts, each shift truncating. With early envelope ``E`` and late
envelope ``L``, ``q`` is floor(256 x \|E - L\| / (E + L)) with the sign of E - L,
256 when one envelope is zero, and 0 when both are.

Loop filters
------------

The PLL is a third-order loop with rectangular integrators. Its state is a
velocity ``v`` (the carrier word with 24 fraction bits, modulo 2^56) and a
rate ``r`` (signed, 48 bits, units of 2^-28 word). With ``p(K) = e x K`` and
``scale(p) = floor(p x 2^(8 - s))``, a service computes

.. code-block:: text

   carrier = (v + scale(p(K1)) x 2^8) / 2^24, truncated, modulo 2^32
   v'      = v + floor(r / 16) + scale(p(K2))
   r'      = r + scale(p(K3))

The coefficients come from the normalized loop gains b3 w0 T, a3 (w0 T)^2 and
(w0 T)^3, with a3 = 1.1, b3 = 2.4 and w0 = Bn / 0.7845, converted to carrier
words at 16368 samples a dump (2^32 / 16368 / 2^16 = 4.00391 words per 2^-16
cycle of error) and scaled by 2^16, 2^24 and 2^28.

.. list-table::
   :header-rows: 1

   * - step
     - Bn T
     - Bn at 1 ms
     - K1
     - K2
     - K3
   * - 0
     - 0.005
     - 5 Hz
     - 4014
     - 3002
     - 278
   * - 1
     - 0.010
     - 10 Hz
     - 8028
     - 12006
     - 2226
   * - 2
     - 0.018
     - 18 Hz
     - 14450
     - 38901
     - 12983

The gain shift ``s`` keeps Bn T close to the table for each dump length. It is
8 on L1 and L5, ``L2_SHIFT`` on L2 (12 gives 1.25 times the table's Bn T at 20
ms), and ``TEST_SHIFT`` on every band in the test window (0 matches the table
at the 64-sample floor). A longer test window only narrows the loop.

The DLL is first order and carrier aided. Its code word is

.. code-block:: text

   d    = carrier - IF(band), as signed 32 bits, saturated to signed 26 bits
   code = nominal(band) + round(d x RC(band) / 2^24) + floor(scale(q x DLL_GAIN) / 4)

where ``round(x / 2^24)`` is floor((x + 2^23) / 2^24). A ``DLL_GAIN`` of 8
gives about 1 Hz of DLL bandwidth at 1 ms. Early above late speeds the
replica up. The loops assume that a positive phase error means the signal
leads the replica, and that a carrier word is IF plus Doppler, without
spectral inversion.

.. list-table::
   :header-rows: 1

   * - band
     - nominal code word
     - chip rate over carrier
     - RC
     - samples a dump
   * - L1
     - 0x10000000
     - 1/1540
     - 10894
     - 16368
   * - L2
     - 0x10000000
     - 1/1200 (1.023 Mchip/s replica)
     - 13981
     - 327360
   * - L5
     - 0xA0000000
     - 1/115
     - 145889
     - 16368

C/N0, lock and fade
-------------------

Each band-channel keeps running sums over blocks of 20 dumps of ``P_I``,
``P_Q`` and ``P_I^2 + P_Q^2`` in its state words. At the 20th dump of a block,
that dump included, the engine forms the power ratio

.. code-block:: text

   NP = floor(8 x ((sum P_I)^2 + (sum P_Q)^2) / sum (P_I^2 + P_Q^2))

in units of 1/8 (0 when the wideband sum is 0), which lies between 0 and 160.
Its mean is (20 rho + 1) / (rho + 1) for a per-dump signal-to-noise ratio
``rho`` = C/N0 x T. At 1 ms, NP = 40, 56 and 64 (ratios 5, 7 and 8) stand for
24.3, 26.6 and 27.7 dB-Hz. At 20 ms the same ratios stand for 13 dB less.

At a block end the band-channel's flags are set as follows.

.. list-table::
   :header-rows: 1

   * - flag
     - new value
   * - ``lock``
     - NP >= ``LOCK_NP``
   * - ``fade``
     - NP < ``FADE_ENTER_NP`` when not faded, NP < ``FADE_EXIT_NP`` when faded
   * - strength
     - NP
   * - bandwidth step
     - 2 for NP >= ``STEP_WIDE_NP``, 1 for NP >= ``STEP_MEDIUM_NP``, otherwise 0

A band "holds lock" when its lock flag is set and its fade flag is clear. The
flags are cleared by a chip or receiver reset, by ``enable_rise`` and while the
channel is disabled. A new step applies from the next dump.

Aiding
------

A service of band ``b``, channel ``c`` aids when ``AIDING_EN`` is set,
``LOOP_OPEN`` is clear, ``b`` holds lock, no other band of ``c`` that holds
lock is stronger (on equal strength the lower band index wins), and ``b`` was
already the source when its dump rose. A band that becomes the source at
another band's block end, with its own dump already pending, aids from its
next dump, so its late service never sets the fade switch. It then also
writes, for every other band ``f`` of ``c`` with its fade flag set, lowest band
first:

.. code-block:: text

   carrier(f) = IF(f) + round(d x RA(f, b) / 2^24)
   code(f)    = nominal(f) + round(d x RK(f, b) / 2^24)

with ``d`` as in the DLL. RA is the carrier ratio f(f) / f(b), and RK the code
ratio chip rate(f) / f(b), which equals RA times the faded band's chip rate over
its carrier frequency. Both are rounded to 24 fraction bits, so they are within
2^-25 of the exact ratio and the aided carrier word is within 1 LSB of the
exact value for Doppler words below 2^24 (64 kHz).

.. list-table::
   :header-rows: 1

   * - faded
     - source
     - ratio
     - RA
     - code ratio
     - RK
   * - L2
     - L1
     - 60/77
     - 13073155
     - 1/1540
     - 10894
   * - L5
     - L1
     - 115/154
     - 12528441
     - 1/154
     - 108943
   * - L1
     - L2
     - 77/60
     - 21530761
     - 1/1200
     - 13981
   * - L5
     - L2
     - 23/24
     - 16078165
     - 1/120
     - 139810
   * - L1
     - L5
     - 154/115
     - 22466881
     - 1/1150
     - 14589
   * - L2
     - L5
     - 24/23
     - 17506660
     - 1/1150
     - 14589

A service runs in one of two modes.

* Tracking: the PLL and DLL run and the band's own carrier and code words are
  written.
* Seeded: the band is faded, ``AIDING_EN`` is set and another band of its
  channel index holds lock, or ``LOOP_OPEN`` is set. The service writes no NCO
  word. It stores ``v`` = carrier word in use, with zero fraction, and ``r`` =
  0, and marks the state as seeded. History, C/N0, flags, report and record go
  on as in tracking.

A tracking service whose state is marked seeded, or whose first-dump flag is
set, starts from the same seed: ``v`` is the carrier word in use from the dump
record and ``r`` is 0. When a fade ends, or when the last band holding lock is
lost, the band's PLL therefore restarts from the word in its engine, which is
the last aided word. A band with no other band holding lock keeps tracking on
its own whether or not it is faded.

First dump
----------

A first-dump flag for each band-channel, in flip-flops, is set by the chip
reset, the receiver reset and ``enable_rise``. A service whose flag is set
ignores the state words that it reads and starts from zero sums and counts,
epoch 0, bandwidth step 2 and the seed above. The flag is cleared when the
service starts, unless ``enable_rise`` comes in the same cycle. A service that
was in flight when ``enable_rise`` came does not commit flags, and if the rise
comes in its cycles 1 to 12 it sends no record, because the record belongs to
the old satellite and the index engine would take it as the new satellite's
first. The correlator serves a dump that a channel made before it was
disabled, so such a service can run a few hundred cycles after the disabling
write and meet the enabling one.

History, reports and records
----------------------------

Each dump writes ``{P_I, P_Q}`` to the band's history at ``{channel, epoch}``,
where ``epoch`` is a 6-bit count of the band-channel's dumps since its first
dump, and sends ``P_I`` and ``P_Q`` as a report.

Each band-channel keeps a phase accumulator of 54 bits in units of 2^-32
cycle, modulo 2^54. Every dump adds (carrier word in use - IF) x N, with the
difference taken as signed 32 bits and N the samples of a dump in the band
table (``dump_samples``, the ``TEST_WINDOW.DUMP_SAMPLES`` value, in the test
window). N is the value in force when the dump is served, so a dump served
after a ``DUMP_SAMPLES`` write takes the new value even if it ended before
the write. A record is sent at every 20th dump on L1 and
L5, every dump on L2, and every ``RECORD_DUMPS`` dumps in the test window,
counted from the first dump.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``record_phase``
     - floor(accumulator / 2^22) + floor(e / 64), modulo 2^32, in units of 2^-10 cycle, this dump included
   * - ``record_intensity``
     - sum over the record's dumps of floor((P_I^2 + P_Q^2) / 64), saturating at 2^32 - 1

Loop state
----------

The engine owns words 0 to 5 of each band-channel's 12 words in
``u_loop_state``, at ``(band x NUM_CHANNELS + channel) x 12 + word``. Words 6
to 11 belong to the index engine. Bits not listed are written as 0.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - contents
   * - 0
     - 20:0, 41:21
     - block sums of ``P_I`` and ``P_Q``, signed
   * - 0
     - 46:42, 48:47, 54:49, 55
     - dumps in the block, bandwidth step, epoch, seeded mark
   * - 1
     - 35:0, 43:36
     - block sum of ``P_I^2 + P_Q^2``, dumps since the last record
   * - 2
     - 55:0
     - PLL velocity ``v``
   * - 3
     - 47:0
     - PLL rate ``r``, signed
   * - 4
     - 53:0
     - phase accumulator
   * - 5
     - 31:0
     - intensity sum of the current record

Registers
---------

The table below is the register section's entry for ``LOOP_CONFIG0`` and
``LOOP_CONFIG1``. The reset values work at the 1 ms dump and in the test
window at its 64-sample floor.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - name
     - reset
     - function
   * - ``LOOP_CONFIG0``
     - 7:0
     - ``LOCK_NP``
     - 64
     - lock threshold, power ratio in units of 1/8
   * - ``LOOP_CONFIG0``
     - 15:8
     - ``FADE_ENTER_NP``
     - 40
     - a band fades below this ratio
   * - ``LOOP_CONFIG0``
     - 23:16
     - ``FADE_EXIT_NP``
     - 56
     - a faded band recovers at this ratio or above
   * - ``LOOP_CONFIG0``
     - 31:24
     - ``DLL_GAIN``
     - 8
     - DLL gain, about 1 Hz for each 8 at 1 ms
   * - ``LOOP_CONFIG1``
     - 7:0
     - ``STEP_MEDIUM_NP``
     - 80
     - ratio for PLL step 1 (10 Hz)
   * - ``LOOP_CONFIG1``
     - 15:8
     - ``STEP_WIDE_NP``
     - 112
     - ratio for PLL step 2 (18 Hz)
   * - ``LOOP_CONFIG1``
     - 19:16
     - ``L2_SHIFT``
     - 12
     - gain shift on L2
   * - ``LOOP_CONFIG1``
     - 23:20
     - ``TEST_SHIFT``
     - 0
     - gain shift on every band in the test window

The reset words are 0x08382840 and 0x000C7050.

Resets
------

The receiver reset holds and clears the engine synchronously. While it is
asserted no dump is read and no NCO, history, state, report or record transfer
is made. Services in flight are dropped, every first-dump flag is set, and
flags and ``FADE_SWITCH`` are cleared. The round-robin pointer is set to the
last flat index, so that the first search after reset starts at index 0 (band
0, channel 0). One cycle of the receiver reset is enough. Neither reset clears
the ages of the dump rises nor the flag that marks a band as the source at
its rise. They hold no dump until a band holds lock, which takes a block of
20 dumps that renews them. The chip reset does the same asynchronously.

Verification
------------

The unit testbench (``tb/unit/loop_engine_tb.sv``) drives stand-ins for the
three engines' dump ports and NCO words and for the SRAMs. The state SRAM
starts from a fixed non-zero pattern and returns unknown data outside the read
cycle. The bench compares every NCO write, history write, report and record
with vectors from ``model/make_loop_vectors.py`` (``tests/cases/loop_*``),
checks each aided carrier word against the exact ratio, checks each fade switch
against ``FADE_SWITCH`` and the 27-cycle limit, and fails any access to words 6
to 11. ``tb/unit/run_loop_engine.sh`` writes the vectors and runs every case.

.. list-table::
   :header-rows: 1

   * - case
     - what it exercises
     - fade switch, cycles
   * - ``aiding``
     - the six aiding pairs, a different non-zero IF on each band, dumps of one channel index in the same cycle
     - 19
   * - ``skew``
     - as ``aiding``, with each band's dump one cycle after the band below it, so a held dump rises first
     - 19
   * - ``contention``
     - as ``skew``, with the three channel indices 7 cycles apart, so services queue
     - 42, not held to the limit
   * - ``fade_order``
     - L5 faded under L1, L5's dump 0, 1 and 20 samples after and before L1's
     - 18
   * - ``alone``
     - a lone faded band that tracks, and a band left alone after aiding, in the test window at 100 samples a dump
     - 18
   * - ``first``
     - first dumps after reset and after ``enable_rise`` with a new set-up word
     - none
   * - ``open``
     - ``LOOP_OPEN``
     - none

The figures come from one run of ``tb/unit/run_loop_engine.sh`` at the
package's ``NUM_CHANNELS`` of 4. Every case matched the model in every
transfer. A changed bit in an expected NCO word was seen to fail the ``first``
case, and with the 128-cycle hold taken out of the RTL the ``skew`` case was
seen to fail. The four-state simulator has not been run on this version of the
engine.

Releases 1.6 to 1.8 run the same bench on each part's sources with the
mended model's vectors (``model/make_loop_vectors.py --mended``, at 4
channels in ``tests/cases/smr_mend`` and at 6 in ``tests/cases/smr6_mend``
and ``tests/cases/smr6f``), through ``make unit-engines``, which also runs the
index engine's bench. A bench patch (``mends/13-unit-loop-dump-soon.patch``)
drives ``dump_soon`` from notice events in the stimulus, each ending at its
dump's rise, 28 to 32 cycles long unless a case sets another, and checks each
case's largest fade switch against the model's. The mended generator stops,
writing nothing, if a held band would start before an aided carrier word
meant for it is at the port.

.. list-table::
   :header-rows: 1

   * - case
     - what it exercises
     - fade switch, cycles
   * - ``source_late``
     - L1 faded under L5, L5's dump 129 to 134, 63 to 66, 0, 1, -1, -64,
       -65, 128, 135 and 200 cycles after L1's
     - 18
   * - ``source_jitter``
     - L5's dump 24 to 30 cycles early or 63 to 80 cycles late against its
       own interval, each with its notice
     - 18
   * - ``source_change``
     - L1 and L5 in lock taking turns as the source at their block ends,
       with L2 faded and all dumps on one sample
     - 18
   * - ``wrong_prediction``
     - L5's dump moved by 200 cycles every third epoch without notice, L1's
       dump 1 or 2 cycles before it
     - 18
   * - ``fade_onset``
     - L1 and L5 in lock with L5 the stronger, L1 fading at its own block
       end, its dump on the same cycle as L5's or one cycle earlier
     - 18
   * - ``behind_stop``
     - the source one sample (6 to 10 cycles) behind held dumps of its
       index, with ``smp_clk`` stops of 10 to 60 samples between rounds,
       inside the notices, and between held and source dumps
     - 18, 19 for a second faded band
   * - ``behind_write``
     - as ``behind_stop`` with the dump timing of ``DUMP_SAMPLES`` writes:
       notices of 0 to 3 samples, and notices cut with no dump
     - 18, 19
   * - ``behind_switch``
     - as ``behind_stop`` with the test window switched on and off, and
       notices from the rule not in force with no dump
     - 18, 19
   * - ``zero_lead``
     - dumps on the same sample without notice, held bands 0 to 2 cycles
       ahead of the source or behind it
     - 18, 19
   * - ``notice_edge``
     - notices of 8 to 32 cycles with the held dump just before or after
       the notice rises
     - 18
   * - ``other_notice``
     - notices of bands that are not the source, which hold nothing
     - 19
   * - ``contention_lock``
     - a weaker band in lock queued beside its source, marked as contention
     - 43, not held to the limit

Every case of the three parts passed (21 at six channels and 20 at four,
which has no ``upper``), with a fade switch of 19 in ``aiding``, ``skew`` and
``upper`` and 58 in ``contention`` (run engine-mends-2). The same cases
passed in the four-state simulator on the fast grade's sources. ``make
unit-engines-bad`` fails on each part's sources without the mends
(``source_late`` at 33 cycles) and on the fast grade with release 1.5's
engine mends in their place (``behind_stop`` at 32). Copies of the RTL with
one rule taken out each failed: without ``dump_soon`` in the hold,
``behind_stop`` and ``zero_lead`` at 32; without the source's pending dump,
``contention_lock``; ``dump_soon`` a cycle late, ``notice_edge``; a notice of
any band holding, ``other_notice``; without the 3-cycle hold,
``wrong_prediction`` at 33 and ``zero_lead`` at 34; without the
source-at-rise condition, ``source_change`` at 34; with the source's service
hold ending at cycle 17, ``aiding``, ``skew`` and ``upper``; with the old
follower condition, ``fade_onset`` at 37. The bench compares each case's
largest fade switch, not every aided word's delay.

The correlator's notice has a check of its own (``make corr-soon``, a bench
patch of the correlator's unit bench, ``mends/14-unit-corr-dump-soon.patch``):
at every cycle of the four correlator cases, ``dump_soon`` of each channel
equals a dump by either rule within the next 4 samples, worked out by the
bench from the code word, code phase, ``DUMP_SAMPLES`` and test-window count
that it drives, and it is set in the cycle before every dump of a channel that
ran 4 samples in one mode. It passed on all three parts and failed on four bad
copies of the engine (a lookahead of 3 samples on either rule, the L2 slot
count without its CL bit, the counter's notice a sample late). The vectors
never change ``DUMP_SAMPLES`` or the mode while samples flow.

Limits and known gaps
---------------------

* The 3-cycle hold after a rise covers a source dump that a ``DUMP_SAMPLES``
  write brings to the same sample without notice only while the bands'
  engines apply a sample within 2 cycles of each other, as the Service
  section gives them.
* The hold also applies to a band that holds lock but is not the strongest, so
  that a third band's dump cannot delay the source. No case has three bands in
  lock on one channel index.
* Dumps of other channel indices that are pending first add up to 16 cycles
  each (case ``contention``). The limit applies without contention only.
* Doppler words beyond signed 26 bits (128 kHz) saturate, and the 1 LSB bound
  of the aided word holds below 2^24.
* The PLL rate and velocity wrap rather than saturate.
* The own NCO words of a service that is in flight when its band-channel's
  ``enable_rise`` comes reach the channel, which is enabled from the write
  on, and take the place of the set-up words that the enable copied into
  use. The new satellite then starts from the old one's carrier and code
  words. This needs the enabling write to land within about 20 cycles of the
  start of the old satellite's last service and was found by reading the
  RTL, not in a run.
* The engine has not been placed or timed after layout on its own.
