Random-start run bench-starts-1: registers and resets +quick from seeds 1 to 8
==============================================================================

The specification asks that the patched bench of release 1.1 run
``registers`` and ``resets +quick`` from at least 16 random start states
between them. The sign-off's bench check takes at most twelve runs a level,
and both ECO lists already hold twelve, each from one random start. So the 16
starts run in a step of their own, ``make bench-starts``, which builds the
chip testbench once and runs each of the two tests at seeds 1 to 8.

Method
------

``scripts/bench_starts.py`` reads the RTL files and the bench from the chip's
ECO design description, which names the patched copy in ``build/eco1/src``.
It builds ``smr_tb`` in two-state mode with ``$(SIM_VERILATE)``, as the
sign-off does: ``--binary --timing --timescale 1ns/1ps --x-initial unique
--x-assign unique -DFUNCTIONAL`` and ``-j $(THREADS)``. The models are those
that the RTL instantiates:

* ``sg13g2_mux2_1`` and ``sg13g2_slgcp_1`` from the project's cell models in
  the bench folder;
* the kit's SRAM models of the three macros and their behavioral core, under
  ``FUNCTIONAL``;
* I/O cell models that the script writes into its work folder, which keep only
  each pad's logic.

The kit's own I/O models declare every pin ``inout``. With them the build
stops on ``%Error-ASSIGNIN`` at each input pad that the bench drives
(``clk_core``, ``rst_n``, ``smp_clk`` and the sample pins), so they cannot
serve here.

Each run starts from the project root as::

    bench +test=NAME [+quick] +verilator+rand+reset+2 +verilator+seed+N +period_ns=8.51

with four runs at a time and a time-out of 120 s each. A run passes when its
last line (ahead of the simulator's closing report) is ``BENCH PASS``, it exits
with 0, and its output holds no ``BENCH FAIL``, ``FAIL`` line, ``%Error``,
``$error``, failed assertion or crash. A build failure, a time-out or any other
last line fails the step. Each run's line gives the bench's own count of checks
and failures and a digest of everything that the bench printed.

The commands were::

    make bench-starts OWN_BUILD=/var/cache/smr/h5/own
    make bench-starts-bad OWN_BUILD=/var/cache/smr/h5/own
    make bench-starts-bad OWN_BUILD=/var/cache/smr/h5/own2

with ``THREADS=4``, on 4 threads.

Results
-------

On the patched sources every run passed::

    bench-starts: registers seed 3: PASS, 1.6 s, 18343 checks, 0 failed, output digest c76ddc844a
    bench-starts: resets +quick seed 8: PASS, 0.6 s, 8213 checks, 0 failed, output digest 358bcea1a7
    bench-starts: PASS, 16 runs from random starts, 45 s with the build

.. list-table::
   :header-rows: 1

   * - target
     - build (s)
     - 16 runs (s)
     - make, wall (s)
     - verdict
   * - ``bench-starts``, patched sources
     - 41.5
     - 4
     - 46.0
     - PASS, 16 of 16
   * - ``bench-starts-bad``, first
     - 39.3
     - 4
     - 43.1
     - FAIL as required, 8 of 16
   * - ``bench-starts-bad``, second build
     - 42.9
     - 5
     - 47.5
     - FAIL as required, 8 of 16

Nearly all of the time is the build. The runs take 1.2 s to 1.9 s for
``registers`` and 0.4 s to 0.7 s for ``resets +quick``. A second
``make bench-starts`` in the same work folder found the build up to date and
took 4.2 s. The bad target empties its folder first, so it always builds.

Bad input
---------

``make bench-starts-bad`` copies ``rtl/`` and ``tb/`` of release 1.0 into its
own folder, applies only ``eco/02-bench.patch`` (the bench checks of release
1.1 without the power-up fix), and points a copy of the design description at
that folder. It must end with the script's ``FAIL`` line naming seeds 3, 4, 6
and 8 of ``registers``::

    bench-starts:   first: FAIL 253748000 ps: band 0 channel 0 field 2 after power-up: read 0x712d8b90, expected 0x00000000
    bench-starts: FAIL 8 of 16 runs: registers at seeds 3, 4, 6 and 8; resets +quick at seeds 3, 4, 6 and 8

The seeds and the failure counts are those of the power-up record (Power-up
run 1, "Before and after").

Seed evidence
-------------

When a run passes, the bench prints nothing that depends on the start state,
so every passing run of one test has the same digest. On the bad input the
start state reaches the channel words, and each failing seed gives its own
values. The second run of the bad target, from a build of its own, gave the
same digest at every seed, so a seed repeats exactly.

.. list-table::
   :header-rows: 1

   * - seed
     - ``registers`` checks, failed
     - first word read after power-up
     - digest, first and second build
     - ``resets +quick`` failed
   * - 1, 2, 5, 7
     - 18343, 0
     - 0
     - ``c76ddc844a``, same
     - 0
   * - 3
     - 18629, 19
     - field 2, ``0x712d8b90``
     - ``a638cd292b``, same
     - 80
   * - 4
     - 18629, 19
     - field 1, ``0x87e096e8``
     - ``234e8cfa1d``, same
     - 82
   * - 6
     - 18645, 21
     - field 1, ``0x19de8cb3``
     - ``f93861f289``, same
     - 84
   * - 8
     - 18655, 21
     - field 1, ``0x8ce9b418``
     - ``00b636af99``, same
     - 84

The values at seeds 3 and 4 equal the start values that the power-up record
printed for ``setup_code`` and ``setup_carrier`` at those seeds.

The simulator's own two-state mode
----------------------------------

The team's simulator has a Verilator mode of its own, which was tried first
with the same files and options. It built the bench, but every run failed,
from any seed and from a zero start::

    FAIL 5950000 ps: spi_miso changed at 5950.0 ns, 72.0 ns after the SCK fall, with SCK 0
    [860.553 us] 18420 checks, 77 failed

Every failure falls at a ``spi_cs_n`` fall that starts a frame after a read
frame. The pad then drives MISO in the same time step, and the bench's MISO
check (``always @(spi_miso)``) runs ahead of its frame-start process
(``always @(negedge spi_cs_n)``), so it still sees the last frame's
``frame_read`` and ``frame_rises``. Either order is legal, so this is a race in
the bench and not a fault of the RTL. The bench should clear its frame state
before the MISO check can read it, for example by having ``miso_sampled()``
also require the frame's ``spi_cs_n`` fall to lie in the past. Until that is
mended, ``SIM_VERILATE`` names the open Verilator, which the sign-off also
builds the bench with. That mode's random starts also follow another
generator. On the bad input the power-up fault showed at seed 2 and at no other
seed from 1 to 8, so the seed list above holds for Verilator alone.

Afterwards
----------

The race was then mended in the bench: ``eco/03-bench-frame-end.patch`` also
clears the frame count and read flag at the ``spi_cs_n`` rise that ends a
frame, so that no order of the two processes at the next fall leaves them
stale. With it, the simulator's own mode runs the bench, and ``SIM_VERILATE``
names it again. On the patched sources all 16 runs passed
(``bench-starts: PASS, 16 runs from random starts``). The bad input, which now
takes every patch but the power-up fix, failed at seed 2 of both runs::

    bench-starts: registers seed 2: FAIL BENCH FAIL; 21 checks failed
    bench-starts:   first: FAIL 253748000 ps: band 0 channel 0 field 1 after power-up: read 0x1bd335ff, expected 0x00000000
    bench-starts: FAIL 2 of 16 runs: registers at seed 2; resets +quick at seed 2

The bad target's pattern therefore asks only for a failing ``registers`` seed.
The figures of the tables above are those of the open Verilator.

Not checked
-----------

The step runs the RTL only. Netlists from random starts are left to the
sign-off's gate-level check. Only ``registers`` and ``resets +quick`` run here,
and only seeds 1 to 8. On the patched sources the seed's effect is seen only
through the bad input, because a passing run prints nothing that depends on
the start state. The script's handling of a time-out, a crash, an unparsed
last line and an ``%Error`` line was tried once each with stand-in programs in
place of the bench, and a build failure with a command that fails, outside
make.
