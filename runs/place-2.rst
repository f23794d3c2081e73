Placement run 2: four channels, the reworked loop engine
=========================================================

This run placed the first netlist with ``NUM_CHANNELS`` at 4, synthesized from
the RTL of commit 6a47677 (62,896 cells, 12,943 flip-flops), on the core of
1,844 um that ``flow/size.tcl`` derives from it. Scan flip-flops were swapped
in, the chains were not yet stitched, and the constraints were those of the
work tree before commit da45e60. It ran as ``make core-place`` with eight
threads and took about four minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization placed
     - 55.7% (1,353,522 um2 of cells and 542,269 um2 of macros in 3,402,697 um2)
   * - engine columns
     - 51.1%, 56.0% and 51.9% (limit 65%)
   * - ``clk_core`` setup WNS, slow corner, ideal clocks
     - -0.379 ns (4.5% of 8.51 ns)
   * - worst path overall
     - -16.520 ns, ``spi_cs_n`` to the reset of the MISO register
   * - unconstrained endpoints
     - 2

The ``clk_core`` paths that miss are the loop engine's CORDIC input and each
engine's code carry::

    Startpoint: u_loop_engine.prompt_q[0]$_DFFE_PP_
    Endpoint: u_loop_engine.u_cordic.x[17]$_DFF_P_
         3    0.162    1.014    0.747    1.051 ^ rebuffer2213/Y (sg13g2_inv_1)
                                      -0.379   slack (VIOLATED)

    Startpoint: g_band[1].u_engine.n_start$_DFF_PP0_
    Endpoint: g_band[1].u_engine.m_carry$_DFF_PP0_
                                      -0.352   slack (VIOLATED)

The CORDIC path loses 0.75 ns in one undersized inverter that drives 0.16 pF
at placement, before timing repair. Both misses are within the 5% of the
period that this milestone allows, and the clock tree run (route-1) closes
them with repair.

Causes and fixes
----------------

The -16.5 ns path and the two unconstrained endpoints came from the
constraints, not from placement. The recovery of the MISO register's reset was
checked against the SCK fall 15 ns after the ``spi_cs_n`` input delay, and the
first stages of the ``pps`` and ``test_spare`` synchronizers had no clock. The
constraints of commit da45e60 check the reset's release against the SCK fall
after the first rise (a multicycle of two, proved in the port budget note) and
refer the asynchronous inputs to ``clk_core`` under a one-period bound.

What was not checked
--------------------

Hold was not timed at placement, and no router ran. The stitched chains of
run scan-1 added two ``clk_core`` misses through scan data pins, which no scan
flip-flop samples in ``func``; the functional constraints now skip setup on
those pins.
