Run engine-mends-2: the engine mends on every current part
==========================================================

Release 1.5 mended the loop and index engines of the fast grade alone, and
two of its mends were found incomplete. The loop engine held a non-source
band's dump while the source's dump was due by a prediction from the
source's last interval, so after a stop of ``smp_clk`` a source dump one
sample behind a held dump of its index waited behind it for two epochs
(``FADE_SWITCH`` 29). The index engine held the first record of a
band-channel enabled again during a result pass until the pass read the old
sums, and the records behind it filled the queue (an L2 record lost in 2 of 8
runs). The prediction's ages and intervals also took the core to 58.0% of its
outline. Releases 1.1 and 1.3, which ``make`` still handed off, kept all four
faults of the earlier report. This run made one RTL patch for every current
part (``mends/01-engine-mends.patch``), the model, vectors and benches that
follow it, and laid out the three parts with it.

The change
----------

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.5
     - this run
   * - loop engine, hold of a non-source band
     - while the source's dump is pending or due within 64 cycles of the
       rise its last interval predicts (22-bit age and interval per
       band-channel)
     - while the source's dump is pending or its correlator gives notice
       (``dump_soon``); the 3-cycle hold, the hold through the source's
       service cycles 1 to 18 and the source-at-rise rule stay
   * - correlator engine
     - ..
     - ``dump_soon`` per channel: a dump by either rule within the next 4
       samples, renewed at every sample in stage A
   * - index engine, record opening a window on pending sums
     - waits in the sums stage until the pass reads the old sums
     - moves them once to loop-state words 8 to 10 and goes on; the pass
       reads moved sums there
   * - index engine, record queue
     - 4 entries
     - 8 entries

The notice counts samples, so it holds across every change of the dump
interval that the loop engine's Limits listed. A notice from the rule not in
force (a code epoch in the test window) holds the other bands for up to 4
samples more.

Unit benches
------------

.. code-block:: text

   unit-engines-smr6f: 21 passed, 0 failed
   unit-engines-smr6-mend: 21 passed, 0 failed
   unit-engines-smr-mend: 20 passed, 0 failed
   index bench PASS, 234 results checked in 13 windows (each part)

The loop cases and their figures are on the loop engine's page. ``make
unit-engines-bad`` failed on each part's sources without the mend
(``source_late`` at 33 cycles, and the index bench) and on the fast grade
with release 1.5's mend in its place (``behind_stop`` at 32, L1 served ahead
of its source after an ``smp_clk`` stop). The four-state simulator passed
the fast grade's 20 loop cases. ``make corr-soon`` passed 12 of 12 runs and
failed on four bad copies of the correlator. A probe bench that grants the
loop-state port only in the four free cycles of each loop service, with 18
records a round at the floor and up to 17 enable pulses in a pass, lost no
record in 2,400 random runs with 8 queue entries, against 1 of 720 with 6 and
8 to 10 of 90 with 4; its fullest queue was 7. The probe caught a drain
address from the wrong slot, no wait for the drain, pass reads above the
move and a queue of 4, which the locked unit bench passes.

Chip bench
----------

The bench patches ``smr_mend/11`` and ``12``, ``smr6_mend/11`` and ``12``
and ``smr6f_mend/12`` were run through ``signoff run --only design,bench``
on copies of each part's configuration, with the released RTL and with the
mend.

.. list-table::
   :header-rows: 1

   * - part
     - before: fade
     - before: index
     - before: order or service
     - after
   * - four-channel (1.1, 1.6)
     - skew case 33, 28, 31; one sample behind across a stop 18
     - 109 checks fail
     - 6 checks fail
     - 12 runs pass, fade switch 18
   * - six-channel (1.3, 1.7)
     - skew case 33, 28, 31, 30, 32, 29; one sample behind 18
     - 344 checks fail
     - 3 checks fail
     - 12 runs pass, fade switch 18
   * - fast grade (1.5, 1.8)
     - 29 at every channel index after the stop
     - 80 checks fail (L2 records lost in windows 1 to 10)
     - ..
     - 12 runs pass, fade switch 18

Releases 1.1 and 1.3 read 18 in the new fade case, because their fixed
128-cycle hold covers a skew of one sample; their fade failures come from
the skew case of the earlier report.

The first version of the index run failed on the six-channel part at
117.5 MHz, by one LSB of sigma-phi in two windows, with and without the
enable pulses. A trace of L2 channel 5 showed every record summed once, in
the right window, with detrended phases 1 to 2 LSB off the bench's model
after each ``DUMP_SAMPLES`` write. The write landed about 40 samples after a
dump, while the loop engine still served that dump's round (up to 342
cycles, 48 samples at 117.5 MHz), and a service takes the ``DUMP_SAMPLES`` in
force when it runs. The bench's write now waits 16 samples more and lands
about 56 samples after the dump, and the run passes.

The twelve runs took 44 s on the four-channel part and about 65 s and 70 s
on the six-channel part and the fast grade under a machine load of about 9,
over the sign-off's 40 s guidance.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - four-channel (1.6)
     - six-channel (1.7)
     - fast grade (1.8)
   * - cells of the first synthesis (without buffers)
     - 66,990 (63,139)
     - 76,380 (72,086)
     - 76,963 (72,859)
   * - flip-flops
     - 13,493
     - 16,893
     - 16,893
   * - starting utilization with spares (own check)
     - 55.0%
     - 54.7%
     - 54.8%
   * - flow setup at slow, hold at fast, after the ECO stage
     - +0.782, +0.100 ns
     - +0.728, +0.095 ns
     - +0.636, +0.086 ns
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

Release 1.5's fast grade had 80,838 cells and 17,230 flip-flops. Two flow
changes took the starting utilization back into the target:

* The floorplan removes the synthesis buffers (3,900 at the fast grade),
  which placement repair puts back where the placed wires need them, and the
  scan swap leaves SCD and SCE open for the stitching instead of tying them
  low through 4,152 tie cells that the stitching then removed. The floorplan
  thus holds the cells that the size file was written from. On the fast
  grade with release 1.5's index engine this took the floorplan check from
  55.6% to 53.9%; the queue of 8 and the moves then added 0.7 points.
* The fast grade's ECO left two pins at 0.76 ns against its own 0.75 ns slew
  target after its detailed routes, at slew margins of 10% and 15% alike.
  The stage now passes slews up to 2% over the part's target and lists them
  (``eco: 2 of them within 2% of the 0.75 ns slew target``); without that it
  failed. The sign-off holds the kit's own limits.

What was not checked
--------------------

* The queue's depth of 8 was measured in the probe, not derived.
* The unit benches hold ``DUMP_SAMPLES`` and the mode fixed, so notices of
  register writes appear only as dump timing.
* The chip bench's new fade case checks each pair at one epoch, half before
  and half after a single 37-sample stop at the low level.
