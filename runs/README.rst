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
   * - :doc:`synth-units-1`
     - synthesis of ``smr_core`` with each unit kept as a module
     - ..
     - ..
     - ..
     - ..
     - ..
     - 64,252 cells, 1,113,447 um2 without macros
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
   * - :doc:`gatesim-1`
     - gate-level bench runs and logic checks of both levels
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - :doc:`decks-core-1`
     - DRC and LVS of the route-1 (gap) core GDS
     - ..
     - ..
     - ..
     - ..
     - 113 (NW.b1); extra rules timed out
     - ..
   * - :doc:`route-2`
     - ``smr_core`` from a fresh build to ECO, GDS with fill and views
     - 1.194
     - 0
     - 0.077 (fast, ``func`` and ``shift``)
     - 0
     - 0 (router)
     - 57.1% of 3.403 mm2
   * - :doc:`signoff-core-2`
     - whole sign-off of the route-2 core, failed on DRC
     - 0.759
     - 0
     - 0.076 (fast)
     - 0
     - 113 (NW.b1)
     - 57.1% of 3.403 mm2
   * - :doc:`chip-1`
     - ``smr_chip`` GDS with seal ring and fill, and views
     - 6.037 (pad paths)
     - 0
     - 1.012
     - 0
     - 0 (router); the deck's markers on an earlier GDS were fixed and not checked again
     - die 6.781 mm2, 26 cells of the top
   * - :doc:`signoff-chip-1`
     - whole sign-off of ``smr_chip`` on the route-1 core, failed
     - 6.037
     - 0
     - 1.012
     - ..
     - 4,608 off-grid pins inside the SRAMs, 25 density windows inside the core
     - ..
   * - :doc:`signoff-core-3`
     - whole sign-off of the relaid core; fails mutants, and record before ``runs/signoff.csv`` was written
     - 0.903
     - 0
     - 0.044 (fast)
     - 0
     - 0
     - 57.4% of 3.403 mm2
   * - :doc:`signoff-clean-1`
     - ``make signoff`` from an empty build folder: both levels to GDS, both sign-offs, own checks pass; fails only on the project's own lists (stale pending rows, record)
     - 0.903 (core), 6.147 (chip)
     - 0
     - 0.044 (core, fast), 1.251 (chip)
     - 0
     - 0 (core main deck; chip main and extra rules with density)
     - core 57.4% of 3.403 mm2, die 6.781 mm2
   * - :doc:`signoff-core-4`
     - whole sign-off of the final core with the new bench checks: SIGNOFF PASS (mutants 29 of 30 and 19 of 20)
     - 0.903
     - 0
     - 0.044 (fast)
     - 0
     - 0
     - 57.4% of 3.403 mm2
   * - :doc:`signoff-chip-2`
     - whole sign-off of ``smr_chip`` on the final core: SIGNOFF OPEN, only the MISO pad's 10.25 pF open
     - 6.147 (pad paths)
     - 0
     - 1.251
     - 0
     - 0 (main, extra and density rules)
     - die 6.781 mm2
   * - :doc:`miso-pad-1`
     - three other tristate pads of the kit at MISO, electrical and slack checks only: each over its 10 pF tables (best 10.17 pF)
     - 6.147 (pad paths)
     - ..
     - 0.905 to 1.405
     - ..
     - ..
     - ..
   * - :doc:`density-core-1`
     - the kit's density rules on the final core alone: every window passes; only the global TopMetal2 minimum fails, a layer that the chip's grid draws
     - ..
     - ..
     - ..
     - ..
     - 1 (``TM2.c``, 0% against 25%)
     - ..
   * - :doc:`signoff-release-1`
     - ``make signoff RELEASE=1`` from an empty build folder, release 1.0: core SIGNOFF PASS; chip SIGNOFF FAIL on the MISO pad's open row alone (OPEN without ``--release``); own checks pass
     - 0.903 core, 6.147 chip pad paths
     - 0
     - 0.044 (fast)
     - 0
     - 0 at both levels
     - core 3.428 mm2, die 6.781 mm2
   * - :doc:`capture-1`
     - release 1.0 timed in the new ``capture`` mode at both levels and flat, and the test-mode structural check: no miss anywhere
     - 1.378 core, 10.227 flat
     - 0
     - 0.044 (fast)
     - ..
     - ..
     - ..
   * - :doc:`power-up-1`
     - the ``registers`` failures of release 1.0 from random starts traced to the core reset synchronizer's start state in two-state simulation; bench patches for release 1.1
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - :doc:`eco-cones-1`
     - the cone generator on four trial patches (each proved by the sign-off's equivalence check) and on release 1.1's patches, which change no cone
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - :doc:`bench-starts-1`
     - RTL bench, ``registers`` and ``resets +quick`` at seeds 1 to 8 from random starts: 16 of 16 pass on the patched sources; the bad input fails
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - :doc:`eco1-1`
     - release 1.0 rebuilt and the release 1.1 change made on it: ``smr_core-eco1`` SIGNOFF PASS, ``smr_chip-eco1`` SIGNOFF OPEN on the MISO pad alone, own checks pass; release 1.0's configurations fail on the missing ``capture`` mode
     - 0.903 core, 6.108 chip
     - 0
     - 0.044 (fast)
     - 0
     - 0 at both levels
     - 755 cells added, none moved
   * - :doc:`signoff-release-2`
     - ``make signoff RELEASE=1`` from an empty build folder, release 1.1: ``smr_core-eco1`` SIGNOFF PASS; ``smr_chip-eco1`` SIGNOFF FAIL on the MISO pad's open row alone; own checks pass
     - 0.903 core, 6.108 chip
     - 0
     - 0.044 (fast)
     - 0
     - 0 at both levels
     - core 3.428 mm2, die 6.781 mm2
   * - :doc:`smr6-floorplan-1`
     - six-channel part: first synthesis (72,498 cells, 16,323 flip-flops), outline from it with spares, placement, global and detailed route of ``smr6_core``
     - -0.051 at placement, 0.838 routed (flow's extraction)
     - -0.051 at placement, 0 routed
     - 0.061 (fast)
     - 1 gcell edge at global route, 0 after detailed route
     - 0
     - core 1,981.92 by 1,980.72 um, 56.2% placed
   * - :doc:`bench6-1`
     - six-channel RTL bench: the release 1.1 bench fails ``workload`` on its host model; after the bench patches all twelve runs pass at both levels, with the 18-channel ``service`` run
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - :doc:`mutants6-1`
     - six-channel mutants, both levels: 29 of 30 and 19 of 20; three survivors of release 1.1 killed by new checks, four answered in writing
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - :doc:`signoff-release-3`
     - ``make signoff PART=smr6 RELEASE=1`` from an empty build folder, release 1.2: ``smr6_core`` SIGNOFF PASS; ``smr6_chip`` fails on the MISO pad's row (and on the record row that the clone lacked); own checks pass; the four-channel layouts rebuilt to their digests
     - 0.263 core, 5.553 chip
     - 0
     - 0.048 (fast)
     - 0
     - 0 at both levels
     - core 3.952 mm2, die 7.552 mm2
   * - :doc:`density-smr6-1`
     - the kit's density rules on the final six-channel core alone: only the global TopMetal2 minimum misses, a layer the chip draws
     - ..
     - ..
     - ..
     - ..
     - 1 (TM2.c, global)
     - ..
   * - :doc:`extra-smr6-1`
     - the kit's extra rules on the six-channel core of signoff-release-3: the core's own fill breaks the filler spacing (MFil.b) on Metal2 to Metal5
     - ..
     - ..
     - ..
     - ..
     - 325 (M2Fil.b to M5Fil.b)
     - ..
   * - :doc:`extra-smr6-2`
     - the kit's extra and density rules on the six-channel core with the mended fill (commit 98a3c05): only the global TopMetal2 minimum misses, a layer the chip draws
     - ..
     - ..
     - ..
     - ..
     - 1 (TM2.c, global)
     - ..
   * - :doc:`signoff-release-4`
     - ``make signoff PART=smr6 RELEASE=1`` from an empty build folder on 98a3c05 (mended fill), release 1.2: ``smr6_core`` SIGNOFF PASS; ``smr6_chip`` fails on the MISO pad's row alone, record passes; own checks pass
     - 0.263 core, 5.553 chip
     - 0
     - 0.048 (fast)
     - 0
     - 0 at both levels
     - core 3.952 mm2, die 7.552 mm2
   * - :doc:`extra-core-eco1-1`
     - the kit's extra and density rules on the four-channel core of release 1.1: the released fill breaks the filler spacing (MFil.b) 259 times on Metal2 to Metal5, besides the global TopMetal2 minimum
     - ..
     - ..
     - ..
     - ..
     - 260 (259 MFil.b, 1 TM2.c)
     - ..
   * - :doc:`bench13-1`
     - the bench of release 1.3 on the patched RTL: ``ID`` typed in, the ``drops`` run at the pins, a drop around each reset, the three bands one at a time in the register block's unit bench; 17 of 17 runs at both levels, coverage 99.4% and 98.1%, mutants 29 of 30 and 19 of 20
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - :doc:`digests-smr6-1`
     - release 1.2's DEFs against the release list, and a changed copy of the chip's DEF failing the check
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - :doc:`fill-spacing-bad-1`
     - the fill stage's spacing count in the six-channel setting, failing on a copy whose drop step is taken out (171 spacings on Metal3)
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - :doc:`eco13-1`
     - release 1.3's metal-only change on the routed core of 1.2: 28 spare gates and 2 spare flip-flops rewired, 57 nets routed with every other net held, nine masks; ``smr6_core-eco1`` passes every check but the record row it lacked
     - 0.263 core
     - 0
     - 0.048 (fast)
     - 0
     - 0
     - core 3.952 mm2, no cell added or moved
   * - :doc:`signoff-release-5`
     - ``make signoff PART=smr6-eco1 RELEASE=1`` from an empty build folder on 04f020d, release 1.3: 1.2 rebuilt to its digests, ``smr6_core-eco1`` SIGNOFF PASS; ``smr6_chip-eco1`` fails on the MISO pad's row alone; own checks pass
     - 0.263 core, 5.547 chip
     - 0
     - 0.048 (fast)
     - 0
     - 0 at both levels
     - core 3.952 mm2, die 7.552 mm2
   * - :doc:`extra-smr6-3`
     - the kit's extra and density rules on the core of release 1.3: only the global TopMetal2 minimum misses, as on 1.2, and the filler spacing holds beside the new wires
     - ..
     - ..
     - ..
     - ..
     - 1 (TM2.c, global)
     - ..
   * - :doc:`smr6f-trial-1`
     - fast grade at 7.636 ns on the six-channel part's settings, routed to the ECO stage; sign-off timing alone passes every item, the worst path through four routed nets on small drivers
     - 0.065 at placement (ideal clocks), 0.766 flow, 0.522 sign-off
     - 0
     - 0.070 (fast, sign-off)
     - 0 gcell edges
     - not checked
     - 56.2% placed
   * - :doc:`bench14-1`
     - the locked bench on the fast grade's RTL at 7.636 ns: twelve runs pass at both levels, 41.8 s and 38.5 s loaded against the 40 s, coverage 99.41% and 98.09%, mutants 29 of 30 and 19 of 20; the index timer check passes; unit bench and chip design check fail, mended and passing in the rerun
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - :doc:`smr6f-trial-2`
     - fast grade with a 0.75 ns slew limit and no size-1 repair cells: sign-off timing passes every slack item, fails the clock check on 219 ps of typical slew at ``u_host_buffer1``'s read registers
     - 0.817 flow, 0.544 sign-off
     - 0
     - 0.082 (fast, sign-off)
     - ..
     - not checked
     - ..
   * - :doc:`correlation-1`
     - the flow's parasitics against the sign-off's on release 1.2's routed core at 8.51 ns: with the grade's settings the flow reads setup 40 ps under and hold 2 ps over the sign-off
     - 0.223 flow, 0.263 sign-off
     - 0
     - 0.051 flow, 0.048 sign-off (fast)
     - ..
     - ..
     - ..
   * - :doc:`smr6f-trial-3`
     - fast grade on its committed flow, both levels to GDS; core sign-off signoff-smr6f-1 fails on its missing record row alone, 29 checks passing, gate-level 24 of 24; chip fails on the core's verdict and its own record row and is open on the MISO pad's row alone; flow 68 ps under the sign-off at setup
     - 0.776 core flow, 0.844 core sign-off, 4.795 chip
     - 0
     - 0.099 (fast), 1.336 chip
     - 1 gcell edge at global route, 0 after detailed route
     - 0 at both levels
     - core 60.4% of 3.926 mm2 with macros, die 7.552 mm2
   * - :doc:`digests-smr6f-1`
     - releases 1.0 to 1.3 rebuilt in a clean clone with the fast grade's stage scripts: all 12 DEFs equal to the release list
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - :doc:`extra-smr6f-1`
     - the kit's extra and density rules on the fast grade's core (equal to the release run's): only the global TopMetal2 minimum misses, as on 1.2 and 1.3
     - ..
     - ..
     - ..
     - ..
     - 1 (TM2.c, global)
     - ..
   * - :doc:`signoff-release-6`
     - ``make signoff PART=smr6f RELEASE=1`` from an empty build folder on 424996e, release 1.4: ``smr6f_core`` SIGNOFF PASS; ``smr6f_chip`` fails on the MISO pad's row alone; own checks pass; the five DEFs equal their digests
     - 0.844 core, 4.795 chip, 0.452 flat
     - 0
     - 0.099 (fast)
     - 0
     - 0 at both levels
     - core 3.952 mm2, die 7.552 mm2
   * - :doc:`engine-mends-1`
     - the fast grade with the engine mends: RTL patch, mended model and unit benches (14 passed), bench patches failing without the patch and passing with it, trials to GDS; fill shapes on Metal2 and Metal3 and the views' scan_out enables mended; starting utilization 58.0%, a listed miss
     - 0.879 core flow (trial before the last rule)
     - 0
     - 0.101 (fast)
     - 1 gcell edge at global route, 0 after detailed route
     - 0 at both levels
     - core 63.4% of 3.926 mm2 with macros at route, die 7.552 mm2
   * - :doc:`fade-skew-1`
     - the fade run with skewed source dumps on releases 1.1, 1.2 and 1.3: 34 cycles each, pending rows
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
   * - :doc:`signoff-release-7`
     - release 1.5: layouts from an empty build folder on 19759a6, figures recorded, then ``smr6f_core`` SIGNOFF PASS on e4d89fd and ``smr6f_chip`` failing on the MISO pad's row alone on fa2b5cc; own checks pass but the starting utilization (open); the five DEFs equal their digests
     - 0.733 core, 3.881 chip, 0.171 flat
     - 0
     - 0.071 (fast)
     - 0
     - 0 at both levels
     - core 3.952 mm2, die 7.552 mm2
   * - :doc:`engine-mends-2`
     - the engine mends on every current part: the loop engine's hold on the correlator's notice, moved sums and a queue of 8 in the index engine, unit, floor and chip benches failing before and passing after; the three parts laid out anew with a floorplan without synthesis buffers or scan ties, starting at 55.0%, 54.7% and 54.8% with spares
     - 0.782 four-channel, 0.728 six-channel, 0.636 fast grade (flow, ECO stage)
     - 0
     - 0.100, 0.095, 0.086 (fast)
     - 0
     - 0 at both levels
     - cores 3.403 and 3.926 mm2
   * - :doc:`signoff-release-8`
     - releases 1.6, 1.7 and 1.8: layouts of 60ab33b, figures recorded; the three cores SIGNOFF PASS (fe92171, cce6c70, dd7490a) after a bench race, a missing record and a run stopped for memory; the three chips failing on the MISO pad's row alone; own checks and digests pass
     - 0.741, 0.707 and 0.706 core; 0.742, 0.519 and 0.434 flat
     - 0
     - 0.100, 0.095 and 0.084 (fast)
     - 0
     - 0 at both levels
     - cores 3.403 and 3.926 mm2
   * - :doc:`enable-records-1`
     - the enable mend on every current part: an enable pulse voids its band-channel's records still in the engines; floor-bench sweep cases and the chip bench's ``enable`` run failing before and passing after; the three parts laid out anew (synchronizer nets held in placement, nets held to 0.85 ns on the four- and six-channel parts, the ECO in two rounds), and the fast grade's ECO once more with far sinks split per side
     - 0.845 four-channel, 1.397 six-channel, 0.793 fast grade (flow, ECO stage)
     - 0
     - 0.104, 0.098, 0.093 (fast)
     - 0
     - 0 at both levels
     - cores 3.403 and 3.926 mm2
   * - :doc:`signoff-release-9`
     - releases 1.6, 1.7 and 1.8 with the enable mend: layouts of 234dc8f (the fast grade's ECO of abde765), figures recorded; cores of 1.6 and 1.7 SIGNOFF PASS (adbc7d5, 4e5679f), their chips failing on the MISO pad's row alone; the fast grade's core failing ``rtl`` alone on a ``tool:`` row (41 ``sums_words`` bits the check's second reading names apart from the netlist), its chip on the MISO row and ``levels``; own checks pass but utilization on 1.6 and 1.8 and flat func setup on 1.8
     - 0.908, 1.469 and 0.839 core; 0.907, 0.837 and -0.733 flat
     - 0
     - 0.104, 0.099 and 0.094 (fast)
     - 0
     - 0 at both levels
     - cores 3.403 and 3.926 mm2

Other notes in this folder:

* :doc:`port_budgets` derives the partition's port budgets from the pin budgets.
* :doc:`floorplan-size` derives the core and die sides from the first synthesis.
* ``signoff.csv`` holds the main figures of both levels as the sign-off command recorded them from the final layouts, and is written by that command.
