Release run 2: make signoff RELEASE=1 for release 1.1
=====================================================

This is the release run of Jamnagar-SMR 1.1: ``make signoff THREADS=8
RELEASE=1 SIGNOFF="signoff run -j 14"`` in a fresh clone of commit ddc5b22,
with an empty build folder. It rebuilds release 1.0 to GDS, makes the release
1.1 change on it, runs the sign-off command on all four configurations with
``--release`` (the release bars, under which nothing may be open), and runs
the own checks on the changed layouts. The layouts take eight threads and the
sign-off command fourteen, which it uses for its own sessions. It started at
04:57 and took 2 h 15 min (largest resident set 11.7 GB). A CI run shared
the machine for its first 11 minutes.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - minutes
   * - ``synth``
     - pass
     - 0.1
   * - ``core-gds``
     - pass, release 1.0's core from floorplan to GDS with fill
     - 6.3
   * - ``core-views``
     - pass
     - 0.2
   * - ``chip``
     - pass, release 1.0's chip to GDS with seal ring and fill
     - 10.1
   * - ``eco1-core``
     - pass, the change on the routed core, its GDS and views
     - 7.8
   * - ``eco1-chip``
     - pass, the chip taken again around the changed core
     - 9.1
   * - ``signoff-core``
     - ``smr_core`` SIGNOFF FAIL under the release bars, on ``sdc`` alone
     - 17.2
   * - ``signoff-chip``
     - ``smr_chip`` SIGNOFF FAIL under the release bars, on ``sdc``,
       ``levels`` and the MISO pad
     - 35.6
   * - ``signoff-core-eco1``
     - ``smr_core-eco1`` SIGNOFF PASS under the release bars, 31 checks
     - 19.1
   * - ``signoff-chip-eco1``
     - ``smr_chip-eco1`` SIGNOFF FAIL under the release bars, on the MISO
       pad alone, 31 checks passing
     - 28.3
   * - ``own-checks-eco1``
     - pass, every own check on the changed layouts
     - 0.9

Release 1.0 rebuilt
-------------------

Every DEF came out with the digest that the release list gives, the same as
in run eco1-1. The chip's routed DEF has the digest that the pad list named
when release 1.0 was judged (run signoff-release-1), so it is that layout.
The core's DEFs of that run were not kept, so the core is compared through its
picture, which equals the committed one, and through its sign-off figures,
which the record check holds within 2% of ``runs/signoff.csv`` and which
passed.

Under the current limits both configurations of release 1.0 fail on the
``capture`` mode that they lack, which the pending rows name. Under the
release bars an open item fails, so they fail here::

    FAIL  sdc          30 of 31 items passed
          fail unmatched: 1 tighter limits bind nothing: [[timing.clock]] capture matches no mode
    SIGNOFF FAIL smr_core (not signed off): 29 passed; failed: sdc
    SIGNOFF FAIL smr_chip (not signed off): 28 passed; failed: electrical, sdc, levels

The chip's ``electrical`` is the MISO pad's 10.25 pF, and its ``levels``
follows from the core's verdict.

Release 1.1
-----------

The change's DEF came out equal to run eco1-1's, which its edit and route
stages made with four threads.

.. code-block:: text

   SIGNOFF PASS smr_core-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL smr_chip-eco1 (not signed off): 31 passed; failed: electrical; not applicable: rebuilt, faults

The chip's one failure is the MISO pad's pending row, which the release bars
count as a failure::

    FAIL  electrical   25 of 37 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)

Every other check passed at both levels, ``frozen``, ``goals`` and
``record`` among them. The own checks all passed on the changed layouts,
``capture`` in the flat timing and the test-mode check included::

    flat-timing: PASS
    test-mode-check: PASS at both levels
    own-checks: PASS

A bare ``make`` in the same clone afterwards rebuilt nothing and wrote the 19
hand-off files of release 1.1 and their manifest. Its commit reads
``ddc5b22-dirty``, because the chip's picture in the clone was drawn again
from the changed chip.

The commits after ddc5b22 change records, documents, the report generator
and its defaults, and add a picture rule to the change's make rules. None of
them changes a layout, a constraint, a configuration or a check that ``make
signoff`` runs.

What was not run
----------------

The kit's extra DRC rules were not run at the core, and the core's density
rules at neither level. No capture cycle and no spare cell is simulated.
