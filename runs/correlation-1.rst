Correlation run correlation-1: the flow's parasitics against the sign-off's
===========================================================================

On release 1.2's routed ``smr6_core`` the flow's own extraction read func
setup +0.838 ns at the slow corner, and the sign-off read +0.263 ns on the
same layout. The fast grade at 7.636 ns cannot close on a flow that is
0.575 ns optimistic, so this run measured where the difference comes from
and set the grade's flow to read within 50 ps of the sign-off at slow setup
and at fast hold. The layout is ``build/smr6_core/5_2_eco.odb`` (DEF digest
f9f88bb5eb57efd0 in the release list), timed in func with
``flow/sdc/smr_core.sdc`` at 8.51 ns.

``make smr6f-correlate`` (``flow/smr6f_correlate.mk``) runs it:

* ``signoff run signoff/smr6_core.toml --only slack`` on the layout's DEF,
  into ``build/correlation/smr6_core/signoff``, for the sign-off's figures
  and its SPEF files;
* ``flow/smr6f/correlate.tcl``, which extracts as the route and eco stages
  do and then times the layout at each corner alone, as the sign-off does,
  and at both corners with the shift mode's scenes in one session, as the
  stages do;
* ``scripts/parasitics_correlation.py``, which sets the figures beside the
  sign-off's, lists the worst path's nets from each extraction and fails
  when the grade's flow is more than 50 ps off.

The flow is run three times: with the released parts' settings
(``flow/smr6/core.tcl``), with the grade's capacitance scaling alone, and
with both settings of the grade below. In this run the grade's settings came
through ``CORRELATE_GRADE_SETTINGS``, from a file that sources
``flow/smr6f/core.tcl`` and adds the two lines.

.. code-block:: tcl

   set corner(cap_scale) {slow 1.12 typical 1.0 fast 0.88}
   set route(via_resistance) lef

Cause
-----

The sign-off extracts once and writes the same figures into three SPEF
files, which declare ``*C_UNIT 1.12 PF`` at slow, ``1 PF`` at typical and
``0.88 PF`` at fast. The flow reads its one SPEF at 1 pF at both corners, so
at slow every wire is 12% lighter than the sign-off's and at fast 12%
heavier.

The resistance differs as well. The platform's RC file sets each via layer
with ``set_layer_rc -via``, and that value (2 ohms a cut on Via1 to Via4)
is written into the database, where the flow's extraction reads it. The
technology LEF gives 20 ohms, and the sign-off's extraction sets the LEF's
values before it extracts. The released flow's nets therefore carry from
2.2 times (long nets) to 7.6 times (short nets) less resistance than the
sign-off's. The lighter resistance speeds the wires but lets each driver see
its whole load, so the errors partly cancel. With capacitance scaling alone,
the clock reaches both registers of the worst path 61 to 76 ps early, and
the data path comes within 6 ps of the sign-off's only because its light
vias and its heavy short nets cancel:

.. list-table:: Worst setup path at slow, ``sums_fresh`` to ``sums_words[1][40]`` (ns)
   :header-rows: 1

   * - parasitics
     - launch clock
     - capture clock
     - data arrival
     - required
     - slack
   * - capacitance scaled alone
     - 2.0920
     - 10.4545
     - 9.6170
     - 9.8979
     - +0.2809
   * - capacitance scaled, LEF via resistance
     - 2.1669
     - 10.5155
     - 9.7397
     - 9.9626
     - +0.2228
   * - sign-off
     - 2.1683
     - 10.5152
     - 9.6994
     - 9.9625
     - +0.2631

With the LEF's via resistance the clock arrives within 1.4 ps of the
sign-off's, and the data path is 42 ps slow, from the short nets' heavier
capacitance (see the end of this record).

Fix
---

``flow/smr_core/parasitics.tcl`` holds the procs. They change nothing in a
part that has neither setting.

* ``scale_estimates`` sets the platform's estimate values again for every
  scene, the mode scenes included, with each capacitance times its corner's
  factor. It follows the platform's RC file in the place, report, clock
  tree, route and eco stages.
* ``read_scaled_spef`` writes a copy of an extracted SPEF for each corner
  with the ``*C_UNIT`` line scaled, as the sign-off's files do, and reads it
  with ``read_spef -corner`` at each scene of that corner. A session of one
  corner names it, as the views stage does.
* ``extract_routed`` extracts and writes the SPEF. Under
  ``route(via_resistance) lef`` the technology LEF's via resistance stands
  in the database during extraction, and the estimate values come back
  afterwards.

In the session of both corners the script checks that the scaling reaches
the timer. Along the worst setup path, every net of 1 fF or more must have a
wire capacitance at slow and at fast, in func and in shift, that differs by
1.12/0.88 = 1.2727. This held on the global-route estimates (32 nets in each
mode) and on the extraction (12 nets in each mode). With the released
settings the ratio was 1.0000, as expected.

Results
-------

.. list-table:: Worst slack in func (ns), and the difference from the sign-off (ps)
   :header-rows: 1

   * - flow settings
     - setup at slow
     - hold at fast
     - setup difference
     - hold difference
   * - released parts
     - +0.8380
     - +0.0606
     - +574.9
     - +12.3
   * - capacitance scaled alone
     - +0.2809
     - +0.0558
     - +17.8
     - +7.5
   * - capacitance scaled, LEF via resistance
     - +0.2228
     - +0.0506
     - -40.3
     - +2.3
   * - sign-off
     - +0.2631
     - +0.0482
     -
     -

Each corner alone and both corners in one session gave the same figures for
every setting. The flow's timer on the sign-off's own SPEF files reads
+0.2647 ns and +0.0482 ns, so the timers differ by 1.6 ps. With either of
the grade's settings both figures are within 50 ps. The worst setup path of
the grade's flow is the sign-off's, from ``u_index_engine.sums_fresh`` to
``u_index_engine.sums_words[1][40]``. With the released settings it is
another path, from ``u_index_sums.rdata[9]`` to
``u_index_engine.u_result.u_phase.low[26]``.

The worst path alone hides how the paths spread. The script also timed the
1,000 worst endpoints at each corner, with the flow's parasitics and then
with the sign-off's SPEF read into the same session.

.. list-table:: Flow's slack less that on the sign-off's parasitics, 1,000 worst endpoints (ps)
   :header-rows: 1

   * - flow settings
     - setup at slow, mean
     - setup at slow, range
     - hold at fast, mean
     - hold at fast, range
   * - released parts
     - +198.9
     - -17.2 to +683.6
     - +1.5
     - -34.3 to +25.9
   * - capacitance scaled alone
     - -29.0
     - -116.8 to +87.3
     - -0.8
     - -36.0 to +28.2
   * - capacitance scaled, LEF via resistance
     - -46.8
     - -106.4 to +83.0
     - +0.7
     - -2.7 to +4.5

The via resistance brings every hold endpoint within 5 ps of the
sign-off's parasitics and narrows the setup range. The grade's settings take
both lines for that reason, although capacitance scaling alone already met
50 ps on the worst path. Over the 1,000 worst endpoints the flow then reads
setup 47 ps worse than the sign-off's parasitics on average, which errs on
the safe side for closure.

Worst setup path
----------------

The capacitance is each net's total from its SPEF, in fF at the slow corner.
The resistance is the sum of the net's resistors, in ohms. The released
flow's capacitance is its SPEF at 1 pF, and the grade's is the scaled copy
that the timer reads.

.. list-table::
   :header-rows: 1

   * - net
     - released C
     - released R
     - grade C
     - grade R
     - sign-off C
     - sign-off R
   * - ``u_index_engine.sums_fresh``
     - 120.28
     - 425.71
     - 134.71
     - 803.71
     - 136.60
     - 808.18
   * - ``net2255``
     - 6.36
     - 44.08
     - 7.13
     - 296.08
     - 6.53
     - 297.17
   * - ``net12149``
     - 9.17
     - 67.47
     - 10.27
     - 463.47
     - 9.67
     - 465.50
   * - ``net2254``
     - 170.05
     - 591.19
     - 190.46
     - 1149.20
     - 191.17
     - 1153.53
   * - ``_001650_``
     - 0.55
     - 5.44
     - 0.62
     - 41.44
     - 0.59
     - 41.68
   * - ``_001652_``
     - 1.68
     - 12.33
     - 1.88
     - 84.33
     - 1.75
     - 84.67
   * - ``_001653_``
     - 1.96
     - 13.29
     - 2.19
     - 85.29
     - 1.81
     - 85.52
   * - ``_009046_``
     - 0.36
     - 4.91
     - 0.41
     - 40.91
     - 0.34
     - 41.15
   * - ``net12534``
     - 134.48
     - 491.76
     - 150.62
     - 941.76
     - 149.47
     - 945.26
   * - ``_009047_``
     - 10.19
     - 58.36
     - 11.42
     - 310.36
     - 10.49
     - 311.50
   * - ``_009061_``
     - 11.99
     - 56.87
     - 13.42
     - 200.87
     - 12.61
     - 202.30
   * - ``_009126_``
     - 15.75
     - 83.11
     - 17.64
     - 389.11
     - 16.82
     - 390.39
   * - ``net8572``
     - 124.82
     - 405.98
     - 139.80
     - 657.98
     - 140.32
     - 659.99
   * - ``net13639``
     - 154.29
     - 532.78
     - 172.81
     - 1036.78
     - 172.60
     - 1041.81
   * - ``_054018_``
     - 0.68
     - 9.52
     - 0.77
     - 81.52
     - 0.60
     - 81.75

Over every net of the layout, the sign-off's slow extraction compares with
the grade's as follows (capacitance summed over the nets of each size,
resistance as the median of the nets' ratios):

.. list-table::
   :header-rows: 1

   * - grade's C (fF)
     - nets
     - C, sign-off over grade
     - R, sign-off over grade
     - R, sign-off over released
   * - 0.5 to 2
     - 20,209
     - 0.870
     - 1.004
     - 7.629
   * - 2 to 5
     - 23,053
     - 0.930
     - 1.004
     - 6.416
   * - 5 to 10
     - 14,513
     - 0.953
     - 1.004
     - 5.131
   * - 10 to 20
     - 16,432
     - 0.965
     - 1.005
     - 4.947
   * - 20 to 50
     - 10,220
     - 0.992
     - 1.004
     - 3.626
   * - 50 to 100
     - 2,701
     - 1.010
     - 1.004
     - 2.666
   * - 100 and over
     - 1,346
     - 1.014
     - 1.004
     - 2.158

Checks seen failing
-------------------

``make smr6f-correlate-bad`` reads the extraction unscaled at every scene
while the settings ask for scaling. The check failed on all 18 nets of the
path in both modes, as it must:

.. code-block:: text

   correlate: FAIL extraction func u_index_sums.rdata[9] wire capacitance slow/fast 1.0000, expected 1.2727
   correlate: FAIL 36 nets off the ratio

The comparison failed when the released flow's facts were given as the
grade's (``+0.8380 ns against +0.2631 ns, over 50 ps``). The grade's run
stops with a FAIL line on settings without ``corner(cap_scale)``, as it did
on ``flow/smr6f/core.tcl`` before the two lines were in it.

The eco stage was run on 1.2's ``5_route.odb`` in a build folder of its own,
from a copy of the stage scripts with the procs' lines in. With the
released settings it wrote a DEF and SPEF equal byte for byte to 1.2's.
With the six-channel part's settings and the two lines above, it found 3
slew, load and fanout misses on the route stage's extraction scaled to
1.12, placed or moved 89 cells, routed 175 nets again and ended with no
miss, at slow setup +0.191 ns and fast hold +0.048 ns on its own
extraction.

What remains
------------

* The flow's extraction reads 5 to 15% more capacitance than the sign-off's
  on nets under 10 fF, and 1.0 to 1.4% less on nets over 50 fF. Extracting
  with the sign-off's coupling threshold and resistance limit (0.1 fF and
  50 ohms, from its extraction log), a coupling reach of 10 tracks and a
  context depth of 5 gave the same capacitance. Paths of many short nets
  therefore read up to 106 ps worse in the flow (the engines' ``count``
  registers, ``u_index_engine.phase_word``). Some paths of long wires read
  up to 83 ps better (``u_loop_engine.u_multiplier.held_a[8]``,
  ``g_band[1].u_engine.setup_rdata[12]``), and their cause was not traced
  net by net.
* The 50 ps holds on this one layout at 8.51 ns. The grade's own layout was
  not correlated, and its first sign-off run must confirm it.
* The route stage's repair margins (``route(slew_margin_pct)`` 20 and
  ``route(cap_margin_pct)`` 25) were set to cover the sign-off's 12%
  heavier slow extraction. With the scaling in, that 12% counts twice. The
  margins belong to the grade's repair settings and were not changed here.
* The estimates still take the platform's 2 ohms a via. Only their scaling
  was checked, not how well they foretell the extraction.
* The typical corner, the bist, shift and capture modes, and the chip's own
  extraction in its views stage were not compared. The hand-off SPEF is
  still the one file at 1 pF.
