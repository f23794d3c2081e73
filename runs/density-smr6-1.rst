Density probe density-smr6-1: the kit's density rules on the final six-channel core
=====================================================================================

The release run leaves the kit's density rules out at the core, and the
chip takes the core as a black box, so this probe ran them once on the
final six-channel core alone, as run density-core-1 did for release 1.0.
A scratch copy of ``signoff/smr6_core.toml`` with ``density = true`` under
``[decks]`` (not committed) judged the core of run signoff-release-3 (its
clone, commit 729c919)::

    signoff run -j 4 signoff/smr6_core_density.toml --only drc -v --out ...

It took 23 minutes (1,357 s for the drc check). The only miss is the global minimum of TopMetal2,
a layer that only the chip's grid draws over the core, as in run
density-core-1::

    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (994.32, 993.72) in smr6_core

Every window rule and every other layer's global rule passed. The kit's
extra rules were not run: they run flat on one core for hours at this size.
