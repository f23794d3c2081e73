Synthesis by unit: where the cells are
======================================

The core synthesizes to about 63,000 cells at four channels, twice the plan's
31,000. This run splits the count by unit, so that the specification can say
where the estimate went wrong.

Run
---

The RTL was that of the freeze (commit df51513). A copy of the synthesis
script, with one more line that keeps each unit as a module of its own, ran
on one thread against the slow corner's Liberty and the functional
constraints, in 35 s. The cell count of each module was read from the
synthesis report. The copy of the script is not committed, since it differs
from the project's only in that line, and the layout never uses it.

Results
-------

The kept hierarchy gives 64,252 cells, 2% above the flat netlist's 62,916,
because no logic is shared across unit boundaries. Both have 12,943
flip-flops.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - correlator engines, three
     - 24,606
     - 7,704
   * - loop engine
     - 18,212
     - 1,583
   * - index engine
     - 12,926
     - 1,715
   * - host writer
     - 2,151
     - 343
   * - registers
     - 1,908
     - 354
   * - SRAM wrappers and collars, seven
     - 2,368
     - 761
   * - sample FIFOs, three
     - 749
     - 216
   * - SPI slave, MBIST sequencer, clocks and resets
     - 1,332
     - 267

The specification's section on core and die size gives the full table and
the causes: 505 to 553 flip-flops a channel against about 400 planned, and
about 50,000 other cells against 20,000, most of them in the loop engine's
arithmetic and per-channel words and in the index engine's result pass.

What was not checked
--------------------

The kept hierarchy was not laid out or timed. Its split is used only to
share out the flat netlist's count.
