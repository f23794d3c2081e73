Layout digests digests-smr6-1: release 1.2's DEFs against the release list, and a changed copy
================================================================================================

Release 1.3 is a change on the routed core of release 1.2, so 1.2 must go on
rebuilding to the DEFs that it was released with. The release list gives the
SHA-256 of five DEFs of 1.2 (``smr6_core`` 3_place, 4_cts, 5_route, 5_2_eco
and ``smr6_chip`` 4_route), entered with run signoff-release-3 and found
again by run signoff-release-4. ``scripts/layout_digests.py`` reads every
row of that list, so ``make layout-digests`` checks them beside the six DEFs
of releases 1.0 and 1.1. ``make layout-digests-smr6`` checks the part's rows
alone, for a build that holds the six-channel part only. ``make signoff``
now ends with the first (``PART=all``) or the second (``PART=smr6-eco1``).

On the working build both passed::

    layout-digests: build/smr6_chip/4_route.def: 9e3e32ee0c006050 against 9e3e32ee0c006050, equal
    layout-digests: PASS 11 DEFs equal to the release list
    layout-digests: PASS 5 DEFs equal to the release list

Changed copy
------------

``build/digests-smr6-1`` stood for ``build/`` (option ``--build``). Its four
core DEFs were links to the working build's, and its chip DEF a copy with
one wire changed: the first Metal4 segment of net ``_005_`` (MISO pad enable)
moved to Metal5::

    11521c11521
    <       + ROUTED Metal4 ( 2426400 1085280 ) ( * 1586340 )
    ---
    >       + ROUTED Metal5 ( 2426400 1085280 ) ( * 1586340 )

    python3 scripts/layout_digests.py --release-list doc/releases.rst --build build/digests-smr6-1 --only smr6

.. list-table::
   :header-rows: 1

   * - input
     - ``smr6_chip/4_route.def``
     - verdict
     - exit
   * - working build
     - 9e3e32ee0c006050, equal
     - PASS 5 DEFs
     - 0
   * - changed copy
     - 4b59f95f37b384ba, DIFFERENT
     - FAIL 1 of 5 DEFs missing or different
     - 1
   * - changed copy, 4_cts link taken away
     - 4b59f95f37b384ba, DIFFERENT
     - FAIL 2 of 5 (4_cts missing)
     - 1

Core DEF rebuilt
----------------

During this work one run of the release 1.3 change stage was made with its
core folder set to ``build/smr6_core``, release 1.2's own. The stage wrote
its results over the folder's ``5_2_eco`` database, DEF, netlist and
parasitics and its slow views. The core's eco stage, run again from the
unchanged ``5_route`` database (27 s at 8 threads, as the release build was
made), gave back ``5_2_eco.def`` with f9f88bb5eb57efd0, and the views stage
gave back the abstract and slow Liberty with the SHA-256 that the chip's
sign-off of run signoff-release-4 read (91e081e40c4e9e96 and
63fe05a1e3d76d5b). The netlist and parasitics were written again by the same
stage, and no digest of them was kept to compare with. ``flow/smr6_eco1_chip.mk``
now stops make at once where ``SMR6E_CORE_BUILD`` names release 1.2's core
folder, through a link too.
