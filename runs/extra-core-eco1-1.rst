Extra-rules probe extra-core-eco1-1: the kit's extra and density rules on the four-channel core of release 1.1
=============================================================================================================

Run extra-smr6-1 found that the core fill's passes break the kit's filler
spacing rule, and the finish stage of the four-channel core, which keeps
those passes as released, now counts 258 such spacings on release 1.0's
core. This probe measured the same on the core of release 1.1, once,
outside any release run. It judged the working checkout's release 1.1 core
(routed DEF digest d882e2c9f59972c1, as in the release list; its GDS from
the release 1.1 finish stage with the released fill passes), with a scratch
copy of ``signoff/smr_core_eco1.toml`` that sets ``extra_rules = true`` and
``density = true`` under ``[decks]`` (not committed)::

    signoff run -j 4 build/probe-extra/smr_core_eco1_probe.toml --only drc -v --out ...

The drc check took 2,389 s (40 min)::

    FAIL  drc          3 of 8 items passed, 2389 s
        pass deck: ran 862 KLayout rules, density; markers in .../drc
        fail rule/M2Fil.b: 115 of 'Min. Metal2:filler space = 0.42' ...
        fail rule/M3Fil.b: 124 of 'Min. Metal3:filler space = 0.42' ...
        fail rule/M4Fil.b: 16 of 'Min. Metal4:filler space = 0.42' ...
        fail rule/M5Fil.b: 4 of 'Min. Metal5:filler space = 0.42' ...
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...
    figures: drc_violations=260

So the core of release 1.1 carries 259 filler spacing markers of the extra
rules on Metal2 to Metal5, besides the global TopMetal2 minimum that only
the chip draws; every other rule of the main, extra and density decks
passed. Release 1.1's release run left the extra rules out, as the release
bars do for a block of over 10,000 cells, and its chip, which runs them,
takes the core as a black box, so neither saw these markers.

Release 1.1 is kept as released: its layouts are frozen and rebuild to
their digests, and the fix (``finish(fill_spacing) apart``) is a setting of
the six-channel part. A later four-channel release that takes the setting
would change only the core's fill in the GDS, not its DEF.
