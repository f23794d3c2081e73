Trial run smr6f-trial-3: the fast grade on its committed flow
=============================================================

Trials 1 and 2 met 7.636 ns at sign-off, but trial 1's worst path ran
through routed nets on small drivers and trial 2 failed the clock slew check
at the typical corner (runs smr6f-trial-1 and smr6f-trial-2). This trial laid
the grade out with the flow as committed in 81f3335, from the same
synthesized netlist (73,065 cells, 16,325 flip-flops), in
``build/smr6f_core`` and ``build/smr6f_chip``. It is the layout that the
sign-off run signoff-smr6f-1 judges (``build/signoff/smr6f_core``).

Settings
--------

``flow/smr6f/core.tcl`` reads the six-channel part's settings and then sets
the following, each with its reason beside it in the file.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - why
   * - ``corner(cap_scale)``
     - slow 1.12, typical 1.0, fast 0.88
     - the capacitance unit of the sign-off's SPEF at each corner (run
       correlation-1)
   * - ``route(via_resistance)``
     - ``lef``
     - the technology LEF's 20 ohms a cut in extraction, where the
       platform's file leaves 2 ohms on Via1 to Via4
   * - ``placement(max_slew_ns)``
     - 0.75
     - a tenth of the period. Trial 1's worst path had four routed nets
       with slews of 0.39 to 2.11 ns, and a slow edge raises a scan
       flip-flop's setup
   * - ``placement(dont_use)``
     - adds ``sg13g2_buf_1`` and ``sg13g2_inv_1``
     - the smallest drivers took 40 to 100 fF of routed wire on the worst
       paths of 1.2 and of trial 1
   * - ``route(slew_margin_pct)``, ``route(cap_margin_pct)``
     - 10 and 15, from 20 and 25
     - the 12% of the sign-off's heavier slow wires is now in the figures
   * - ``route(eco_hold_margin_ns)``
     - 0.05
     - the route stage left 10 ps of fast hold on scan data paths
   * - ``route(eco_leaf_slew_ns)``, ``route(eco_leaf_buffer)``
     - 0.15, ``sg13g2_buf_8``
     - trial 2's read registers of ``u_host_buffer1`` saw 219 ps of clock
       slew at typical, two macros away from their leaf buffer

Stages
------

The figures are the flow's own, in func, on the parasitics scaled per
corner. The stages up to the route stage come from the first pass, which
ended at the ECO stage without hold repair. The hold repair and then the
leaf split were added to the ECO stage, and only that stage was run again
each time, the second time followed by fill, GDS, views and the chip. The
stage logs of the last pass stand in ``build/smr6f_core``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold, fast (ns)
     - what it did
   * - placement
     - not timed
     - not timed
     - 3,489 buffers and 62 resized cells in 600 nets (+1.6% of area)
   * - clock tree, before repair
     - +0.475
     - +0.020
     - shift and capture at slow read -0.128 setup and -0.369 hold
   * - clock tree, after repair
     - +0.990
     - +0.100
     - every mode met
   * - global route, after repair
     - +0.367
     - +0.059
     - 1 gcell edge over capacity
   * - detailed route, extracted
     - +0.440
     - +0.010
     - 0 router violations, 0 antenna violations
   * - ECO, first pass
     - +0.776
     - +0.011
     - 34 slew, load and fanout misses repaired
   * - ECO with hold repair
     - +0.776
     - +0.099
     - 101 hold buffers and 20 resized cells
   * - ECO with the leaf split (committed)
     - +0.776
     - +0.099
     - ``clknet_leaf_272_clk_core`` split, 4 sinks behind
       ``clock_leaf_split_0``. 124 cells placed or moved and 234 nets routed
       again in the whole stage

The 34 misses on the extracted wires were slews of 0.76 to 0.90 ns, and
repairing them raised setup from +0.440 to +0.776 ns. The leaf split
changed neither figure. The placement stage writes no timing report of its
own, and the report stage's logs in the build folder belong to trial 1's
placement, so this trial's placed slack was not measured.

SRAM clock lead
---------------

The clock tree stage gave every SRAM clock its lead from an early tap of
the register tree with no delay cell (``build/smr6f_core/4_cts.log``, slow
corner, on the stage's own estimates):

.. list-table::
   :header-rows: 1

   * - macro
     - tap
     - lead over the launch registers (ns)
     - input hold (ns)
   * - ``u_history_l1``
     - ``clknet_6_0_0_clk_core``
     - 1.177
     - 0.180
   * - ``u_history_l2``
     - ``clknet_6_4_0_clk_core``
     - 1.286
     - 0.260
   * - ``u_history_l5``
     - ``clknet_3_0_0_clk_core``
     - 1.292
     - 0.197
   * - ``u_host_buffer0``
     - ``clknet_3_0_0_clk_core``
     - 1.475
     - 0.329
   * - ``u_host_buffer1``
     - ``clknet_6_1_0_clk_core``
     - 1.175
     - 0.171
   * - ``u_index_sums``
     - ``clknet_6_3_0_clk_core``
     - 1.222
     - 0.163
   * - ``u_loop_state``
     - ``clknet_3_0_0_clk_core``
     - 1.459
     - 0.244

Every lead lies within the flow's range of 0.8 to 1.5 ns, and every input
hold is above its margin of 0.15 ns.

Sign-off
--------

Run signoff-smr6f-1 is ``signoff run signoff/smr6f_core.toml --out
build/signoff/smr6f_core`` on the committed layout. It passed 29 checks and
failed on the record check alone, because ``runs/signoff.csv`` has no row
for ``smr6f_core`` yet::

    PASS  slack        84 of 84 items passed, 528 s
    PASS  clocks       26 of 26 items passed, 1614 s
    PASS  gatesim      24 of 24 items passed, 2521 s
    PASS  mutants      2 of 2 items passed, 2669 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for smr6f_core: run once with --record, and commit it
    SIGNOFF FAIL smr6f_core (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The clock check's largest slew at typical is 82.6 ps, at
``u_index_engine.sums_words[2][7]``, where trial 2 had 219 ps at
``u_host_buffer1``'s read registers. The bench's twelve runs took 31.0 s,
the power on the workload is 75.01 mW at typical, and the static drop
0.048% on VDD and 0.077% on VSS. DRC of the main deck and LVS passed.

The chip's part of the run, ``signoff run signoff/smr6f_chip.toml --out
build/signoff/smr6f_chip``, passed 28 checks. It failed on the levels check,
because the core's report says FAIL, and on its own record row, and it is
open on the MISO pad's 10.25 pF alone (12 electrical items, one for each
mode and corner, all on ``u_pad_spi_miso/pad``). Its pad paths have +4.795 ns
of setup and +1.336 ns of hold, its bench took 27.9 s, and the top's drop is
0.344% on VDD and 0.264% on VSS.

The chip that this part judged was not wholly of this trial. Its grid,
placement and routing in ``build/smr6f_chip`` were made before this trial's
core was placed, and only its floorplan, fill and GDS were made again,
because the chip flow did not then take the core's abstract into the
signatures of those stages (commit 22240b3 adds it). The top's wires were
therefore routed beside an earlier core abstract of the grade and merged
with this trial's core GDS. The outline and pins are the same, and DRC and
LVS of the merged chip passed, but the chip's figures above are not those
of a top routed beside this core.

After commit 22240b3 the chip's grid, placement and routing ran again beside
this core. The routed DEF then equalled that of a clean rebuild
(``build/smr6f_chip/4_route.def``, ca29bb41055a7d3e; before, 3736783668c175e8,
which differed in a few Metal1 and Metal2 segments of one net). Sign-off's
``--record`` run on the rebuilt chip (bench, placement, size, exceptions,
constrained, slack, power and routing) gave the same figures as above: pad
paths +4.795 ns of setup and +1.336 ns of hold, 75.175 mW.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - setup, typical
     - setup, fast
     - hold, slow
     - hold, typical
     - hold, fast
   * - func, bist
     - +0.844
     - +2.837
     - +3.092
     - +0.331
     - +0.187
     - +0.099
   * - shift, capture
     - +0.847
     - +1.960
     - +2.592
     - +0.331
     - +0.187
     - +0.099

The worst ``clk_core`` path runs from ``u_mbist.busy`` to the host
writer's queue (``timing/func/slow_1p08V_125C/setup.rpt``):

.. code-block:: text

   Startpoint: u_mbist.busy$_DFFE_PP0P_
   Endpoint: u_host_writer.queue_second[3][28]$_DFFE_PP_
        1    5.4736    0.0583    0.3575    2.4869 v u_mbist.busy$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        8   38.1263    0.1083    0.1142    2.6618 v _057499_/Y (sg13g2_inv_2)
        2   23.8898    0.1409    0.3012    2.9630 v _074434_/X (sg13g2_or2_1)
   ...
        1    2.5741    0.0295    0.1425    3.9426 v rebuffer6588/X (sg13g2_buf_2)
        1    2.5597    0.0284    0.1045    4.0471 v fanout33277/X (sg13g2_buf_2)
   ...
        2   16.6892    0.1235    0.3782    5.5969 v _094034_/X (sg13g2_or3_1)
   ...
        1    2.5682    0.0284    0.1057    7.2440 v fanout33105/X (sg13g2_buf_2)
        1    2.5690    0.0284    0.1039    7.3479 v fanout33206/X (sg13g2_buf_2)
   ...
                                           8.1967   data arrival time
                                           9.0403   data required time
                                           0.8436   slack (MET)

The launch clock arrives at 2.129 ns and the capture clock at 1.941 ns. Of
the 6.07 ns from the launch clock pin to D, 24 buffers and inverters that
repair inserted take 3.70 ns, and the flip-flop and the 11 cells of the
synthesized logic the rest. No net of the path carries more than 65 fF or
0.21 ns of slew. Eight of the size-2 buffers each drive a single pin over
2.6 to 3.8 fF and add 1.00 ns between them. Why repair left such buffers in series was not
traced. They cost the path time but no check.

The path's nets, with the capacitance of each in fF at the slow corner from
the flow's extraction, scaled to the corner, and from the sign-off's SPEF:

.. code-block:: text

   net            flow   sign-off      net            flow   sign-off
   u_mbist.busy    0.27    0.24        _029608_        1.29    1.20
   _001023_        2.11    1.93        _037400_       20.10   19.86
   _000972_       14.07   12.62        _037506_        6.60    6.23
   _017906_       14.03   13.43        net10808       10.08    9.83
   net16719       13.00   11.99        net24515       14.37   13.28
   net16722       28.21   27.39        net27511        3.90    3.51
   _017908_       10.98    9.66        net30720       17.46   16.61
   _017916_       23.42   22.69        _037515_        0.59    0.46
   net23475       14.93   15.13        net28681        8.31    7.82
   net27368       38.69   37.01        net31065       10.92   10.42
   net6588         0.31    0.17        net10867        1.71    1.41
   net31878        0.28    0.16        net30726       13.27   12.85
   net31889       20.49   19.01        net10870        1.00    0.75
   net6598        39.31   38.40        net31706        0.35    0.16
   net6608        59.11   59.79        net31807        0.35    0.17
                                       net31883       16.03   15.29
                                       net24537        0.26    0.16
                                       net28687        1.73    1.42
                                       net28871       14.22   13.23
                                       _046612_        1.06    0.82
                                       _046613_        0.96    0.72

Flow against sign-off
---------------------

Run correlation-1 set the grade's flow to read within 50 ps of the sign-off
on 1.2's layout and left the grade's own layout to its first sign-off run.
To compare the two on this layout, ``flow/smr6f/correlate.tcl`` was run
outside make on ``build/smr6f_core/5_2_eco.odb`` with the grade's settings, the
grade's constraints and the sign-off's SPEF files of signoff-smr6f-1, steps
``extract``, ``slow`` and ``fast``, into ``build/docs14/correlate``:

.. code-block:: text

   correlate: slow setup WNS 0.7758 ns, u_mbist.busy$_DFFE_PP0P_/Q to u_host_writer.queue_second[3][28]$_DFFE_PP_/D
   correlate: slow setup WNS on the sign-off's parasitics 0.8442 ns
   correlate: slow setup of the worst 1000 endpoints less that on the sign-off's parasitics: mean -0.0608, from -0.1127 to +0.0055 ns
   correlate: fast hold WNS 0.0995 ns, u_history_l1.u_collar.data_bit$_DFF_P_/Q to u_history_l1.macro_din[31]$_DFFE_PP_/SCD
   correlate: fast hold WNS on the sign-off's parasitics 0.0994 ns
   correlate: fast hold of the worst 1000 endpoints less that on the sign-off's parasitics: mean +0.0008, from -0.0036 to +0.0085 ns

.. list-table::
   :header-rows: 1

   * - figure
     - flow (ECO stage)
     - sign-off (signoff-smr6f-1)
     - difference
   * - setup at slow, func
     - +0.776
     - +0.844
     - -68 ps
   * - hold at fast, func
     - +0.099
     - +0.099
     - under 1 ps

Both extractions find the same worst path at each corner. Hold agrees
within 1 ps. Setup misses the 50 ps of the correlation target by 18 ps, on
the safe side: the flow reads the path 68 ps worse than the sign-off. The
flow's timer reads +0.844 ns on the sign-off's SPEF, so the difference lies
in the extraction. The path's 35 nets carry 423.8 fF in the flow and
405.8 fF at sign-off, 4.4% more, and its nets under 2 fF read up to twice
the sign-off's figure. This is the short-net excess that run correlation-1
found (5 to 15% on nets under 10 fF), on a path with many short nets. Over
the 1,000 worst endpoints the flow is 61 ps pessimistic on average and never
more than 6 ps optimistic, so its repair errs towards more margin.

SRAM read and input paths
-------------------------

The worst read path from a DOUT pin at the slow corner is
``u_history_l1.u_macro/A_DOUT[31]`` to ``u_history_l1.rdata[31]``, with
+1.162 ns in func and bist. The worst SRAM input hold at fast is
``u_history_l1.u_collar.data_bit`` to ``A_BIST_DIN[31]``, +0.145 ns.

.. list-table::
   :header-rows: 1

   * - macro
     - DOUT setup, slow (ns)
     - input hold, fast (ns)
   * - ``u_history_l1``
     - +1.162
     - +0.145
   * - ``u_history_l2``
     - +1.202
     - +0.196
   * - ``u_history_l5``
     - +1.393
     - +0.311
   * - ``u_host_buffer0``
     - +1.535
     - +0.343
   * - ``u_host_buffer1``
     - +1.275
     - +0.241
   * - ``u_index_sums``
     - +2.378
     - +0.206
   * - ``u_loop_state``
     - +2.501
     - +0.236

The figures come from the ``sta.tsv`` files of the func timing folders of
signoff-smr6f-1. The bist mode gives the same figures.

Result
------

7.636 ns is met with the grade's first RTL patch alone. Trial 1's placement
met every path group with ideal clocks (+0.065 ns), no group of this trial
failed after any stage's repair, and the sign-off passed every slack item
with +0.844 ns. No path patch was written. 1.3's worst path, from
``u_index_engine.sums_fresh`` into the sum words, is not among the worst
here: the worst endpoint of the sum words reads +0.982 ns at 7.636 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 1
     - trial 2
     - trial 3
   * - setup at sign-off, func, slow (ns)
     - +0.522
     - +0.544
     - +0.844
   * - hold at sign-off, fast (ns)
     - +0.070
     - +0.082
     - +0.099
   * - flow's setup less sign-off's (ps)
     - +244
     - +273
     - -68
   * - sign-off's clock check
     - passed
     - 22 of 26 (typical slew)
     - 26 of 26

What failed or was not checked
------------------------------

* The flow reads setup 68 ps under the sign-off, outside the 50 ps target of
  the correlation, though on the safe side.
* This trial's placement was not timed on its own.
* The core is not signed off until the sign-off has run with ``--record``
  and its row in ``runs/signoff.csv`` is committed.
* The own checks ran on this layout with the stale top's sign-off netlist
  (the same netlist, rerouted in one net) and passed but for the skew
  check: ``u_host_buffer0`` reached a lead of 1.615 ns at slow, over the
  six-channel part's 1.5 ns. The upper end was derived again at 7.636 ns
  (see the specification's section on the fast grade) and the check holds
  the grade to 0.8 to 1.8 ns since. The clock tree stage still aims at 0.8
  to 1.5 ns, and routing added 0.10 to 0.14 ns to its estimated leads.
* The chip's full sign-off judged a top routed beside an earlier core
  abstract, as described above; only the record run saw the rebuilt top.
* The spare step prints ``738 spare gates in 40 clusters``, but 738 gates are
  41 clusters of 18, its own per-unit counts add up to 41, and the routed
  DEF holds 41 clusters.
* The cause of the eight single-load buffers in series on the worst path was
  not traced.
