Density probe density-core-1: the kit's density rules on the final core
=======================================================================

The core's sign-off configuration runs the kit's main design rules without
the density rules, and the chip's run takes the core as a black box once the
core's own DRC has passed. This probe ran the density rules on the core alone,
so that the fill inside the block is judged at some level.

Method
------

A scratch checkout of commit 2c31471 with ``density = true`` added under
``[decks]`` of the core's sign-off configuration (not committed), on the final
core layout of the main build folder, whose placed, clock tree and routed
DEFs equal those of run signoff-release-1 apart from time stamps::

    signoff run -j 4 signoff/smr_core.toml --only drc -v --out build/signoff/density-core

It ran in 40 minutes, 27 of them in the density rules.

Result
------

::

    FAIL  drc          3 of 4 items passed, 2423 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (925.68, 925.68) in smr_core

Every window rule (``*Fil.h`` and the others of the density deck) passed. The
global densities that the deck printed for the core's outline:

.. list-table::
   :header-rows: 1

   * - layer
     - density (%)
     - kit's window (%)
   * - Activ
     - 36.27
     - 35 to 55
   * - GatPoly
     - 22.90
     - at least 15
   * - Metal1
     - 44.37
     - 35 to 60
   * - Metal2
     - 36.18
     - 35 to 60
   * - Metal3
     - 37.04
     - 35 to 60
   * - Metal4
     - 42.17
     - 35 to 60
   * - Metal5
     - 47.07
     - 35 to 60
   * - TopMetal1
     - 43.59
     - 25 to 70
   * - TopMetal2
     - 0.00
     - 25 to 70

Cause and conclusion
--------------------

The core draws nothing on TopMetal2: its grid ends on TopMetal1, and the
chip's grid crosses it with TopMetal2 straps, as the specification's floorplan
gives. A global minimum of a layer that the level above owns does not apply to
the block alone. The chip's whole runs judge TopMetal2 over the die with the
density rules, and pass. The core's configuration keeps the density rules
off, and this probe is the record that the fill inside the block meets the
kit's window and global densities on every layer that the core draws. Activ,
at 36.27%, has the least margin.
