Chip run 1: pad ring, top grid, pad routing and GDS of smr_chip
================================================================

This run took ``smr_chip`` from its pad ring to a GDS with seal ring and
fill, with ``make chip`` and the scripts in ``flow/smr_chip``. The core was
the frozen routed layout of run route-1 (gap layout), taken as its abstract,
timing views and GDS from a copy of that build (``CORE_VIEWS=build/ref/core1``),
because the core's own flow was being rebuilt at the same time. Every
figure below rests on those views. The chip netlist was the synthesized one
of 57 cells (56 pads and ``u_core``).

Floorplan and pad ring
----------------------

The die is 2,604 um square, from the core and die sides of the first
synthesis, with ``u_core`` (1,844.64 um) in R0 at (379.68, 379.68). Its origin
is rounded to 3.36 um, a multiple of both track pitches, so its pins lie on
the top's tracks. The pads stand in rows 140 um from the die edge, behind
the 70 um bond pads and the 70 um seal ring band.

.. list-table::
   :header-rows: 1

   * - side
     - pads
     - core VDD/VSS pads
     - IO VDD/VSS pads
   * - west
     - 17
     - ``u_pad_vdd_west``, ``u_pad_vss_west``
     - 1 pair
   * - north
     - 17
     - ``u_pad_vdd_north``, ``u_pad_vss_north``
     - 1 pair
   * - east
     - 14
     - ``u_pad_vdd_east_0`` and ``_1``, ``u_pad_vss_east_0`` and ``_1``
     - 2 pairs
   * - south
     - 8
     - ``u_pad_vdd_south_0`` and ``_1``, ``u_pad_vss_south_0`` and ``_1``
     - 1 pair

Four corner cells and 243 I/O fillers close the ring, and the floorplan
stage fails if any two pads abut without a filler. Each port is a terminal
on its bond pad alone. With a second pin on the pad cell beneath it, the
sign-off router checker stopped with::

    [ERROR DRT-0302] Unsupported multiple pins on bterm bist_done

Core ring and top grid
----------------------

The core ring has TopMetal1 on its west and east sides and TopMetal2 on its
north and south sides, 20 um wide with 5 um between VDD and VSS, 5 um inside
the pads. It is wired to the core supply pins of every pad, the 12 core
supply pads among them. Horizontal TopMetal2 stripes, 10 um wide at a 60 um
pitch, cross the block, and a macro grid on ``u_core`` with a single
TopMetal1 to TopMetal2 connect puts vias where they cross the block's
TopMetal1 supply pins::

    grid: VDD has 726 vias onto the block's pins
    grid: VSS has 777 vias onto the block's pins

The straps from the pads to the ring take up the space between the ring's
two sides, so pdngen trims the stripes that would cross a strap of the other
net. Of 30 VDD stripes, 7 reach the west side of the ring and 8 the east
side; of 31 VSS stripes, 16 and 20. The others are fed through the block's
pins. An earlier pass that wired the ring to the 12 supply pads alone made no
strap at all and left the ring cut off from every pad.

Fed at the six supply pads of each net, as the sign-off command does by
itself when the design has pads, the grid drops 7.40 mV on VDD (0.617%) and
4.96 mV on VSS (0.414%) against the top's share of 1%, at an estimated
115 mW for the core (run signoff-chip-1).

Metal1 rails run along the rows around the block for the antenna diodes.
Rows under the ring's north and south sides were taken off first (26 rows),
since their rails ran along the ring and joined nothing, which
``check_power_grid`` reported as cut-off shapes. The other 983 rows end at
the ring's outer edge.

Diodes and routing
------------------

A ``sg13g2_antennanp`` stands 1 um outside the block's edge beside each of
its 26 inputs, so the top holds 26 standard cells. The first pass put every
diode beside the north edge, because each pin's centre lies 0.36 um inside
the block. The ``clk_core`` and ``rst_n`` diodes then stood 1,850 um from
their pins, both nets ran 3,600 um round the east side, and the
``clk_core`` pad input reached 1.344 ns of slew (limit 1.2 ns). The diodes
now go to the nearest edge, and the rows kept beside the block are measured
from the ring itself, so that the south channel keeps the row at 370.44 um.

The 35 pad nets route on Metal1 to Metal5 (global adjustment 0.3) in a few
seconds. ``clk_core`` and ``rst_n`` run from their mid-edge pads along the
south side to the block pins in the gap beside ``u_loop_state``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - router violations
     - 0
   * - nets over the antenna ratio
     - 0
   * - signal nets in the keep-out square, or above Metal5
     - 0, 0
   * - wiring faults (``check_wiring``)
     - 0
   * - signal wire length (sign-off extraction)
     - 14,405 um

The route stage fails on a signal wire in the keep-out square or above
Metal5. Both were seen to fail on bad inputs, run from a scratch copy of the
flow: with the square widened to 1,000 um (``route: 13 signal nets in the
keep-out square``), and with ``clk_core`` routed on TopMetal1 and TopMetal2
(``route: ERROR _029_ has a wire above Metal5``). The project's keep-out
check (``make keepout-check`` with the same core) found no top instance, wire
or pin in the square, and its bad inputs of the top failed as they must.

GDS, seal ring and fill
-----------------------

The finish stage merges the routed DEF with the standard cell, I/O, bond
pad and core GDS, adds the kit's seal ring for a 2,604 um die, and fills the
top with its own tiled fill (``flow/smr_chip/fill.py``, KLayout's
``fill_region``). Metal fill covers the die inside the seal ring but for the
block, over the pads too, as the kit's own fill does, and keeps 0.42 um
(4.9 um on the top metals) from every shape and off the TRANS and
NoMetFiller marks. Activ fill keeps off every cell and pad.

The first fill kept off the pads as well. Metal2 then reached only 28.7% of
the die, because the I/O cells carry 8 to 31% Metal2 and the fillers none,
against the kit's 35% minimum. Plain GatPoly boxes between the Activ fill
reached 12.4% against 15%. The Activ fill boxes now carry two GatPoly stripes
across them with a 0.2 um end cap, as the kit's pattern does.

.. list-table::
   :header-rows: 1

   * - layer
     - minimum
     - first fill (% of die)
     - final fill (% of die)
   * - Metal1
     - 35
     - 45.6
     - 43.7
   * - Metal2
     - 35
     - 28.7
     - 38.1
   * - Metal3
     - 35
     - 45.1
     - 44.3
   * - Metal4
     - 35
     - 46.4
     - 45.7
   * - Metal5
     - 35
     - 45.7
     - 43.5
   * - TopMetal1
     - 25
     - 42.2
     - 40.1
   * - TopMetal2
     - 25
     - 45.9
     - 40.8
   * - Activ
     - 35
     - 39.2
     - 38.6
   * - GatPoly
     - 15
     - 12.4
     - 16.2

These are the finish stage's own counts over the whole die, with the
block's fill; the first fill's were counted flat and the final fill's
hierarchically, and only the latter were compared with the deck. The kit's density deck, run by the sign-off command, read
the same figures to 0.1% on the GDS before the last fixes, and passed every
global minimum there; its 800 um windows under 25% all lie inside the
block.

Design-rule markers and their fixes
-----------------------------------

The kit's deck, run by the sign-off command on the GDS of this run before
the last two fixes below, left these markers (run signoff-chip-1)::

    4608 metal1_pin_Offgrid   inside the SRAMs of the block
     434 Pad.fR_M2, 56 each of Pad.fR_M3 to Pad.fR_TM1, 89 Pad.fR_TM2   bond pads against their I/O cells
     204 M4Fil.c, 8 M2Fil.c, 4 M3Fil.c     at x = 381.22 um, 1.5 um inside the block's west edge
       2 M1.b                  at x = 2283.84 um, the east end of a row beside a pad

The Metal2 to Metal4 markers lie between the block's own fill and top wires.
The block's abstract leaves tracks open just inside its edge, where its GDS
carries fill, and the router had run 62 wire ends of seven pad nets there.
The route stage now blocks Metal1 to Metal5 over the block but for a 0.8 um
strip along its edge, which holds the pins, and the new route has no wire
deeper in the block than that strip. The Metal1 markers lie between the end
of a row's rail at the core area's edge and the Metal1 of the pad beside it,
0.16 um away. The grid stage now ends every row at the ring's outer edge, so
the rails stop 5 um from the pads. Neither fix was checked by the deck
before this record was written. The markers inside the SRAMs are the kit's
own layout, whose Metal1 pin shapes lie off the 5 nm grid (128 in each
512x32 macro, 256 in each 64-bit one).

Views
-----

The views stage writes, one session a mode, the constraints as read
(``views/smr_chip_MODE.sdc``), and from the ``func`` session the netlist
with the diodes and the SPEF. The port nets join terminal, bond pad and pad
by overlapping pins with no wire, which the extractor reports as 34 opens,
so it runs with ``-allow_connection_faults``. A database for the open tools
(``smr_chip.odb``) is written from the routed DEF, because the sign-off
command cannot read the layout tool's own database and takes no I/O LEF with
a DEF.

Run times on four threads: floorplan, grid, placement and routing under
10 s each, views under a minute a mode, finish 1,567 s (of which 1,510 s
fill and density counts, single-threaded).

Not done
--------

* The core views are those of the frozen core, not of the core now being
  rebuilt; the stages must run again on ``build/smr_core``.
* No flat timing across both levels was run; top timing uses the core's
  Liberty views.
* The kit's stricter antenna deck was not run on the chip GDS.
