Sign-off run 2: the whole sign-off of the routed core
=====================================================

This run held the routed ``smr_core`` of :doc:`route-2` to every check of
the sign-off command, as ``signoff run signoff/smr_core.toml --out
build/signoff/smr_core -j 4``. The configuration now names the ECO's DEF
(``build/smr_core/5_2_eco.def``) and the GDS with fill, so the command read
the final layout and extracted its parasitics afresh. The kit's extra DRC
rules were left out (``[decks] extra_rules = false``), as a release does for
a block of over 10,000 cells, because they run flat on one core for hours at
this size.

Results
-------

The run was started at 07:59 UTC. By 08:57 it had reported the groups
below. It was stopped at about 09:05 UTC, before ``gatesim``, ``mutants``,
``rtl``, ``record``, ``faults``, ``levels`` and ``goals`` had reported, so it
has no verdict.
``frozen`` and ``rebuilt`` are N/A (no ``[frozen]`` table and no
``[[rebuilt]]`` view).

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, design, size, structure, placement, equiv, grid, crossings
     - pass (2, 14, 2, 7, 3, 6, 7 and 14 items)
   * - bench, coverage
     - pass (16 and 3 items)
   * - antenna, routing, macros
     - pass (1, 6 and 15 items)
   * - parasitics, corners, slack, electrical
     - pass (3, 15, 63 and 28 items)
   * - clocks, sdc, constrained, exceptions
     - pass (21, 31, 26 and 3 items)
   * - power, ir
     - pass (5 and 2 items), worst drop 0.63 mV (0.05%)
   * - lvs
     - pass, 12 items
   * - drc
     - fail, 3 of 4 items

The one failure is in the kit's well rules::

    FAIL  drc          3 of 4 items passed, 2668 s
            fail rule/NW.b1: 113 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
              at (1743.83, 490.26) in smr_core, (1847.61, 490.26) in smr_core, (1839.37, 490.26) in smr_core and 110 more

Every marker lies at y = 490.26 um, in the 1.44 um gap between the top of
``u_host_buffer1`` (489.54 um) and the bottom of ``u_index_sums``
(490.98 um). The NWells of the two SRAM layouts stand closer there than the
rule's 1.8 um of PWell. The floorplan puts the index sums on the first row
above buffer 1, and the floorplan check holds the gap to at most one row, so
the next layout must place the index sums 1.8 um or more above buffer 1 and
off the row grid, within that row. The item stands in ``signoff/pending``.

Timing
------

Worst slack in ns over every path group, from the command's own tables
(``timing/MODE/CORNER/sta.tsv``). ``bist`` takes the ``func`` constraints
and gives the same figures.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``func``
     - 0.759
     - 0.257
     - 3.548
     - 0.076
   * - ``bist``
     - 0.759
     - 0.257
     - 3.548
     - 0.076
   * - ``shift``
     - 9.522
     - 0.257
     - 9.300
     - 0.076

The worst setup path is inside the index engine, and the worst hold at the
slow corner is an SRAM input, which the early SRAM clock holds::

    setup/func/slow:  0.7585 ns, u_index_engine.sums_state[2]$_DFFE_PP0P_/Q to u_index_engine.sums_words[1][27]$_DFFE_PP0P_/D
    hold/func/slow:   0.2572 ns, u_host_buffer1.macro_din[17]$_DFFE_PP_/Q to u_host_buffer1.u_macro/A_DIN[17]
    hold/func/fast:   0.0757 ns, u_host_buffer0.rdata[15]$_DFF_P_/Q to u_host_buffer0.macro_men$_DFF_PP0_/SCD

The command's slow extraction reads setup 0.44 ns worse than the flow's
(1.194 ns), and its fast hold equals the flow's 0.077 ns within a
picosecond. The hold miss of :doc:`signoff-core-1` on the scan link between
two launch registers of ``u_loop_state`` is gone, since that link now sits
behind a buffer that hold repair may pad.

A first whole run
-----------------

A first whole run on the same layout before the ECO repaired with margins
passed every group that it reached but ``electrical``, and was stopped
during the kit's extra DRC rules::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst _079288_/B1 2.644 ns (at most 2.507), _079284_/B1 2.638 ns (at most 2.507)

The flow's own extraction had counted no miss there, because the command's
slow corner reads 12% more capacitance. The ECO now repairs with the route
stage's margins in any case (:doc:`route-2`), and this run found no
electrical miss. That run's fill also held metal boxes 0.3 um wide, which
the kit's extra filler rules refuse (least filler width 1 um), so the fill
was rebuilt with no box under 1 um before this run.

What was not checked
--------------------

- ``gatesim``, ``mutants``, ``rtl``, ``record``, ``faults``, ``levels`` and
  ``goals`` did not report, because the run was stopped first.
- The kit's extra DRC rules were not run on this GDS. The fill keeps to
  their filler rules by construction (no metal box under 1 um, 0.42 um
  between boxes), which was not checked by the deck.
- The core's configuration sets no density check, so the kit's density deck
  did not run. The densities in :doc:`route-2` are the fill stage's own
  measurement.
- The NW.b1 fix was not made, so no layout of this flow has passed DRC yet.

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
   * - signoff-core-2
     - whole sign-off of the route-2 layout, DRC failed, seven groups unreported
     - 0.759
     - 0
     - 0.076 (fast)
     - 0
     - 113 (NW.b1)
     - 57.1% of 3.403 mm2
