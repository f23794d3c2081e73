Release run signoff-release-9: releases 1.6, 1.7 and 1.8 with the enable mend
===========================================================================

Releases 1.6, 1.7 and 1.8 were laid out again with the enable mend
(``mends/02-enable-records.patch``, run enable-records-1). Their layouts were
built by ``make smr-mend-core smr-mend-chip``, ``make smr6-mend-core
smr6-mend-chip`` and ``make smr6f-core smr6f-chip`` at ``THREADS=4`` in the
working build folder, on the RTL and flow of commit 234dc8f; the fast grade's
core views were rebuilt on 4e5679f. This is not a release run from an empty
build folder in a clean clone. Each configuration's figures were recorded in
a run of its own (``--record --only``), and each level was then judged by
``make signoff-...-core`` or ``-chip`` with ``RELEASE=1``.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - minutes
     - result
   * - three cores' layout figures, ``--record --only placement,size,exceptions,constrained,slack,power,routing``, and bench figures, ``--only lock,design,bench``
     - 234dc8f and b166d11
     - 17 and 6, side by side
     - recorded; bench figures unchanged
   * - ``signoff-smr-mend-core``
     - adbc7d5
     - 65
     - SIGNOFF PASS, 30 checks
   * - ``signoff-smr6-mend-core``, first
     - adbc7d5
     - 35, stopped
     - every check it reached passed; the kernel ended it for memory
   * - ``signoff-smr6f-core``, first
     - adbc7d5
     - 93, then stopped
     - ``rtl`` failed (see below) and ``clocks`` failed on one register
   * - chips' figures but power, ``--record --only lock,design,bench,placement,size,exceptions,constrained,slack,routing``
     - adbc7d5, 4e5679f
     - 10 each
     - recorded; the fast grade's first try failed ``constrained`` on its
       four ``scan_out`` ports, which the rebuilt core views mended
   * - ``signoff-smr6-mend-core``, second
     - 4e5679f
     - 95
     - SIGNOFF PASS, 30 checks
   * - chip power, ``--record --only power``
     - 4e5679f, 0337d1d
     - 7 and 1
     - 63.2 and 73.6 mW
   * - ``signoff-smr-mend-chip``, ``signoff-smr6-mend-chip``
     - a19a19a, 0337d1d
     - 38, 38
     - SIGNOFF FAIL on ``electrical`` alone (the MISO pad's pending row),
       30 checks passing
   * - ``own-checks-smr-mend``
     - a19a19a
     - 1.9
     - every check passed but ``utilization-check``: starting utilization
       55.1% against 53% within 2 points
   * - ``own-checks-smr6-mend``
     - abde765
     - 2.5
     - passed
   * - ``signoff-smr6f-core``, second
     - 0337d1d
     - 60, then stopped
     - ``clocks`` failed again on the same register; the fast grade's core
       was laid out again from its ECO (run enable-records-1)
   * - ``signoff-smr6f-core``, third
     - abde765
     - ..
     - under way at this commit
   * - ``make ci`` in a clean clone with an empty ``HOME``
     - 0337d1d
     - 43, beside the sign-off runs
     - 40 steps passed, 0 failed


Three core sign-offs side by side again took the machine's 47 GB, and the
kernel stopped the six-channel core's first run, which had been started with
the highest OOM score of the three for that case.

The fast grade's first release run failed two checks. ``rtl`` found 112 of
16,801 registers' next states different, all ``u_index_sums.macro_din``,
and every difference came through the 154 bits of
``u_index_engine.sums_words``: the check's second, optimised reading of the
RTL named them ``sums_words[0]`` to ``[153]`` while the netlist keeps
``sums_words[word][bit]``, so no pair was found. ``equiv``, which compares
the netlist with the synthesized RTL register by register, passed, and the
four- and six-channel cores passed ``rtl`` with the same engine. The
registers are now listed under ``[[retimed]]`` in the fast grade's
configuration. ``clocks`` failed on 235 ps of clock slew at typical at
``u_host_writer.queue_second[2][29]``, against 150 ps:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 235.47 ps (at most 150), u_host_writer.queue_second[2][29]$_DFFE_PP_/CLK; 1 of 17203 pins over

The ECO had split that leaf's two far sinks, which lie on both sides of
``u_index_sums``, behind one buffer, and legalization moved it 57 um to the
south side; the north sink's clock route ran 934 um round the macro. The
ECO now gives far sinks more than 50 um apart a buffer each on the fast
grade (run enable-records-1). The four-channel chip's own utilization check
failed by 0.1 point, which is left as a miss: the outline and pad ring are
1.0's, and the enable mend added about 440 cells.

.. code-block:: text

   SIGNOFF PASS smr_core-mend: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS smr6_core-mend: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  electrical   25 of 37 items passed (each chip, the MISO pad)
   SIGNOFF FAIL smr_chip-mend (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL smr6_chip-mend (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults
   utilization-check: FAIL starting utilization 55.1% is outside 51% to 55%
   own-checks: PASS (six-channel part)
   layout-digests: PASS 5 DEFs equal to the release list (each part)


Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
     - release 1.8
   * - setup at slow, func and bist; hold at fast
     - +0.908 ns; +0.104 ns (first layout +0.741, +0.100)
     - +1.469 ns; +0.099 ns (first layout +0.707, +0.095)
     - pending
   * - setup in shift and capture at slow
     - +1.186 ns
     - +0.336 ns (the MISO output's budget)
     - pending
   * - cells, flip-flops
     - 67,423, 13,506
     - 77,679, 16,906
     - 78,191, 16,906
   * - starting utilization with spares
     - 55.1% (missed)
     - 54.9%
     - pending
   * - power on the workload, core and chip
     - 63.1 mW (clock 19.7 mW), 63.2 mW (60.9 and 61.0 before)
     - 73.5 mW (clock 20.7 mW), 73.6 mW (73.1 and 73.2 before)
     - pending
   * - static IR drop, core and top
     - 0.046%, 0.339%
     - 0.047%, 0.337%
     - pending
   * - coverage, lines and branches (chip)
     - 99.16%, 97.70%
     - 99.26%, 97.91%
     - pending
   * - core mutants, all and control
     - 28 of 30, 18 of 20 (survivors 0, 19, 91, 94)
     - 28 of 30, 17 of 20 (survivors 0, 19, 91, 92, 95)
     - pending
   * - chip mutants, all and control
     - 28 of 30, 17 of 20 (survivors 0, 3, 99, 101, 108)
     - 29 of 30, 17 of 20 (survivors 0, 99, 101, 108)
     - pending
   * - flat timing, func at slow and fast
     - +0.907 ns setup, +0.104 ns hold; every mode met
     - +0.837 ns setup, +0.099 ns hold; every mode met
     - pending

Core survivor 91 is new: the writer's load condition stuck at 1 in the
logic of ``write_slot`` alone, so the register follows ``detrend_slot``
while the writer is idle. ``write_slot`` is read only outside the idle
state, and both designs load it in the cycle the writer leaves idle, so the
mutant is taken as equivalent by that reasoning, without a proof. The other
survivors are those of the first layouts, renumbered where the draw moved.

