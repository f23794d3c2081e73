Scan chains
===========

Every flip-flop of ``smr_core`` is a scan flip-flop on one of four chains,
which run from ``scan_in[i]`` to ``scan_out[i]``. The RTL has no scan logic
beyond its ports, the clock multiplexers and the test enables of the clock
gates. The layout builds the chains in two steps:

#. After the floorplan, every flip-flop is swapped for its scan twin
   (``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``), with SCD and SCE tied
   low.
#. After the first global placement, the flip-flops are stitched into chains
   by their positions, and SCE is moved onto ``scan_en``. Repair then builds
   the buffer trees of ``scan_en`` and of long chain links, and detailed
   placement legalizes the new cells.

The stitch is switched on by ``scan(stitched)`` in the layout settings. Its
own settings are the ``placement(scan_*)`` entries.

Chain order
-----------

The core is split into four regions that hold the same number of flip-flops
to within one: a west and an east half, each cut into a north and a south
part. Each chain takes one region, and the two chains whose ``scan_in`` pins
lie furthest west take the west half. The chains are therefore equal to within
one or two flip-flops, well inside the 10% the specification allows.

Inside a region the order starts at the ``scan_in`` pin. Flip-flops on the
inverted SCK (the MISO register ``u_spi_slave.u_frame.spi_miso``) come first.
The rest are taken one clock net at a time: the next clock net is the one with
the flip-flop nearest to where the chain stands, and its flip-flops follow in
nearest-neighbour order. A clock net here is the net at the flip-flop's CLK
pin, so ``clk_core`` itself, each clock gate output and each clock
multiplexer output is a net of its own. Running each net once keeps the number
of clock changes, and so of lock-up latches, close to the number of clock
nets.

The first stage of every two-flop synchronizer (``smr_sync`` and the
synchronizers built from it) is kept directly in front of the second stage
that it feeds. No chain can then end on a first stage, and no lock-up latch is
loaded by one, which the crossing check would count as a second load.

Lock-up latches
---------------

A lock-up latch (``sg13g2_dllrq_1``, named ``scan_lockup_<chain>_<n>``, with
RESET_B tied high) is placed wherever two neighbours in a chain sit on
different clock nets and capture on the same edge. Its GATE_N pin is on the
clock of the flip-flop that launches into it, so it holds the launched bit
while that clock is high and passes it while the clock is low. The next
flip-flop then has half a period of hold margin against the skew between the
two branches, and the latch adds no shift cycle.

No latch is placed behind the falling-edge MISO register at a chain's head. In
``shift`` it captures on the falling edge of ``clk_core``, half a period
before the next flip-flop captures, which gives the same half period of
margin. A latch clocked by the inverted SCK there would race with that capture
and add a cycle.

Results of run scan-1
---------------------

These figures come from run scan-1, on the synthesized netlist of 62,896 cells
and 12,943 flip-flops. Every new netlist or placement changes them, so you
take the lengths for a tester program from the stitch report of the layout
that is handed over (``scan_chains.tsv`` in the layout's build folder, one
line per flip-flop or latch in shift order).

.. list-table::
   :header-rows: 1

   * - chain
     - region
     - flip-flops
     - lock-up latches
     - shift cycles
   * - 0
     - north-west
     - 3,236
     - 48
     - 3,236
   * - 1
     - south-west
     - 3,236
     - 31
     - 3,236
   * - 2
     - south-east
     - 3,236
     - 43
     - 3,235
   * - 3
     - north-east
     - 3,235
     - 91
     - 3,235

Chain 2 holds the MISO register, so its shift length is one less than its
flip-flop count.

The final layout (run route-2, laid out again unchanged for run
signoff-core-3) keeps the same lengths and has 192 lock-up latches: 59, 9, 36
and 88 on chains 0 to 3. The scan procedure in the test procedures gives each
chain's first and last flip-flop there.

Scan procedure
--------------

You run scan on the ``clk_core`` pin at 25 MHz (40 ns). ``smp_clk`` and
``spi_sck`` are not used, because ``test_mode`` switches their domains onto
``clk_core``.

.. list-table::
   :header-rows: 1

   * - pin
     - level during shift
   * - ``test_mode``
     - 1 for the whole test
   * - ``scan_en``
     - 1
   * - ``rst_n``
     - low once before the shift (the shift test holds it for four periods), then high
   * - ``spi_cs_n``
     - 1
   * - other inputs
     - 0
   * - ``scan_in[3:0]``
     - new bit 2 to 10 ns after each rising edge of ``clk_core``
   * - ``scan_out[3:0]``
     - read in the last 10 ns before each rising edge

In test mode every reset synchronizer passes ``rst_n`` straight through, so
``rst_n`` clears the flip-flops that have a reset at once and releases them
with no synchronizer delay. A bit applied to ``scan_in[i]`` after rising edge
``k`` appears on ``scan_out[i]`` after rising edge ``k + N``, where ``N`` is
the chain's shift cycles from the table. To load a chain completely you shift
``N`` cycles, and you need the same count to unload it.

Running the shift test
----------------------

The shift test simulates the netlist that the layout writes after stitching
(``3_place.v``, or the routed netlist later) with the kit's cell models, the
project's models of ``sg13g2_slgcp_1`` and ``sg13g2_mux2_1`` from
``tb/cells``, and port-only stand-ins for the SRAMs. It applies the procedure
above to all four chains at once. For each chain it shifts a random pattern of
the chain's shift length plus 64 bits, and compares every bit that comes out
of ``scan_out`` after exactly the shift length given by the stitch report. It
also counts the scan flip-flops of the netlist against the report. The
simulator command is the netlist simulator of the project's tool settings in
``tools/``:

.. code-block:: sh

   python3 scripts/scan_shift.py --netlist build/smr_core/3_place.v \
     --chains build/smr_core/scan_chains.tsv --work build/scan-shift \
     --simulator "$SIM_NETLIST"

It prints each chain's expected length, the bits compared and wrong, and
``RESULT PASS`` or ``RESULT FAIL``, and exits with 1 on any wrong bit, a
simulator failure, a missing verdict or a time-out. ``--seed`` changes the
pattern. ``--break cut`` ties one SCD in the middle of chain 1 low, and
``--break swap`` exchanges two neighbours of chain 1. Both must fail, which
shows that the test sees a broken chain.

The floorplan check (``make core-check``) traces the same chains in the placed
DEF. It fails when a chain does not run from ``scan_in[i]`` to
``scan_out[i]``, when a flip-flop is on no chain or on two, when the lengths
differ by more than 10%, when a falling-edge flip-flop follows a rising-edge
one, when a clock change has no lock-up latch on the launching clock, when a
chain ends on a synchronizer's first stage, or when an SCE pin is not reached
from ``scan_en`` through buffers.

Limits of the shift test
------------------------

The simulation has no delays, so it shows the order and connection of every
chain but not its timing. A lock-up latch that is missing or on the wrong
clock still shifts correctly there. The hold margin between clock branches is
judged by the ``shift`` mode of the sign-off timing, after the clock tree is
built. The capture cycle, and ATPG patterns, are not simulated.
