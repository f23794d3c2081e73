Release run 3: release 1.2, the six-channel part, from an empty build folder
=============================================================================

Building and judging both parts in one run would not fit a session, so the
release run took the six-channel part alone, and a second run showed that
the four-channel layouts rebuild to their digests.

Six-channel part
----------------

``make signoff PART=smr6 RELEASE=1 THREADS=8`` ran in a clean clone of
commit 729c919 with an empty build folder and an empty ``HOME``, and then
``make handoff PART=smr6``. It took 88 min.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - ``smr6-synth``
     - 0.2
     - passed
   * - ``smr6-core``
     - 10.9
     - passed
   * - ``smr6-chip``
     - 10.2
     - passed
   * - ``signoff-smr6-core``
     - 34.4
     - SIGNOFF PASS smr6_core, 30 checks, under the release bars
   * - ``signoff-smr6-chip``
     - 30.6
     - SIGNOFF FAIL smr6_chip: 29 checks passed; electrical (the MISO pad's open row) and record failed
   * - ``own-checks-smr6``
     - 1.4
     - own-checks: PASS (every check)

The chip's record check failed because the clone held no row for
``smr6_chip`` in ``runs/signoff.csv``: the first whole sign-off of the chip
with ``--record`` was still running in the working checkout when the clone
was made. That run (same layout, DEF digest 9e3e32ee0c006050) ended::

    SIGNOFF OPEN smr6_chip (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

Its figures are committed in ``runs/signoff.csv``. Under the release bars an
open row fails, so the chip of release 1.2 stands at the MISO pad's row
alone, as the chip of release 1.1 does. The record check of the release
configuration itself was not run again with that row.

The own checks ran in the same folder after the sign-off runs, whose
netlists and parasitics they read, and every check passed::

    scan-shift: chain 0: 4145 bits compared, 0 wrong, 0 of them X or Z
    scan-balance: PASS
    utilization-check: starting utilization 54.8% against 53% within 2 points: met
    flat-timing: PASS (func, bist, shift and capture at slow and fast)
    flat-sim: PASS mbist, index, registers on the flat routed chip
    test-mode-check: PASS at both levels
    reset-x-check: PASS no control output unknown after reset, ID read without X
    pad-list: PASS 56 pads on their sides and in the pad order, 6 core and 5 I/O supply pairs

.. list-table::
   :header-rows: 1

   * - figure
     - smr6_core
     - smr6_chip
   * - setup slack, func, slow
     - +0.263 ns
     - +5.553 ns
   * - hold slack, fast
     - +0.048 ns
     - +1.383 ns
   * - setup slack, shift and capture (40 ns), slow
     - +1.006 ns
     - +19.937 ns
   * - power on the workload
     - 68.7 mW
     - 68.8 mW
   * - static IR drop
     - 0.085%
     - 0.315%
   * - die area
     - 3,952,303 um2 (goal 3,990,000)
     - 7,551,504 um2 (goal 7,605,000)

Every DEF of the part in the release folder equals the one in the working
checkout: ``smr6_core`` 3_place 359a45fd71cd33ae, 4_cts 5de8f2cb34b69657,
5_route 460f2083eafb210d, 5_2_eco f9f88bb5eb57efd0, and ``smr6_chip``
4_route 9e3e32ee0c006050.

Four-channel part
-----------------

``make handoff PART=smr THREADS=8`` and then ``make layout-digests`` ran in
a clean clone of commit 1058999 with an empty build folder and an empty
``HOME`` (36 min). It rebuilt release 1.0 and the release 1.1 change and
wrote the 19 hand-off files of release 1.1::

    layout-digests: PASS 6 DEFs equal to the release list

The commits from 1058999 to 729c919 change the six-channel part's views
constraints, make rules of the part and CI, and documents; none changes
what the four-channel build reads. The configurations of 1.0 and 1.1 were not
judged again in this session; their recorded verdicts stand in the release
list.

Not run
-------

The kit's extra DRC rules on the final six-channel core alone were not
run. Its density rules ran afterwards as run density-smr6-1.
