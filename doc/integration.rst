Integration of smr_core
=======================

``smr_core`` is handed to the top as a hardened block with a LEF abstract,
Liberty views at the slow, typical and fast corners and a GDS with its own
fill. The block is 1,851.36 um square. The top places it once, in R0, with its
origin at (376.32, 376.32) um in the die, in the middle of the pad ring, and
draws no device layer over it.

Views
-----

``make`` copies the views into ``build/handoff/smr_core``, together with the
routed netlist, its parasitics and the block's constraints of every mode.

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - notes
   * - LEF abstract
     - ``make core-views``
     - Metal1 to Metal5 obstructed over the south-west keep-out square,
       antenna figures on every signal pin
   * - Liberty, slow, typical and fast
     - ``make core-views``
     - each corner written in its own session, from constraints without a
       driving cell, so a fast view never carries slow clock-to-output times
   * - GDS
     - ``make core-gds``
     - standard cells and SRAMs merged, metal, Activ and poly fill inside the
       partition
   * - netlist and parasitics
     - the route stage (``5_2_eco.v``, ``5_2_eco.spef``)
     - for flat timing across the two levels

Each Liberty view times the routed block with propagated clocks and the
functional constraints, at these corners.

.. list-table::
   :header-rows: 1

   * - view
     - standard cells
     - SRAMs
     - parasitics
   * - ``smr_core_slow.lib``
     - slow, 1.08 V, 125 C
     - slow, 1.08 V, 125 C
     - the route stage's extraction
   * - ``smr_core_typical.lib``
     - typical, 1.20 V, 25 C
     - typical, 1.20 V, 25 C
     - the route stage's extraction
   * - ``smr_core_fast.lib``
     - fast, 1.32 V, -40 C
     - fast, 1.32 V, -55 C
     - the route stage's extraction

Pins
----

Pins face the pads of their interface. The positions are those of the LEF
abstract, in the block's own coordinates.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span along the edge (um)
   * - west
     - ``smp_clk``, ``smp_l1_i[1:0]``, ``smp_l1_q[1:0]``, ``smp_l2_i[1:0]``,
       ``smp_l2_q[1:0]``, ``smp_l5_i[1:0]``, ``smp_l5_q[1:0]``
     - Metal3
     - 896.70 to 954.66
   * - east
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``spi_miso_oe``,
       ``irq``, ``pps``
     - Metal3
     - 686.70 to 715.26
   * - north, west of the middle
     - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``test_spare``
     - Metal2
     - 672.96 to 701.76
   * - north, east of the middle
     - ``scan_out[3:0]``, ``bist_done``, ``bist_fail``
     - Metal2
     - 1,152.00 to 1,176.00
   * - south
     - ``clk_core``, ``rst_n``
     - Metal2
     - 1,227.36 and 1,232.16

The north pins lie between the history SRAMs. ``clk_core`` and ``rst_n`` lie
in the gap between ``u_loop_state`` and ``u_host_buffer0``, because the middle
of the south edge lies under ``u_loop_state``, so you route them from the
mid-edge pads along the south side to that gap. No pin lies on the edges of
the keep-out square. The ``spi_miso_oe`` pin drives the enable of the tristate
MISO pad.

The block's clock tree starts at its ``clk_core`` pin, so the top adds only
the wire and the pad. Its Liberty views carry the tree's latency.

Supplies
--------

The block's supply pins are vertical TopMetal1 stripes of VDD and VSS, 4 um
wide at a 75.6 um pitch for each net, which run the full height of the block.
The first VSS stripe starts at 14.96 um from the west edge and the first VDD
stripe at 52.76 um. The top joins them from horizontal TopMetal2 stripes,
10 um wide, through the vias of a macro grid, and adds nothing else inside the
block. The static drop budget is 2% inside the block and 1% from the pads to
the block's pins. Run signoff-core-3 measured 56.7 mW for the block on the
bench's workload, which is the figure the top's IR drop analysis needs.

Budgets
-------

The block's port budgets are the chip's pin budgets less the pad delays, as
derived in the port budget note of the run records. Both levels count from
the clock pin of their own level, so the top meets them with the pad ring
alone. The scan ports ``scan_in`` and ``scan_out`` and the test pins are
timed only in the ``shift`` mode.

Process monitor square
----------------------

The south-west corner of the block's core area, 200 um square, is held for the
product line's process monitor. In the block it runs from (3.36, 3.36) to
(203.36, 203.36) um, and in the die from (379.68, 379.68) to
(579.68, 579.68) um. The specification keeps cells, SRAMs and signal wires out
of it and lets supply straps cross it. It does not keep fill out of it.

The block's flow places a placement blockage and Metal1 to Metal5 routing
obstructions there, cuts the rows back to the square's east edge, and writes
the obstructions into the abstract. The top adds its own placement blockage
and routing obstructions, and its fill keeps 2 um clear of the whole block.
The table gives what the two GDS files of run signoff-core-3 hold inside the
square (``build/smr_core/smr_core.gds`` and the chip laid out on its views,
``build/smr_chip/smr_chip.gds``), measured by intersecting each layer with
the square.

.. list-table::
   :header-rows: 1

   * - layer
     - drawn by the block
     - drawn by the top
   * - standard cells, SRAMs
     - none
     - none
   * - Metal1 to Metal5 signal wires
     - none
     - none
   * - Metal1 to Metal5 fill
     - 68.6% (Metal5) to 76.1% (Metal2, Metal3) of the square
     - none
   * - Activ fill
     - 70.7%, in 2,624 boxes
     - none
   * - GatPoly fill
     - none
     - none
   * - NWell
     - 18.6 um2, where the wells of the filler cells along the square's north
       and east edges reach up to 0.08 um over the edge
     - none
   * - TopMetal1
     - five supply stripes, 10% (VSS at 14.96, 90.56 and 166.16 um, VDD at
       52.76 and 128.36 um), and fill, 33.7%
     - 18 via landings on those stripes
   * - TopVia2 and TopMetal2
     - none
     - seven horizontal supply stripes 10 um wide, 30 um apart from about
       20 um above the block's south edge, 27.4%, with 162 TopVia2 cuts

The block carries no Metal1 rails and no Metal5 straps in the square. The
``keepout-check`` of the project's own checks found no instance, signal wire,
via or pin there at either level in run signoff-core-3.

To place the monitor, its owner must:

#. Clear the fill from the square on every layer that the monitor uses. The
   block's fill stage keeps metal fill out of the square on the layers listed
   in its ``finish(keepout_free_layers)`` setting, which is empty, and it
   fails if any fill of a listed layer is left there. The Activ and GatPoly
   fill does not follow that setting, so clearing the Activ fill needs a
   change to the fill stage. After either change the block's GDS must be
   rebuilt (``make core-gds``) and its densities checked again, since the
   square holds about 6% of an 800 um density window.
#. Place the monitor's layout inside the square. Its own wiring may use
   Metal1 to Metal5 there. Its wells must keep the kit's NWell spacing from
   the filler wells at the north and east edges.
#. Take its supply from the block's TopMetal1 stripes or the top's TopMetal2
   stripes that cross the square.
#. Connect its signals. The specification gives the monitor no pad and no
   pin, and no block or top signal may cross the square on Metal1 to Metal5,
   so the connection has yet to be defined.
#. Run DRC and LVS of the chip with the monitor in place, and give the
   ``keepout-check`` the monitor's cell and wires, which it would otherwise
   count as faults.

What the views do not model
---------------------------

* ``spi_cs_n`` is a clock pin in the Liberty views. They carry its pulse
  width, its insertion delay and the combinational arc to ``spi_miso_oe``,
  but not its data paths inside the block. These are the release of the
  frame reset into the SCK-domain registers, and the path through the MISO
  register's reset to ``spi_miso``, which carries one of the two-cycle
  exceptions of the port budget note. Timing of the top with the views does
  not see these paths, and run signoff-chip-1, which timed the top with the
  views alone, covers the pad paths only. The ``flat-timing`` check times
  them with both levels' netlists and parasitics, as the flat timing section
  of the project's own checks describes, and met every mode in run
  signoff-core-3.
* The views are written from the functional constraints only, where
  ``test_mode`` is 0. From release 1.1 the views therefore give each
  ``scan_out`` pin as the constant 0, and the chip's ``shift`` and ``capture``
  timing of the scan outputs comes from the flat timing check, not from the
  views.
* The ``bist`` mode uses the functional constraints, but in ``shift`` the clock multiplexers
  behind the ``smp_clk``, ``spi_sck`` and ``spi_cs_n`` pins put their
  registers on ``clk_core``, which no view shows. The chip's ``shift``
  constraints therefore hold ``smp_clk`` and ``spi_sck`` low and ``spi_cs_n``
  high, as the scan procedure does.
* The synchronizers behind ``rst_n``, ``pps``, ``test_spare`` and ``scan_in``
  are inside the block. The top's crossing check cannot see them and lists
  these inputs as crossings of another scheme, and the block's own crossing
  check judges them.
* All three views use the route stage's single extraction, so the slow and
  fast views differ only in their cells. Flat timing reads the sign-off
  command's parasitics of each corner.
* The block has no power view. Its power enters the top's analysis as the
  one figure given under Supplies.
* The abstract shows no fill, and the SRAMs inside the GDS are the kit's
  layouts, which the top's DRC reads in full while the block's own DRC
  takes them as black boxes (run signoff-chip-1 lists the markers that this
  gives).

Metal-only changes with the spare cells
---------------------------------------

From release 1.1 the block holds 594 spare gates in 33 clusters and one spare
flip-flop for each of 8 units (see Spare cells in the specification), so that
a fix that needs a few gates can be made in Metal1 to Metal5 alone and the
base layers stay as they are.

Every spare is named by its unit, cluster, cell and copy. For example
``spare_loop_engine_2_nand2_1_0`` is the first NAND2 of the third cluster of
the loop engine. A unit's flip-flop is ``spare_<unit>_flop_0``, with its ties
``spare_<unit>_flop_0_tie_low`` on D and ``spare_<unit>_flop_0_tie_high`` on
``RESET_B``. The ties of a cluster are ``spare_<unit>_<cluster>_tie_<n>`` and
drive the nets ``spare_<unit>_<cluster>_low_<n>``. Take the cluster nearest the
registers that the fix changes.

.. list-table::
   :header-rows: 1

   * - unit
     - clusters
   * - loop engine
     - ``spare_loop_engine_0`` to ``_3``
   * - registers
     - ``spare_regs_0`` to ``_2``
   * - SPI slave
     - ``spare_spi_0``, ``_1``
   * - MBIST sequencer
     - ``spare_mbist_0``, ``_1``
   * - L1, L2C and L5 engines
     - ``spare_engine_l1_0`` to ``_5``, and likewise ``l2`` and ``l5``
   * - index engine
     - ``spare_index_engine_0`` to ``_3``

A metal-only change is a script on the routed database of the release, as
release 1.1 was made from release 1.0:

#. Start an incremental global route.
#. Take each input of the chosen spares off its tie net and join it to the
   functional net, and join the spare's output to the net that it must
   drive. A tie whose loads are all taken may stay with no load.
#. Take the wires off every net whose pins changed, end the incremental
   global route and route in detail.
#. Check antennas. A diode would be a new cell, so mend an antenna with a
   jumper on a higher layer instead.
#. Extract and time every mode at the slow and fast corners.

No cell is added, moved or removed, and no filler changes, so the change's
sign-off configuration can keep ``base_layers`` in its [frozen] table, with
the routed DEF of the release as its start.

The spares are dont_touch, so repair commands leave them alone. Unset
dont_touch only on the spares that a fix uses. Hold repair needs new buffers,
so a fix that breaks hold is not metal-only. A register taken from a spare
flip-flop is outside the scan chains and is clocked by ``clk_core`` only. Its
``RESET_B`` can move from its tie to a reset net of the core, but not to
``rst_n`` directly, which reaches the registers only through the reset
synchronizers.


Six-channel part
----------------

The six-channel part hands over ``smr6_core`` and ``smr6_chip`` in
``build/handoff/smr6_core`` and ``build/handoff/smr6_chip``, beside the
four-channel views, with one manifest for both. Every cell name of its GDS
that is not the kit's starts with ``smr6_``, so both parts' views can stand
in one library. The core block is 1,988.64 by 1,987.44 um, not square, and
the die 2,748 um, with the same 56 pads in the same order and sides, so the
part drops into the four-channel part's board footprint. Its views keep the
``clk_core`` arcs of the ``scan_out`` pins, as in release 1.1, and hold
``test_mode`` at 0 on every other load, so the chip times the scan outputs
in ``shift`` and ``capture``. The spare cells follow the rules of the
section above, with 738 gates in 41 clusters and 8 flip-flops on the
``clk_core`` tree and the core reset.

The six-channel core's metal fill keeps at least 0.42 um between fill boxes
on every layer, and the kit's extra and density rules pass on the core
alone but for the global TopMetal2 minimum, a layer that the top draws (run
extra-smr6-2). The four-channel core's fill, kept as released, is not
spaced so: the kit's extra rules mark 259 filler spacings under 0.42 um on
Metal2 to Metal5 in the core of release 1.1 (run extra-core-eco1-1), which a
top that runs them flat over the block would see.

Release 1.3
-----------

Release 1.3 is the six-channel part with its own ``ID`` and a sample-drop
interrupt, changed in metal alone on the routed core of release 1.2. The
chip takes the routed top of release 1.2 whole, with the changed core's
views and GDS, so the pads, the pad ring and the board footprint are those
of release 1.2. Its views stand in ``build/handoff/smr6_eco1`` beside those
of the earlier releases, with the cell names ``smr6_core`` and ``smr6_chip``.
Before they are copied, ``make`` compares the core's abstract with that of
release 1.2 and fails on any change of outline or pins.

Reading the part and revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read ``ID`` (address 0x0000) with a read frame: the command 0x8000, 8 dummy
SCK periods, then 32 bits on ``spi_miso``.

.. list-table::
   :header-rows: 1

   * - bits of ``ID``
     - field
     - what you do with it
   * - 31 to 8
     - 0x534D52 on every part
     - any other value means that the read failed or that no Jamnagar-SMR
       part answers
   * - 7 to 4
     - channels a band, 0 on parts that predate the field
     - the channels that you may program on each band, counted from 0
   * - 3 to 0
     - revision
     - the part's revision, which is not the release number (release 1.3
       reads 2)

The six-channel part of release 1.3 reads 0x534D5262. Where bits 7 to 4 read
0, ``ID`` reads 0x534D5201, and the part is either the four-channel part
(releases 1.0 and 1.1) or the six-channel part of release 1.2, which reads
the same ``ID`` by a fault of that release. Tell these two apart as the
interface description gives in its section on ``ID``, before you enable any
channel.

Serving SAMPLE_DROP
~~~~~~~~~~~~~~~~~~~

A sample that arrives at a full FIFO is dropped, which spoils the
correlation of its epoch and the index window in progress. On release 1.3
the drop sets ``IRQ_STATUS.SAMPLE_DROP``, so a host that is driven by
``irq`` learns of it without polling.

.. list-table::
   :header-rows: 1

   * - register
     - address
     - bits used
   * - ``CTRL``
     - 0x0001
     - bit 0 ``RX_RESET``, bit 1 ``SMP_RESET``
   * - ``STATUS``
     - 0x0002
     - bits 8 to 10 ``FIFO_OVERFLOW`` (L1, L2, L5), read only
   * - ``IRQ_ENABLE``
     - 0x0003
     - bit 5, read/write, reset 0
   * - ``IRQ_STATUS``
     - 0x0004
     - bit 5 ``SAMPLE_DROP``, acknowledged by writing 1

#. Enable the source by setting ``IRQ_ENABLE`` bit 5 with the other sources
   that you serve, for example 0x00000021 for ``BUFFER_SWAP`` and
   ``SAMPLE_DROP``. ``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not
   zero.
#. When ``irq`` rises, read ``IRQ_STATUS``. Where bit 5 is 1, read
   ``STATUS``, whose bits 8 to 10 give the bands that dropped samples since
   the last sample reset. The epoch and the index window in progress on
   those bands are spoiled.
#. Acknowledge by writing 1 to bit 5, as for bits 0 to 4. Writing back the
   status that you read acknowledges every source in it. Where no other
   enabled bit is set, ``irq`` falls at the fifth ``clk_core`` edge after
   the last SCK rise of the write.
#. Bit 5 then reads 0 and stays 0 while the overflow bits stay set, however
   many more samples are dropped, and ``STATUS.FIFO_OVERFLOW`` is then the
   only sign of later drops. A later ``BUFFER_SWAP`` or any other enabled
   source still raises ``irq``.
#. Bit 5 is armed again only when the overflow bits clear, by a sample
   reset, a receiver reset or a chip reset. The next drop after that sets it
   again. Writing 1 to bit 5 while no overflow bit is set does nothing, so
   the source cannot be acknowledged ahead of a drop.

For a sample reset alone, set ``CTRL.SMP_RESET`` and clear it again with the
other bits of ``CTRL`` as they were, for example 0x0000000A and then
0x00000008 while the receiver runs with aiding on. The samples in the FIFOs
are lost, and so are those that arrive while the reset is held. The receiver
reset, which comes before every start of the receiver and which a BIST run
holds, clears the overflow bits too, so bit 5 is armed whenever the
receiver starts.

A drop shortly before a sample or receiver reset takes effect raises
``irq`` only until the reset clears the overflow bits, and ``IRQ_STATUS``
then reads 0 when you come to read it. The interface gives a pulse of one or
two core cycles (8.5 to 17 ns) for a drop in the last two core cycles
before the reset. By the same timing, any drop after your last read of
``IRQ_STATUS`` and before the reset takes effect ends so: run bench13-1
saw pulses of 1 to 10 core cycles, each ending at the seventh ``clk_core``
edge after the last SCK rise of the reset write. Treat an interrupt whose
``IRQ_STATUS`` reads 0 as served. Whether your ``irq`` input sees a pulse
as short as 8.5 ns depends on the input, and a missed pulse does no harm,
because the reset has already cleared its cause.

On the four-channel part and on release 1.2, bit 5 of ``IRQ_ENABLE`` and
``IRQ_STATUS`` reads 0 and ignores writes. A driver may therefore set it on
every part, and on those parts it learns of a drop only by polling
``STATUS.FIFO_OVERFLOW``.

Release 1.4, the fast grade
---------------------------

Release 1.4 is the fast grade of the six-channel part, specified with
``clk_core`` at 130.944 MHz (7.636 ns), eight periods of the 16.368 MHz
sample clock, so that a board can make both clocks from the front end's
reference. Its function, registers, pins, pads and their order and sides,
block and die outline, package and test procedures are those of release
1.3, and the part drops into the same board footprint. Its cell names are
``smr6f_core`` and ``smr6f_chip``, in the netlist, LEF, Liberty and GDS, so
that its views can stand in one library beside those of release 1.3. The
grade's LEF abstract has the outline, signal pins and supply pins of the
six-channel core's abstract, shape for shape.

The grade was placed and routed anew on the six-channel floorplan with its
own flow settings. It therefore shares none of release 1.3's masks, and a
mask set of release 1.3 cannot be changed into the fast grade by a metal
change.

Clock and index windows
~~~~~~~~~~~~~~~~~~~~~~~

The grade is timed at 130.944 MHz in the functional and BIST modes, and at
25 MHz in scan shift and capture, as every part is. It also runs on a slower
core clock, but it counts the no-PPS window and the PPS time-out in core
cycles at 130,944,000 a second. On a slower clock both last longer in
proportion, so on a 117.5 MHz board the no-PPS window is 66.9 s and the PPS
time-out 2.23 s. The interface description gives the cycles and seconds of
each grade in its section on the index window timers. While ``pps`` arrives,
a window ends at the 60th edge on any clock.

Telling the fast grade from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read ``ID`` as for release 1.3. The fast grade reads 0x534D5263, six
channels at revision 3, and release 1.3 reads 0x534D5262. Nothing else in
the registers differs, so software that serves release 1.3 serves the fast
grade once it has checked the revision. On a board whose core clock is
above 117.5 MHz, software must not start the receiver on a die whose
revision is below 3, since those dies are not timed there.

Power
~~~~~

Runs signoff-smr6f-1 and signoff-release-6 measured the grade's core on the
bench's workload at the typical corner, with ``clk_core`` at 7.636 ns, and
gave the same figures. Its total is the figure
that the top's IR drop analysis needs. The static drop is that of the block
alone, from ideal supplies at its TopMetal1 pins.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-release-5)
     - fast grade (signoff-smr6f-1)
   * - ``clk_core`` on the workload
     - 8.51 ns
     - 7.636 ns
   * - total power
     - 68.69 mW
     - 75.01 mW
   * - clock tree
     - 19.28 mW
     - 21.52 mW
   * - sequential cells
     - 42.43 mW
     - 45.88 mW
   * - combinational cells
     - 6.04 mW
     - 6.73 mW
   * - SRAMs
     - 0.94 mW
     - 0.88 mW
   * - static drop in the block, VDD and VSS
     - 0.085% and 0.041%
     - 0.048% and 0.077%

The activity comes from a simulation without cell delays, so glitch power
is left out. At the top the chip's run of signoff-smr6f-1 found 75.17 mW
with the pads, and a drop from the pads to the block's pins of 0.344% on VDD
and 0.264% on VSS, against the top's share of 1%.

Views
~~~~~

``make handoff PART=smr6f`` builds both levels of the grade and copies
their views into ``build/handoff/smr6f``, in the folders ``smr6f_core`` and
``smr6f_chip``, with the pad list and the manifest. The core's views are
its GDS, LEF abstract, the Liberty views of the slow, typical and fast
corners, the routed netlist and its parasitics, and the constraints of each
mode, in which the functional and BIST clocks are at 7.636 ns. The chip's
are its GDS, netlist, parasitics and constraints by mode. Release run
signoff-release-6 wrote the 19 files and their manifest at 424996e.

Each Liberty view of the grade's core reads the extraction with its
capacitance scaled to the corner, as the sign-off's SPEF files declare it
(1.12 at slow, 0.88 at fast). The SPEF that is handed over is the single
extraction at 1 pF a unit, so a flat timing of the chip must scale it in
the same way at each corner.
