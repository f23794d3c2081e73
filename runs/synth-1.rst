Synthesis 1: first full core
============================

This run is the first synthesis of the whole ``smr_core`` RTL at the slow
corner, with the functional constraints of ``flow/sdc/smr_core.sdc``. It sets
the floorplan size, and it shows how the cell count follows the number of
channels that each band tracks.

Run
---

The RTL was that of commit 9d6a777, with ``NUM_CHANNELS`` = 4. The other
channel counts used copies of ``smr_pkg.sv`` with ``NUM_CHANNELS`` changed. The
commands were::

    make synth
    SYNTH_THREADS=4 <synthesis> tools/synth.tcl smr_core build/synth/mN/core.f flow/sdc/smr_core.sdc build/synth/mN

``make synth`` also synthesized ``smr_chip``, which holds the 56 pads and the
core as a black box (57 cells). Excerpts of the log are in
``tools/logs/synth-1.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``NUM_CHANNELS``
     - cells
     - without buffers
     - flip-flops
     - clock gates
     - cell area without buffers (um2)
   * - 4
     - 62,896
     - 59,430
     - 12,943
     - 132
     - 1,069,827
   * - 5
     - 67,361
     - 63,516
     - 14,632
     - 165
     - 1,180,641
   * - 6
     - 72,469
     - 68,355
     - 16,323
     - 198
     - 1,293,898
   * - 7
     - 77,067
     - 72,476
     - 18,012
     - 231
     - 1,402,818

Each count includes the seven macros (542,269 um2). The synthesis tool proved
each of its own steps (PROOF-001)::

    Note: [PROOF-001] self-check: proved, each step from the design as read to the netlist
    Note: [FLOW-040] 62896 cells, 12943 of them registers, area 1645077.9; the clock of 50.00 ns
          is missed by 1.57 ns, at spi_sck, by an estimate of the layout

The one miss is the path from ``spi_cs_n`` to ``spi_miso_oe``, whose two-cycle
exception synthesis does not apply. Timed again in OpenSTA with ideal clocks,
every functional group met, and ``clk_core`` had 1.35 ns left on the SRAM read
into its capture register. The total negative slack of -640 ns comes from the
reset nets, whose buffering is left to the layout.

A second run at four channels, from a copy of ``tools/synth.tcl`` that kept
the main units as modules (``set_keep_hierarchy``), gave this split.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - loop engine
     - 18,123
   * - index engine
     - 12,781
   * - correlator engines, each
     - 7,931 to 8,529
   * - host writer
     - 2,119
   * - registers
     - 1,861
   * - SPI slave
     - 633
   * - SRAM wrappers with collars, sample FIFOs, MBIST and clocks
     - about 3,300

The netlist at four channels was proved equal to the RTL (``make equiv``),
as in :doc:`equiv-1`.

Findings
--------

No channel count reaches 31,000 cells. Each channel added on all three bands
costs about 4,700 cells and 1,690 flip-flops, and the part that does not scale
with channels is about 44,000 cells, most of it in the loop and index engines.
Four channels give the nearest count, 62,896, which lies just above the
62,000 of the limits, while the 59,430 cells without buffers lie within the
one and a half times that the size check allows.

The synthesis warned of reads past the end of arrays whose index has more
values than entries (in the loop engine, the index engine and the registers).
There the RTL simulates an unknown value and the netlist gives some other
value, so equivalence has to treat the reference's unknowns as free.

What was not run
----------------

The netlist has no scan chains yet, and none of its timing comes from a
layout.
