Run enable-records-1: enable pulses that meet a record, on every current part
===========================================================================

A chip-level test of releases 1.6 and 1.8 wrote ``CH_CTRL`` of the band-channel
served last in a round 0 and then 1 in back-to-back frames just after its dump.
On the fast grade at 130.944 MHz the enable came 40 cycles after the
channel's record had entered the index engine, after its sums step had begun.
The step added the record to the open window 2 cycles after the pulse and
cleared the window-start flag, so the next result counted 5 records where 3
were due. At 71.4 MHz on the four-channel part the record was still in the
queue at the pulse and took the first-record flag, so the new satellite's
first record was detrended against it (sigma-phi 0x072e for 0x02a7, S4 0x296b
for 0x16c5). The enable set the flags, but every record already in the engine
then consumed them as its own.

The change
----------

``mends/02-enable-records.patch`` is one RTL change for releases 1.6 to 1.8.

.. list-table::
   :header-rows: 1

   * - unit
     - before
     - this run
   * - index engine, records in the engine at ``enable_rise``
     - summed into the window the pulse opens, or take its first-record flag
     - void: a live bit per queue entry, reader, writer, ratio and sums stage
       is cleared by the band-channel's pulse; a void record changes no flag,
       sum or count, and a move of pending sums it began still completes
   * - index engine, a record offered in the pulse's cycle
     - taken as the new satellite's first record
     - void
   * - loop engine, a service during which the band-channel's enable rises
     - sends its record after the pulse
     - sends no record, to the index engine or the host writer

The loop engine's part closes the gap the index engine cannot see: a service
of a dump that the channel made before it was disabled can run a few hundred
cycles after the disabling write and meet the enabling one.

Benches
-------

The index engine's floor bench gained sweep cases
(``mends/15-index-floor-enable-records.patch``): each window pulses the
highest band-channel 0 to 47 cycles after its record is offered and the next
band-channel down during a move, and a reference port of the index model
checks every result. The chip bench gained the ``enable`` run on each part
(``smr_mend/14``, ``smr6_mend/13``, ``smr6f_mend/13``), whose landing cycle
moves one core cycle a window. The verification page gives the stages met.

.. code-block:: text

   index-floor-smr-mend: 71 passed, 0 failed
   index-floor-smr6-mend: 69 passed, 0 failed
   index-floor-smr6f: 69 passed, 0 failed
   index-floor-bad: PASS, the bench failed on all five bad inputs
   bench-enable: PASS, 6 runs, 260 pulses, 118 s with the builds
   bench-enable-bad: the five runs that can meet the record failed

.. list-table::
   :header-rows: 1

   * - bench
     - without the mend
     - with it
   * - floor bench sweep cases, four-channel part
     - 8 of 8 fail, 655 of 678 pulses that met a record give a window unlike
       the reference
     - 8 pass
   * - floor bench sweep cases, each six-channel part
     - 6 of 6 fail, 486 of 500
     - 6 pass
   * - chip bench ``enable``, 6 runs
     - 5 fail (50, 34, 51, 3 and 51 pulses); the four-channel part at
       117.5 MHz cannot meet the record
     - 6 pass

The pulses that met the record after the sums step's add passed without the
mend too, because there the pulse already won. The locked unit benches
(``make unit-engines``), the correlator notice check and the four-state reset
check passed on the three parts.

Layout
------

Each part was laid out anew from synthesis with ``make smr-mend-core
smr-mend-chip``, ``make smr6-mend-core smr6-mend-chip`` and ``make
smr6f-core smr6f-chip`` at ``THREADS=4``. The first tries met four faults of
the flow, each mended before the next try:

* Timing-driven placement buffered the four-channel part's
  ``u_overflow_sync`` first-stage net, and the scan stitching then found no
  second stage (``synchronizer stage ... feeds 0 flip-flops``). Placement now
  holds every synchronizer's first-stage net untouched until the stitching.
* The four-channel core missed setup by 0.57 ns at slow after the ECO, on host
  writer paths into ``u_host_buffer0``'s data registers through 0.14 to
  0.24 pF nets driven by size-1 cells at up to 1.2 ns of slew. The four- and
  six-channel parts now hold every net to 0.85 ns, a tenth of the period, and
  leave out the size-1 buffer and inverter, as the fast grade does at
  0.75 ns.
* The ECO split a clock leaf after its hold repair, and legalization moved the
  split buffer 55 um, taking 64 ps from a host writer register (fast hold
  -1 ps on the fast grade). The split and the repair's cells are now legalized
  before hold repair.
* Nets that the ECO's own repair splits are estimated, and one routed 1.6 mm
  round ``u_index_sums`` to 1.12 ns of slew on the six-channel part, against
  0.85 ns. The ECO now runs a second round, in a session of its own, on its
  first round's extraction, and repairs to 20% under the slew target.

The fast grade's core was laid out once more from its ECO after its first
release runs (run signoff-release-9): the ECO had put a leaf's two far
sinks, on both sides of ``u_index_sums``, behind one split buffer, which
legalization moved 57 um to the south side. The fast grade now splits far
sinks more than 50 um apart behind a buffer each, and the ECO's DEF changed
from 086b89c464cf2736 to fa401bb5e79c11cd; the earlier stages' DEFs are
unchanged. The four-channel core's ECO, run again with the changed script
and without the setting, gave the same DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - four-channel (1.6)
     - six-channel (1.7)
     - fast grade (1.8)
   * - cells of the first synthesis (without buffers)
     - 67,430 (63,669)
     - 77,686 (73,058)
     - 78,198 (74,054)
   * - flip-flops
     - 13,506
     - 16,906
     - 16,906
   * - flow setup at slow, hold at fast, after the ECO
     - +0.845, +0.104 ns
     - +1.397, +0.098 ns
     - +0.793, +0.093 ns
   * - ECO misses after the first round, after the second
     - 0, 0
     - 2, 0
     - 1, 0
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0

What was not checked
--------------------

* L1 channel 0 is never pulsed in the sweeps, so a void record's place in the
  ``WINDOW_RECORDS`` count is not checked, and no receiver reset falls in a
  sweep case.
* The chip runs used seed 1 only, and no pulse landed before the loop
  service's cycle 4.
* The own NCO words of a loop service in flight at the enable still reach the
  channel (loop engine page, Limits). This was found by reading the RTL and is
  not mended here.
