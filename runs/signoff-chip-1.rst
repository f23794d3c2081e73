Sign-off run 1 of smr_chip
==========================

This run held the routed and filled ``smr_chip`` of run chip-1 to the
sign-off command. The core partition was the frozen routed core of run
route-1 (gap layout). The paths of its views come from a scratch configuration in
``build/smr_chip/signoff`` that includes ``signoff/smr_chip.toml`` and is run
with ``-D core=build/ref/core1``, since the committed file names the core's
own build. The scratch file adds one line, ``power.macro_mw.smr_core =
115.0``, a vectorless estimate of the frozen core at the typical corner
(10% input activity, routed parasitics) made with the timer, because the
core has had no whole sign-off run whose power the top could take. Power and
IR drop below are therefore estimates.

Four runs were made, each with ``-j 2``:

.. list-table::
   :header-rows: 1

   * - run
     - out folder
     - layout
     - time
   * - layout groups
     - ``build/signoff/chip-layout`` (since overwritten)
     - first route, diodes all on the north edge, first fill
     - 109 s
   * - whole
     - ``build/signoff/chip-whole``
     - second route (diodes beside their pins), metal fill over the pads, GatPoly fill between the Activ fill
     - 190 min
   * - decks (``--only drc,lvs``)
     - ``build/signoff/chip-decks``
     - second route, Activ fill with GatPoly stripes
     - stopped after 100 min, with lvs and the density deck done
   * - layout and timing groups again
     - ``build/signoff/chip-layout``
     - final route, rows ended at the ring, the block's interior blocked
     - 98 s

Verdict
-------

The whole run ended::

    SIGNOFF FAIL smr_chip (not signed off): 24 passed; failed: crossings, drc, lvs, levels, record; open: routing, electrical; not applicable: frozen, rebuilt, faults

``crossings`` passes since its fix. The rest stand in the list of open items,
but for ``drc``, which no run finished on the final GDS. The table gives the
latest result of each check.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or item
   * - slack
     - pass, 51 items
     - setup +6.037 ns, hold +1.012 ns (worst of every mode and corner)
   * - electrical
     - open, 19 of 28 items
     - ``u_pad_spi_miso/pad`` 10.25 pF, table limit 10 pF
   * - clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
     -
   * - placement, macros, grid, antenna
     - pass
     - 26 placed cells, 141.5 um2
   * - routing
     - open, 5 of 6 items
     - ``top_layer``: 34 ports on TopMetal2 bond pads
   * - power, ir
     - pass
     - 115.1 mW (estimate); drop VDD 0.617% (7.40 mV), VSS 0.414% (4.96 mV), limit 1%
   * - drc
     - error in the whole run, not finished on the final GDS
     - global densities pass; 25 windows inside the core under 25%; SRAM pins off grid
   * - lvs
     - error, 25 of 26 items
     - ``inside/smr_core``: no clean run of the core's GDS
   * - crossings
     - fail in the whole run, pass after the fix
     - 4 asynchronous pins into ``u_core`` were unlisted
   * - bench
     - pass, 16 of 16
     -
   * - coverage, mutants, gatesim, equiv, rtl, structure, design, size, goals
     - pass
     - MBIST 5,127 cycles, 3.999 engine cycles a sample, fade switch 18 cycles; the mutant check notes three survivors (``smr_corr_engine.sv`` lines 87 and 502, ``smr_loop_engine.sv`` line 225)
   * - record
     - error
     - no row for the chip in ``runs/signoff.csv``
   * - levels
     - fail
     - ``smr_core``: no run of its own has judged this GDS

Timing at the top times the core by its Liberty views as given, so the
slack covers the pad paths only. No flat timing across the levels was run.

Causes and fixes
----------------

**Pad terminals.** The first layout run stopped the router's checker with
``[ERROR DRT-0302] Unsupported multiple pins on bterm bist_done``, because
each port had a pin on the bond pad and a second on the pad cell beneath.
The floorplan now puts each port on its bond pad alone.

**Ports above Metal5.** ``routing:top_layer`` counts the ports' pins, which
stand on the kit's bond pads and so reach TopMetal2::

    fail top_layer: 34 nets above Metal5: bist_done on TopMetal2 at 1975.000 2499.000 um, ...

No signal wire of the top runs above Metal5, and the route stage fails if
one does. The item is listed as a fault of the command.

**Output pads into the board.** The board's 10 pF lies beyond the output
pads' Liberty limits (2.1 to 6.5 pF, 1.2 ns), so the outside pins of the
eight output pads are listed under ``[[timing.macro_pin]]`` and held to
their tables. The tristate MISO pad's Liberty gives its own pad pin
0.25 pF, which the timer adds to the 10 pF load, 2.5% beyond the end of its
tables::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)

A pad whose tables reach further, or a load of the specification that
counts the pad's own pin, would close it. Neither was done here.

**Clock pad slew.** In the first route every diode stood beside the north
edge, so ``clk_core`` ran 3,600 um and its pad reached 1.344 ns of slew
against 1.2 ns. With the diodes beside their pins no slew is over.

**Shift mode.** The core's timing view cannot see the clock multiplexers
behind its ``smp_clk`` and ``spi_sck`` pins, so in ``shift`` the top saw
their registers unclocked and the two inputs without a delay::

    fail input_delay/shift: 2 inputs have no set_input_delay: smp_clk, spi_sck
    fail clock/shift: 2 register clock pins have no clock: u_core/smp_clk, u_core/spi_sck

The shift constraints now hold both clock pads low, as the tester does. An
early run of the committed configuration on the synthesized chip, with the
rebuilt core's views in ``build/smr_core/views``, then also showed
``u_core/spi_cs_n``, the clock of the flip-flop that arms the frame logic,
which in test mode is clocked by ``clk_core`` through its own multiplexer.
``spi_cs_n`` is held low in ``shift`` as well, which keeps the MISO pad
driving, and is no longer timed as a tester input there. The early run then
passes ``constrained``, ``exceptions`` and ``sdc``.

**Crossings.** ``pps``, ``test_spare``, ``rst_n`` and ``scan_in`` cross into
``u_core``, whose synchronizers the top cannot see. They are listed under
``[[crossing]]`` with the scheme ``other``, which the command prints as not
verified; the core's own crossing check judges the synchronizers.

**Design rules.** In the whole run the kernel killed the kit's extra rules
(``klayout exited with -9``, at 14.4 GB) when the shared machine ran out of
memory, so ``drc`` ended in error. Its other decks left these markers::

    4608 metal1_pin_Offgrid, 434 Pad.fR_M2, 56 each of Pad.fR_M3 to Pad.fR_TM1,
    89 Pad.fR_TM2, 204 M4Fil.c, 8 M2Fil.c, 4 M3Fil.c, 2 M1.b
    9 M2Fil.h, 7 M3Fil.h, 4 M4Fil.h, 5 M5Fil.h, 1 GFil.g

The command notes the Pad.fR markers of the kit's bond pads and does not
count them. The Metal1 pin markers are the kit's SRAM layouts, whose
Metal1 pin shapes lie off the 5 nm grid. The block's own level takes the
SRAMs as black boxes, while the top reads them inside the block's GDS, so
the item is listed as a fault of the command. The fill spacing and Metal1
spacing markers had causes at the top, which run chip-1 describes and
fixes. The 800 um window markers on Metal2 to Metal5 lie wholly inside the
block, whose own fill leaves those windows under the kit's 25%. The global
GatPoly minimum was missed at 12.4% with the first device fill.

With the Activ fill carrying GatPoly stripes (decks run), every global
density passes and only the windows inside the block remain:

.. list-table::
   :header-rows: 1

   * - layer
     - minimum (%)
     - whole run (%)
     - decks run (%)
   * - Activ
     - 35
     - 39.16
     - 38.56
   * - GatPoly
     - 15
     - 12.37
     - 16.21
   * - Metal1 to Metal5
     - 35
     - 38.18 to 45.68
     - 38.18 to 45.68
   * - TopMetal1, TopMetal2
     - 25
     - 40.12, 40.78
     - 40.12, 40.78

The decks run's extra rules were still running after 100 minutes, on a GDS
that the last two fixes had replaced, and the run was stopped. No run of the
deck has judged the final GDS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout groups (first route)
     - whole run (second route)
   * - setup slack (ns)
     - +5.795
     - +5.997 (+6.037 on the final route)
   * - hold slack (ns)
     - +1.077
     - +1.019 (+1.012 on the final route)
   * - signal wire length (um)
     - 33,653
     - 14,408 (14,405 on the final route)
   * - slew over the limit
     - 9 pins
     - 0
   * - capacitance over the limit
     - 8 pins
     - 1 pin
   * - power (mW)
     - 0.19 (pads only, no core power)
     - 115.1 (core estimate)
   * - IR drop VDD, VSS (%)
     - 0, 0
     - 0.617, 0.414

Not checked
-----------

* The core's own drc and lvs, and its whole run, which ``lvs`` and
  ``levels`` need.
* Flat timing across both levels, and the core's true power.
* The multicycle path from ``spi_cs_n`` to ``spi_miso`` in the chip
  constraints, which the command leaves to the project's proof or a
  testbench assertion; neither was written here.
* The kit's stricter antenna deck on the chip GDS.
* The kit's deck on the final GDS, after the fixes of the Metal1 and fill
  spacing markers.
