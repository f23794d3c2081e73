Run fade-skew-1: the fade switch of releases 1.1 to 1.3 with skewed source dumps
=================================================================================

Until now the fade run of every release read ``FADE_SWITCH`` once, after L5
faded under L1, where it reads 18 cycles. Two cases that the run did not
measure go beyond the specification's 27: a source dump that rises 129 to
134 cycles after a held dump of its channel index, and the run's own step in
which every band loses its signal. ``eco/04-bench-fade-skew.patch`` (commit
19759a6) adds the first case to the fade run of every part from release 1.1
and makes the run's figure the largest value ``FADE_SWITCH`` held in it. It
adds no check, so the released parts' benches still pass, and their
sign-off goal of 27 cycles judges the figure.

The run was ``signoff run --only design,bench`` on the chip configurations
of releases 1.1, 1.2 and 1.3, on their sources as ``make eco1-sources
smr6-sources smr6-eco1-sources`` build them, each at 8.51 ns.

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - ``bench_fade_switch_cycles``
   * - ``smr_chip_eco1`` (release 1.1)
     - PASS, 12 runs
     - 34
   * - ``smr6_chip`` (release 1.2)
     - PASS, 12 runs
     - 34
   * - ``smr6_chip_eco1`` (release 1.3)
     - PASS, 12 runs
     - 34

.. code-block:: text

   fade: FADE_SWITCH 0x00002222 at the end of the earlier steps
   fade: slot 0, clk_core 8.524 ns, source dump 129.0 cycles after the held one, FADE_SWITCH 0x00002121
   fade: slot 1, clk_core 8.206 ns, source dump 134.0 cycles after the held one, FADE_SWITCH 0x0000211c

The skewed dumps read 162 less the skew: 33, 28, 31, 30, 32 and 29 cycles at
129, 134, 131, 132, 130 and 133 cycles (release 1.1's bench has signals for
three channel indices and reaches 129, 134 and 131). The 34 cycles come from
the step in which every band fades: L5, the source, is served 16 cycles after
L1, which fades at its own block end and is then aided by L5. Both are design
faults of the frozen RTL, which releases 1.0 to 1.4 carry (see the release
list). The rows ``*:goals:bench_fade_switch_cycles`` of the three
configurations stand in ``signoff/pending`` with this figure; the released
layouts stay as released. The fast grade of release 1.5 reads 18 in both
cases (run engine-mends-1).
