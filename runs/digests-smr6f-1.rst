Layout digests digests-smr6f-1: releases 1.0 to 1.3 rebuilt with the fast grade's flow
======================================================================================

The fast grade changes the core flow's stage scripts (``modes.tcl``,
``place.tcl``, ``report.tcl``, ``cts.tcl``, ``route.tcl``, ``eco.tcl`` and
``views.tcl``, with the new ``parasitics.tcl``). Each new step runs only
where a part's settings ask for it (``placement(max_slew_ns)``,
``corner(cap_scale)``, ``route(via_resistance)``, ``route(eco_hold_margin_ns)``,
``route(eco_leaf_slew_ns)``), and no earlier part sets any of them. The
stage signatures name the scripts, so every stage of the earlier releases
runs again.

A clean clone of commit 7720905 (the flow settings and stage scripts) was
built from an empty build folder with an empty ``HOME``: synthesis, release
1.0's core to GDS and views and its chip to routing, release 1.1's change,
release 1.2's core and chip to routing and release 1.3's change. A second
pass on commit 9f80c23 (the ECO stage's hold repair and clock-leaf split)
ran the ECO stages of 1.0 and 1.2 again. Both ended with ``make
layout-digests``::

    layout-digests: build/smr_core/5_2_eco.def: 0671a69370b5681e against 0671a69370b5681e, equal
    layout-digests: build/smr6_core/5_2_eco.def: f9f88bb5eb57efd0 against f9f88bb5eb57efd0, equal
    layout-digests: build/smr6_core_eco1/5_2_eco.def: 6875b97cf6a98d79 against 6875b97cf6a98d79, equal
    layout-digests: PASS 12 DEFs equal to the release list

A third pass on commit ad5c761, after the chip flow's grid, placement and
routing stages took the core's abstract into their signatures (commit
22240b3), ran those stages of the chips of 1.0 and 1.2 again. All 12 DEFs
of releases 1.0 to 1.3 were equal again; the check failed only on the five
DEFs of release 1.4, which that clone did not build::

    layout-digests: build/smr_chip/4_route.def: b23f0127d5d07610 against b23f0127d5d07610, equal
    layout-digests: build/smr6_chip/4_route.def: 9e3e32ee0c006050 against 9e3e32ee0c006050, equal
    layout-digests: build/smr6f_core/3_place.def: missing
    layout-digests: FAIL 5 of 17 DEFs missing or different

Release run signoff-release-6 holds the five DEFs of 1.4 to the list.

The first pass's GDS step of release 1.0's core was stopped by hand before
it ended, so no GDS of 1.0 was compared. The chip stages past routing, the
sign-off and the own checks of the earlier releases were not run.
