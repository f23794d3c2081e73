Integration of smr_core
=======================

``smr_core`` is handed to the top as a hardened block with a LEF abstract,
Liberty views at the slow, typical and fast corners and a GDS with its own
fill. The top places it once, in R0, in the middle of the pad ring, and draws
no device layer over it.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - notes
   * - LEF abstract
     - ``make core-views``
     - Metal1 to Metal5 obstructed over the south-west keep-out square
   * - Liberty, slow, typical and fast
     - ``make core-views``
     - each corner written in its own session, from constraints without a
       driving cell, so a fast view never carries slow clock-to-output times
   * - GDS
     - ``make core-gds``
     - standard cells and SRAMs merged, metal, Activ and poly fill inside the
       partition
   * - netlist and parasitics
     - the route stage
     - for flat timing across the two levels

Supplies
--------

The block's supply pins are vertical TopMetal1 stripes of VDD and VSS, 4 um
wide at a 75.6 um pitch. The top joins them from horizontal TopMetal2
stripes through the vias of a macro grid and adds nothing else inside the
block. The static drop budget is 2% inside the block and 1% from the pads to
the block's pins.

Pins and clocks
---------------

Pins face the pads of their interface: the sample pins on the west edge, the
host pins on the east edge, the test pins on the north edge between the
history SRAMs, and ``clk_core`` and ``rst_n`` on the south edge in the gap
between ``u_loop_state`` and ``u_host_buffer0``. You route ``clk_core`` and
``rst_n`` from the mid-edge pads along the south side to that gap, because
the middle of the south edge lies under ``u_loop_state``. No pin lies on the
edges of the keep-out square, and the top must route no signal over it.

The block's clock tree starts at its ``clk_core`` pin, so the top adds only
the wire and the pad. Its Liberty views carry the tree's latency. The
``spi_miso_oe`` pin drives the enable of the tristate MISO pad.

Budgets
-------

The block's port budgets are the chip's pin budgets less the pad delays, as
derived in the port budget note of the run records. The top meets them with
the pad ring alone. The scan ports ``scan_in`` and ``scan_out`` and the test
pins are timed only in the ``shift`` mode.
