Sign-off run chip-2: the chip on the final core
===============================================

This is the chip's whole sign-off run on the final core, after the core's own
run said SIGNOFF PASS (run signoff-core-4). The chip's layout is that of run
signoff-clean-1, rebuilt unchanged, at commit 8666606. It ran with
``signoff run -j 8`` and ``patience = 3`` in 77 minutes, 76 of them in DRC.

Before it, the chip's figures were written to ``runs/signoff.csv`` with
``--record`` on the bench, size, placement, routing, slack, exception, power
and levels groups, and the stale pending rows of LVS inside the core, the
fill windows, the Metal1 pin grid, levels and record were removed.

Verdict
-------

::

    PASS  lvs          25 of 25 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 1236 s
    PASS  drc          3 of 3 items passed, 4562 s
            note: black boxes, not checked inside: smr_core (passed in .../signoff/smr_core/report.json)
            note: not counted: 747 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    OPEN  electrical   19 of 28 items passed, 55 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: ...]
    SIGNOFF OPEN smr_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-chip-1 (first core)
     - this run
   * - setup slack, slow (ns)
     - +6.037
     - +6.147
   * - hold slack, fast (ns)
     - +1.012
     - +1.251
   * - power (mW)
     - 115.1 (estimate of the core)
     - 56.83 (the core's own workload run, 56.71, and the pads)
   * - static IR drop VDD, VSS at the top (%)
     - 0.617, 0.414
     - 0.304, 0.205 (limit 1)
   * - DRC
     - extra rules killed for want of memory; 4,608 Metal1 pin markers and 25 fill windows inside the core
     - clean with the main, extra and density rules
   * - LVS
     - pending inside the core
     - 25 of 25
   * - levels, record
     - fail
     - pass

The only open item is the MISO pad's capacitance: 10.25 pF at slow (10.24 pF
at typical and fast) in all three modes, nine items. It is the specification's
10 pF board load plus the 0.2505 pF that the kit's Liberty gives the tristate
pad's own pin. The timer counts a driving pin's capacitance into its net's
load, as a stand-alone timing run with and without that Liberty line showed.
Every tristate pad of the kit has tables that end at 10 pF, so the item stays
open with its figure.

What was not run
----------------

- ``make signoff`` from an empty build folder has not run on this commit;
  run signoff-clean-1, on commit 3cf2408, rebuilt the same layouts, and the
  present runs were made on them.
- No ``--release`` run was made at either level.
