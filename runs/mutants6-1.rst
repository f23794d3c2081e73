Mutant run 1 of the six-channel part: survivors of the chip and the core
========================================================================

The sign-off command's coverage and mutant checks were run on both levels of
the six-channel part, each with its own output folder, as::

    signoff run signoff/smr6_chip.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT
    signoff run signoff/smr6_core.toml --only lock,design,bench,coverage,mutants -j 4 --out OUT

Three rounds were run, on copies of ``build/smr6/src`` made by the part's
patches: first with the workload fix of run bench6-1 alone, then with the
register, workload and service checks, and last with the aided-word and index
checks. The draw depends only on the RTL's text, so every round drew the same
mutants. Each round took 8 to 9 minutes a level.

.. list-table::
   :header-rows: 1

   * - round
     - chip, all
     - chip, control
     - core, all
     - core, control
   * - 1
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 19 of 20
   * - 2
     - 28 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
   * - 3
     - 29 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20

Coverage was the same in every round and at both levels: 99.41% of lines
(2,017 of 2,029) and 98.09% of branches (874 of 891).

Survivors of round 1
--------------------

The chip's survivors were those of release 1.1, at other channels::

    survivor 0 (all): smr_corr_engine.sv:502: bit 4 of '~read_hit' stuck at 1 in 'dump_event & dump_valid & ~read_hit', in the logic of u_core.g_band[1].u_engine.dump_overrun
    survivor 2 (all): smr_loop_engine.sv:225: 'aiding_en && fade[b*N + c]' inverted, in the logic of u_core.u_loop_engine.aided
    survivor 96 (control): smr_corr_engine.sv:87: ... setup_wdata[0] stuck at 0 in 'ctrl_write[c] && setup_wdata[0]', in the logic of u_core.g_band[2].u_engine.raise
    survivor 99 (control): smr_corr_engine.sv:137: '!rx_reset' stuck at 1 in '!rx_reset && !fifo_empty', in the logic of u_core.g_band[2].u_engine.fifo_pop

The core kept its two survivors of release 1.0 and gained one::

    survivor 19 (all): smr_sram_512x32.sv:58: u_history_l2.request stuck at 1
    survivor 32 (all): smr_loop_engine.sv:813: the value after 'end else if (commit && context_index == INDEX_BITS'(i)) begin' stuck at 0, in the logic of u_loop_engine.lock
    survivor 92 (control): smr_index_engine.sv:686: bit 23 of the value after 'pps_silence <= pps_silence + 1'b1;' ...

The netlist that the check writes selects one mutant with
``+signoff_mutant=N``. It was built with each version of the bench to find
the band and channel of each mutant and to see the new checks fail on it.

* Mutant 2 inverts the aiding condition of L2 channel 1 (``fade`` bit 7). L2
  channel 1 then takes no own word while a band of its index holds lock, or
  runs its own loop while it is faded and should be aided. In round 1 no run
  read any channel's word but channel 0's in closed loop.
* Mutant 96 loses the enable rise of L5 channel 2. Every run enabled that
  channel during the receiver reset, which copies the words in use anyway.
* Mutant 32 holds the lock flag of L5 channel 4 at 0. No run had a satellite
  on channels 3 to 5.

Fixes in the bench
------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - check that now fails on it
   * - 96
     - ``registers``: ``CARRIER_NOW of band 2 channel 2 after its enable rise: read 0x00000000, expected 0x367abef3``
   * - 32
     - ``workload``: ``L5 channel 4 locked (LOCK_STATUS 0x002f0006)``
   * - 2, L2 channel 1 not faded
     - ``workload``: ``band 1 channel 1 carrier word moves in closed loop (0xcf818af3 twice)``
   * - 2, L2 channel 1 faded
     - ``workload``: ``band 1 channel 1, faded, holds the aided word of a band in lock (0xcf95358a)``

Mutant 2 survived round 2. The workload then had a satellite on every
channel, and L2 channel 1 was faded when the words were read, so it moved
under the mutant too. The aided-word check of round 3 stops the loop engine
between two windows and compares every faded channel with the aided word of a
band in lock on its index. With no mutant selected every run passed in every
round.

Survivors of round 3
--------------------

Chip mutants 0 and 99 and core mutants 19 and 92 survive. Each has a written
reason in the verification guide, section *Six-channel part*. Mutant 92 needs
a normal index window that ends on its 60 s timer, 7.05e9 core cycles, about
30 hours at the bench's 66,000 core cycles a second, so no run of any length
that this bench can make reaches it.

Not checked
-----------

The gate-level check and whole sign-off runs were not made. Mutants were
drawn with the default seed only.
