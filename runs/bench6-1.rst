Bench run 1 of the six-channel part: the workload's host held the SPI bus
=========================================================================

The release 1.1 bench was run at six channels on ``build/smr6/src`` after
``smr6/01-six-channels.patch`` alone, with the sign-off command's bench check
on the chip's twelve runs::

    signoff run signoff/smr6_chip.toml --only lock,design,bench -j 4

Eleven runs passed. The workload ran into the bench's 3 ms watchdog::

    FAIL  bench        16 of 17 items passed, 32 s
            fail run/test=workload,...: BENCH FAIL, after: FAIL watchdog expired at 3000000000
    figures: bench_mbist_cycles=5127 bench_fade_switch_cycles=18

Cause
-----

The workload's host process services each buffer swap on ``irq``: it reads
and clears ``IRQ_STATUS``, reads 8 records (32 words) and releases the buffer,
about 60 us at 20 MHz. At six channels, with 50 Hz records every 2 dumps at
the 64-sample dump, a buffer of 128 records fills in about 50 us, so ``irq``
was high again before every service ended and ``RECORDS_DROPPED`` stayed set
(``IRQ_STATUS`` 0x11 and 0x13 at every swap). The host claimed the bus again
in the time step that it released it, so the process that reads
``SAMPLE_COUNT`` and ``ENGINE_BUSY`` for the throughput never won the bus. A
probe printed 35 swaps 60.3 us apart and no throughput read in 2 ms. The RTL
played no part.

Fix
---

``smr6/11-bench-receiver-runs.patch`` lets the throughput reads pause the
host between two services, and the host reads 4 records a swap, about 35 us.
The run now also checks that no record is dropped, so the host keeps up over
the whole sustained part. The throughput figure is printed with two decimals,
because the two counters are read one SPI frame apart at each end of the span
and the ratio is known only to about 11 cycles in 3,800 samples (0.003).

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``workload``
     - watchdog at 3 ms
     - PASS, 22,819 busy cycles over 3,803 samples, 6 swaps, nothing dropped
   * - ``engine_cycles_per_sample``
     - none
     - 6.00 (goal at most 6.0)
   * - other eleven runs
     - PASS
     - PASS

With all the patches of the part (``smr6/10`` to ``smr6/13``) the chip and
core lists each passed 17 of 17 bench items, 42 s and 41 s for the check with
its build, and the chip's twelve runs took 26.6 s of simulator wall time
together, within the 40 s that the design description allows. The figures
were::

    figures: bench_mbist_cycles=5127 bench_engine_cycles_per_sample=6 bench_fade_switch_cycles=18 bench_dump_service_cycles=333

Index windows at the shortest test window
------------------------------------------

The new ``service`` run starts all 18 channels together at
``TEST_WINDOW`` 0x00801040, where every field is at its floor. No dump
overran. ``WINDOW_COUNT`` read 5 after 48 dumps when the run started from
power-up, and 2 in an earlier version that ran the order checks first. A probe
showed the index engine's count of L1 channel 0 records stuck at 4 for 24
dumps. The engine's record queue holds 4 and a record that finds it full is
lost, and a test window ends only on records of L1 channel 0. The index
section gives this loss at the floor (every band-channel delivers a record
every 460 cycles during a result pass), so the run shows the count and does
not check it.

Random starts
-------------

``make bench-starts-smr6`` ran ``registers`` and ``resets +quick`` at seeds 1
to 8 on the patched six-channel sources in the simulator's two-state mode::

    bench-starts: PASS, 16 runs from random starts, 14 s with the build

Its bad input, ``make bench-starts-smr6-bad``, takes every patch but the
power-up fix of release 1.1 and failed as it must::

    bench-starts: registers seed 2: FAIL BENCH FAIL; 154 checks failed, ...
    bench-starts:   first: FAIL 127764000 ps: band 0 channel 0 field 1 after power-up: read 0x1bd335ff, expected 0x00000000
    bench-starts: FAIL 2 of 16 runs: registers at seed 2; resets +quick at seed 2

Not checked
-----------

The sign-off's gate-level check was not run with the six-channel bench, and no
netlist of the part was simulated. No whole sign-off run recorded the new
figure ``bench_dump_service_cycles``, so ``runs/signoff.csv`` has no row for
it.
