Placement run 1: first floorplan and placement of smr_core
===========================================================

This run took smr_core through the floorplan, the power grid and global and
detailed placement, and then placed the pad ring of smr_chip around the
block's abstract. The synthesized netlist of the flow was not there yet, so
the netlist was synthesized for this run from the RTL as it stood (all
modules present, slow corner, ``flow/sdc/smr_core.sdc``): 76,673 cells, of
which 17,367 are flip-flops, and 1.955 mm2 with the macros. No size file
existed either. The core side was therefore worked out from that netlist in
the same way as the plan sizes it (cells with scan flip-flops and their tie
cells plus 0.542 mm2 of macros, at 53%), giving 2,055.4 um, which the
floorplan snaps to 2,056.32 um (68 steps of 30.24 um, the least common
multiple of the site width and the row height). The plan's estimate was 1,630
to 1,700 um: the RTL has about 60% more flip-flops than the plan counted.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower left (um)
   * - ``u_history_l1``
     - R0
     - 343.20, 1863.54
   * - ``u_history_l2``
     - R0
     - 819.84, 1863.54
   * - ``u_history_l5``
     - R0
     - 1296.48, 1863.54
   * - ``u_loop_state``
     - MX
     - 240.00, 0.00
   * - ``u_host_buffer0``
     - MX
     - 1639.68, 0.00
   * - ``u_host_buffer1``
     - R0
     - 1639.68, 294.84
   * - ``u_index_sums``
     - MX
     - 1271.84, 486.18

The clock entry gap between ``u_loop_state`` and ``u_host_buffer0`` is
615.2 um wide, and the channel between the host buffers 103.5 um (100 um
rounded up to whole rows). The floorplan check passed every item, and its
self-test caught all five mutated copies of the placed DEF::

    PASS  utilization starting: 53.0% of the core (cells with scan flip-flops and macros), target 53% within 2 points
    INFO  utilization placed: 54.3% of the core, with the placer's buffers
    PASS  macros clock gap: 615.20 um between u_loop_state and u_host_buffer0
    SKIP  scan chains: not stitched in this flow yet (scan(stitched) is not 1), 17367 scan flip-flops
    self-test: 5 passed, 0 failed

The first grid had horizontal Metal5 straps over the whole core, as the plan
draws it. pdngen stopped with PDN-0179 (unable to repair all channels),
because straps parallel to the Metal1 rails join nothing there and block the
rails' via stacks to TopMetal1. The Metal5 straps now run over the SRAMs
only, where they cross the Metal4 supply pins. Both supplies then passed
``check_power_grid``, and the check sees Metal5 straps of VDD and VSS over
all seven macros.

Engine columns
--------------

The first placement held the registers of each engine in its column under
its history by an inclusive region. Only registers keep their hierarchical
names in the netlist (the combinational cells are named ``_NNNNNN_``), so
only about 3,600 cells of each engine were held, and their logic was pulled
apart from them. The worst ``clk_core`` path then ran through nets of 0.2 to
0.3 pF::

    2    0.230    3.118    2.923    7.995 v _074355_/Y (sg13g2_nand3_1)
    1    0.195    2.497    1.953   14.678 ^ _108964_/Y (sg13g2_a21oi_1)
                                  -8.893   slack (VIOLATED)

Without the regions the placer kept each engine's cells together, and every
column stayed below the 65% limit. The regions are therefore off
(``placement(engine_regions)`` is 0), and the density of each column is
measured and held to the limit in the report instead.

.. list-table::
   :header-rows: 1

   * - engine regions
     - column densities (%)
     - ``clk_core`` WNS (ns)
     - TNS, all groups (ns)
     - utilization placed
   * - on
     - 27.9, 50.2, 28.3
     - -8.893
     - -5436.1
     - 55.0%
   * - off
     - 48.7, 58.2, 46.0
     - -2.318
     - -310.5
     - 54.3%

Timing at placement
-------------------

Setup is read at the slow corner with ideal clocks and estimated wires, after
``repair_design`` (1,119 buffers, 537 cells resized). The func and bist
modes gave the same figures, since the bist constraints take the functional
ones whole.

.. list-table::
   :header-rows: 1

   * - path group
     - worst slack (ns)
     - worst path
   * - ``clk_core``
     - -2.318
     - ``u_loop_engine.prompt_q[6]`` to ``u_loop_engine.u_multiplier.partial_low[33]``
   * - asynchronous
     - -16.517
     - ``spi_cs_n`` to the reset of ``u_spi_slave.u_frame.spi_miso``
   * - ``spi_sck``
     - 8.106
     - ``spi_mosi`` to ``u_spi_slave.u_frame.hold_wdata[0]``
   * - ``smp_clk``
     - 17.091
     - ``smp_l5_i[0]`` to ``g_band[2].u_fifo.sample[2]``

The asynchronous miss is a recovery check of the MISO register, which is
clocked on the falling SCK edge (25 ns), against ``spi_cs_n`` arriving 40.8 ns
after the rising edge. It is a matter of the constraints or the frame logic,
not of placement.

What failed or was not checked
------------------------------

- ``core-place`` fails, as it must, on two unconstrained endpoints in both
  modes: ``u_index_engine.u_pps_sync.stage1`` and
  ``u_regs.u_test_spare_sync.stage1`` (data pins of synchronizer first
  stages, which the constraints reach only by ``set_max_delay`` from an input
  without a clock).
- Scan chains are not stitched. SCD and SCE of every scan flip-flop are tied
  low, four flip-flops to a tie cell, so the chain check is skipped.
- The top's grid over the block is not built. The core ring on TopMetal1 and
  TopMetal2 is joined to the 12 core supply pads, but the block's TopMetal1
  pins are not yet reached from it, so the top's supply was not checked.
- ``signoff run --early`` was not run on these DEFs.
- The chip netlist was synthesized for this run from the top's RTL with the
  core as a black box.

Rows for the run table
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - place-1, engine regions on
     - smr_core detailed placement
     - -16.517 (``clk_core`` -8.893)
     - -5436.1
     - not timed
     - not routed
     - not routed
     - 55.0% of 4.228 mm2
   * - place-1, engine regions off
     - smr_core detailed placement, smr_chip pad ring
     - -16.517 (``clk_core`` -2.318)
     - -310.5
     - not timed
     - not routed
     - not routed
     - 54.3% of 4.228 mm2
