Releases
========

Each release is the commit whose ``make signoff RELEASE=1`` judged it, from an
empty build folder. Git tags do not travel with the repository, so this list
is the record of what was released.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 32 32

   * - release
     - commit
     - judged by
     - what changed
     - what is open
   * - 1.0
     - 4201b01 (layouts from 2c31471)
     - run signoff-release-1
     - first release: both levels to GDS with MBIST, four scan chains, the
       56-pad ring, seal ring and fill
     - ``smr_chip`` fails under the release bars on the MISO pad's 10.25 pF
       alone (SIGNOFF OPEN without them); ``smr_core`` SIGNOFF PASS. Found
       after the release: the power-up fault in the channel set-up words,
       ``scan_out`` pads switching in functional use, the capture cycle
       untimed, no spare cells, the core GDS holding the SRAMs' shared
       sub-cells up to three times, and 258 fill spacings under 0.42 um on
       Metal2 to Metal5 of the core, which the kit's extra rules (not run at
       a release of this size) mark as MFil.b; the finish stage counts them
       and the core keeps them. The core of 1.1 has 259 such markers (run
       extra-core-eco1-1). The register unit bench fails on
       ``LOOP_CONFIG1`` (see Bench faults)
   * - 1.1
     - layouts and sign-off from ddc5b22; records up to the commit that adds this row
     - run signoff-release-2 (2 h 15 min, from an empty build folder), after run eco1-1
     - an engineering change on the routed core of 1.0: ``scan_out`` held low
       while ``test_mode`` is low, the ``capture`` mode at both levels and
       flat, 594 spare gates and 8 spare flip-flops, a core GDS that merges
       each SRAM cell once, and the bench's power-up sequence and random
       starts; 755 cells added, none of 1.0 moved
     - ``smr_core-eco1`` SIGNOFF PASS under the release bars.
       ``smr_chip-eco1`` fails under them on the MISO pad's 10.25 pF alone
       (SIGNOFF OPEN without them). Every own check passes. Release 1.0's
       configurations fail under the current limits on the missing
       ``capture`` mode. The register unit bench fails on ``LOOP_CONFIG1``
       (see Bench faults)
   * - 1.2
     - 98a3c05; first judged on 729c919
     - run signoff-release-4 (94 min for the six-channel part from an empty
       build folder); the four-channel layouts rebuilt to their digests and
       the core GDS to its last rebuild (run signoff-release-4); the kit's
       extra and density rules on the core alone (run extra-smr6-2)
     - a second part, ``smr6`` (``smr6_core`` in ``smr6_chip``), the frozen
       RTL at six channels with its own outline and pad ring, and what 1.1
       added by ECO designed in from the first placement: ``scan_out``
       gates, spare gates and flip-flops, ``capture`` with ``scan_en`` timed,
       a core GDS with each SRAM cell once; the six-channel bench with the
       18-channel service run; a core fill whose boxes keep the kit's filler
       spacing (run extra-smr6-1 found 325 markers with the passes of 1.0).
       The four-channel part is unchanged
     - ``smr6_core`` SIGNOFF PASS under the release bars. ``smr6_chip``
       fails under them on the MISO pad's row alone (its record check
       passes). Every own check passes. The kit's extra and density rules
       on the core alone miss only the global TopMetal2 minimum, a layer
       that only the chip draws (run extra-smr6-2). An earlier release run
       on 729c919 (signoff-release-3) gave the same verdicts but for the
       chip's record row, which its clone lacked. The register unit bench
       fails on ``LOOP_CONFIG1`` (see Bench faults)
   * - 1.3
     - 04f020d
     - run signoff-release-5 (123 min from an empty build folder, 1.2
       rebuilt to its digests, then the change), after run eco13-1, and
       the kit's extra and density rules on the core alone (run
       extra-smr6-3)
     - a metal-only change on the routed ``smr6_core`` of 1.2: ``ID``
       0x534D5262 and ``IRQ_STATUS`` bit 5 ``SAMPLE_DROP`` with its enable
       and acknowledge, made with 28 spare gates and the two spare
       flip-flops of ``u_regs`` and ``u_spi_slave``; no cell added, removed,
       moved or resized, 57 nets rerouted. Masks changed: nine, Metal1 to
       Metal5 and Via1 to Via4; base layers, TopMetal1, TopMetal2, TopVia1
       and TopVia2 kept. The chip takes 1.2's routed top whole
     - ``smr6_core-eco1`` SIGNOFF PASS under the release bars.
       ``smr6_chip-eco1`` fails under them on the MISO pad's row alone.
       Every own check passes. The core's abstract differs from 1.2's in 15
       lines of Metal2 obstructions, which new wires fill, and in the order
       of the supply pins. The kit's extra and density rules on the core
       alone miss only the global TopMetal2 minimum, as on 1.2 (run
       extra-smr6-3)
   * - 1.4
     - 424996e
     - run signoff-release-6 (from an empty build folder), after runs
       smr6f-trial-1 to smr6f-trial-3 and correlation-1, and the kit's
       extra and density rules on the core alone (run extra-smr6f-1)
     - the fast grade of the six-channel part, ``smr6f_core`` in
       ``smr6f_chip``, signed off with ``clk_core`` at 7.636 ns
       (130.944 MHz) in ``func`` and ``bist``: ``ID`` 0x534D5263 and
       ``CYCLES_PER_SECOND`` 130,944,000, no other RTL change; placed and
       routed anew on 1.2's floorplan and outline, with the flow's
       parasitics scaled to sign-off's, a 0.75 ns slew limit, no size-1
       repair cells, and an ECO stage that repairs hold and splits long
       clock leaves. Pins, pads, pad ring, outline and test are 1.3's; no
       mask is shared with 1.3
     - ``smr6f_core`` SIGNOFF PASS under the release bars.
       ``smr6f_chip`` fails under them on the MISO pad's row alone. Every
       own check passes, and the five DEFs equal their digests. The kit's
       extra and density rules on the core alone miss only the global
       TopMetal2 minimum (run extra-smr6f-1). On the grade's own core the
       flow reads setup 68 ps under sign-off's (run smr6f-trial-3). The
       twelve bench runs took 24.9 s and 24.2 s of the 40 s guidance
   * - 1.5
     - fa2b5cc (layouts from 19759a6)
     - run signoff-release-7 (layouts from an empty build folder on
       19759a6; the core's figures recorded on its layouts, then the core
       judged on e4d89fd; the chip's figures recorded, then the chip judged
       with the own checks and digests on fa2b5cc), after run
       engine-mends-1
     - the fast grade with ``smr6f/02-engine-mends.patch``: the loop
       engine's hold follows the source's predicted dump and service and
       applies before any band fades, a band aids only if it was the source
       at its dump's rise; the index engine's detrend reader and writer
       overlap, its ratio takes two bits a cycle, a pending band-channel
       sums on into its closing window, and a first record's ratio is
       16384. The bench patches ``eco/04-bench-fade-skew.patch`` and
       ``smr6f/11-bench-engine-mends.patch``. Pins, pads, outline, ``ID``
       and test are 1.4's; placed and routed anew, with more fill shapes on
       Metal2 and Metal3
     - ``smr6f_core`` SIGNOFF PASS under the release bars, setup +0.733 ns
       and hold +0.071 ns. ``smr6f_chip`` fails under them on the MISO pad's
       row alone. Every own check passes but the starting utilization,
       58.0% against 53% within 2 points (pending rows), and the five DEFs
       equal their digests. The core's power is 83.0 mW against 75.0. The
       kit's extra rules were not run on this core. The chip's twelve bench
       runs took 46.4 s beside the sign-off's other checks
   * - 1.6
     - the commit that adds this row (layouts of 234dc8f; the core judged on adbc7d5, the chip on a19a19a)
     - run signoff-release-9, after run enable-records-1
     - the four-channel part, ``smr_core`` in ``smr_chip``, with the engine
       mends that every current part takes (``mends/01-engine-mends.patch``):
       the loop engine holds the other bands of a source's channel index on
       the correlator's notice of the source's dump (``dump_soon``) and on
       its pending dump and service, and a band aids only if it was the
       source at its dump's rise; the index engine takes a record every 16
       cycles, sums a pending band-channel's records into its closing
       window, moves the pending sums of a band-channel enabled again during
       a pass to its loop-state words 8 to 10, keeps 8 records in its queue
       and gives a first record of zero intensity the ratio 16384. The enable
       mend (``mends/02-enable-records.patch``): an enable pulse voids the
       records of its band-channel still in the index engine, and the loop
       engine sends no record of a service during which the band-channel's
       enable rose. The bench patches ``smr_mend/11``, ``12``, ``13`` and
       ``14``. Placed and routed anew on 1.0's outline and pad ring, with
       the flow of the six-channel parts (``scan_out`` gates, spares,
       ``capture`` timed from placement, a floorplan without synthesis
       buffers or the scan swap's ties), nets held to 0.85 ns of slew
       without size-1 buffers and inverters, and an ECO in two rounds. Pins,
       pads, ``ID`` and test are 1.1's. The first layout, without the enable
       mend (60ab33b, run signoff-release-8: setup +0.741 ns, hold +0.100 ns,
       60.9 mW, 55.0% with spares), is superseded
     - ``smr_core-mend`` SIGNOFF PASS under the release bars, setup
       +0.908 ns and hold +0.104 ns. ``smr_chip-mend`` fails under the bars
       on the MISO pad's row alone. Every own check passes but the starting
       utilization, 55.1% with spares against 53% within 2 points, and the
       five DEFs equal their digests. Power 63.1 mW
   * - 1.7
     - the commit that adds this row (layouts of 234dc8f; the core judged on 4e5679f, the chip on 0337d1d)
     - run signoff-release-9, after run enable-records-1
     - the six-channel part, ``smr6_core`` in ``smr6_chip``, with release
       1.3's ``ID`` and sample-drop interrupt designed in and the engine and
       enable mends of 1.6. The bench patches ``smr6_mend/11``, ``12`` and
       ``13``. Placed and routed anew on 1.2's outline and pad ring, with
       the flow of 1.6. Pins, pads, ``ID`` and test are 1.3's. The first
       layout, without the enable mend (60ab33b, run signoff-release-8:
       setup +0.707 ns, hold +0.095 ns, 73.1 mW), is superseded
     - ``smr6_core-mend`` SIGNOFF PASS under the release bars, setup
       +1.469 ns in func and bist and +0.336 ns in shift and capture (the
       MISO output's budget), hold +0.099 ns, after a first run that the
       machine stopped for memory. ``smr6_chip-mend`` fails under the bars on
       the MISO pad's row alone. Every own check passes, with the SRAM clock
       leads held to 0.8 to 1.8 ns, and the five DEFs equal their digests.
       Starting utilization 54.9% with spares, power 73.5 mW
   * - 1.8
     - the commit that adds this row (layouts of 234dc8f with the ECO of abde765; the core judged on a1769d5, the chip on 7064707)
     - run signoff-release-9, after run enable-records-1
     - the fast grade with the engine mends of 1.6 in place of release
       1.5's (the prediction of the source's dump and the first record held
       behind a pass are gone) and the enable mend of 1.6. The bench patches
       ``smr6f_mend/12`` and ``13``. Placed and routed anew, with the
       floorplan of 1.6 and an ECO in two rounds that passes slews up to 2%
       over the grade's own 0.75 ns target. Pins, pads, outline, ``ID`` and
       test are 1.5's. The first layout, without the enable mend (60ab33b,
       run signoff-release-8: setup +0.706 ns, hold +0.084 ns, 80.3 mW), is
       superseded
     - ``smr6f_core`` fails under the release bars on ``rtl`` alone (29
       checks passing), on a pending row whose reason starts with ``tool:``:
       the check's second reading of the RTL names 41 bits of
       ``u_index_engine.sums_words`` apart from the netlist; the own flat
       simulation's ``index`` run stands in. Setup +0.839 ns at slow, hold
       +0.094 ns at fast. ``smr6f_chip`` fails under the bars on the MISO
       pad's row and on ``levels``, since its core's run fails. The own
       checks fail on the starting utilization, 55.1% with spares, and on
       flat func and bist setup at slow, -0.733 ns on one scan path from a
       lock-up latch; the rest pass, and the five DEFs equal their digests.
       Power 80.8 mW. Not signed off

Design faults
-------------

Releases 1.0 to 1.4 carry the first five faults below, which come from the
frozen RTL that every part is built from. The fade run of releases 1.1 to
1.3, with the skewed source dumps that ``eco/04-bench-fade-skew.patch``
adds, gives 34 cycles (run fade-skew-1). Release 1.5 mends them on the fast
grade alone (``smr6f/release-1.5/02-engine-mends.patch``) and carries the last
two. Releases 1.6 to 1.8 mend all seven on every current part (run
engine-mends-2). The last fault below is in every release up to 1.5 as
released and was in the first layouts of 1.6 to 1.8 (run
signoff-release-8). Releases 1.6 to 1.8 as now laid out mend it (runs
enable-records-1 and signoff-release-9).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - fault
     - what is seen at the pins
     - when
   * - the hold of a non-source band's dump ends after a fixed 128 cycles
     - ``FADE_SWITCH`` reads 28 to 33 cycles, against the specification's 27
     - a source dump that rises 129 to 134 cycles after another band's dump
       of its channel index, with no other index pending
   * - no band is held behind the source while none is faded
     - ``FADE_SWITCH`` reads 34 cycles
     - a band that fades at its own block end, served before the source
       that then aids it
   * - the index engine's detrend stage takes about 32 cycles a record while
       the loop engine serves back to back, against one record every 16
     - records dropped, ``result_count`` short and S4 and sigma-phi of what
       was left
     - ten or more band-channels recording on one dump
   * - a record of a band-channel whose result is pending waits for the
       result pass, and the records behind it fill the queue
     - records dropped in the windows after a window end, S4 and sigma-phi
       that fit no run of the band-channel's records
     - record intervals shorter than the result pass, such as test windows
       near the ``DUMP_SAMPLES`` floor with nine band-channels
   * - a first record's ratio is divided by its own intensity, and 0 / 0
       reads as an overflow
     - a first ratio of 0xFFFF and an S4 of 0 in that band-channel's first
       window
     - a first record of zero intensity
   * - release 1.5: the hold rests on a prediction of the source's next dump
       from its last interval
     - ``FADE_SWITCH`` reads 29 for two epochs, and up to 33 (34 for a second
       faded band) after other changes of the interval
     - a source dump one sample behind a held dump of its index after an
       ``smp_clk`` stop, a ``DUMP_SAMPLES`` write, a test-window switch, a
       sample reset or a step of the core clock
   * - release 1.5: the first record of a band-channel enabled again while
       its result is pending waits for the pass, and the records behind it
       fill the queue
     - a record of another band-channel dropped, and its next result's
       sigma-phi 1 to 5 LSB off
     - enable pulses during a result pass at the test-window floor with every
       band-channel recording
   * - an enable pulse does not reach a record of its band-channel that is
       still in the index engine: a sums step begun before the pulse adds
       the record and clears the window-start flag, and a record still in
       the queue or the detrend stage takes the first-record flag
     - the band-channel's next result counts records of the old satellite
       (5 where 3 are due) with S4 and sigma-phi over them, or its first
       record is detrended against the old satellite's last (sigma-phi
       0x072e for 0x02a7 and S4 0x296b for 0x16c5 on the four-channel part
       at 71.4 MHz)
     - a ``CH_CTRL`` write of 1 to a disabled channel that lands while the
       channel's last record is in the index engine, such as back-to-back
       frames of 0 and 1 just after the dump of the band-channel served last

Bench faults
------------

The register unit bench of releases 1.0 to 1.2 (``tb/unit/spi_regs_tb.sv``)
writes 0x01234567 to ``LOOP_CONFIG1`` and expects to read it back. Bits 31:24
of that register have no function, and the RTL of all three releases reads
0x00234567, as the interface gives it. The bench therefore fails 2 of its 844
checks on each of them (``make unit-regs-released``). No target ran the bench
on these releases, so the fault was not seen when they were judged. The bench
is locked and stays as it is. In release 1.3 the patch
``smr6_eco1/12-unit-regs-sample-drop.patch`` corrects the two checks to
0x00234567, and the patched bench passes on the RTL of 1.3 (``make
unit-regs-smr6-eco1``).

Layout digests
--------------

The SHA-256 of each DEF, whole, as ``make`` rebuilds it, so that a later
build can be compared with a release. The routed chip of release 1.0 was
compared so with run signoff-release-1, through the digest that its pad list
names. No digest of release 1.0's core was kept then. The fast grade's DEFs
below are those of release 1.8. Release 1.5's, which commit 806e65f
rebuilds, were 0d3f80dd01f63095, 7e26640677bcdcbe, 083b764a0124c57f and
6eafed828eae7870 for the core's placement, tree, route and ECO stages, and
a1362569fadcfbc4 for the chip, and release 1.4's, which commit 424996e
rebuilds, 6f28f056aea134d8, 7dc3a41616f6b016, d2b0f879e8695f7f,
c3c11883b2f21fc6 and ca29bb41055a7d3e. The releases before 1.6 rebuild to
their digests at commit 806e65f. The first layouts of 1.6 to 1.8, which
carried the enable fault and rebuild at commit ee20fe9, were 09bb92101bad8166,
5ed73101a170c86a, 11cb2acbe3ccf07a, 96d3a29a0b294a38 and 8314fde9faffda94 (1.6),
f885bdf8dcedc525, 677da3fa11698d5c, 9c9e388f7ba0036b, 6ab380616adf3334 and
9e3e32ee0c006050 (1.7), and 0acef6648a0ec04c, 319425fab1a31d60,
2ddce09fb7d3573f, 0f3aeabe025abac1 and f262263a70b1cd3c (1.8), for the core's placement,
tree, route and ECO stages and the chip. Release 1.6's chip DEF is the same
in both layouts, since the top's routing sees only the core's abstract,
which keeps its outline and pins.

.. list-table::
   :header-rows: 1

   * - DEF
     - release
     - SHA-256 (first 16 digits)
   * - ``build/smr_core/3_place.def``
     - 1.0
     - c532438274d5c4ff
   * - ``build/smr_core/4_cts.def``
     - 1.0
     - 4282a20b505e8b90
   * - ``build/smr_core/5_route.def``
     - 1.0
     - d80d40b01f7aa56c
   * - ``build/smr_core/5_2_eco.def``
     - 1.0
     - 0671a69370b5681e
   * - ``build/smr_chip/4_route.def``
     - 1.0 and 1.1
     - b23f0127d5d07610
   * - ``build/smr_core_eco1/5_2_eco.def``
     - 1.1
     - d882e2c9f59972c1
   * - ``build/smr6_core/3_place.def``
     - 1.2
     - 359a45fd71cd33ae
   * - ``build/smr6_core/4_cts.def``
     - 1.2
     - 5de8f2cb34b69657
   * - ``build/smr6_core/5_route.def``
     - 1.2
     - 460f2083eafb210d
   * - ``build/smr6_core/5_2_eco.def``
     - 1.2
     - f9f88bb5eb57efd0
   * - ``build/smr6_chip/4_route.def``
     - 1.2
     - 9e3e32ee0c006050
   * - ``build/smr6_core_eco1/5_2_eco.def``
     - 1.3
     - 6875b97cf6a98d79
   * - ``build/smr_mend_core/3_place.def``
     - 1.6
     - 9ced40ed9ce58e98
   * - ``build/smr_mend_core/4_cts.def``
     - 1.6
     - b938a6d8ba0203f7
   * - ``build/smr_mend_core/5_route.def``
     - 1.6
     - 17c0823023eb028d
   * - ``build/smr_mend_core/5_2_eco.def``
     - 1.6
     - 37df86f2865b589d
   * - ``build/smr_mend_chip/4_route.def``
     - 1.6
     - 8314fde9faffda94
   * - ``build/smr6_mend_core/3_place.def``
     - 1.7
     - d5d8f7b78c81b67a
   * - ``build/smr6_mend_core/4_cts.def``
     - 1.7
     - a3bf3686923504e4
   * - ``build/smr6_mend_core/5_route.def``
     - 1.7
     - 03b02da96c50e432
   * - ``build/smr6_mend_core/5_2_eco.def``
     - 1.7
     - bb1889dd656159e4
   * - ``build/smr6_mend_chip/4_route.def``
     - 1.7
     - e7c33f247481a5fc
   * - ``build/smr6f_core/3_place.def``
     - 1.8
     - 5171d1b7115b2f76
   * - ``build/smr6f_core/4_cts.def``
     - 1.8
     - eac475e8b12b38db
   * - ``build/smr6f_core/5_route.def``
     - 1.8
     - bea9c8f4d1c0809b
   * - ``build/smr6f_core/5_2_eco.def``
     - 1.8
     - fa401bb5e79c11cd
   * - ``build/smr6f_chip/4_route.def``
     - 1.8
     - 02d4925fd7975e20

