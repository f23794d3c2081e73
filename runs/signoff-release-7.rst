Release run signoff-release-7: release 1.5
==========================================

Release 1.5 is the fast grade with the engine mends (run engine-mends-1). In
a clean clone of commit 19759a6, with an empty build folder and an empty
``HOME``, ``make signoff PART=smr6f RELEASE=1 THREADS=8`` built the grade's
sources and both syntheses and laid out ``smr6f_core`` and ``smr6f_chip`` to
GDS. It had been given the sign-off's ``--record``, which the command
refuses in a release run, so both sign-off steps stopped at once, and the
own checks and digests failed without them. The figures were then recorded
in runs of their own on these layouts, and the remaining steps of ``make
signoff PART=smr6f RELEASE=1`` ran in the same clone and build folder, which
nothing rebuilt: the core's sign-off on e4d89fd, and after the chip's
figures were recorded on the core's result, the chip's sign-off, the own
checks and the digests on fa2b5cc. No layout input changed between these
commits.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - minutes
     - result
   * - ``smr6f-synth``, ``smr6f-core``, ``smr6f-chip``
     - 19759a6
     - 24.0
     - passed: 81,087 cells and 17,230 flip-flops; ECO stage setup
       +0.650 ns at slow and hold +0.073 ns at fast on the scaled
       extraction
   * - core figures, ``--record --only bench,placement,size,exceptions,constrained,slack,power,routing``
     - 19759a6
     - 10
     - 20 figures written
   * - ``signoff-smr6f-core``
     - e4d89fd
     - 47.9
     - SIGNOFF PASS, 29 checks
   * - chip figures, ``--record`` with the same checks
     - e4d89fd
     - 4
     - 20 figures written; the chip's power of 83.2 mW counts the core's
   * - ``signoff-smr6f-chip``
     - fa2b5cc
     - 40.2
     - SIGNOFF FAIL on ``electrical`` alone (the MISO pad's pending row,
       which the release bars do not allow), 29 checks passing
   * - ``own-checks-smr6f``
     - fa2b5cc
     - 3.4
     - open: every check passes but ``utilization-check`` (58.0%), whose
       pending row keeps it open
   * - ``layout-digests-smr6f``
     - fa2b5cc
     - 0.0
     - passed: 5 DEFs equal to the release list

A first recording of the chip's figures, made while the core's sign-off had
run only its recorded checks, counted the pads alone (0.16 mW) and was not
kept.

.. code-block:: text

   SIGNOFF PASS smr6f_core: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  electrical   25 of 37 items passed, 31 s
   SIGNOFF FAIL smr6f_chip (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults
   own-checks: OPEN utilization-check
   layout-digests: PASS 5 DEFs equal to the release list

Core figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (signoff-release-6)
     - release 1.5
   * - setup at slow, func and bist
     - +0.844 ns
     - +0.733 ns, ``u_regs.ctrl[0]`` to ``u_host_writer.queue_first[1][25]``
   * - hold at fast
     - +0.099 ns
     - +0.071 ns, ``u_host_buffer1.rdata[9]`` to its scan neighbour
   * - setup in shift and capture at slow
     - ..
     - +9.780 and +7.141 ns
   * - cells, flip-flops
     - 73,058, 16,325
     - 81,087, 17,230
   * - power on the workload
     - 75.0 mW
     - 83.0 mW (clock 24.2 mW)
   * - static IR drop, VDD and VSS
     - 0.077%
     - 0.051% and 0.045%
   * - coverage, lines and branches
     - 99.4%, 98.1%
     - 99.32% (2,054 of 2,068), 97.91% (890 of 909)
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - the twelve bench runs
     - 24.9 s
     - 34.7 s, beside a CI run
   * - ``bench_dump_service_cycles``, ``bench_fade_switch_cycles``
     - 334, 18
     - 302, 18

The core's mutant draw left survivors 19 (``u_history_l2.request`` stuck at
1, a survivor of every six-channel release), 95 (bit 23 of the ``pps``
silence counter, as mutant 92 of release 1.4) and 93, new: the age of a dump
restarted at 0 rather than 1 at its rise. That shifts every interval and due
window alike and lowers ``FADE_SWITCH`` by one cycle where a source waited,
which the chip bench, holding the register only to the 27-cycle limit, does
not see. A copy of the grade's sources with this mutant fails ``make
unit-engines-smr6f`` in the cases ``contention`` and ``source_jitter``, where
the fade switch is checked to the cycle.

Chip and own checks
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (signoff-release-6)
     - release 1.5
   * - flat timing, func setup and hold at slow and fast
     - +0.452 ns setup at slow
     - +0.171 ns setup at slow (``scan_lockup_3_119`` to a set-up register,
       a latch opening on the falling edge), hold +0.071 ns at fast; every
       mode met
   * - flat timing, shift and capture setup at slow
     - ..
     - +9.778 and +7.451 ns
   * - static IR drop of the top, VDD and VSS
     - 0.344%
     - 0.381% and 0.292%
   * - chip coverage, mutants
     - 99.4%, 98.1%; 29 of 30, 19 of 20
     - 99.32%, 97.91%; 29 of 30, 19 of 20 (survivors 0 and 99, as before)
   * - chip bench, twelve runs
     - 24.2 s
     - 46.4 s, beside the sign-off's other checks, over the 40 s guidance
   * - scan shift pad to pad, four chains
     - passed
     - passed, 4,307 to 4,308 flip-flops
   * - own checks
     - passed
     - passed but ``utilization-check`` (58.0%, open on its pending row)

The flat timing's worst func path at slow lies 0.56 ns under the core's own
+0.733 ns, as 1.4's did, and was not traced. ``make handoff PART=smr6f``
wrote 19 files and a manifest at fa2b5cc. ``make reports-smr6f`` wrote the
timing and IR pages of the grade from this run.
