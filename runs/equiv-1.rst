Equivalence 1: synthesized core against the RTL
===============================================

This run proves the netlist of :doc:`synth-1` equal to the RTL of commit
9d6a777, and shows that the same job fails on a netlist with one wrong gate.

Run
---

``make equiv`` writes a word-level reference of the RTL, copies the netlist
and the synthesis stages one folder below its working folder, and runs the
job that ``tools/equiv.sh`` writes. The job names the four clock inputs
(``clk_core``, ``smp_clk``, ``spi_sck`` and ``spi_cs_n``), starts from
``rst_n`` low for four ticks, lets registers pair freely, and takes the
reference's unknown values as free. Glitch and crossing checks are off, as
the design has several clocks. Log excerpts are in ``tools/logs/equiv-1.txt``.

The first attempt named no reset and took the reference's unknowns as
fixed. On an early netlist, in which two units not yet written were empty
stand-ins, it ended without an answer after 13 minutes, because no relation
between the registers was found::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
    name the reset, which may be rst_n=0

Naming the reset and freeing the unknowns, which the reads past the end of
arrays noted in :doc:`synth-1` leave in the reference, gave a proof.

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - verdict
     - wall time
   * - synthesized core, 62,896 cells
     - equivalent (exit 0)
     - 25 s
   * - placed core of a CI run, with 12,943 scan flip-flops, four chains and
       their lock-up latches, ``scan_en`` held at 0 and ``scan_out`` left out
     - equivalent (exit 0)
     - 24 s
   * - a netlist of the same flow, from the RTL a few minutes earlier, with one
       ``sg13g2_and2_1`` made ``sg13g2_or2_1``
     - no answer (exit 2), so the check fails
     - 24 min, with a budget of 1,800 s

The wrong gate drives a bit of the L2 IF word into the loop engine. The
checker found no relation between the registers and ran out of its budget,
so the failure came as no answer rather than as a trace. Because a real fault
can take that long to fail, the job's budget is now 900 s, which still leaves
the passing run thirty times its time.

What was not run
----------------

The proofs cover the functional logic only. Glitches on clocks and resets are
not looked for, and the scan shift itself is left to the scan simulation,
since ``scan_en`` is held at 0. CI proves the placed netlist with
``make equiv-place`` at every landing.
