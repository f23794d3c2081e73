Gate-level run 1: the bench and the logic checks on the netlists
================================================================

This run held the netlists of both levels to the sign-off command's
gate-level simulation and to its logic group. Each check ran as
``signoff run CONFIG --only ... --out build/gates/NAME`` with at most three
jobs, where CONFIG was a scratch copy of the level's configuration that names
the netlists below. Coverage and mutants were not run again, because they
judge the RTL, which has not changed since the last CI run that passed them.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized netlist
     - final netlist
   * - ``smr_core``
     - ``build/synth/smr_core.v``, 62,916 cells, from the RTL as it stands
       (last changed in commit df51513)
     - the route-1 (gap) layout (``build/back/fix``, 5_route.def), laid out
       from a synthesis of the RTL of commit 6a47677
   * - ``smr_chip``
     - ``build/synth/smr_chip.v``, 34 cells (pads and the core instance)
     - the routed pad ring of the chip layout in progress, written as a
       database from its 4_route.def, which places the route-1 (gap) core's
       abstract

At the chip level ``u_core`` is simulated as its RTL, so the chip's gate-level
runs test only the pad ring netlist around the core.

Because the route-1 layout turned out to be older than the RTL, the core's
checks were repeated on a second layout (called core-2 below). It was routed
from the present synthesized netlist with the layout scripts as they stood
after commit 3364650, with changes that were not yet committed, and its
5_route.def was copied so that later changes to those scripts do not touch
it.

Gate-level simulation
---------------------

Every run passed on both netlists of ``smr_chip`` and on the synthesized
netlist of ``smr_core``, from the three random starts and from all ones. On
the route-1 final netlist the ``registers`` run failed from every start, at
the same check::

    FAIL  gatesim      21 of 22 items passed, 2263 s
            fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL,
            after: FAIL 103036000 ps: LOOP_CONFIG1 all ones: read 0xffffffff, expected 0x00ffffff

The interface gives ``LOOP_CONFIG1`` bits 31 to 24 as unused and read as 0.
The RTL has kept them at 0 since commit 0f4fb9f, but the route-1 layout was
synthesized before that commit and still stores all 32 bits. The logic checks
below find the same registers. The final netlist is therefore older than the
RTL, and the failure is not a fault of the layout or of the bench. It clears
when the core is laid out again from the present synthesis, as the core-2
layout shows: there every run passed on the final netlist from all four
starts (22 of 22 items, 2,614 s with three jobs while the RTL comparison ran
beside it).

Every run gave the same result from all four starts, so no check depended on
the start state. No check fired before the chip reset had acted, and none
read a bench variable that the start had filled. The bench was therefore not
changed.

The table gives the simulator wall time of each run, as the shortest and the
longest of its four starts, in seconds. Each level also spent about four
minutes flattening and compiling its two netlists before the first run.

.. list-table::
   :header-rows: 1

   * - run
     - core, synthesized
     - core, final (route-1)
     - core, final (core-2)
     - chip, synthesized
     - chip, final
   * - ``registers``
     - 8.4 to 10.3
     - 93.7 to 104.2, failed
     - 95.8 to 102.4
     - 1.4 to 1.5
     - 1.5 to 1.6
   * - ``resets``
     - 9.8 to 14.3
     - 125.8 to 143.8
     - 139.0 to 202.3
     - 2.0 to 2.6
     - 2.0 to 2.5
   * - ``resets +quick``
     - 1.1 to 1.6
     - 14.0 to 20.0
     - 18.9 to 25.5
     - 0.2 to 0.3
     - 0.2
   * - ``mbist``
     - 6.3 to 7.5
     - 57.0 to 76.0
     - 86.1 to 111.4
     - 0.9 to 1.0
     - 0.9 to 1.3
   * - ``workload``
     - 6.5 to 10.3
     - 84.4 to 98.1
     - 125.7 to 138.7
     - 1.3 to 1.5
     - 1.2 to 1.3
   * - ``correlation``
     - 24.6 to 35.4
     - 306.0 to 397.7
     - 316.2 to 402.7
     - 4.3 to 4.5
     - 4.3 to 4.6
   * - ``tracking``
     - 7.1 to 9.5
     - 136.4 to 149.6
     - 106.7 to 119.7
     - 1.4 to 1.8
     - 1.4 to 1.6
   * - ``fade``
     - 10.6 to 13.4
     - 112.7 to 142.0
     - 106.4 to 119.4
     - 2.1 to 3.0
     - 2.2 to 3.3
   * - ``aiding``
     - 8.9 to 11.4
     - 97.1 to 107.6
     - 87.6 to 97.5
     - 2.7 to 2.9
     - 2.6 to 2.9
   * - ``index``
     - 9.4 to 14.7
     - 79.4 to 95.9
     - 80.7 to 88.6
     - 2.4 to 2.5
     - 2.4 to 2.6
   * - ``buffers``
     - 13.5 to 22.7
     - 69.4 to 82.7
     - 65.2 to 72.0
     - 2.0 to 2.3
     - 2.1 to 2.2
   * - all 44 runs
     - 503
     - 5,189
     - 5,487
     - 89
     - 90

No run reached a time-out. The whole check took 2,263 s at ``smr_core`` with
three jobs and 389 s at ``smr_chip`` with one. In the core-2 check the logic
checks shared the three jobs, and the synthesized netlist was simulated again
with the same results. A final core netlist runs about ten times slower than
the synthesized one. It adds the scan multiplexers, the clock tree and the
lock-up latches (254 in route-1, 193 in core-2), but the cause of the slowdown
was not examined. On the RTL the eleven runs take 16 to 19 s together, within
the 40 s that the design files give the bench.

Logic checks
------------

``--only size,equiv,rtl,structure,crossings`` ran on the same netlists.

.. list-table::
   :header-rows: 1

   * - check
     - ``smr_core``, route-1
     - ``smr_core``, core-2
     - ``smr_chip``
   * - size
     - pass, 59,525 cells without buffers and ties (at most 93,000)
     - pass, the same
     - pass, 1 cell (at most 180), the core not counted
   * - structure
     - pass, with the 254 lock-up latches that the configuration lists
     - pass, with 193 lock-up latches
     - pass
   * - crossings
     - pass, 271 crossings, 14 of 14 items
     - pass, the same
     - failed, 7 crossings with no entry
   * - equiv
     - failed, 63 of 12,943 registers, 232 s
     - pass, 144 s
     - pass
   * - rtl
     - failed, 63 of 12,951 registers, 547 s
     - pass, 1,759 s, of which 250 registers rest on random runs
     - pass

At ``smr_core`` equivalence and the RTL comparison found the same 63
registers::

    fail registers: 63 of 12943 registers' next states differ from the synthesised netlist:
    u_loop_engine.u_multiplier.held_a[0], u_loop_engine.u_multiplier.held_a[10], ... and 58 more

They are the 26 ``held_a``, 25 ``held_b`` and 4 ``held_shift`` bits of the
loop engine's multiplier and ``u_regs.loop_config1[31:24]``. Both groups come
from RTL changes made after the route-1 synthesis. Commit df51513 turned the
loop engine's ``unique case`` over the stage bits, which feeds the multiplier
operands, into a plain ``case``, whose priority applies when several stage
bits are set, and commit 0f4fb9f cleared the unused ``LOOP_CONFIG1`` bits.
Every output, clock, reset and macro input was proved equal. With the
route-1 layout's own synthesized netlist in place of the present one, the
equivalence check passed all six items in 54 s, so the layout keeps the
function of the netlist that it was given.

On core-2 both checks passed. The RTL comparison proved 12,699 of 12,949
registers and left 250 undecided, which then showed no difference in 64
random runs of 20,000 cycles. They lie in arithmetic that synthesis
restructured: the loop engine's multiplier, CORDIC, Doppler word and
envelopes, the index engine's squares and trend, and a few wipe-off bits of
the correlator engines::

    note: not a full proof: 250 of 40192 compare points rest on 20000 random cycles
    (g_band[0].u_engine.m_i[3], g_band[0].u_engine.m_i[4], g_band[0].u_engine.m_q[3] and 247 more)

Neither level's structure check found a constant output or an unread input.
At ``smr_core`` the final netlist has its chains stitched, so ``scan_in`` is
read and ``scan_out`` is driven by the last flip-flop of each chain. At
``smr_chip`` every pad reaches a pin of the core. No ``[[allow]]`` entry is
needed beyond the lock-up latches.

At ``smr_chip`` the crossing check sees the inputs that the constraints bound
by a maximum delay as asynchronous, and the core's Liberty gives their pins a
setup check against a clock::

    fail unlisted/func: 7 crossings with no [[crossing]] entry: pps (asynchronous) to u_core.pps (clk_core),
    rst_n (asynchronous) to u_core.rst_n (clk_core+smp_clk+spi_cs+spi_sck),
    scan_in[2] (asynchronous) to u_core.scan_in[2] (spi_sck) and 2 more

The same seven appear in ``bist``. They are ``pps``, ``test_spare``,
``rst_n`` and the four ``scan_in`` bits, and every one is a design fact. The
synchronizers and reset synchronizers that take the first three are inside
the core, where the core's own crossing check verifies them. The SCK
registers that ``rst_n`` reaches directly are listed there with a reason and
are not verified. ``scan_in`` is sampled only while ``scan_en`` is high. The check cannot follow a
structural scheme into a hardened block. With ``synchroniser`` and ``reset``
entries it fails with ``pps reaches u_core.pps, which is no flip-flop``. A
scratch configuration with the three entries below passed the crossing check
(9 of 9 items), and reports them as listed and not verified::

    [[crossing]]
    scheme = "other"
    from = ["pps", "test_spare"]
    to = ["u_core.pps", "u_core.test_spare"]
    reason = "board pins straight into smr_core, where each enters its own two-flop synchronizer; the core's crossing check verifies those chains"

    [[crossing]]
    scheme = "other"
    from = ["rst_n"]
    to = ["u_core.rst_n"]
    reason = "chip reset straight into smr_core, whose own crossing entries take it into the reset synchronizers and into the SCK registers that a frame reset must not clear"

    [[crossing]]
    scheme = "static"
    from = ["scan_in"]
    to = ["u_core.scan_in"]
    modes = ["func", "bist"]
    reason = "scan_in reaches only the scan inputs of the chains, which sample it while scan_en is high, and scan_en is held low in func and bist"

Not checked
-----------

* The gate-level runs time nothing: cells have no delay, so timing is left
  to the sign-off timing checks.
* ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0, so the shift mode
  and the test bypasses are not simulated on the netlists here.
* The chip's final netlist comes from a pad ring layout that is still being
  built, and its core is the RTL, not the routed core.
* The route-1 core, which is still the one that the chip's abstract comes
  from, is older than the RTL. Core-2 passed every check here, but it was
  laid out with scripts that were not committed at the time, so it cannot yet
  be rebuilt from a commit, and its layout, timing and deck checks were not
  run in this record.
* 250 registers of core-2 rest on random runs, not on a proof, against the
  RTL. Their equivalence with the synthesized netlist is proved.
