Verification
============

The chip testbench ``smr_tb`` holds one ``smr_chip`` as ``dut`` and works only
through its pins: the three clocks, the sample pins, the SPI frames, ``irq``,
``pps``, the BIST pins and ``test_spare``. It never looks inside the design and
has no parameter override, so it runs unchanged on the RTL and on every
netlist. It was written from the interface description and the unit sections of
the specification, not from the RTL. Every run ends with ``BENCH PASS`` or
``BENCH FAIL``, and each run has a watchdog (3 ms of simulated time unless a
``+watchdog_us=`` plusarg gives another).

Stimulus
--------

``clk_core`` runs at the period given by ``+period_ns=`` (8.51 ns), and
``smp_clk`` at 61.09 ns, with starting phases of 3.17 ns and 11.3 ns so that the
two never line up in a fixed pattern. SCK runs at 20 MHz (50 ns) and only inside
frames, in mode 0: MOSI changes at the SCK fall and MISO is taken at the rise.
``spi_cs_n`` stays high for at least 60 ns between frames, or 50 ns where a test
asks for the shortest gap. The sample pins change 10 ns after each ``smp_clk``
rise, so they are valid from 51 ns before to 10 ns after the next one.
``scan_en`` and ``scan_in`` are held at 0, and ``test_mode`` is raised only at
the end of the registers run. ``rst_n`` is held low for 400 ns at power-up and pulsed for the specification's minimum of 250 ns
everywhere else.

The sample generator makes each band's samples from up to three satellites and
Gaussian noise (sigma 148 in the generator's units, which is also the 2-bit
magnitude threshold). Each satellite has its own carrier and code
accumulators, stepped once a sample like the receiver's NCOs, and its own code
generator:

* L1 C/A from the G1 and G2 registers and the G2 tap pairs of IS-GPS-200,
  table 3-Ia;
* L2 CM from the modular register and the initial states of IS-GPS-200,
  section 3.3.2.4 and table 3-IIa, with the CM chips in the even 1.023 MHz
  slots and a stand-in sequence in the CL slots;
* L5 I5 from the XA and XB registers of IS-GPS-705, section 3.2.1, with XB
  started from the code advance of table 3-Ia.

No navigation data and no Neuman-Hofman code are sent. Amplitude steps
(scintillation) and carrier phase steps can be added per satellite, and a
satellite can be faded to zero amplitude.

At the start of every run the bench checks its own C/A generator against the
first ten chips of PRN 1 to 10 in IS-GPS-200, table 3-Ia, and checks that the
G2 state it writes to ``CODE_INIT`` gives the same code from stage 10 alone.
The CM and I5 generators were compared offline with the published CM end state
of PRN 1 and the XB initial states of PRN 1 and 2, not in the bench.

Reference model
---------------

The bench keeps every sample that it sends and holds a model of one correlator
channel written from the correlator section: carrier wipe-off with its 3-bit
table, early, prompt and late chips from the code phase's bit 31, the L2 slot
rule, saturating accumulators and the dump scaling. On L2 the slot before
chip 0 is a CL slot, so after a start the model's late value is 0 until the
first slot boundary, where L1 and L5 take +1. In open loop
(``CTRL.LOOP_OPEN``) a channel runs on its set-up words, so the model predicts
every dump exactly, and the bench compares record intensities and captured
prompt values bit for bit. From the same dumps the bench computes the loop
engine's arctangent, the record phase and intensity, both detrend filters, S4
and sigma-phi, and compares the index results exactly. The aided carrier word
is checked against the exact carrier ratio within 1 LSB, and the aided code
word against the carrier Doppler scaled by chip rate over carrier frequency,
also within 1 LSB. Statistical results (lock, ``CARRIER_NOW`` against the
signal, the DLL balance, S4 of a channel whose window edge is not fixed) are
checked against bounds whose reason stands beside each check.

To compare with the model the bench must know which sample pin edge is the
engines' sample index 0. It releases the receiver reset with a ``CTRL`` write
whose last SCK rise falls 10 ns after an ``smp_clk`` edge. The sample hold then
ends before the next edge, and by the clock and reset section index 0 is the
sample taken at the second edge after that. The correlation run checks this
rule by searching seven candidate positions for the one at which the model
matches.

Normal-mode dumps come at code epochs, which last 1 ms on L1 and L5 and 20 ms
on L2 at the nominal code words. The correlation run raises every band's code
word to 2^32 - 2^22, which steps 1,023 chips in every 1,024 samples, so the
code periods last 1,024 samples on L1, 10,240 on L5 and 20,480 on L2. The
signal generator uses the same word, and the model dumps at the epochs that
its own code phase gives.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (plusargs)
     - what it checks
     - covers
   * - ``+test=registers``
     - * a write as the first frame after reset with SCK idle
       * all 25 register reset values in one burst
       * read-only, write-only and read-write bits with bursts
       * ``TEST_WINDOW`` floors
       * set-up of three channels, refused while enabled, with
         ``CODE_INIT`` widths and the words in use during the receiver
         reset
       * unmapped addresses and the 15-bit address wrap
       * words cut short
       * writes with ``spi_cs_n`` 5 ns after the last SCK rise at 12 phases
         of the core clock
       * ``rst_n`` pulsed for 250 ns before 30 of the 48 rises of a write
         frame (every command bit), each followed by a read in the next
         frame
       * the core reset's release against a ``pps`` pulse that ends 1 ns
         before and 1 ns after the third ``clk_core`` edge after ``rst_n``
         rises (lost, then seen)
       * ``CARRIER_NOW`` of disabled channels unchanged by ``CARRIER``
         writes while the receiver runs, and copied at the enable rise
       * test mode with ``scan_en`` low and ``CTRL`` at its reset value,
         where ``STATUS`` is read with ``clk_core`` as SCK and must show
         every FIFO overflowed, because the sample domain then runs on
         ``clk_core`` with the sample hold masked
     - R5, R6, clocks and resets, test mode
   * - ``+test=resets``
     - * each reset alone in mid-traffic (receiver, sample, frame, chip)
       * ``SAMPLE_COUNT`` held at 0 with ``smp_clk`` running and counting
         only new samples after the release
       * frames during ``rst_n`` ignored
       * a write starting one core cycle after ``rst_n`` rises
       * the chip reset released at 8 phases of a sample period
       * chip reset pulses at 14 bits of a read burst
       * chip, receiver and sample resets together
       * the receiver reset asserted at 7 phases of a sample period, one
         core cycle apart, each followed by a release and the first record
         of every band equal to the model
     - resets, R6
   * - ``+test=order``
     - * every channel enabled with a timed start, 64-sample dumps and a
         record at every dump
       * after the first swap the first two rounds of 50 Hz records, which
         the host writer takes in service order. Each round must start with
         a channel 0, because a band's channel c dumps c cycles after its
         channel 0, and each later record must be the next waiting flat
         index above the previous one, wrapping to the lowest. No dump
         overruns. The fade rule is not exercised here
     - loop engine service order
   * - ``+test=resets +quick +verilator+rand+reset+2``
     - the 250 ns chip reset from a random state, every register's reset
       value, and a first receiver start
     - resets
   * - ``+test=mbist``
     - * start refused with ``CTRL.RX_RESET`` at 0
       * a run with ``STATUS.BIST_BUSY``, the receiver reset held with
         ``CTRL.RX_RESET`` cleared, a second start refused, host buffer
         reads blocked with ``BUFFER_BLOCKED``
       * ``BIST_CYCLES`` against the core cycles counted from the start
         write to ``bist_done``
       * ``BIST_CYCLES`` at 0 after a refused start, counting up during a
         run, exactly 5,127 after each of the four runs and unchanged while
         no run is busy
       * results on SPI and pins
       * ``irq`` with masking and W1C
       * both host buffers read back zero
       * three more runs with bursts right after the start write and across
         the end
     - R8, MBIST target
   * - ``+test=workload``
     - * every channel of every band in closed loop, three satellites a
         band, 64-sample dumps, records every 2 dumps and 8-record windows,
         the host reading 8 records and releasing each buffer on ``irq``
       * ``ENGINE_BUSY`` over ``SAMPLE_COUNT`` across 4,000 samples
       * no FIFO overflow, no dump overrun with every channel started on
         the same sample, no late SPI word
     - throughput, R9, power activity
   * - ``+test=correlation``
     - * open loop, three channels a band (right PRN and code phase, right
         PRN 40 samples late, absent PRN)
       * every record intensity and captured prompt value equal to the
         model
       * prompt power high only for the right channel
       * sample index 0 found where the clock and reset section puts it
       * then, with ``CTRL.TEST_WINDOW_EN`` at 0 and the raised code word,
         the buffer fill read 150 samples before and 100 after each of
         three L1 epochs and the first L5 epoch
       * three L1 captures, two L5 captures, the L1 record at the 20th dump
         (intensity summed over 20 dumps) and the L2 record of every dump,
         all equal to the model
       * 59 ``pps`` edges leave the index window open and the 60th ends it,
         with one result of count 1 for L1 and for L2
     - correlator, code epochs, timed start, index window
   * - ``+test=tracking``
     - * the set-up words and words in use of every channel during the
         receiver reset, with a pattern and its complement
       * the carrier and code words of every channel's first closed-loop
         service equal to the model (below)
       * then closed loop on all bands with a Doppler offset and a
         different non-zero IF on each
       * first dumps equal to the model
       * ``LOCK_STATUS``
       * ``CARRIER_NOW`` within 100 Hz of the signal
       * code words equal to the carrier-aided word plus a whole DLL step,
         with early and late balanced
       * after a receiver reset and after a disable and enable with a new
         PRN at another Doppler, the carrier word after the first dump
         within one loop correction of the set-up word
     - R3, R7, early and late replicas
   * - ``+test=fade``
     - * one satellite on L1 and L5 (L2's channel disabled, so L1 is the
         only source)
       * L5 removed, ``FADE_STATUS``
       * four aided L5 carrier words and four aided code words, each read
         with the L1 word between the same two dumps, within 1 LSB
       * ``FADE_SWITCH``
       * ``CTRL.AIDING_EN`` cleared with L5 faded, after which L5's carrier
         word leaves the aided value and changes at its own services, and
         set again, after which L5 is aided again
       * L5 captures at their period during the fade
       * prompt power back within 4 dumps of the fade's end
       * L1 and L5 faded together, each keeping its own loop
       * from release 1.1 (``eco/04-bench-fade-skew.patch``): on each channel
         index with a signal, an L1 channel without signal and an L5 channel
         timed 18 samples later; once L1 has faded under L5, code-epoch dumps
         with the core clock stepped from 8.524 to 8.206 ns, so that each
         L5 dump rises 129 to 134 cycles after its L1 dump, and
         ``FADE_SWITCH`` read after each
       * from release 1.6 (each part's ``12-bench-engine-faults.patch``): on
         every channel index an L1 channel without signal and an L5 channel
         timed one sample later, half of them with their first closed-loop
         epoch before a 37-sample stop of ``smp_clk`` and half after it;
         ``FADE_SWITCH`` bits 7:0 within 17 to 27 and bits 15:8 at most 27
         after each epoch, and each L1 word within 1 LSB of its aided value
     - R1, R3, R4, fade switch target
   * - ``+test=aiding``
     - * one satellite at -21 kHz on L1 (scaled on L2 and L5), each band in
         turn the only one with its signal
       * every pair whose faded band shows its fade flag, against the exact
         ratio (four of the six pairs: L5 and L1 from each other, L1 and L5
         from L2)
       * the fade switch within 27 cycles with two bands faded
     - R1, R2, R3
   * - ``+test=index``
     - * open loop, windows of 12 records of 2 dumps
       * S4 and sigma-phi of an amplitude-stepped L1 channel and of a
         phase-stepped L5 channel equal to the model
       * S4 of a second amplitude-stepped channel within bounds
       * a channel enabled again mid-window with a quiet satellite gives a
         partial count and a quiet S4
       * L5 channel 0 disabled late in window 3 and enabled again with a
         timed start gives a count of 3 or 4, without the earlier records
       * the first window after a receiver reset equals the model and
         counts only its own records
       * ``WINDOW_COUNT`` and ``WINDOW_DONE``
     - R7, index engine
   * - ``+test=buffers``
     - * FIFO overflow with the core clock slowed to 20 ns, sticky and
         cleared only by the sample reset
       * with the core clock at 100 ns a read whose first word is
         0xBAD05EAD and whose second is correct, and with it at 500 ns a
         write burst whose second word is dropped, each setting
         ``STATUS.SPI_LATE``
       * ping-pong swaps with ``irq`` and ``BUFFER_STATUS``
       * record sequence across buffers
       * captures of the chosen channel only, and of a new one after
         ``CAPTURE_CTRL`` changes between two dumps
       * while the host holds buffer 1 the queue overflow counted exactly
         (below)
       * the cause masked and then enabled
     - host writer, FIFOs, SPI late word

The host writer's queue is checked by counting records. Six channels start
together at 64 samples a dump with a capture, so every dump gives seven
records and record n comes from dump n / 7. Buffer 0 takes records 256 to 383
and is full inside dump 54, the queue takes 384 to 387, and the rest of dump
55 is the first to find no room. The bench reads between dumps and expects
nothing dropped and buffer 0 full after dump 54, ``RECORDS_DROPPED`` after dump
56, and 7 x 61 - 388 = 39 dropped after dump 60. It releases buffer 1 between
dumps b and b + 1 and then expects 7 (b + 1) - 388 dropped, records 384 to
387 at the head of buffer 1, and record 388 as the first record of dump b + 1,
each in its place in the dump's order.

Timing exceptions
-----------------

The exceptions inside ``spi_sck``, and between ``spi_sck`` and the ``spi_cs``
clock, are backed by two groups of pin assertions in the testbench and by
three proofs, which the timing exceptions section of the specification names
beside each exception. Frame start checks every ``spi_cs_n`` fall: SCK must be
low and still for 30 ns, and the first rise must come at least 10 ns later.
MISO sampling checks every SCK rise from the 25th of a read frame: ``spi_miso``
must be known and still for 5 ns, and it may change only in the 20 ns after an
SCK fall. Both watch only the pins, so they run unchanged on the netlists, and
they skip a frame that a chip reset cuts. ``make formal`` runs the proofs
``miso_quiet``, ``miso_enable`` and ``frame_hold`` on the RTL and fails on any
result but a proof. ``make formal-bad`` shows each proof failing on a copy of
the RTL with one line changed. Each bench assertion was also seen to fail: with
the MISO register moved to the SCK rise, and with a host that raised SCK before
``spi_cs_n`` fell, dropped ``spi_cs_n`` 5 ns before the first rise, or kept it
high for only 7 ns. The weak pull on MISO cannot show whether the pin is
driven, so the output enable rests on ``miso_enable`` alone.

First-service checks
--------------------

The early and late values of a dump reach the pins only through the DLL term
of the code word that the loop engine writes, so the open-loop runs never see
them. The tracking run therefore starts with two steps of its own.

#. During the power-on receiver reset it writes fields 1 to 5 of every channel
   of every band with one pattern and then with its complement, and reads the
   eight fields of each band back in one burst. Each field must read back
   exactly, ``CODE_INIT`` at its width, and the words in use must equal the
   set-up words, which they follow while the receiver reset is held.
#. It closes the loop on every channel, with three satellites and one absent
   PRN a band, each channel at its own Doppler and code phase, in 2,560-sample
   dumps. Between the first and the second dump it reads ``CARRIER_NOW`` and
   ``CODE_NOW`` of every channel. Both must equal the model's first service,
   which seeds the PLL from the set-up carrier word at bandwidth step 2 and
   takes the DLL term from the early and late envelopes, at the reset values
   of the loop registers.

Every L1 PRN that a run tracks must be one of PRN 1 to 10, whose first ten
chips the self-test compares with IS-GPS-200.

Running the bench
-----------------

The bench is run by the sign-off command, which builds it with the RTL and the
kit's SRAM and pad models and runs it once for each plusargs entry of
``design.json``, with ``+period_ns=8.51`` added:

.. code-block:: text

   signoff run signoff/smr_chip.toml --only bench --out build/tb/signoff-bench -j 4

The run names and their plusargs are those of the table above. The random
start of the short reset run is asked for with the simulator's own plusargs
for random initial values, which stand in ``design.json``. A run prints its
progress with the simulated time, one ``FAIL`` line for each failed check and,
at the end, the number of checks. Every run also fails on an unknown MISO bit
in a read word and on a read word of 0xBAD05EAD that it does not expect.

Random starts
-------------

A start state that the chip reset does not clear shows only in a run that
begins from random values. From release 1.1 every run of the lists in
``designs/smr_chip_eco1.json`` and ``designs/smr_core_eco1.json`` starts from
its own random seed (``+verilator+rand+reset+2 +verilator+seed+N``, where the
last seed on the line is the one taken). The sign-off's bench check takes at
most twelve runs a level, and those lists use their twelve, so ``make
bench-starts`` runs ``registers`` and ``resets +quick`` at seeds 1 to 8 beside
the sign-off, 16 runs on the patched sources. It builds the bench once in the
simulator's two-state mode, with the kit's SRAM models and logic-only pad
models, and runs four at a time. Every run must end with ``BENCH PASS`` and
print no failed check, error or assertion, and the step prints
``bench-starts: PASS, 16 runs from random starts``. CI runs it.

Its bad input, ``make bench-starts-bad``, is the bench and RTL of release 1.0
with every bench patch of release 1.1 except the power-up fix. It must fail
``registers`` at some seed. The seeds that show the fault belong to the
simulator's random generator: seed 2 in this step, and seeds 3, 4, 6 and 8 in
the sign-off's build (run power-up-1).

Gate-level runs
---------------

The sign-off command's gate-level check runs the same eleven runs on the
synthesized netlist and on the final netlist of a level, each from three random
start states and from all ones. A start fills every flip-flop, latch and SRAM
word and every bench variable that has no initial value, and reseeds
``$urandom``. Every run therefore begins with the power-on reset, which gives
``rst_n`` and ``spi_cs_n`` a falling edge and then holds ``rst_n`` low for
400 ns (250 ns in the short reset run), and the bench has no monitor that
judges a pin before that. Cells are simulated from their Liberty functions
without delay, and the SRAMs from the kit's models.

At ``smr_core`` the netlist stands in for ``dut.u_core`` inside the chip's
RTL, so the chip bench runs unchanged. The bench holds ``scan_en``,
``scan_in`` and ``test_mode`` at 0, so the stitched chains only load their
functional data. At ``smr_chip`` the core is simulated as its RTL, and the
runs test only the pad ring netlist.

You run the check with a configuration whose ``[files]`` name the synthesized
netlist and the routed layout, for example:

.. code-block:: text

   signoff run signoff/smr_core.toml --only gatesim --out build/gates/core-gatesim -j 3

The times below come from the run record *Gate-level run 1*, on the route-1
core layout. A run on the final core netlist takes about ten times as long as
on the synthesized one, and none reached a time-out.

.. list-table::
   :header-rows: 1

   * - level
     - one run, synthesized
     - one run, final
     - whole check
   * - ``smr_core``
     - 1 to 35 s
     - 14 to 398 s
     - 2,263 s with three jobs
   * - ``smr_chip``
     - 0.2 to 4.5 s
     - 0.2 to 4.6 s
     - 389 s with one job

In that record every run passed on both chip netlists and on the synthesized
core from all four starts, so no start showed a bench fault. On the route-1
core the ``registers`` run failed from every start, because that layout was
made before the unused ``LOOP_CONFIG1`` bits were cleared in the RTL, and it
reads them back as written. On a core laid out again from the present
synthesis every run passed. The gate-level runs time nothing, and they do not
simulate the shift mode, ``test_mode`` or a scan shift.

Checks seen to fail
-------------------

With the L5-from-L1 carrier ratio of the loop engine changed in a copy of the
RTL (bit 12 of RA flipped), the aided carrier words of the ``fade`` and
``aiding`` runs fail by 150 to 1,400 LSB. A change of 8 in the same constant
passes the ``fade`` run at 3 kHz, because the error stays below the 1 LSB
that the specification allows, so the ``aiding`` run uses -21 kHz.

The sign-off command's mutant check gives the other failures on a bad design.
Its last run on this bench passed its bars and caught the host writer's queue
never filling (``buffers`` run), the L1 code-epoch dump stuck off
(``correlation`` run) and the BIST cycle counter's start condition inverted
(``mbist`` run), which earlier versions of the bench had missed. Four of its
mutants survive, and each is listed below.

The two guards of the first-service checks were each seen to fail once, in a
copy of the bench built outside the checkout: with the dump window cut to 768
samples the run fails ``first-service words read before the second dump``, and
with L1 PRN 11 planned on channel 3 it fails ``L1 PRN 11 is one whose first
chips the bench checks``.

The mutant check of run signoff-core-3 left the mutants below alive, three in
its main draw and two in its control-logic draw. With that run's mutated core,
rebuilt with this bench and run with ``+signoff_mutant=N``, four of them now
fail the ``tracking`` run, and with no mutant selected every run passes.

.. list-table::
   :header-rows: 1

   * - mutant
     - first failing line of the ``tracking`` run
   * - 8, bit 14 of the L5 channel 1 carrier word in use stuck at 0
     - ``band 2 channel 1 field 6 reads 0xb6182245, expected 0xb6186245``
   * - 11, bit 9 of the next G1 state stuck at 1 where the L1 early chip is
       formed
     - ``band 0 channel 0 code word after its first service (DLL term -135):
       read 0x0fff4659, expected 0x0ffef059``
   * - 102, the enable of L2 channel 2 stuck at 0 in its NCO write
     - ``band 1 channel 2 carrier word after its first service: read
       0xcf88e238, expected 0xcf88319b``
   * - 104, the set-up write decode of L1 channel 3 ``CODE`` inverted
     - ``band 0 channel 3 field 2 reads 0x00000000, expected 0xafd9d683``
   * - 19, ``u_history_l2`` requested in every cycle
     - still survives, see below

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - how it is taken
     - limit
     - last value
   * - ``engine_cycles_per_sample``
     - ``+test=workload``
     - increase of ``ENGINE_BUSY`` over the increase of ``SAMPLE_COUNT``
       across the sustained part of the run, both read over SPI
     - 7.0
     - 3.999 at ``NUM_CHANNELS`` = 4
   * - ``fade_switch_cycles``
     - ``+test=fade``
     - ``FADE_SWITCH``, the largest of its byte fields, after the L5 fade;
       from release 1.1 the largest that it held in the run
     - 27
     - 18
   * - ``mbist_cycles``
     - ``+test=mbist``
     - ``BIST_CYCLES`` after the first run, checked against the core cycles
       that the bench counts from the start write's last SCK rise to the
       ``bist_done`` rise (equal, or up to 12 more for the SPI handshake and
       the pad)
     - 6,000
     - 5,127 (5,132 counted by the bench)

Coverage
--------

The sign-off command's coverage check, run on the RTL with the eleven runs
above, reports 99.2% of lines (2,013 of 2,029) and 97.5% of branches (869 of
891), against 98.7% and 95.8% before the code-epoch, late-word and
``pps`` tests were added. The points not reached are these:

* ``test_mode`` in the reset and frame-reset bypasses, because the bench
  holds ``test_mode`` at 0;
* accumulator saturation in the correlator, which needs a coherent input
  over more than about 14,500 samples;
* the saturation of ``records_dropped``, of the record intensity and of
  ``FADE_SWITCH``, and the 4,095-record limit of an index window;
* the clamps of the phase difference and Doppler estimate in the index
  engine's detrend, which need a Doppler of hundreds of kilohertz over
  records 1 ms or more apart;
* the 60 s timer and the missing-``pps`` case of a normal window;
* a BIST compare failure, which needs a faulty macro;
* the ``default`` arms of four index engine state machines, and the second
  master port of the index-sums wrapper, which has one master.

What the bench does not check
-----------------------------

The last values above come from the sign-off command's bench check, in which
all eleven runs passed, taking 16 to 19 s of simulator wall time together in
two such runs. An earlier version of the bench was also run in the project's four-state simulator, where every run passed
except ``+test=index``. There, with another noise realization, the first
window after the receiver reset gave an S4 of 0 where the model gives 0.221,
while its sigma-phi matched. That window has record intensities of 0 to 4 and
a trend of 0 to 2, where the ratio divides by almost nothing. The cause has
not been found, and the four-state runs have not been repeated on this
version. Each run checks only what its row says. In particular:

* The three correlation histories are written by the loop engine and read
  only by the BIST, and no port shows their contents. Their write data,
  addresses and requests are therefore not checked, and a mutant that
  requests ``u_history_l2`` in every cycle survives: it adds only reads of
  address 0 that nothing uses. A monitor on the macro pins, bound by module,
  saw it at once in every run, but the sign-off command's design check
  refuses a bench that reaches inside the design, so the bench holds none.
* Per-macro BIST failures cannot be made from the pins, so ``bist_fail``,
  the fail bits of ``BIST_RESULT`` and a failed run are not exercised. After a
  run only the two host buffers are read back, because the other five macros
  have no SPI path. The ``A_BIST_EN`` rule at the macro pins is left to the
  wrappers' assertions.
* The bench of releases 1.0 and 1.1 makes no dump overrun, since the loop
  engine serves every dump of a floor-length window in time, so
  ``DUMP_OVERRUN`` and its interrupt are seen only to stay clear and the
  overrun logic is not tested there. The six-channel bench shows that an
  overrun can be made at the pins, by leaving the test window for a few
  samples (see the six-channel part below). In particular a mutant that flags an
  overrun when a dump and the loop engine's read of the same channel meet
  (L2 channel 2) survives, because that meeting needs a dump still unread a
  whole window later.
* ``STATUS.SPI_LATE`` and ``0xBAD05EAD`` are reached only with the core clock
  slowed far below its rate. At the normal rate they stay clear, because the
  host writer never holds a buffer long enough.
* A mutant that inverts ``aiding_en && fade`` in the loop engine's aiding
  logic survives. With ``CTRL.AIDING_EN`` cleared and L5 faded, the ``fade``
  run sees the same words under it as without it: L5 takes no aided word and
  its own loop moves its word at every service. Its effect at the pins has
  not been found.
* A mutant that misses the enable rise of L5 channel 0 survives. Under it the
  words in use are still copied at the enable, the first dump is still seeded
  (``tracking`` run) and the index engine still drops the earlier records of
  the window (``index`` run), so its effect at the pins has not been found.
* A mutant that lets the L5 engine pop its FIFO during the receiver reset
  survives. The receiver reset also holds the sample FIFOs, which read empty
  from the cycle after the hold rises and clear their read pointers, so no
  pin difference was found, also with the reset asserted at 7 phases of a
  sample period. ``SAMPLE_COUNT`` counts only the L1 engine.
* In the test window every band dumps on the same sample index, so the fade
  run covers only L5's dump on the same sample as L1's, and only the
  sampled words, not every aided write. The cases of L5's
  epoch 1 and 20 samples after or before L1's need 1 ms epochs, about 20 ms
  of simulated time each, and are left to the loop engine's unit testbench.
* Code-epoch dumps are run only with the raised code word and in open loop.
  The nominal 1 ms and 20 ms periods, and closed loops outside the test
  window, are not run.
* L2 dumps are shifted right by 6 bits, so at the 64-sample test window an L2
  prompt value is 0 to 2 LSB, and the arithmetic shift adds a bias of
  -0.5 LSB that looks coherent to the power ratio. L2 without a signal then
  does not fade, and its lock flag does not follow the signal. L2 is
  therefore used only as an aiding source, and the L2-faded pairs (L2 from L1
  and from L5) are not reached. The L2 records of the correlation run equal
  the model but are too small to show the power contrast clearly.
* The fade switch exceeds the specification's 27 cycles on releases 1.1 to
  1.3 (the largest in the run is 34, run fade-skew-1): 33 to 28 cycles for a
  source dump 129 to 134 cycles after a held dump of its index, and 34 where
  L1 fades at its own block end while L5, the source, waits behind L1's
  service. Release 1.0's bench reads ``FADE_SWITCH`` before either case.
  Releases 1.6 to 1.8 read 18 in both and in the case one sample behind
  across an ``smp_clk`` stop, where release 1.5 reads 29 (see Engine mends).
* Navigation data, the Neuman-Hofman code, the CL code and signals weaker
  than about -6 dB per sample are not generated. ``record_phase`` is compared
  only through sigma-phi, in open loop.
* Host buffer reads during the receiver reset, and a reset released in every
  core cycle of the SPI handshake, are not covered. The release is swept over
  8 phases of a sample period and 14 bits of a read burst.
* The 60 s timer and the 2 s without ``pps`` that end a normal index window
  are not reached. The 60th ``pps`` edge is reached once, on a window of one
  record a channel.
* Scan shift, ``test_mode`` and pin timing are not covered by this bench.

Four-state reset check
----------------------

``tb/reset_x_tb.sv`` holds one ``smr_chip`` as ``dut`` and runs it in the
project's four-state simulator, in which every register starts unknown. It
reads only pins, so it also runs on a netlist. You run it with ``make reset-x``,
which calls ``scripts/reset_x_check.sh`` with the simulator command of the make
variable ``SIM``. The script lists the RTL of ``design.json``, the kit's
functional models of the three SRAM macros and the I/O cells, and the cell
models in ``tb/cells``. It passes only when the simulator exits with 0 and the
log ends with ``RESET-X PASS``. A missing model, a missing simulator, a crash
or a run of more than 300 s is a failure.

The testbench drives the core clock at 8.51 ns and the sample clock at
61.09 ns, holds SCK low, ``spi_cs_n`` high and every other input at 0, and
pulls ``rst_n`` low for the specification's minimum of 250 ns. The fall comes
before the first clock edge, because the index engine's ``chains_in_step``
assertion fails on a clock edge that finds the design not yet reset, when its
disable condition is itself unknown.

.. list-table::
   :header-rows: 1

   * - check
     - when
   * - ``irq``, ``bist_done``, ``bist_fail`` and ``scan_out[3:0]`` are 0 or 1
     - in the last 0.5 ns of the reset, and at every ``clk_core`` fall from
       then until 100 ns after the ID read
   * - ``spi_miso`` is Z while ``spi_cs_n`` is high
     - at the same times
   * - ``spi_miso`` is 0 or 1 in every data bit of a mode 0 read of ``ID``
     - 1 ns after the SCK fall that drives the bit, and at the rise that
       takes it
   * - ``ID`` reads 0x534D5201
     - 400 ns after ``rst_n`` rises

Each unknown output is named on the ``RESET-X FAIL`` line, and the testbench
calls ``$error``. The outputs must be known while the reset is still held, not
only once the clocks have run after it. A register that lost its reset but is
loaded in every cycle becomes known two core cycles after the release, and
only the check in the reset catches it.

``make reset-x-bad`` makes a copy of the RTL under ``build/resetx/bad`` in which
the ``irq`` register of ``smr_regs`` has no reset, and passes only when the
check fails on ``irq``.

The check covers the chip reset alone, from an unknown start with the clocks
in one phase. It does not cover the receiver, sample and frame resets, test
mode, a scan shift or a BIST run, and it does not look inside the design. In
the RTL ``scan_out`` is tied to 0, so its check means something only on a
netlist with stitched chains. The script does not yet run the netlists.

Six-channel part
----------------

The six-channel part runs the same chip testbench with ``NUM_CHANNELS`` at 6,
on the levels ``smr6_chip`` and ``smr6_core``. ``make smr6-sources`` copies
``rtl/`` and ``tb/`` to ``build/smr6/src`` and applies the patches of release
1.1 and then those in ``smr6/``, so the sources of both earlier releases stay
as they are. The bench's changes are ``smr6/10-bench-registers.patch``,
``smr6/11-bench-receiver-runs.patch``, ``smr6/12-bench-service.patch`` and
``smr6/13-unit-loop-six-channels.patch``. The run lists are in
``designs/smr6_chip.json`` and ``designs/smr6_core.json``, twelve runs each,
every one from its own random start. ``+test=order`` gives way to
``+test=service``, which runs the order checks and then the checks below.

Runs at six channels
~~~~~~~~~~~~~~~~~~~~

Every loop of the bench runs over ``NUM_CHANNELS``, so channels 4 and 5 take
part wherever the four-channel part's channels 0 to 3 did. The runs that
changed are these.

.. list-table::
   :header-rows: 1

   * - run
     - change
   * - ``registers``
     - * all 48 words of every band, set-up and in use, read 0 after power-up
       * set-up refused while enabled on L1 channels 0 and 4, L2 channel 5
         and L5 channel 3
       * on every channel, with the receiver running, ``CARRIER_NOW`` and
         ``CODE_NOW`` take a pattern of the channel's own at the enable rise
   * - ``workload``
     - * a satellite on every channel, six a band
       * the host reads 4 records a swap and pauses while the throughput
         counters are read; no record may be dropped
       * every L5 channel in lock
       * every channel's carrier word in use moves across 13 or more dumps
         in closed loop
       * the loop engine stopped between two windows (test window off and
         ``CTRL.LOOP_OPEN`` set, so no channel dumps for about 1 ms and no
         service writes a word), and every faded channel with a band of its index in lock and
         not faded holding that band's aided word within 1 LSB
   * - ``index``
     - the phase-stepped L5 satellite on channel 5, whose loop-state and
       index-sums words are the highest in use (words 210 and 211, and 51 to
       53), equal to the model
   * - ``service``
     - * the order checks, 18 services a round
       * all 18 channels started together in closed loop at ``TEST_WINDOW``
         0x00801040, every field at its floor, for 48 dumps: no bit of
         ``DUMP_OVERRUN``, no overrun interrupt and ``irq`` low with the cause
         enabled
       * the dump service time (below)
       * an overrun made at the pins (below), its interrupt, and its bits
         sticky and cleared by writing 1

``resets +quick`` already read all ``8 * NUM_CHANNELS`` words of each band
after its minimum-length reset, and ``tracking`` compares the first closed-loop
service of all 18 channels with the model, with three satellites and one
absent PRN a band as before.

The L1 lock flags are shown and not checked in the workload. Over a 64-sample
dump the partial correlations of six C/A codes lie far above their
full-period level, and L1 channels 0, 3 and 5 stay out of lock there. L2's
lock flag does not follow its signal at this window, as at four channels.

Dump service time
~~~~~~~~~~~~~~~~~

The service run measures how long the loop engine takes to serve the 18 dumps
of one sample, from the pins. 50 Hz records come at every dump, the index
window is at its longest, and nobody releases the host buffers. Once both
buffers and the host writer's queue are full (260 records), every record is
dropped as it arrives, so ``BUFFER_STATUS[31:16]`` counts the services of the
present dump that have ended. One read is made every other dump, with its
read request leaving the SCK side at a chosen time after the pin edge of the
dump sample. The core takes the word at the third or fourth ``clk_core`` edge
after that SCK rise, so 4 cycles are added to each time. A read at the pin
edge gives the count before the dump. Ten coarse steps show the staircase, two
searches find the first and the eighteenth record to half a cycle, and the
reads one cycle either side must agree.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - value
     - bound
   * - first record after the dump sample's pin edge
     - ``service``
     - within 30 cycles
     - ..
   * - all 18 records (``dump_service_cycles``)
     - ``service``
     - within 333 cycles
     - 384 (64 samples at 6 cycles), and the 459 of the 64-sample floor
   * - mean spacing of the 18 records
     - ``service``
     - 17.8 cycles
     - ..

The figure includes the sample FIFO's crossing. Services start at most every
16 cycles, and the spacing is longer because dumps of an aided index wait up
to 128 cycles behind their source. The engines apply samples in 6 cycles when
the core falls behind, so 64 samples never take fewer than 384 cycles, and
the 333 cycles leave 51. The bench fails the run above 384. On a copy of the
RTL whose services start every 32 cycles the run failed its overrun checks
(``DUMP_OVERRUN`` 0x003F3F3F) and its dropped-record counts.

At this floor the index engine loses records by design (index section), and a
window ends only on records of L1 channel 0, so ``WINDOW_COUNT`` is shown and
not checked. It read 5 after 48 dumps.

Dump overrun
~~~~~~~~~~~~

An overrun is made at the pins by leaving the test window for a few samples.
The L1 channels get the raised code word of the correlation run and a timed
start at index 638, so their first code epoch is sample 1661. The receiver
runs with the test window off, and a ``CTRL`` write timed to the sample edges
turns it on between sample 1661 and the window dump at 1663. The loop engine
serves the L1 epoch dumps about 16 cycles apart, and the window dump comes 14
cycles after the epoch, so L1 channel 0 is read in time and channels 2 to 5
are still unread. Channel 1 is read about when the window dump comes, so its
bit is not judged. The run expects bit 0 clear, bits 2 to 5 set, L2 and L5
clear, ``IRQ_STATUS.DUMP_OVERRUN`` and ``irq``. ``DUMP_OVERRUN`` read
0x0000003E. The bits stay set over three more windows and clear by writing 1,
and no new overrun comes once every channel dumps on the window alone. On a
copy of the RTL in which a dump never sets an overrun the run failed all
three overrun checks.

Figures
~~~~~~~

The figures come from runs bench6-1 and mutants6-1 (the sign-off command's
bench check of both levels).

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - limit
     - value
   * - ``engine_cycles_per_sample``
     - ``+test=workload``
     - 6.0
     - 6.00 (22,819 busy cycles over 3,803 samples)
   * - ``fade_switch_cycles``
     - ``+test=fade``
     - 27
     - 18
   * - ``mbist_cycles``
     - ``+test=mbist``
     - 6,000
     - 5,127
   * - ``dump_service_cycles``
     - ``+test=service``
     - 384
     - 333

The throughput figure has two decimals. ``SAMPLE_COUNT`` and ``ENGINE_BUSY``
are read one SPI frame apart at each end of the span, about 47 samples, so the
ratio is known to about 11 cycles in 3,800 samples (0.003).

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off command's coverage and mutant checks on both configurations gave
the figures below (run mutants6-1, its last round).

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``smr6_chip``
     - 99.41% (2,017 of 2,029)
     - 98.09% (874 of 891)
     - 29 of 30
     - 19 of 20
   * - ``smr6_core``
     - 99.41% (2,017 of 2,029)
     - 98.09% (874 of 891)
     - 29 of 30
     - 19 of 20

Three mutants that survived the release 1.1 bench at six channels now fail a
run (run mutants6-1): the lost enable rise of L5 channel 2 fails
``registers``, the lock flag of L5 channel 4 held at 0 and the inverted aiding
condition of L2 channel 1 fail ``workload``. Four survive, each for the
reason below.

.. list-table::
   :header-rows: 1

   * - level and mutant
     - change
     - why no run fails
   * - chip 0
     - bit 4 of ``~read_hit`` stuck at 1 in the L2 engine's overrun term:
       L2 channel 4 flags an overrun when its new dump and the loop engine's
       read of the old one fall in the same cycle
     - The pins show only whether a new dump came before or after the read
       of the old one. The mutant moves that boundary by one cycle, which is
       the same as a read one cycle later, and the specification fixes no
       service at the pins to a cycle. The overrun run makes real overruns,
       which both designs flag.
   * - chip 99
     - ``!rx_reset`` stuck at 1 in the L5 engine's FIFO pop
     - The receiver reset also clears the sample FIFOs, which read empty
       from the next cycle and clear their read pointers, and holds the write
       side in the sample reset. The one pop that the mutant adds falls in the
       first cycle of the reset, where the engine ignores the sample, and the
       read pointer is cleared in the next cycle. In test mode the write side
       keeps running, but the FIFO reads empty in the same way.
   * - core 19
     - ``u_history_l2`` requested in every cycle
     - It adds only reads of address 0 that nothing uses. No port shows the
       histories, and the bench may not reach inside the design.
   * - core 92
     - bit 23 of the ``pps`` silence counter held at 0, so the counter wraps
       every 8.4 million cycles and never marks ``pps`` absent
     - The mark is used only to end a normal index window on its 60 s timer,
       7.05e9 core cycles. The bench simulates about 66,000 core cycles a
       second, so such a run takes about 30 hours, and no run outside the
       twelve can reach it either. The index engine's unit bench closes a
       window by the timer with a 2,000-cycle second.

Random starts
~~~~~~~~~~~~~

``make bench-starts-smr6`` runs ``registers`` and ``resets +quick`` at seeds 1
to 8 on the six-channel sources, as ``make bench-starts`` does for release
1.1, and prints ``bench-starts: PASS, 16 runs from random starts``. Both runs
read every word of channels 4 and 5 after the power-up or minimum-length
reset. ``make bench-starts-smr6-bad`` takes every patch but the power-up fix of
release 1.1 and must fail ``registers`` at some seed. It failed ``registers``
and ``resets +quick`` at seed 2 (154 and 126 failed checks, run bench6-1).

Unit benches
~~~~~~~~~~~~

Of the unit benches only the loop engine's takes its channel count from the
RTL package. The register bench is built at 4, 6 and 7 channels, the index
bench at 6, and the correlator bench at the count in each vector file (6 for
L1). ``model/make_loop_vectors.py --channels 6 --out tests/cases/smr6`` writes
the six-channel vectors, which you must not edit by hand, and adds the case
``upper``: the six aiding pairs on channels 3 to 5, whose state words and
history addresses lie above all of a four-channel part's. In the patched
sources ``tb/unit/run_loop_engine.sh`` writes the vectors again, stops if any
differs from ``tests/cases/smr6``, and runs all eight cases:

.. code-block:: text

   CHECKOUT=$PWD sh build/smr6/src/tb/unit/run_loop_engine.sh

Every case passed, with a fade switch of 19 cycles in ``upper``. The
four-channel RTL failed ``upper`` with 1,468 errors, and a changed vector file
stopped the script.

Not checked at six channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The gate-level check, the four-state simulator and whole sign-off runs were
  not run with this bench, and no netlist of the part was simulated.
* The overrun that the mutant of chip 0 adds, when a dump and the read of the
  same channel meet in one cycle.
* L1 lock on every channel, and index windows at the shortest setting.
* Aided words are compared only for the faded channels of the workload's own
  fade state, in which every L2 channel was faded. The ``fade`` and
  ``aiding`` runs still use channel 0 alone.
* The records lost by the index engine at the floor are not counted on the
  six-channel part, because no port shows ``records_lost``. The fast grade's
  bench checks the record stream instead (see Engine mends).

Release 1.3
-----------

The bench of release 1.3 is the six-channel bench with three more patches
(``smr6_eco1/1*-*.patch``), written from the interface's rows for ``ID`` and
``SAMPLE_DROP`` (run bench13-1). ``registers``, ``resets`` and the four-state
reset check compare ``ID`` with 0x534D5262 typed into the bench. The new run
``drops`` makes sample drops at the pins and checks ``irq`` and
``IRQ_STATUS`` bit 5 through masking, acknowledge, re-arm after a sample
reset, a later buffer swap, and a drop in each core cycle around a reset
write. At both levels ``drops`` takes the place of ``resets +quick`` among
the twelve runs.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``make bench-smr6-eco1``
     - the sign-off's bench at both levels, with coverage and mutants at the
       chip
   * - ``make bench-starts-smr6-eco1``
     - ``registers``, ``resets +quick`` and ``drops +quick`` at seeds 1 to 8
   * - ``make reset-x-smr6-eco1``
     - the four-state reset check on the 1.3 sources
   * - ``make unit-regs-smr6-eco1``
     - the register block's unit bench, which drives the three bands'
       overflow bits one at a time, since one ``smp_clk`` makes them
       overflow together at the pins
   * - ``make smr6-eco1-bench-checks-bad``
     - the bad inputs: the 1.3 bench on release 1.2's RTL, and the unit
       bench with the OR cut to one band
   * - ``make unit-regs-released``
     - the register unit bench as released, on the RTL of releases 1.0 to
       1.2, which fails (see below)

The default draw of mutants puts none on the changed lines. Of eight faults
planted by hand on them, the chip bench caught six, and the unit bench the
two others (one band alone, and an acknowledge set with no overflow bit).
The routed chip runs ``drops`` in the own checks' flat simulation.

Register unit bench of releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released register unit bench has a fault. It writes 0x01234567 to
``LOOP_CONFIG1`` and expects to read it back, but bits 31:24 of that
register have no function and read 0. ``make unit-regs-released`` runs the
bench unchanged, at seed 1, on the RTL of releases 1.0 and 1.1 at four
channels and of release 1.2 at six. It fails on each release with the same
two checks, and the other 842 pass:

.. code-block:: text

   FAIL  65118.03 ns: LOOP_CONFIG1 read 0x00234567, expected 0x01234567
   FAIL  65118.03 ns: loop_config1 output read 0x00234567, expected 0x01234567
   spi_regs_tb: 844 checks, 2 errors
   unit-regs-released: FAIL, failed releases: 1.0 1.1 1.2

The bench is locked, so this stays a listed bench fault of releases 1.0 to
1.2. Release 1.3's patch ``smr6_eco1/12-unit-regs-sample-drop.patch`` sets
both checks to 0x00234567 beside its ``SAMPLE_DROP`` tests, and ``make
unit-regs-smr6-eco1`` passes with it (941 checks at each of seeds 1 to 4).
Other seeds and channel counts were not run on releases 1.0 to 1.2.

Fast grade
----------

The fast grade of release 1.4 runs release 1.3's bench on its own sources
(run bench14-1). ``make smr6f-sources`` applies the patches of releases 1.1
to 1.3 and then ``smr6f/10-bench-fast-grade.patch``, which renames the chip
to ``smr6f_chip`` and sets the expected ``ID`` to 0x534D5263 in the chip
bench, the register block's unit bench and the four-state reset check, and
changes nothing else. The run lists in ``designs/smr6f_chip.json`` and
``designs/smr6f_core.json`` are those of release 1.3, twelve runs each,
every one from its own random start, and the sign-off adds
``+period_ns=7.636``.

Core clock of the runs
~~~~~~~~~~~~~~~~~~~~~~

Ten runs keep ``clk_core`` at 7.636 ns throughout. ``buffers`` and
``drops`` slow it for a stretch (20, 100 and 500 ns in ``buffers``, 12 ns in
``drops``) and then set it to 8.51 ns, not back to ``+period_ns``, so the
rest of those two runs is at 8.51 ns. The sign-off's clock item shows it
(``the runs applied 7.636, 8.093, 8.427 ns``). The four-state reset check
has its own period and runs wholly at 8.51 ns. The bench is locked, so these
stay as they are.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - the chip's twelve runs, simulator wall time
     - 41.8 s and 38.5 s in loaded sign-off runs, 32.5 s after the fixes,
       against the sign-off's guidance of 40 s
     - bench14-1 and its rerun
   * - the chip's twelve runs in the grade's sign-off
     - 27.9 s
     - signoff-smr6f-1
   * - the core's twelve runs
     - 34.7 s, and 31.0 s in the core's sign-off
     - bench14-1, signoff-smr6f-1
   * - lines covered
     - 99.41% (2,019 of 2,031)
     - bench14-1
   * - branches covered
     - 98.09% (874 of 891)
     - bench14-1
   * - mutants, all and control
     - 29 of 30, 19 of 20 (26 of 30 and 17 of 20 at ``--seed 2``)
     - bench14-1
   * - ``dump_service_cycles``
     - 334, against 333 on release 1.3 and the bound of 384
     - bench14-1
   * - ``mbist_cycles``, ``fade_switch_cycles``, ``engine_cycles_per_sample``
     - 5,127, 18, 6.0
     - bench14-1

Every run passed at both levels. The list of lines not covered equals 1.3's
file for file, and both mutant draws equal 1.3's mutant for mutant, with
the same survivors, which lie in units that the grade leaves alone. No drawn
mutant fell on a changed line, so the grade has no second bench patch. By
hand, the ``ID`` of release 1.3 failed ``registers`` and the four-state
reset check, and a module left unrenamed does not elaborate.

The grade's sign-off, run signoff-smr6f-1 and release run
signoff-release-6, ran the same twelve runs at both levels, in 24.9 s at
the core and 24.2 s at the chip in the release run, under the 40 s
guidance. The core's gate-level check passed all 24 items, each of the
twelve runs on the synthesized and on the final netlist from three random
starts and from all ones, and the chip's passed its 24 on the pad ring. The
chip's mutant draw gave 29 of 30 and 19 of 20 with survivors 0 and 99, as
in run bench14-1. The core's gave the same scores and left mutants 19 and
92, the core survivors of release 1.2, whose reasons stand in the
six-channel part's table above. For mutant 92 the grade's window is
7,856,640,000 core cycles.

Index timer check
~~~~~~~~~~~~~~~~~

A wrong ``CYCLES_PER_SECOND`` passes every bench run, because the bench
ends its windows in the test-window mode, which holds the window timer at
zero, or with 60 ``pps`` edges, and may not reach inside the design. ``make
index-timer-smr6f`` (``scripts/index_timer_check.py``) stands in for it. It
elaborates ``smr6f_core`` in the simulator, prints the index engine's
figures from the elaborated hierarchy, counts the timer registers in the
synthesized netlist, and compares each with the figures of review row F2,
typed into the script, which the interface's table of index window timers
also gives. It passed in run bench14-1 with 130,944,000 cycles a second,
7,856,640,000 window cycles in 33 bits and 261,888,000 time-out cycles in
28 bits. ``make index-timer-smr6f-bad`` gives it three bad inputs, each of
which failed: 1.3's sources (117,500,000), a copy with the window timer one
bit short, and a netlist with ``window_timer[32]`` renamed.

Other checks
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - result (run bench14-1)
   * - ``make bench-starts-smr6f``
     - ``registers``, ``resets +quick`` and ``drops +quick`` at seeds 1 to 8,
       at 7.636 ns
     - 24 of 24 passed. Its bad input, 1.3's RTL under the grade's names,
       failed ``registers`` at seed 1 on ``ID`` alone
   * - ``make reset-x-smr6f``
     - the four-state reset check on the grade's sources
     - passed, ``ID read as 534d5263``, 399 output checks. 1.3's RTL failed
       with ``RESET-X FAIL ID``
   * - ``make unit-regs-smr6f``
     - the register block's unit bench, seeds 1 to 4
     - 941 checks at each seed in the rerun. Before the bench patch set its
       ``ID``, it failed 7 checks at every seed, all on ``ID``. Its bad
       input, ``SAMPLE_DROP`` from one band alone, failed
   * - ``make smr6f-bench-checks-bad``
     - the bad inputs above
     - 4 of 4 failed as they must. They were not run again after the fixes

Not checked on the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The rest of ``buffers`` and ``drops`` after their slow stretches, and the
  whole four-state reset check, run at 8.51 ns rather than 7.636 ns.
* ``CYCLES_PER_SECOND`` is checked only by the index timer check, whose
  expected figures are typed in. No run reaches the end of a 60 s window or
  a 2 s PPS time-out.
* The twelve runs' wall time was measured on a loaded machine, and the
  figures spread over 9 s between passes of one release, so the 11% that the
  grade adds was not measured.
* The flat simulation of the own checks on the routed chip, and the
  four-state reset check on a netlist, were not run on the grade.

Engine mends
~~~~~~~~~~~~

``eco/04-bench-fade-skew.patch`` goes into every part from release 1.1 and
adds no check: it drives the skewed source dumps of the ``fade`` run and
makes the run's figure the largest ``FADE_SWITCH`` of the run. The checks of
the engine mends come in each current part's own bench patches, and each
failed on the part's released RTL and passed with
``mends/01-engine-mends.patch`` (run engine-mends-2). The fast grade took
the first four in release 1.5 (``smr6f/11-bench-engine-mends.patch``), and
the four-channel and six-channel parts take them in
``smr_mend/11-bench-engine-mends.patch`` and
``smr6_mend/11-bench-engine-mends.patch``. The last two are in each part's
``12-bench-engine-faults.patch``.

.. list-table::
   :header-rows: 1

   * - run
     - check
     - on the released RTL
   * - ``fade``
     - ``FADE_SWITCH`` at most 27 after every source dump 129 to 134 cycles
       after a held dump of its index, with L1 faded, L5 in lock and L1
       holding L5's aided word
     - 33, 28, 31, 30, 32 and 29 cycles (1.3), 33, 28, 31 (1.1)
   * - ``index``
     - every band-channel recording on one dump (16 on the six-channel parts,
       12 on the four-channel part), 450 samples a dump, windows of 8
       records: each band-channel's results tile its record stream, with S4
       and sigma-phi equal to the bench model over it and ``result_count``
       its length
     - band-channels keep only their first record
   * - ``service`` (``order`` on the four-channel part)
     - the same for 9 band-channels at the 64-sample floor, with ``clk_core``
       at 8.51 ns, and an L2 channel whose first record has zero intensity:
       S4 and sigma-phi of its first window equal the model's with a first
       ratio of 16384
     - windows that miss the model, S4 0x0000 against the model's 0x1184
   * - ``fade``
     - the source one sample behind a held dump of its index before and
       after a 37-sample ``smp_clk`` stop (see the table of runs)
     - 29 on every channel index after the stop (1.5); 18 on 1.1 and 1.3,
       whose fixed hold covers one sample
   * - ``index``
     - every band-channel recording at ``DUMP_SAMPLES`` 64 to 72, one value
       a window, windows of 56 records; at ten window ends the two highest
       L5 channels are disabled about 300 samples before the end and enabled
       again with a timed start 102 to 115 samples after it, before the
       result pass reaches them; every result equals the bench model over
       the next run of its band-channel's records (S4 and sigma-phi exactly,
       L1 channel 0's count exactly, the others' within the window end and
       the 3,000-cycle pass)
     - L2 records lost in windows 1 to 10 (1.5); records lost on 1.1 and 1.3

The ``DUMP_SAMPLES`` write of the last case lands about 56 samples into a
dump, after the loop engine has served the round before it, because a
service takes the ``DUMP_SAMPLES`` in force when it runs (see the loop engine
page). The floor rounds run at 8.51 ns because at 7.636 ns the unmended
engine dropped records only at some start times.

``make unit-engines`` runs the locked loop and index unit benches on each
part's sources against the mended model's vectors, and ``make corr-soon``
checks the correlator's notice (see the loop and index engine pages). Both
are part of ``make ci``.

Not checked for the mends:

* Each pair of the stop case is checked at one epoch, half before and half
  after a single stop of 37 samples at the low level, about 68 samples before
  the next epoch; stops inside the notice are left to the loop engine's unit
  cases.
* Each skew of 129 to 134 cycles is driven once, in one epoch of one slot.
* A record lost at the very end of the last window read would not show, and
  the counts of band-channels other than L1 channel 0 are checked within
  bounds only; S4 and sigma-phi carry the check, and at 64 to 72 samples an
  L2 record has zero intensity, so only sigma-phi informs there.
* The order of results within a pass is not checked.

Enable pulses during a record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``enable`` run (``smr_mend/14``, ``smr6_mend/13`` and
``smr6f_mend/13-bench-enable-records.patch``, ``make bench-enable``) is not
one of the twelve runs. Every band-channel records in open loop in the test
window, with ``DUMP_SAMPLES`` 530 (546 at four channels), one dump a record
and windows of 8 records, and ``CAPTURE_CTRL`` captures the last L5 channel,
which is served last in each round. In every window that channel's
``CH_CTRL`` is written 0 and then 1 in back-to-back frames just after its
third dump, and the landing moves one core cycle later each window, from 14
cycles before the record is due to 50 after. The captures after each pulse
fix the sample at which the channel started again, and every result of every
band-channel is checked against the bench's record streams: the pulsed
channel's window holds only the records dumped after the enable, with S4 and
sigma-phi over those and the first detrended as a first record. The run also
checks that no sample, host record or dump is lost.

Each part runs at its grade's clock and at ``NUM_CHANNELS`` times the
bench's sample rate (15.272 ns on the four-channel part, 10.18 ns on the
six-channel parts; 10.182 ns, one picosecond of half period slower,
overflowed the FIFOs). At clocks slower than 8.51 ns the receiver is started
at 8.51 ns and the run then goes on at its own clock, because the bench finds
sample 0 only when the ``CTRL`` write takes effect within a sample. A probe
bound into scratch copies of the engines, not part of the bench, showed
where the record was at each enable (run enable-records-1).

.. list-table::
   :header-rows: 1

   * - part and clock
     - pulses
     - the record at the enable
     - failed without ``mends/02``
   * - four-channel, 8.51 ns
     - 4
     - gone from the engine 101 to 105 cycles before
     - 0
   * - four-channel, 15.272 ns
     - 65
     - loop service cycles 5 to 12, offered, queue, reader, writer, ratio, sums
     - 50
   * - six-channel, 8.51 ns
     - 47
     - queue, reader, writer, ratio, sums
     - 34
   * - six-channel, 10.18 ns
     - 65
     - loop service cycles 4 to 12, offered, queue, reader, writer, ratio, sums
     - 51
   * - fast grade, 7.636 ns
     - 14
     - sums step
     - 3
   * - fast grade, 10.18 ns
     - 65
     - loop service cycles 4 to 12, offered, queue, reader, writer, ratio, sums
     - 51

Every window of every run matched with the mend. Without it, exactly the
pulses that met the record before the sums step's add failed, and
``make bench-enable-bad`` requires the five runs that can meet the record to
fail on the pulsed channel's window. At 117.5 MHz on the four-channel part
the second frame lands after the record has left the index engine, so that
run checks results but meets no stage. The runs used seed 1 only, and no
pulse landed before service cycle 4.

The mutant draws of run signoff-release-9 left one survivor that the earlier
draws did not have: the detrend writer's load condition stuck at 1 in the
logic of ``write_slot`` alone (core survivor 91 on the four- and
six-channel parts). The register then follows ``detrend_slot`` while the
writer is idle, but it is read only outside the idle state, and both designs
load it in the cycle the writer leaves idle. The mutant is taken as
equivalent by that reasoning, without a proof.
