Deck run 1: DRC and LVS of the first routed core GDS
====================================================

This run held the GDS of the routed ``smr_core`` (the gap layout of run
route-1) to the sign-off command's deck checks, with
``signoff run CONFIG --only drc,lvs -j 2``. The configuration included
``signoff/smr_core.toml`` as it stood when the run started and named a frozen
copy of that layout in ``build/ref/core1``: the routed DEF (``5_route.def``)
and ``smr_core.gds``. The finish stage had merged that GDS from the routed DEF
with the cells' and SRAMs' GDS and then added its own fill
(``flow/smr_core/finish.tcl`` and ``settings.tcl`` of commit ecd65c2). The
routed database could not be named, because the sign-off tools refuse the
layout tool's newer schema, so the command read the DEF::

    Error: incompatible database schema revision 0.139 > 0.129

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - lvs
     - PASS, 12 of 12 items
     - 2,184 s
   * - drc
     - ERROR, 2 of 3 items; the kit's extra rules timed out
     - 11,725 s
   * - drc, without the extra rules
     - FAIL, 3 of 4 items; 113 markers of NW.b1
     - 2,232 s

DRC
---

The command first exports the DEF, holds the GDS to it and writes the
layout that the decks read, with each SRAM as a black box. That took about
15 minutes, and both items passed::

    gds/wires   0 shapes of the database are missing from the GDS
    gds/cells   0 cells differ between the GDS and the database

The kit's KLayout deck then runs in parts. The core is larger than 1 mm2, so the main
deck runs on tiles, and it has over 10,000 cells, so the extra rules run in
one flat, single-threaded job that a release run leaves out.

.. list-table::
   :header-rows: 1

   * - part
     - tables
     - started (UTC)
     - took (s)
     - markers
   * - wells
     - nwell, nbulay
     - 04:23
     - 580
     - 372 (NW.b1), 113 counted
   * - front end
     - activ, activfiller, cont, contbar, gatpoly, gatpolyfiller, latchup, psd, pwellblock, thickgateox and the device tables
     - 04:43
     - 765
     - 0
   * - back end
     - metals, vias, metal and TopMetal fill, off-grid, angles, pins, forbidden layers
     - 04:56
     - 833
     - 0
   * - extra rules
     - the kit's maximal deck
     - 04:23
     - stopped at 10,800
     - none read

The extra rules did not finish. The command allows a large die 180 minutes
for each deck, and below three jobs it runs the whole maximal deck in one
single-threaded job, so the check stopped there and failed::

    ERROR drc   2 of 3 items passed, 11725 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The check was then run again on the same files with
``[decks] extra_rules = false``, which the command allows above 10,000 cells
and which is how a release run checks the core. The configuration named the
core's limits, design and SRAMs directly, because ``signoff/smr_core.toml``
had meanwhile come to name a layout of its own. That run finished in 37
minutes::

    FAIL  drc   3 of 4 items passed, 2232 s
            fail rule/NW.b1: 113 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
              at (1740.47, 486.90) in smr_core, (1844.25, 486.90) in smr_core, (1779.81, 486.90) in smr_core and 110 more
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

No marker comes from the routing, the grid, the cells, the SRAM pins, the
GDS merge or the fill shapes. The fill boxes keep every spacing and width
rule of the main deck (MFil.c, MFil.a2, AFil.c, AFil.c1, AFil.d, GFil.d and
the TopMetal fill rules).

All 372 NW.b1 markers lie in ``u_host_buffer1`` (x 1,428 to 1,844.6 um,
y 340.3 to 486.2 um), in ``u_index_sums`` (y 487.6 to 506.5 um) and in the
1.44 um gap between them, for example::

    NW.b1  (1704.51,340.28) - (1706.17,486.18)
    NW.b1  (1580.52,340.28) - (1582.18,486.18)

A black box keeps the well shapes that lie within 3 um of other shapes, so
that spacing to them is checked. Because ``u_index_sums`` sits one row
(1.44 um) above ``u_host_buffer1``, both macros keep the NWell columns of
their arrays without the taps and metal that tie them, and each column reads
as a net of its own. The 259 markers inside the two outlines are not
counted. The 113 that lie in the gap between them, all at y = 486.90 um, are
counted, and they are the one failing item. In the drawn macros the wells
are tied by the macros' own taps to their supply pins, all of which the grid
joins to ``VDD``, so the markers most likely come from the black-box view
alone. That was reasoned from the DEF's supply connections and was not
checked on a flat extraction of the two macros. The markers disappear when
``u_index_sums`` sits more than 3 um above ``u_host_buffer1``.
``flow/smr_core/macros.tcl`` places it
with ``snap_y_up`` of the buffer's top plus 0.5 um, which gives one row;
3.5 um gives three rows (4.32 um).

Density
-------

The core's limits do not set ``[decks] density``, so this run did not judge
density; the chip's limits do, and the chip's fill keeps off the block, so
the core's own fill must meet the kit's window rules inside the block. The
kit's density deck was run on ``smr_core.gds`` by itself, on one thread in
1,760 s, as a diagnosis and not as sign-off. With no prBoundary shape it
measures over the layout's extent, (-0.24, -0.63) to (1,844.88,
1,845.27) um, or 3.406 mm2, because supply wires of the grid stand outside
the die. It gave 40 markers.

.. list-table::
   :header-rows: 1

   * - layer
     - density over the die
     - kit's minimum
     - windows under 25% (800 um, stepped by 400 um)
     - lowest window
   * - Activ
     - 34.63%
     - 35% (AFil.g)
     - none
     -
   * - GatPoly
     - over 15%, no marker
     - 15% (GFil.g)
     - no window rule
     -
   * - Metal1
     - 34.87%
     - 35% (M1.j)
     - none
     -
   * - Metal2
     - 25.02%
     - 35% (M2.j)
     - 11 (M2Fil.h)
     - 19.47% at (800, 799) to (1,600, 1,599)
   * - Metal3
     - 26.72%
     - 35% (M3.j)
     - 8 (M3Fil.h)
     - 21.25% at (800, 799) to (1,600, 1,599)
   * - Metal4
     - 29.77%
     - 35% (M4.j)
     - 5 (M4Fil.h)
     - 23.55% at (800, 799) to (1,600, 1,599)
   * - Metal5
     - 26.65%
     - 35% (M5.j)
     - 8 (M5Fil.h)
     - 22.84% at (800, 399) to (1,600, 1,199)
   * - TopMetal1
     - 21.54%
     - 25% (TM1.c)
     - no window rule
     -
   * - TopMetal2
     - 0%
     - 25% (TM2.c)
     - no window rule
     -

To reach the global minimums the fill must add about 0.013 mm2 of Activ,
0.004 mm2 of Metal1, 0.34, 0.28, 0.18 and 0.29 mm2 of Metal2 to Metal5 and
0.12 mm2 of TopMetal1. The lowest windows lie over the middle of the core,
between the engine columns and the SRAMs on the south edge, where the
routing is densest and the gaps between wires are too narrow for the fill's
5 by 2 um boxes at 1.2 um spacing on a fixed grid, which leave most of
those gaps empty. TopMetal2 belongs to the chip, whose
stripes and fill cover it at that level.

LVS
---

LVS passed. Magic extracted the whole core in about 20 minutes, and every
pin of every instance matched the database, with no open, short, missing
port or device difference. The three SRAM masters are the kit's and were
compared at their pins::

    opens       0 opens
    shorts      0 shorts
    ports       0 port faults
    devices     0 devices or device layers are drawn outside the netlist's cells
    top/smr_core  compared 208756 instances, 75338 nets and 37 ports

The extraction warned 937 times of shorted ports, each time between two
TopMetal1 supply pins of the same net (``VDD`` or ``VSS``), which the grid
joins as it should. The fill, the filler, decap and
antenna cells and the supply pins gave no mismatch.

Fixes for the next layout
-------------------------

.. list-table::
   :header-rows: 1

   * - finding
     - cause
     - fix
   * - Metal2 to Metal5 under 35% over the die and under 25% in up to 11 windows
     - ``finish(fill_MetalN)``: 5 by 2 um boxes at 1.2 um and 1 um boxes at 0.6 um on a grid fixed to the die
     - fill each gap that is left between the shapes of the layer, with boxes of 1 um or more each way (MFil.a1) at 0.42 um from metal (MFil.c) and from each other (MFil.b)
   * - TopMetal1 at 21.5%
     - ``finish(fill_TopMetal1)`` keeps 4.9 um from TopMetal1, which is the spacing to TRANS (TM1Fil.d)
     - keep 3 um (TM1Fil.c), since the GDS has no TRANS shape, and add 5 by 5 um boxes in the remainders
   * - Activ at 34.6%
     - ``finish(fill_Activ)``: 3.4 um boxes at 1.6 um, only outside every cell outline
     - add boxes down to 1 um (AFil.a1) at 0.42 um (AFil.b) in the SRAM halos and row ends
   * - NW.b1, 113 counted markers between two black boxes
     - ``macros.tcl`` puts ``u_index_sums`` one row (1.44 um) above ``u_host_buffer1``
     - place it more than 3 um above (``+ 3.5`` instead of ``+ 0.5`` before ``snap_y_up``, three rows)
   * - layout extent beyond the die
     - grid supply wires up to 0.63 um outside the die
     - keep the grid inside the die, so that density is measured over the die alone

Note that the kit's extra rules also bound fill from below: M1Fil.a1 to
M5Fil.a1 ask 1 um of width, AFil.a1 1 um, GFil.b 0.7 um and TM1Fil.a 5 um.
A fill box narrower than that, which the main deck accepts, is a marker of
the extra rules.

What failed or was not run
--------------------------

- The drc check failed twice: with the extra rules, because they ran past
  the command's time-out on one thread and gave no markers to read, and
  without them, on the 113 NW.b1 markers above. A run with more jobs splits
  the extra rules into parts, and a setting of ``patience`` lengthens every
  time-out. Neither was tried here.
- Density is not judged for ``smr_core``, because its limits do not set
  ``[decks] density``. The kit's density deck was run by itself as a
  diagnosis only, and its figures above are not a sign-off result.
- Magic's own DRC (``[decks] magic``) is not set and was not run.
- The markers of the maximal deck that the fill could break (M1Fil.a1 to
  M5Fil.a1, AFil.a1, GFil.b, TM1Fil.a and their spacings) were therefore not
  checked on this GDS.
- The run used the frozen copy in ``build/ref/core1``, not the layout that
  the flow builds now, and no other group of the command ran.

Rows for the run table
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area
   * - decks-core-1
     - ``smr_core`` GDS of route-1 (gap), kit's DRC and LVS
     - ..
     - ..
     - ..
     - ..
     - 113 (NW.b1, main deck), extra rules not finished; LVS clean
     - ..
