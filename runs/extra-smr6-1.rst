Extra-rules probe extra-smr6-1: the kit's extra DRC rules on the six-channel core of release run 3
==================================================================================================

A release run leaves the kit's extra rules out for a block of over 10,000
cells, and the chip takes the core as a black box, so the extra rules had
not been run on any core of this project since run decks-core-1, where they
timed out on one thread. This probe ran them once on the final six-channel
core of release run signoff-release-3 (its clone, commit 729c919, core GDS
from the routed DEF with digest f9f88bb5eb57efd0), with a scratch copy of
``signoff/smr6_core.toml`` that sets ``extra_rules = true`` under
``[decks]`` (not committed)::

    signoff run -j 4 signoff/smr6_core_extra.toml --only drc -v --out ...

With four jobs the command split the extra rules into six parts beside the
main deck's parts. The drc check took 3,019 s (50 min) and failed::

    FAIL  drc          3 of 7 items passed, 3019 s
        pass gds/wires: 0 shapes of the database are missing from the GDS
        pass gds/cells: 0 cells differ between the GDS and the database
        pass deck: ran 862 KLayout rules; markers in .../drc
        fail rule/M2Fil.b: 131 of 'Min. Metal2:filler space = 0.42' ...
        fail rule/M3Fil.b: 149 of 'Min. Metal3:filler space = 0.42' ...
        fail rule/M4Fil.b: 33 of 'Min. Metal4:filler space = 0.42' ...
        fail rule/M5Fil.b: 12 of 'Min. Metal5:filler space = 0.42' ...
    figures: drc_violations=325

Every other rule of the main and the extra decks passed, the fill width
rules (M1Fil.a1 to M5Fil.a1, AFil.a1, GFil.b, TM1Fil.a) among them. Density
was not part of this run (run density-smr6-1 judged it on the same GDS).

Cause
-----

All 325 markers are between two fill boxes of the core's own fill. A script
read the Metal2 fill of that GDS (datatype 22, 200,982 boxes), ran KLayout's
space check at 0.42 um on it, and found the same 131 pairs; each pair is two
boxes of the same size, that is of the same fill pass. The fill
(``flow/smr_core/fill.py``) runs KLayout's ``fill_region`` once for each box
size, and that call puts each polygon of the room on a raster of its own.
Two polygons of the room that meet at a corner or lie close after an earlier
pass then get boxes nearer than the row and column space of each raster:
0.405 um side by side, or 0.08 um corner to corner. The main deck has no
filler spacing rule, so sign-off without the extra rules did not see them.

Fix
---

Commit 98a3c05 gives the six-channel part the setting
``finish(fill_spacing) apart``: each pass fills a scratch cell, keeps the
boxes that keep the layer's least box space from every box kept so far,
drops the others, and leaves the room less the space around the kept boxes
to the next, smaller pass. After the last pass the stage counts the fill
spacings under that space on each layer and fails if any is left. The first
build with it (the working build, same routed DEF) dropped 270, 311, 56 and
16 boxes on Metal2 to Metal5, left 0 spacings on every layer, and gave more
fill than before, since the room that ``fill_region`` could not use at all
now goes to the next pass (Metal2 37.0% over the core, against 35.4%).

The four-channel part keeps its released passes (``as_released``), so the
GDS of releases 1.0 and 1.1 rebuilds as released; its finish log now counts
the same spacings. Run extra-smr6-2 judges the mended six-channel core.
