Release run signoff-release-5: release 1.3 from an empty build folder
=====================================================================

``make signoff PART=smr6-eco1 RELEASE=1 THREADS=8`` ran in a clean clone of
commit 04f020d with an empty build folder and an empty ``HOME``. It rebuilt
release 1.2's six-channel part, made the metal-only change of release 1.3 on
its routed core, took 1.2's routed chip around the changed core, signed off
both 1.3 configurations under the release bars, ran every own check on the
changed layouts and held 1.2's DEFs to the release list. ``make handoff
PART=smr6-eco1 THREADS=8`` then wrote 19 files and one manifest at 04f020d.
The run took 123 min.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - ``smr6-synth``, ``smr6-core``, ``smr6-chip`` (release 1.2)
     - 0.2, 11.2, 13.9
     - passed
   * - ``smr6-eco1-synth``, ``smr6-eco1-diff``
     - 0.2, 0.3
     - passed: 2 registers added, 5 next states changed
   * - ``smr6-eco1-core``
     - 8.1
     - passed: 28 spare gates and 2 spare flip-flops, 57 nets, nine masks
   * - ``smr6-eco1-core-timing``
     - 4.1
     - passed: func setup +0.265 ns, hold +0.048 ns on sign-off's parasitics
   * - ``smr6-eco1-chip``
     - 13.0
     - passed: abstract keeps 1.2's outline and pins
   * - ``signoff-smr6-core-eco1``
     - 34.7
     - SIGNOFF PASS, 31 checks
   * - ``signoff-smr6-chip-eco1``
     - 35.8
     - SIGNOFF FAIL on ``electrical`` alone (the MISO pad's pending row,
       which the release bars do not allow), 31 checks passing
   * - ``own-checks-smr6-eco1``
     - 1.8
     - passed
   * - ``layout-digests-smr6``
     - 0.0
     - passed: 5 DEFs of release 1.2 equal to the release list

The changed core's DEF came out equal to that of run eco13-1 (SHA-256
6875b97cf6a98d79, now in the release list), and the chip's routed DEF is
1.2's.

.. code-block:: text

   SIGNOFF PASS smr6_core-eco1: 31 passed; not applicable: rebuilt, levels, faults
   FAIL  electrical   25 of 37 items passed, 27 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: ...]
   SIGNOFF FAIL smr6_chip-eco1 (not signed off): 31 passed; failed: electrical; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-release-4)
     - release 1.3
   * - core cells added, removed, moved, resized
     - ..
     - 0, 0, 0, 0
   * - core nets rerouted
     - ..
     - 57
   * - core setup at slow, func and shift (ns)
     - +0.263, +1.006
     - +0.263, +1.006
   * - core hold at fast (ns)
     - +0.048
     - +0.048
   * - core power on the workload, static drop
     - 68.69 mW, 0.085%
     - 68.69 mW, 0.085%
   * - core wire length
     - 6,397,650 um
     - 6,401,466 um
   * - chip cells added, removed, moved; nets rerouted
     - ..
     - 0, 0, 0; 0
   * - chip setup at slow, hold at fast (ns)
     - +5.553, +1.383
     - +5.547, +1.383
   * - chip power, static drop at the top
     - ..
     - 68.85 mW, 0.315%

The own checks shifted all four chains pad to pad on the flat routed chip
(4,145, 4,145, 4,144 and 4,144 bits, none wrong), with the chains of 1.2
and the two spare flip-flops named as spares. The flat simulation of the
routed chip passed ``mbist``, ``index``, ``registers`` and ``drops``, the
four-state reset check read ``ID`` as 534d5262, and the flat timing met all
four modes at slow and fast. Keep-out, signal layers, pad list, test-mode
check, skew and utilization passed.

In the working checkout of 8ec17aa, ``make layout-digests`` found all 12
DEFs of the release list equal, those of releases 1.0 and 1.1 included. The
release 1.1 change stage ran again there (its edit signature had changed on
the working build) and gave its DEF digest d882e2c9f59972c1 once more.

Not run in this release run: the sign-off of release 1.2's configurations
(judged by run signoff-release-4, whose layouts these rebuilt to their
digests), the four-channel part, and the kit's extra DRC rules on the
changed core.
