Release run signoff-release-9: releases 1.6, 1.7 and 1.8 with the enable mend
===========================================================================

Releases 1.6, 1.7 and 1.8 were laid out again with the enable mend
(``mends/02-enable-records.patch``, run enable-records-1). Their layouts were
built by ``make smr-mend-core smr-mend-chip``, ``make smr6-mend-core
smr6-mend-chip`` and ``make smr6f-core smr6f-chip`` at ``THREADS=4`` in the
working build folder, on the RTL and flow of commit 234dc8f; the fast grade's
core views were rebuilt on 4e5679f. The machine was restarted during the fast
grade's third core run, and its build folder was lost; the fast grade was
laid out again by the same commands in a new build folder on 3ba697b, to the
same five DEF digests. This is not a release run from an empty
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
     - 62, then stopped
     - every check it reached passed; the machine was restarted during
       ``rtl``
   * - the fast grade's layout again, ``make smr6f-core smr6f-chip``, in a
       new build folder
     - 3ba697b
     - 25
     - the five DEFs equal the release list's digests
   * - ``signoff-smr6f-core``, fourth
     - 3ba697b
     - 60
     - SIGNOFF FAIL on ``rtl`` alone, 29 checks passing: the check's random
       runs moved nothing behind ``[[retimed]]`` (see below)
   * - ``signoff run --only rtl -v`` without the ``[[retimed]]`` listing
     - 3ba697b
     - 8
     - ``rtl`` fails on 82 registers, all through 41 unpaired bits of
       ``sums_words``
   * - chip power, ``--record --only power``
     - 3ba697b
     - 1.5
     - 80.9 mW, with the core's 80.8 mW
   * - ``signoff-smr6f-core``, fifth, with the pending row
     - a1769d5
     - 59
     - SIGNOFF FAIL on ``rtl`` alone, 29 checks passing; the item is open on
       its ``tool:`` row, which the release bars do not allow
   * - ``signoff-smr6f-chip``
     - 7064707
     - 40
     - SIGNOFF FAIL on ``electrical`` (the MISO pad's row) and ``levels``
       (the core's run says FAIL), 29 checks passing
   * - ``own-checks-smr6f``
     - 7064707
     - 3.5
     - failed on ``utilization-check`` (55.1%) and ``flat-timing`` (func and
       bist setup at slow, -0.733 ns); the other checks passed
   * - ``make ci`` in a clean clone with an empty ``HOME``
     - 3ba697b
     - 40, beside the sign-off run
     - 40 steps passed, 0 failed
   * - ``make ci`` in a clean clone with an empty ``HOME``
     - 6a36a41
     - 44
     - 40 steps passed, 0 failed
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
RTL named them apart from the netlist's ``sums_words[word][bit]``, so no
pair was found (a run of ``rtl`` alone, below, narrowed this to 41 bits of
word 2). ``equiv``, which compares
the netlist with the synthesized RTL register by register, passed, and the
four- and six-channel cores passed ``rtl`` with the same engine. The
registers were then listed under ``[[retimed]]`` in the fast grade's
configuration, which the fourth run showed not to serve (next sections). ``clocks`` failed on 235 ps of clock slew at typical at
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
   SIGNOFF FAIL smr6f_core (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL smr6f_chip (not signed off): 29 passed; failed: electrical, levels; not applicable: frozen, rebuilt, faults
   utilization-check: FAIL starting utilization 55.1% is outside 51% to 55%
   flat-timing: FAIL in func/slow bist/slow
   flat-sim: PASS mbist, index, registers, drops on the flat routed chip
   layout-digests: PASS 5 DEFs equal to the release list (fast grade)


The fast grade's rtl check
-------------------------

The fourth core run, on the rebuilt layout, passed every check but ``rtl``.
With ``u_index_engine.sums_words*`` under ``[[retimed]]``, what those
registers feed rests on the check's random runs, and these never wrote the
sums or loop-state SRAM from their start states:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 3553 s
           error run: nothing behind [[retimed]] changed in the random cycles (u_index_sums.macro_din[10], u_index_sums.macro_din[11], u_index_sums.macro_din[12] and 79 more); check the design's clocks and each reset's level

A run of ``rtl`` alone with ``-v`` and without the listing, from a scratch
copy of the configuration that was not committed, gave the cause. The check
reads the RTL a second time, optimised, for the points that its first
reading leaves undecided (on this layout the index engine's
``ratio_square``, ``phi_square`` and ``trend_next``, the loop engine's
multiplier and others, 312 registers in all), and that reading names bits 3 to 43 of
word 2 of ``sums_words`` by bit alone. The netlist keeps the RTL's names, as
for the words and bits that pair:

.. code-block:: text

   fail registers: 82 of 16914 registers' next states differ from the RTL: u_index_sums.macro_din[10], ...
   note: 41 registers of the RTL have no partner: u_index_engine.sums_words[3], u_index_engine.sums_words[4], ...
   note: 41 registers of the final netlist have no partner: u_index_engine.sums_words[2][10], u_index_engine.sums_words[2][11], ...
   note: every difference comes through those registers

The 82 registers are ``macro_din`` bits 3 to 43 of ``u_index_sums`` and of
``u_loop_state``, which take ``sums_words`` words in sums writes and moves.
The four- and six-channel cores, with the same index engine RTL, passed
``rtl`` in this run. ``equiv``, which proves the final netlist equal to the
synthesized one register by register, and ``gatesim``, the bench on the
final netlist, passed. The listing was removed and the item stands in
``signoff/pending`` with a ``tool:`` reason; the own flat simulation's
``index`` run, which checks S4 and sigma-phi of every window, enable pulses
in result passes and moved sums included, against the model on the routed
netlists, stands in and passed. It is one seed of a simulation, not a proof.

The fast grade's flat timing
----------------------------

The own flat timing misses func and bist setup at slow on one endpoint:

.. code-block:: text

   flat-timing: setup clk_core: u_core/scan_lockup_2_0 to u_core/g_band[2].u_engine.g_channel[1].u_channel.carrier_phase[22]$_DFF_PP0_, slack -0.733 ns

The lock-up latch opens on the clock's fall, so the path has half a period.
At the chip the clock's fall leaves the input pad 2.2 ns later than its rise
(2.377 against 0.171 ns, with the board driver that the constraints give
every input), which the core alone does not see. The latch and the
flip-flop are 217 um apart in one column, but the router took the net round
a detour of about 800 um, and the ECO's first round then buffered it three
times, so the data path from the latch is 1.39 ns. The path carries only
scan shift, and ``scan_en`` at 0 deselects the scan input in func and bist,
but the flat check times it there. It was not declared false, and no layout
change was tried in this run.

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
     - +0.839 ns; +0.094 ns
   * - setup in shift and capture at slow
     - +1.186 ns
     - +0.336 ns (the MISO output's budget)
     - +0.855 ns
   * - cells, flip-flops
     - 67,423, 13,506
     - 77,679, 16,906
     - 78,191, 16,906
   * - starting utilization with spares
     - 55.1% (missed)
     - 54.9%
     - 55.1% (missed)
   * - power on the workload, core and chip
     - 63.1 mW (clock 19.7 mW), 63.2 mW (60.9 and 61.0 before)
     - 73.5 mW (clock 20.7 mW), 73.6 mW (73.1 and 73.2 before)
     - 80.8 mW (clock 24.0 mW), 80.9 mW (80.3 and 80.5 before)
   * - static IR drop, core and top
     - 0.046%, 0.339%
     - 0.047%, 0.337%
     - 0.062%, 0.371%
   * - coverage, lines and branches (chip)
     - 99.16%, 97.70%
     - 99.26%, 97.91%
     - 99.26%, 97.91%
   * - core mutants, all and control
     - 28 of 30, 18 of 20 (survivors 0, 19, 91, 94)
     - 28 of 30, 17 of 20 (survivors 0, 19, 91, 92, 95)
     - 28 of 30, 17 of 20 (survivors 0, 19, 91, 92, 95)
   * - chip mutants, all and control
     - 28 of 30, 17 of 20 (survivors 0, 3, 99, 101, 108)
     - 29 of 30, 17 of 20 (survivors 0, 99, 101, 108)
     - 29 of 30, 17 of 20 (survivors 0, 99, 101, 108)
   * - flat timing, func at slow and fast
     - +0.907 ns setup, +0.104 ns hold; every mode met
     - +0.837 ns setup, +0.099 ns hold; every mode met
     - -0.733 ns setup (func and bist, one scan path), +0.094 ns hold; shift, capture and the fast corner met

Core survivor 91 is new: the writer's load condition stuck at 1 in the
logic of ``write_slot`` alone, so the register follows ``detrend_slot``
while the writer is idle. ``write_slot`` is read only outside the idle
state, and both designs load it in the cycle the writer leaves idle, so the
mutant is taken as equivalent by that reasoning, without a proof. The other
survivors are those of the first layouts, renumbered where the draw moved.

