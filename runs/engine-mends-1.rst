Run engine-mends-1: the fast grade with the engine mends
========================================================

Release 1.4 carries four faults of the loop and index engines that every
part takes from the frozen RTL: the fixed 128-cycle hold of a non-source
band's dump, which made a source dump 129 to 134 cycles later wait for a
fade switch of 28 to 33 cycles; the index engine's detrend stage at about
one record in 32 cycles against one in 16 delivered, which dropped records
in rounds of ten or more band-channels; records held behind a result pass,
which dropped records at short record intervals; and a first record of zero
intensity, whose ratio read 0xFFFF. This run made one RTL patch for the
fast grade (``smr6f/02-engine-mends.patch``), the model and unit vectors
that follow it, and laid the grade out with it in ``build/smr6f_core`` and
``build/smr6f_chip``.

The change
----------

.. list-table::
   :header-rows: 1

   * - unit
     - before
     - after
   * - loop engine, hold of a non-source band's dump
     - 128 cycles from its rise, on a channel index with a faded band
     - with aiding on, on every channel index with a source band: while the
       source's dump is pending, or due within 64 cycles either side of the
       rise that its last interval predicts (22-bit age and interval per
       band-channel); while the source's service is in its cycles 1 to 18;
       and for the cycle of its own rise and the 2 after
   * - loop engine, aiding
     - the source at the service aids
     - the source at the service aids if it was also the source when its
       dump rose
   * - index engine, detrend
     - one record at a time, four loop-state accesses
     - a reader and a writer that overlap, writes first: one record every
       16 cycles under back-to-back loop services
   * - index engine, ratio divider
     - one quotient bit a cycle
     - two
   * - index engine, window end
     - a record of a pending band-channel waits in the sums stage
     - it sums into the closing window until the result pass reads the
       band-channel's sums
   * - index engine, first record
     - intensity divided by itself, 0 / 0 read as 0xFFFF
     - ratio 16384 without a division

The first version had only the pending-or-due hold. A review of the plan
by hand (design review rows G1 to G8) found that a band becoming the source
at the old source's block end aided 34 cycles after its dump, that a wrong
prediction let a faded band's dump one cycle ahead on the same sample go
first (33, 34 cycles), and that a held band started 16 cycles after its
source and read its carrier word before the aided word was in use. The
three later rules answer these. The hold through cycle 17 that came next
still let the second faded band read its old word in cycle 19 (26 stale
reads in the unit case ``aiding``), which the mended model found; the hold
now runs through cycle 18. The chip bench then showed 34 cycles at the
onset of a fade (L1 served before L5, its source, because no band was yet
faded and so nothing was held), as on every release; the hold now applies
on every channel index with a source band while aiding is on.

Unit benches
------------

The mended model (``mended`` option, released vectors byte for byte as
before, 47 files) writes ``tests/cases/smr6f``. ``make unit-engines-smr6f``
runs the locked loop and index unit benches on the grade's sources against
them:

.. code-block:: text

   unit-engines-smr6f: loop case source_late PASS, fade_switch_cycles 18
   unit-engines-smr6f: loop case upper PASS, fade_switch_cycles 19
   unit-engines-smr6f: index bench PASS, 216 results checked in 12 windows
   unit-engines-smr6f: 14 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - loop case
     - fade switch (cycles)
   * - ``aiding``, ``skew``, ``upper``
     - 19
   * - ``fade_order``, ``alone``, ``source_late``, ``source_change``,
       ``wrong_prediction``, ``fade_onset``
     - 18
   * - ``contention`` (other indices pending, not held to 27)
     - 58, against 74 before
   * - ``source_jitter`` (source 66 cycles late against its own interval,
       marked as contention)
     - 33

``make unit-engines-smr6f-bad`` fails on the sources without the patch
(``fade switch 33..29 cycles on band 0`` and an index bench FAIL) and on the
released index vectors. Copies of the RTL with one rule taken out each
failed: no pending-or-due hold, 9 loop cases; no 3-cycle hold,
``wrong_prediction`` at 33 cycles; no source-at-rise condition,
``source_change`` at 34; the service hold through cycle 17, ``aiding``,
``skew`` and ``upper`` on the carrier word in use; the old follower rule,
``fade_onset`` at 34.

Chip bench
----------

The bench patches ``eco/04-bench-fade-skew.patch`` and
``smr6f/11-bench-engine-mends.patch`` (see the verification page) were run
on the grade's sources with and without the RTL patch, through ``signoff
run --only design,bench`` on copies of the configuration.

.. list-table::
   :header-rows: 1

   * - check
     - without ``smr6f/02-engine-mends.patch``
     - with it
   * - fade, source dumps 129 to 134 cycles after a held dump
     - 33, 28, 31, 30, 32, 29 cycles: FAIL
     - 18 each: PASS
   * - fade, the step in which every band fades
     - 34 cycles (read, not checked)
     - 18
   * - index, 16 band-channels at 450 samples a dump
     - four band-channels keep only their first record: FAIL
     - PASS
   * - service, 9 band-channels at the 64-sample floor, 8.51 ns
     - two band-channels miss the model in windows 1 and 2: FAIL
     - PASS
   * - service, a first record of zero intensity
     - S4 0x0000 against 0x1184: FAIL
     - PASS
   * - ``bench_fade_switch_cycles``, ``bench_dump_service_cycles``
     - ..
     - 18, 302 (334 on release 1.4)

The twelve runs took about 25 s of processor time against 20 s before the
patches, and up to 44 s of wall time on the loaded machine, above the
sign-off's guidance of 40 s.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run smr6f-trial-3)
     - this run
   * - cells of the first synthesis
     - 73,065
     - 80,838 (76,634 without buffers)
   * - flip-flops
     - 16,325
     - 17,230
   * - starting utilization
     - 54.9% with spares
     - 57.8%
   * - scan chains
     - 4,081 to 4,082
     - 4,307 to 4,308, 374 lock-up latches
   * - spare gates
     - 738
     - 810 in 45 clusters, 8 flip-flops
   * - flow setup at slow, hold at fast, after the ECO stage
     - +0.776, +0.099 ns
     - +0.879, +0.101 ns before the last hold rule; +0.650, +0.073 ns on
       the final RTL (run signoff-release-7)
   * - router and antenna violations
     - 0, 0
     - 0, 0

The mends add 905 flip-flops (the loop engine's ages, intervals and flags,
and the index engine's writer) and about 7,800 cells. The outline is the
one the limits hold, so the starting utilization leaves the floorplan check's
53% plus or minus 2 points; the check fails on it and the miss stands in
``signoff/pending``.

Two flow changes followed from the trials:

* The core's fill reached 34.1% and 34.3% of global density on Metal2 and
  Metal3 (the kit's minimum is 35%), because the wiring left less room.
  More box shapes of 1 to 5 um (``flow/smr6f/core.tcl``) gave 36.1% and
  36.9% on the same core, and 35.8% and 36.9% on the final one.
* The chip's first trial sign-off saw the four ``scan_out`` pins of the core
  unclocked in every mode (``crossings`` and ``constrained`` failed on
  them). Repair had moved the enables of the ``scan_out`` gates off the
  stitching's buffer onto the ``test_mode`` port buffer, and the views SDC,
  which freed ``test_mode`` behind that buffer by name, held them at 0. The
  views SDC now frees ``test_mode`` at the gates' enable pins by name.
