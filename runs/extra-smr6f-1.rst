Probe extra-smr6f-1: the kit's extra and density rules on the fast grade's core
===============================================================================

The sign-off's configurations leave out the kit's extra rules at a release
of this size, so, as runs extra-smr6-2 and extra-smr6-3 did for releases
1.2 and 1.3, this probe ran them and the density rules on the fast grade's
core GDS alone. The GDS was the working build's ``build/smr6f_core/
smr6f_core.gds``. KLayout's layout comparison found it equal to the core
GDS of release run signoff-release-6 (285 cells in each, no difference), so
the probe judged the released core. A scratch copy of
``signoff/smr6f_core.toml`` with ``extra_rules = true`` and ``density =
true`` under ``[decks]`` (not committed) ran::

    signoff run -j 4 build/probe-extra-smr6f/smr6f_core_probe.toml --only drc -v --out build/probe-extra-smr6f/out

The drc check took 2,599 s and failed on one item::

    FAIL  drc          3 of 4 items passed, 2599 s
        pass gds/wires: 0 shapes of the database are missing from the GDS
        pass gds/cells: 0 cells differ between the GDS and the database
        pass deck: ran 862 KLayout rules, density; markers in .../drc
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (994.32, 993.72) in smr6f_core

Result
------

All six parts of the extra rules reported 0 errors, the filler spacing
rules among them, so the fill of the six-channel part's passes keeps the
kit's spacing on the grade's new routing too. The only marker is the global
TopMetal2 minimum, a layer that only the chip draws, as on the cores of
1.2 and 1.3.

.. list-table::
   :header-rows: 1

   * - layer
     - density deck, release 1.3 (extra-smr6-3)
     - density deck, fast grade
     - rule
   * - Metal1
     - 45.83%
     - 45.41%
     - 35 to 60%
   * - Metal2
     - 36.94%
     - 36.11%
     - 35 to 60%
   * - Metal3
     - 37.08%
     - 35.97%
     - 35 to 60%
   * - Metal4
     - 41.49%
     - 40.48%
     - 35 to 60%
   * - Metal5
     - 44.92%
     - 44.98%
     - 35 to 60%
   * - TopMetal1
     - 43.59%
     - 43.59%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 0.00%
     - 25 to 70%, drawn at the chip

Not run: Magic's DRC, anything inside the SRAMs (black boxes to the decks),
and the extra rules on the chip.
