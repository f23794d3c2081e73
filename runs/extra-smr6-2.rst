Extra-rules probe extra-smr6-2: the kit's extra and density rules on the mended six-channel core
================================================================================================

Run extra-smr6-1 found 325 filler spacing markers of the kit's extra rules
in the six-channel core's own fill. Commit 98a3c05 mends the fill for the
six-channel part; this probe judged the core that it gives, with the kit's
extra rules and density rules together, once, outside the release run.

The core GDS was built in the working checkout from the routed DEF of the
release list (digest f9f88bb5eb57efd0, unchanged by the fill). KLayout's
layout comparison found it equal to the core GDS of release run
signoff-release-4 (same commit, built from an empty build folder), so the
probe judged the released core. A scratch copy of
``signoff/smr6_core.toml`` with ``extra_rules = true`` and ``density =
true`` under ``[decks]`` (not committed) ran::

    signoff run -j 4 build/probe-extra/smr6_core_probe.toml --only drc -v --out ...

The drc check took 3,139 s (52 min)::

    FAIL  drc          3 of 4 items passed, 3139 s
        pass gds/wires: 0 shapes of the database are missing from the GDS
        pass gds/cells: 0 cells differ between the GDS and the database
        pass deck: ran 862 KLayout rules, density; markers in .../drc
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (994.32, 993.72) in smr6_core
    figures: drc_violations=1

Every rule of the main deck, of the extra rules (the filler spacing rules
M2Fil.b to M5Fil.b among them) and of the density deck passed, but one: the
global minimum of TopMetal2, a layer that only the chip's grid draws over
the core, as in runs density-core-1 and density-smr6-1. The chip's own
sign-off runs the extra and density rules on the chip with the core as a
black box.

The fill that the mended passes give, from the finish log of the same
build (density over the core, and least and most over 800 um windows):

.. list-table::
   :header-rows: 1

   * - layer
     - boxes dropped
     - spacings left
     - density
     - windows
   * - Metal1
     - 0
     - 0
     - 45.8%
     - 43.4 to 47.7%
   * - Metal2
     - 270
     - 0
     - 37.0%
     - 30.5 to 41.5%
   * - Metal3
     - 311
     - 0
     - 37.1%
     - 29.7 to 41.5%
   * - Metal4
     - 56
     - 0
     - 42.0%
     - 31.5 to 46.8%
   * - Metal5
     - 16
     - 0
     - 44.9%
     - 33.0 to 50.2%

What was not run
----------------

- Magic's own DRC (``[decks] magic``) was not run.
- The four-channel cores of releases 1.0 and 1.1 keep their released fill.
  Their finish log now counts 114, 124, 16 and 4 fill spacings under
  0.42 um on Metal2 to Metal5 (258 in all), which the kit's extra rules
  would mark as MFil.b; run extra-core-eco1-1 then ran the extra rules on
  the core of release 1.1 and found 259 such markers. KLayout's
  layout comparison found the rebuilt four-channel core GDS equal to that
  of the rebuild from commit 1058999.
