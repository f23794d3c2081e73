Trial run smr6f-trial-2: slew limit and driver sizing
=====================================================

Trial 1 (run smr6f-trial-1) met 7.636 ns at sign-off with +0.522 ns, but its
worst path spent 4.27 ns in four routed nets on small drivers. This trial
added two repair settings to ``flow/smr6f/core.tcl``, as committed in
7720905 without that commit's parasitic lines, and laid the grade out again
in ``build/smr6f_trial2``:

- every net held to 0.75 ns of slew in the flow's repair, a tenth of the
  period, in place of the kit's 2.5 ns;
- no ``sg13g2_buf_1`` or ``sg13g2_inv_1`` chosen by repair.

Placement repair inserted 3,338 buffers in 499 nets, and the flow's
extraction at the ECO stage read +0.817 ns of setup and +0.069 ns of hold.

Sign-off timing
---------------

``signoff run --only timing`` on the routed DEF passed every slack item:
setup +0.544 ns in func and bist (+0.838 in shift and capture) and hold
+0.082 ns at fast. The worst path stayed in the index engine's sum words,
``sums_words[1][42]`` to ``sums_words[1][52]``, 22 ps better than trial 1.

It failed the clock check at the typical corner:

.. code-block:: text

   FAIL  clocks       22 of 26 items passed
     fail slew/func/typ_1p20V_25C: 219.28 ps (at most 150), u_host_buffer1.rdata[21]$_DFF_P_/CLK; 3 of 16636 pins over

The leaf ``clknet_leaf_153_clk_core`` (``sg13g2_buf_16`` at y = 574 um)
drives three of ``u_host_buffer1``'s read registers at y = 283 um, below the
macro, and a launch clock buffer beside itself. The macros
``u_host_buffer1`` and ``u_index_sums`` lie between, and the route round them
is 1,668 um long. Trial 1 had passed the same check by the luck of its
clustering.

Fixes that followed
-------------------

- The flow's parasitics are scaled per corner to sign-off's and extracted
  with the LEF's via resistance (run correlation-1), so that repair and the
  stage reports see sign-off's figures.
- The route stage's margins drop to 10% of slew and 15% of load, since the
  12% that they covered is now in the figures.
- The ECO stage repairs hold on the extracted wires and splits a clock leaf
  whose far sinks see over 150 ps of slow slew (run smr6f-trial-3).
