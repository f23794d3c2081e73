Release run 4: release 1.2, the six-channel part, again from an empty build folder
==================================================================================

Release run signoff-release-3 judged the six-channel part on 729c919, but its
chip failed the record check on a csv row that landed after the clone, and
the kit's extra rules, run afterwards on its core (run extra-smr6-1), found
325 filler spacing markers in the core's own fill. Commit 98a3c05 mends that
fill for the six-channel part (the routed DEFs do not change), and this run
judged release 1.2 again.

``make signoff PART=smr6 RELEASE=1 THREADS=8`` ran in a clean clone of
commit 98a3c05 with an empty build folder and an empty ``HOME``, and then
``make handoff PART=smr6 THREADS=8`` (19 files, one manifest at 98a3c05).
The sign-off took 94 min.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - ``smr6-synth``
     - 0.2
     - passed
   * - ``smr6-core``
     - 11.1
     - passed; the finish stage dropped 270, 311, 56 and 16 fill boxes on Metal2 to Metal5 and left no fill spacing under 0.42 um
   * - ``smr6-chip``
     - 12.9
     - passed
   * - ``signoff-smr6-core``
     - 36.1
     - SIGNOFF PASS smr6_core, 30 checks, under the release bars; record 20 of 20
   * - ``signoff-smr6-chip``
     - 33.1
     - SIGNOFF FAIL smr6_chip: 30 checks passed; electrical failed on the MISO pad's open row alone (12 items, one pin in each mode and corner)
   * - ``own-checks-smr6``
     - 1.5
     - own-checks: PASS (every check)

The chip's verdict line::

    SIGNOFF FAIL smr6_chip (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

Under the release bars an open row fails, so the chip of release 1.2 stands
on the MISO pad's row alone (``u_pad_spi_miso/pad`` 10.25 pF at slow, 10.24
pF at typical and fast, against the pad's 10 pF tables; pending reason as in
``signoff/pending``), as the chip of release 1.1 does. Its record check
passed (20 of 20) with the row of ``runs/signoff.csv``. The drc check of the
chip runs the kit's main, extra and density rules, with the core as a black
box, and passed.

Own checks::

    scan-shift: chain 0: 4145 bits compared, 0 wrong, 0 of them X or Z
    scan-shift: chain 1: 4145 bits compared, 0 wrong, 0 of them X or Z
    scan-shift: chain 2: 4144 bits compared, 0 wrong, 0 of them X or Z
    scan-shift: chain 3: 4144 bits compared, 0 wrong, 0 of them X or Z
    scan-balance: PASS
    keepout-check: PASS
    utilization-check: starting utilization 54.8% against 53% within 2 points: met
    chip-layers: PASS
    skew-check: PASS
    flat-timing: PASS (func, bist, shift and capture at slow and fast)
    flat-sim: PASS mbist, index, registers on the flat routed chip
    pad-list: PASS 56 pads on their sides and in the pad order, 6 core and 5 I/O supply pairs
    test-mode-check: PASS at both levels
    reset-x-check: PASS no control output unknown after reset, ID read without X

The figures equal those of run signoff-release-3, since the routed DEFs are
the same: ``smr6_core`` setup +0.263 ns (func, slow), hold +0.048 ns (fast),
68.7 mW; ``smr6_chip`` setup +5.553 ns, hold +1.383 ns, 68.8 mW. Every DEF of
the part in the release folder equals the release list: ``smr6_core``
3_place 359a45fd71cd33ae, 4_cts 5de8f2cb34b69657, 5_route 460f2083eafb210d,
5_2_eco f9f88bb5eb57efd0, and ``smr6_chip`` 4_route 9e3e32ee0c006050.
KLayout's layout comparison found the release folder's core GDS equal to
the one that run extra-smr6-2 judged with the kit's extra and density rules.

Four-channel part
-----------------

Commit 98a3c05 leaves the four-channel fill on its released passes. The
working checkout rebuilt the four-channel core from clock tree to GDS with
it: ``make layout-digests`` then found all 11 DEFs of the release list
equal, and KLayout's layout comparison found the core GDS equal to that of
the rebuild from commit 1058999 (run signoff-release-3). The configurations
of 1.0 and 1.1 were not judged again; their recorded verdicts stand.

Noticed
-------

The flow's last slow-corner setup slack of ``smr6_core`` (+0.838 ns, eco
stage) is 0.575 ns above sign-off's (+0.263 ns). Sign-off's worst path runs
from ``u_index_engine.sums_fresh`` to ``sums_words[1][40]`` through four
nets of 125 to 171 fF of wire, each driven by a buffer or inverter of the
smallest size, with slews of 0.75 to 1.31 ns. A script read those four
nets from both extractions: their capacitance agrees within 1%
(``net2254`` 170.1 fF in the flow's SPEF, 170.7 in sign-off's), but
sign-off's slow SPEF declares ``*C_UNIT 1.12 PF`` against the flow's 1 PF,
so sign-off times every wire 12% heavier at the slow corner. The flow's
repair margins allow for that load in slew and capacitance, but its own
slack report does not. No change was made: the core passes at +0.263 ns.
