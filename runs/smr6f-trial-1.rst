Trial run smr6f-trial-1: the fast grade on the six-channel part's settings
==========================================================================

The fast grade's first patch (``smr6f/01-fast-grade.patch``) was synthesized
against ``flow/sdc/smr6f_core.sdc`` and laid out to the routed ECO stage with
the six-channel part's settings unchanged (``flow/smr6f/core.tcl`` sourced
``flow/smr6/core.tcl`` alone, commit 8685de2), in ``build/smr6f_core``. The
sign-off command then timed the routed DEF alone (``signoff run
signoff/smr6f_core.toml --only timing``).

Synthesis and placement
-----------------------

Synthesis gave 73,065 cells (69,252 without buffers) and 16,325 flip-flops,
against release 1.2's 72,498 and 16,323. The placement on 1.2's outline
reached 56.2% utilization with engine columns at 54.0, 54.0 and 51.9%.

With ideal clocks and the flow's placement estimate, every path group met
7.636 ns at placement. The worst ``clk_core`` path had +0.065 ns, from
``u_loop_engine.context_band[1]`` to ``u_loop_engine.u_multiplier.held_a[0]``,
where a ``sg13g2_nand4_1`` drove 54 fF at 1.0 ns of slew and the flip-flop's
setup rose to 0.60 ns. The SRAM read paths followed at +0.21 to +0.33 ns
before the clock lead.

Routed layout
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - hold, fast (ns)
   * - clock tree, after repair
     - +0.732
     - +0.101
   * - global route, after repair (0 gcell edges over)
     - +0.789
     - +0.098
   * - ECO stage, flow's extraction
     - +0.766
     - +0.055
   * - sign-off, every mode
     - +0.522 (func and bist), +0.842 (shift and capture)
     - +0.070

Sign-off's timing passed 84 of 84 slack items and every clock item. The
flow read 0.244 ns more setup slack than sign-off, the gap that run
correlation-1 traces to the capacitance unit and the via resistance.

Sign-off's worst path runs inside the index engine, from
``u_index_engine.sums_words[1][42]`` to ``sums_words[0][48]``, and four of
its nets are routed wires on small drivers:

.. code-block:: text

   Fanout  Cap(fF)  Slew    Delay   Description
        3   213.50  1.0425  0.9267  _057910_/Y (sg13g2_nand2_2)
        1   191.11  0.6292  0.7732  _057913_/X (sg13g2_and4_2)
        5   165.03  2.1076  1.7725  _081988_/Y (sg13g2_a21oi_1)
        4    59.91  0.3907  0.7967  rebuffer8411/X (sg13g2_buf_1)
                                     0.5218 slack (MET)

The four nets take 4.27 ns of the path's 6.34 ns. Repair had left them,
because the kit's slew limit is 2.5 ns and the route stage's margins judged
them on the flow's lighter extraction. No path group failed, so no RTL
change followed; the next trial holds repair to a slew limit and larger
drivers instead.

What was not run
----------------

Only sign-off's timing checks ran on this layout. It was not filled, and
its chip was laid out through routing only, to try the chip flow under the
grade's names.
