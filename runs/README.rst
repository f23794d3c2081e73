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

Other notes in this folder:

* :doc:`port_budgets` derives the partition's port budgets from the pin budgets.
* :doc:`floorplan-size` derives the core and die sides from the first synthesis.
