Change run 1: release 1.1 on the rebuilt layouts of release 1.0
==============================================================

This run rebuilt release 1.0 from the committed files into an empty build
folder, judged it with the new locked limits, made the release 1.1 change on
its routed core and took the chip again around it, and ran the sign-off
command on all four configurations. The layouts were made with eight threads,
and the change's edit and route stages with four, which gave the same DEF as
with two.

Release 1.0 rebuilt
-------------------

The layouts of release 1.0 came out as they were released. The chip's routed
DEF has the SHA-256 b23f0127d5d0 that the committed pad list names, so it
equals the one of run signoff-release-1. The DEFs of the core of that run were
not kept, and no digest of them is committed, so they could not be compared
directly. The rebuilt core's picture equals the committed one, its
synthesis has the same 62,923 cells, and its sign-off figures equal those of
``runs/signoff.csv`` (setup +0.90345 ns, hold +0.044198 ns, 4,858,967 um of
wire, 56.71 mW), which the record check holds within 2%. The DEFs' digests
are now given in the release list, for the next comparison.

With the new limits, which give ``capture`` the 40 ns period and the chip's
tester budget, neither configuration of release 1.0 passes, because neither
has that mode:

.. code-block:: text

   FAIL  sdc          30 of 31 items passed
         fail unmatched: 1 tighter limits bind nothing: [[timing.clock]] capture matches no mode
   SIGNOFF FAIL smr_core (not signed off): 29 passed; failed: sdc
   SIGNOFF FAIL smr_chip (not signed off): 28 passed; failed: sdc, levels; open: electrical

The chip's ``levels`` follows from the core's verdict. Both configurations are
kept as release 1.0 was judged, and ``signoff/pending`` now lists the item for
each with its reason, so a later run without the release bars reads them as
open (a run of the ``sdc`` check alone then gave OPEN at the core).

The change
----------

The change's edit stage reads the routed core of release 1.0, adds the four
``scan_out`` gates and their enable buffer, 594 spare gates with 132 tie
cells in 33 clusters, and 8 spare flip-flops with their 16 ties, places them
on sites that fillers held with every cell of release 1.0 locked, and sweeps
nothing, since the cone edit of the patched RTL is empty (run eco-cones-1).
Hold repair in all four modes found no miss. The route stage routed the
changed nets with no router or antenna violation.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - cells added, removed, moved, resized
     - ..
     - 755, 0, 0, 0
   * - nets rerouted (sign-off count)
     - ..
     - 348
   * - core setup, slow, ``func`` and ``bist`` (ns)
     - +0.90345
     - +0.903435
   * - core setup, slow, ``shift`` (ns)
     - +1.37852
     - +1.37852
   * - core setup, slow, ``capture`` (ns)
     - not timed
     - +1.37849
   * - core hold, fast, every mode (ns)
     - +0.044198
     - +0.044203
   * - core power, workload (mW)
     - 56.71
     - 56.69
   * - core static IR drop
     - 0.046%
     - 0.045%
   * - chip setup, slow, ``func`` (ns)
     - +6.147 (``bist_fail``)
     - +6.108 (``scan_out[3]``)
   * - chip hold, fast (ns)
     - +1.251
     - +1.251

The chip's worst ``func`` path is now the core's ``scan_out[3]`` pin to its
pad, 39 ps slower through the new gate. The gate holds that pin at 0 in
``func``, but the core's views keep the chain's arc so that the chip times
its scan outputs in ``shift`` and ``capture`` (the first views, written with
``test_mode`` held at 0, gave the pins as constants, and the chip's
``constrained`` and ``crossings`` checks then failed on the four outputs).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS smr_core-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN smr_chip-eco1 (not signed off): 30 passed; open: electrical; not applicable: rebuilt, faults, record

Both were ``--record`` runs, which wrote the configurations' first rows of
``runs/signoff.csv``. The chip's one open item is the MISO pad's 10.25 pF, as
in release 1.0. The frozen check passed at both levels with the except list
``scan_out*`` and ``spare_*`` at the core, and none at the chip. Every goal of
the change passed (13 at the core, 15 at the chip with the bench's).

Own checks
----------

``make own-checks-eco1`` passed every check on the changed layouts and their
sign-off runs, ``capture`` included in the flat timing::

    flat-timing: PASS capture slow
    flat-timing: PASS capture fast
    test-mode-check: PASS at both levels
    own-checks: PASS

The first try failed the skew and flat timing checks on 602 drivers without
parasitics: the outputs of the 594 spare gates and 8 spare flip-flops, which
join no net. Both checks now leave out an output on no net and count it (602
in every session). ``make own-checks-eco1-bad`` then failed every check on its
bad input, the test-mode check on the changed core among them::

    test-mode-check: FAIL smr_core: 1 pins not reached as test mode needs, in build/smr_core_eco1/5_2_eco.v
    own-checks-bad: PASS, every check failed on its bad input

What was not run
----------------

The kit's extra DRC rules were not run at the core, as for release 1.0. The
spare flip-flops and gates are not simulated, and no capture cycle is
simulated.
