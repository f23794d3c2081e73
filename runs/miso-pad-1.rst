Pad trial miso-pad-1: the MISO pad's load against its tables
============================================================

The chip's whole run signoff-chip-2 left one item open: ``u_pad_spi_miso/pad``
carries 10.25 pF at the slow corner, where the pad's delay tables end at
10 pF. This run tried three other tristate pad cells of the kit in the MISO
position to find out whether any of them holds the specification's 10 pF board
load inside its tables.

Cause
-----

The sign-off's timer puts on the net of a pad pin the 10 pF board load of the
SDC (``set_load 10.0 [all_outputs]``) and the capacitance that the kit's
Liberty gives the pad pin itself. For ``sg13g2_IOPadTriOut16mA`` that is
0.248764 pF (``rise_capacitance`` 0.2505). The tables of the kit's tristate
and bidirectional pads index ``total_output_net_capacitance`` up to 10 pF in
every Liberty corner of the kit (slow, typical and fast at both core
voltages), and each of them gives its pad pin 0.17 to 0.37 pF. The
output-only pads give their pad pin no capacitance, and their tables reach
15 or 30 pF (4 mA: 10 pF).

Method
------

For each trial the routed chip's DEF (``build/smr_chip/4_route.def`` of the
final layout, commit 483bb9d) and its synthesized netlist had the master of
``u_pad_spi_miso`` swapped, by ``sed``, to the trial cell. All of the kit's
tristate and bidirectional pads have the same 80 x 180 um outline and the same
``c2p``, ``c2p_en`` and ``pad`` pins, so the routing stands. The database was
written again by the chip's ``export.tcl``, and the sign-off command ran its
``electrical`` and ``slack`` checks on it, in a scratch checkout of its own::

    signoff run -j 2 signoff/smr_chip.toml --only electrical,slack -v --out build/signoff/miso-CELL

No trial database was kept or committed, and the chip's layout is unchanged.

Result
------

.. list-table::
   :header-rows: 1

   * - MISO pad cell
     - pad pin (pF, slow)
     - load at the pad pin (pF, slow / fast)
     - tables end at (pF)
     - MISO output hold, fast (ns)
     - electrical
   * - ``sg13g2_IOPadTriOut16mA`` (the interface's, run signoff-chip-2)
     - 0.2505
     - 10.25 / 10.24
     - 10
     - +1.251
     - open
   * - ``sg13g2_IOPadTriOut4mA``
     - 0.1709
     - 10.17 / 10.16
     - 10
     - +0.970
     - open
   * - ``sg13g2_IOPadTriOut30mA``
     - 0.3432
     - 10.35 / 10.32
     - 10 (10.08 at fast)
     - +1.405
     - open
   * - ``sg13g2_IOPadInOut4mA`` (bidirectional, input unused)
     - 0.1919
     - 10.21 / 10.21
     - 10
     - +0.905
     - open

The chip's worst setup slack stayed at +6.147 ns in all three trials; every
other electrical item passed.

Conclusion
----------

No tristate pad of the kit holds a 10 pF board load inside its tables, since
each adds a pad pin capacitance of its own above a table range that ends at
10 pF. The best trial, the 4 mA tristate pad, still reads 10.17 pF and would
give MISO a quarter of the drive. An output-only pad, whose tables reach
15 pF, is not a fourth trial: the interface releases MISO while ``spi_cs_n``
is high so that other devices can share the line. MISO therefore keeps
``sg13g2_IOPadTriOut16mA`` as the interface gives it, and the item stays open
in the pending list with its figure and this cause.
