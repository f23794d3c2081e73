Extra-rules probe extra-smr6-3: the kit's extra and density rules on the core of release 1.3
=============================================================================================

A release run leaves the kit's extra rules out for a block of over 10,000
cells, so release run signoff-release-5 did not run them on the changed
core of release 1.3. This probe ran them once, with the density rules, on
that core, as run extra-smr6-2 did on the core of release 1.2.

The core GDS was the working build's ``build/smr6_core_eco1/smr6_core.gds``,
made from the routed DEF with digest 6875b97cf6a98d79, the one that the
release list gives for 1.3. KLayout's layout comparison found it equal to
the core GDS of release run signoff-release-5 (285 cells in each, no
difference), so the probe judged the released core. A scratch copy of
``signoff/smr6_core_eco1.toml`` with ``extra_rules = true`` and ``density =
true`` under ``[decks]`` (not committed) ran::

    signoff run -j 4 build/probe-extra-smr6-3/smr6_core_eco1_probe.toml --only drc -v --out build/probe-extra-smr6-3/out

The drc check took 3,248 s (54 min) and failed on one item::

    FAIL  drc          3 of 4 items passed, 3248 s
        pass gds/wires: 0 shapes of the database are missing from the GDS
        pass gds/cells: 0 cells differ between the GDS and the database
        pass deck: ran 862 KLayout rules, density; markers in .../drc
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (994.32, 993.72) in smr6_core
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    figures: drc_violations=1

Result
------

The result is the same as that of 1.2. Every rule of the main deck, of the
extra rules and of the density deck passed, but the global minimum of
TopMetal2. That layer is drawn over the core only by the chip's grid, as in
runs density-smr6-1 and extra-smr6-2. The extra rules ran in six parts,
and each part's log ends with 0 errors. The filler spacing rules M1Fil.b to
M5Fil.b, AFil.b and GFil.b are among them, so the fill that the change
stage kept, less 643 boxes beside the new wires, keeps the kit's filler
spacing. A script read the marker databases of the run and counted the
markers by rule:

.. list-table::
   :header-rows: 1

   * - rules
     - 1.2 (run extra-smr6-2)
     - 1.3 (this run)
   * - main deck, counted
     - 0
     - 0
   * - extra rules (six parts, 272 rules in their logs)
     - 0
     - 0
   * - density deck: TM2.c, global TopMetal2 minimum
     - 1
     - 1
   * - main deck, wells: NW.b1 inside the black boxes, not counted
     - not read
     - 259
   * - sign-off figure ``drc_violations``
     - 1
     - 1

All 259 NW.b1 markers lie inside the outlines of ``u_host_buffer1`` (130)
and ``u_index_sums`` (129), which the command takes as black boxes and does
not count. The release run's own core sign-off wrote the same 259 there.
Run decks-core-1 explains them as the black-box view of the two macros. The
extra-smr6-2 record gives no count of them, because its marker files were
not kept.

The density deck's figures over the block are below, beside those that the
fill stages' logs give. The stages and the deck agree within 0.1 point on
every layer but Metal4, where the stage gives 42.0% and the deck 41.49%. The
cause of that difference was not looked into. Both are inside the rule.

.. list-table::
   :header-rows: 1

   * - layer
     - 1.2, finish stage
     - 1.3, change stage
     - 1.3, density deck
     - rule
   * - Metal1
     - 45.8%
     - 45.8%
     - 45.83%
     - 35 to 60%
   * - Metal2
     - 37.0%
     - 36.9%
     - 36.94%
     - 35 to 60%
   * - Metal3
     - 37.1%
     - 37.1%
     - 37.08%
     - 35 to 60%
   * - Metal4
     - 42.0%
     - 42.0%
     - 41.49%
     - 35 to 60%
   * - Metal5
     - 44.9%
     - 44.9%
     - 44.92%
     - 35 to 60%
   * - TopMetal1
     - 43.6%
     - 43.6%
     - 43.59%
     - 25 to 70%
   * - TopMetal2
     - ..
     - ..
     - 0.00%
     - 25 to 70%

What was not run
----------------

- Magic's own DRC (``[decks] magic``) was not run.
- The macros are black boxes in every deck, so nothing inside the SRAMs was
  checked.
- The chip of release 1.3 was not run with the extra rules. Its sign-off in
  signoff-release-5 took the core as a black box.
