Sign-off run 1: timing and electrical checks of the first routed core
======================================================================

This run held the routed ``smr_core`` of run route-1 (the layout with
``u_index_sums`` one row above ``u_host_buffer1``, ``build/back/fix``) to the
sign-off command's timing groups. It ran as
``signoff run CONFIG --only slack,electrical,clocks`` with four jobs, with a
configuration that includes ``signoff/smr_core.toml`` and names that layout's
DEF, so parasitics were extracted afresh by the command. The layout was
synthesized from the RTL of commit 6a47677 and laid out with the scripts of
commit ecd65c2 before the index sums gap was committed. It took about eleven
minutes. The command's other groups (function, logic, layout, decks) were not
run on this layout.

.. list-table::
   :header-rows: 1

   * - group
     - result
     - worst item
   * - slack
     - 60 of 63 items pass
     - hold at the fast corner, -0.002 ns, in func, bist and shift
   * - clocks
     - 21 of 21 items pass
     - trees built, clock-pin slew, registers on port paths
   * - electrical
     - 18 of 28 items pass
     - slew on ``u_index_sums`` A_DIN[63], capacitance of one buffer, port buffers

Figures: ``period_ns`` 8.51, ``setup_slack_ns`` +0.646 (the worst of every
mode and corner), ``hold_slack_ns`` -0.002.

The one hold miss is a scan link between two launch registers of the state
SRAM's data, which the flow's extraction read at +0.017 ns::

    fail hold/func/fast_1p32V_m40C: -0.002101 ns (at least 0),
      u_loop_state.macro_din[26]$_DFFE_PP_/Q to u_loop_state.macro_din[27]$_DFFE_PP_/SCD

The electrical misses have three causes::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_index_sums.u_macro/A_DIN[63] 1.067 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer2977/Y 304.5 fF (at most 300)
    fail port_buffers: 20 ports meet logic with no buffer or pad between: pps, scan_in[0], scan_in[1], scan_in[2], scan_in[3] and 15 more

The SRAM data net may carry no cell, so its launch register must sit close to
the macro or drive harder, and the flow does neither yet. The flow also puts
no buffer on the partition's ports. The fixes for the next layout are a hold
margin that covers the difference between the flow's extraction and the
command's, a stronger launch register or a placement bound on the SRAM input
nets, and buffers on every switching port.
