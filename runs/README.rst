Runs
====

Each run that decided something has a record beside this file. The table
gives one line for each, newest last. Slack is in ns at the slow corner. A
synthesis run times with ideal clocks and wires estimated from fan-out, so its
slack is an estimate and its hold, overflow and DRC columns are empty.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area (um2)
   * - :doc:`synth-1`
     - synthesis of ``smr_core``
     - -1.59
     - -640
     - ..
     - ..
     - ..
     - 1,069,827 cells without buffers, 542,269 macros
   * - :doc:`equiv-1`
     - equivalence of the synthesized ``smr_core``
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - :doc:`place-1`
     - ``smr_core`` detailed placement at six channels, ``smr_chip`` pad ring
     - -16.52 (``clk_core`` -2.32)
     - -310.5
     - not timed
     - not routed
     - not routed
     - 54.3% of 4.228 mm2
   * - :doc:`place-2`
     - ``smr_core`` detailed placement at four channels
     - -16.52 (``clk_core`` -0.38)
     - -23.40
     - not timed
     - not routed
     - not routed
     - 55.7% of 3.403 mm2
   * - :doc:`scan-1`
     - ``smr_core`` placement with four stitched chains
     - -16.52 (``clk_core`` -0.67)
     - -26.48
     - -0.65 (ideal clocks)
     - not routed
     - not routed
     - 56.0% of 3.403 mm2
   * - :doc:`route-1` (flow)
     - ``smr_core`` detailed route, failed
     - 0.913
     - 0
     - 0.033 (fast)
     - 9 tracks
     - 5
     - 57.9% of 3.403 mm2
   * - :doc:`route-1` (gap)
     - ``smr_core`` GDS with fill, views
     - 0.968
     - 0
     - 0.017 (fast)
     - 2 tracks
     - 0
     - 57.3% of 3.403 mm2
   * - :doc:`signoff-core-1`
     - sign-off timing and electrical checks of the route-1 (gap) layout
     - 0.646
     - 0
     - -0.002 (fast)
     - ..
     - ..
     - ..
   * - :doc:`reset-x-1`
     - four-state reset check of the chip RTL
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..

Other notes in this folder:

* :doc:`port_budgets` derives the partition's port budgets from the pin budgets.
* :doc:`floorplan-size` derives the core and die sides from the first synthesis.
