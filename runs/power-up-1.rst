Power-up run 1: channel words kept their start values in random-start runs
===========================================================================

The bench's ``registers`` run, started with ``+verilator+rand+reset+2``,
failed at seeds 3, 4, 6 and 8 on the RTL of release 1.0 and passed at seeds 1,
2, 5, 7 and 9 to 12. Every failure was a channel word read right after the
power-up reset, which the interface gives as 0 for the whole channel block.
Seed 3 gave 19 failures::

    FAIL 253748000 ps: band 0 channel 0 field 2 after power-up: read 0x712d8b90, expected 0x00000000
    FAIL 253748000 ps: band 0 channel 0 field 7 after power-up: read 0x712d8b90, expected 0x00000000
    FAIL 317924000 ps: band 1 channel 3 field 1 after power-up: read 0x1ed8fda2, expected 0x00000000
    FAIL 317924000 ps: band 1 channel 3 field 6 after power-up: read 0x1ed8fda2, expected 0x00000000
    [860.553 us] 18629 checks, 19 failed

The sign-off's own runs passed, because they start from zeros or, for
``resets +quick``, from seed 1.

Cause
-----

The set-up words (``CARRIER``, ``CODE``, ``CODE_PHASE``, ``CODE_INIT`` and
``START``) are flip-flops in ``smr_corr_channel``, one group for each field
behind its own clock gate, and are cleared asynchronously by ``rst_core_n``.
That reset comes from the core reset synchronizer
(``u_clock_reset.u_core_reset.u_sync``, flip-flops ``stage1`` and ``q``). In
the simulation a flip-flop clears only on the falling edge of its reset, or on
a clock edge while the reset is low. When a start state holds both the
bench's ``rst_n`` and the synchronizer's ``q`` at 0, the fall of ``rst_n`` at
4 ns gives ``rst_core_n`` no edge. Flip-flops on a running clock then clear at
their first edge, but the set-up words get no clock, because their write
enables are held at 0 through the reset. They keep their start values.

They reach the words in use through the receiver reset. ``CTRL.RX_RESET`` is
1 after a chip reset, and it opens the ``CARRIER_NOW`` and ``CODE_NOW`` gates
(``copy_words``) in every cycle of the receiver reset, so fields 6 and 7 read
the start values of fields 1 and 2. At seed 3 fields 1 and 6 of band 0
channel 0 read 0, and at seed 4 those of band 1 channel 3. In each case the
latch of the ``CARRIER`` clock gate started open and gave that group one clock
edge under the reset. This is why seeds 3 and 4 show 19 failures and seeds 6
and 8 show 21.

A probe bound into a copy of the bench build showed the link at every seed.

.. list-table::
   :header-rows: 1

   * - seeds
     - falls of ``rst_core_n`` before 500 ns
     - ``setup_code`` words not 0 at 500 ns
     - ``registers``
   * - 1, 2, 5, 7, 9 to 12
     - 1
     - 0 of 12
     - pass
   * - 3, 4
     - 0
     - 12 of 12
     - 19 failures
   * - 6, 8
     - 0
     - 12 of 12
     - 21 failures

On silicon the asynchronous clear of a flip-flop acts on its level, so every
one of these flip-flops is cleared while ``rst_core_n`` is low. The RTL and
the interface are right, and the fault lies in the bench's power-up sequence
under an event-driven simulator. The sign-off's netlist simulation does not
show it: its flattened netlist evaluates every flip-flop once at time 0, where
a low reset clears it. With the bench of release 1.0, ``registers`` passed on
the routed core of release 1.0 at seeds 1 to 8.

Seed option
-----------

The sign-off builds the bench with Verilator (``--x-initial unique
--x-assign unique``) and starts each run as
``bench +verilator+seed+1 PLUSARGS +period_ns=8.51`` from the project root.
``+verilator+rand+reset+2`` gives every variable a random start, and
``+verilator+seed+N`` sets the seed. The last ``+verilator+seed+`` on the line
takes effect, so a seed in the plusargs overrides the sign-off's seed 1. The
probe printed these start values for band 0 channel 0 and the synchronizer.

.. list-table::
   :header-rows: 1

   * - plusargs after ``+verilator+seed+1``
     - ``stage1``, ``q``
     - ``setup_carrier``, ``setup_code``
     - result
   * - ``+verilator+rand+reset+2 +verilator+seed+3``
     - 1, 0
     - 0xb279d438, 0x712d8b90
     - 19 failures
   * - the same, again
     - 1, 0
     - 0xb279d438, 0x712d8b90
     - 19 failures
   * - ``+verilator+rand+reset+2 +verilator+seed+4``
     - 0, 0
     - 0x87e096e8, 0xbe2ad376
     - 19 failures
   * - ``+verilator+rand+reset+2``
     - 0, 0
     - cleared at time 0
     - pass
   * - none
     - 0, 0
     - 0, 0
     - pass

Fix
---

``eco/01-power-up.patch`` changes only the bench. Its ``power_on`` task now
raises ``test_mode`` 1 ns before the first fall of ``rst_n`` and lowers it
1 ns after, before the first ``clk_core`` edge at 7.4 ns. In test mode the
reset synchronizers pass ``rst_n`` straight through, so the core and sample
resets fall with it from any start state. When ``test_mode`` falls, the
synchronizers have already been cleared, so ``rst_core_n`` stays low. The
reset still lasts ``power_on_ns``. No gate changes, so the layout change of
release 1.1 takes no cones for this fault.

Two other fixes were tried or weighed. Holding ``rst_n`` high for three
``clk_core`` cycles first, so that the synchronizer releases and then falls,
ran the core for a cycle from its random state, and the SPI bus assertion
``read_data_held`` failed at 16 ns (seed 3). In the RTL, one OR gate of
``scan_en`` and the inverted ``rst_core_n`` into the test enable of the 132
channel clock gates would clock the set-up words under the reset, but that
gate would serve the simulation alone.

``eco/02-bench.patch`` adds two checks. On every ``clk_core`` rising edge after
``rst_n`` has been seen low at such an edge, each ``scan_out`` pin must be low
while ``test_mode`` is low. The ``resets +quick`` run now also reads all eight
words of every channel after its minimum-length chip reset and expects 0, so
each of its random starts checks the power-up fault too.

Random-start runs
-----------------

The sign-off accepts at most twelve bench runs, and the bench of release 1.0
already has twelve. A scratch design with 16 added runs failed the design
check::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/runs: 28 runs (at most 12)

``[[extra_bench]]`` runs were tried too. The bench check does not run them,
because they count only for coverage and mutants. The random starts therefore
replace the zero starts. In ``designs/smr_core_eco1.json`` and
``designs/smr_chip_eco1.json`` every run starts from
``+verilator+rand+reset+2`` with its own seed. The two levels use different
seeds, so CI sees 24 random starts.

.. list-table::
   :header-rows: 1

   * - run
     - core seed
     - chip seed
   * - ``registers``
     - 3
     - 6
   * - ``resets +quick``
     - 4
     - 8
   * - ``resets``, ``mbist``, ``workload``, ``correlation``, ``tracking``,
       ``fade``, ``aiding``, ``index``, ``buffers``, ``order``
     - 11 to 20
     - 21 to 30

Only four of these starts run ``registers`` or ``resets +quick``, which check
the channel words. Seeds 4 and 8 reach ``registers`` only outside CI, in the
lists below. The sign-off's netlist simulation adds its own seeds after the
plusargs, so it still runs every run from its three random starts and from all
ones. The mutant check puts its start of all ones before the plusargs, so there
each run now starts from its own seed instead. A lost reset is then caught only
where a start value differs from the reset value.

Before and after
----------------

Each row is one ``signoff run CONFIG --only lock,design,bench -j 4``. CONFIG
was a scratch copy of ``signoff/smr_core.toml`` or ``signoff/smr_chip.toml``
whose design names the ECO design, or a copy of that design with other
plusargs or sources. "Release 1.0 power-up" is the RTL and bench of release 1.0
with only ``eco/02-bench.patch`` applied. "Patched" is ``build/eco1/src`` from
``make eco1-sources``.

.. list-table::
   :header-rows: 1

   * - list
     - release 1.0 power-up
     - patched
   * - core list, 12 runs
     - FAIL, ``registers`` seed 3 and ``resets +quick`` seed 4
     - PASS, 17 of 17
   * - chip list, 12 runs
     - FAIL, ``registers`` seed 6 and ``resets +quick`` seed 8
     - PASS, 17 of 17
   * - ``registers``, seeds 1 to 12
     - FAIL at seeds 3, 4, 6 and 8 (19, 19, 21, 21 failures)
     - PASS
   * - ``resets +quick``, seeds 1 to 12
     - FAIL at seeds 3, 4, 6 and 8 (80 to 84 failures)
     - PASS

With the bench of release 1.0 itself, ``registers`` failed at the same four
seeds, and ``resets +quick`` passed at all twelve, because it did not yet read
the channel words.

The ``scan_out`` check was held to the routed core of release 1.0, simulated
inside the chip's RTL as the sign-off does it, with the patched bench. Each run
failed on that check alone, as it must. ``scan_out[2]`` follows the last
flip-flop of chain 2, ``setup_carrier[2]`` of band 2 channel 0, which the run
writes at 721 us::

    FAIL 736642000 ps: scan_out is 0100 with test_mode low
    [860.553 us] 18343 checks, 9469 failed

The same netlist passed every channel-word check of ``registers`` at seeds 3,
4, 6 and 8, and of ``resets +quick`` at seeds 4, 6 and 8. On the RTL, where the
core ties ``scan_out`` low, every run passes.

Run time
--------

Run one after another on one core, the twelve runs took 12.6 s for the core
list and 13.3 s for the chip list, against 12.4 s for the list of release 1.0.
The only run that grew is ``resets +quick`` (0.13 s to 0.30 s), for its 96
extra reads. Each sign-off bench check took 30 s to 31 s of wall time with its
build, as release 1.0 did (31 s), so CI gains well under a second for each
level. The 24 starts of ``registers`` and ``resets +quick`` above take about
16 s of simulation and run outside CI.

Other runs from random starts
-----------------------------

Outside CI, each other run was started from seeds 1 to 8 with
``+verilator+rand+reset+2`` on the patched sources, four at a time: ``mbist``,
``workload``, ``correlation``, ``tracking``, ``fade``, ``aiding``, ``index``,
``buffers``, ``order`` and the full ``resets``. All 80 passed, in 88 s of
simulation and 23 s of wall time. The same 80 runs passed with the bench of release 1.0 too, because
these runs write the channel words before they read them. An earlier set from
seeds 21 to 28, with only ``eco/01-power-up.patch`` applied, passed as well.

Coverage and mutants
--------------------

``signoff run signoff/smr_core_eco1.toml --only coverage,mutants -j 4`` and the
same for the chip gave the figures below. The chip's row of release 1.0 comes
from the same command on ``signoff/smr_chip.toml``, and the core's from the
release run. The survivors are the same ones as in release 1.0 at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - core, release 1.0
     - not recorded
     - not recorded
     - 29 of 30
     - 19 of 20
   * - core, ECO lists
     - 99.41 %
     - 98.09 %
     - 29 of 30
     - 19 of 20
   * - chip, release 1.0
     - 99.21 %
     - 97.76 %
     - 28 of 30
     - 18 of 20
   * - chip, ECO lists
     - 99.31 %
     - 97.87 %
     - 28 of 30
     - 18 of 20

Not checked
-----------

The sign-off's netlist simulation was not run with the new lists. No netlist
of release 1.1 existed yet, so the 2-input gates on ``scan_out`` have not been
simulated. The interface still says that each ``scan_out`` pin follows the
last flip-flop of its chain in every mode. That text must change with the
``scan_out`` gates of release 1.1.
