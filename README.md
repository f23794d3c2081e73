# Jamnagar-SMR

Jamnagar-SMR is the baseband die of a triple-frequency GNSS ionospheric
scintillation monitor. It takes 2-bit I/Q samples of L1 C/A, L2C (CM) and L5I
from an off-chip RF front end, tracks `NUM_CHANNELS` satellites on each band
with per-channel NCOs, code generators and early/prompt/late correlators,
closes third-order PLLs and DLLs with cross-band aiding through fades, and
reports the phase index and S4 over 60 s windows to the host over SPI. It is
built in IHP SG13G2 at 117.5 MHz with seven SRAM macros, memory BIST and four
scan chains, as a hardened core (`smr_core`) inside a 56-pad ring (`smr_chip`).

![smr_chip with its pad ring, seal ring and the routed smr_core, SRAMs in yellow](doc/images/smr_chip.png)

![smr_core of release 1.1: the spare cells in red beside their units, the four scan_out gates in blue at the north edge, SRAMs in yellow](doc/images/smr_core_spares.png)

## Status

Release 1.1 is an engineering change on the routed core of release 1.0. It
mends four faults found after 1.0 was released, without moving any cell of
1.0:

- The bench's power-up fault: from some random start states, fields 1 to 7 of
  one channel on each band read random values after power-up. The cause lies
  in the bench and the simulator, not in the chip: the core reset
  synchronizer can start low, so the two-state simulation gives the
  asynchronous clear no edge, and the channel words behind closed clock gates
  keep their start values (run power-up-1). The bench now passes its first
  reset through the test-mode bypass, reads every channel word after a
  minimum reset, and starts every listed run from its own random seed, and
  `make bench-starts` runs `registers` and `resets +quick` from 16 more.
- The `scan_out` pads switched in functional use. Each chain now reaches its
  pin through a 2-input AND with `test_mode`, so the four pins are low in
  `func` and `bist`.
- The scan capture cycle was never timed. The `capture` mode now stands at
  both levels and in the flat timing, and an own check traces every clock pin
  to `clk_core` and every reset pin to `rst_n` with `test_mode` at 1.
  Release 1.0 already met it (run capture-1).
- No spare cells. 594 spare gates in 33 clusters and 8 spare flip-flops now
  stand beside the loop engine, registers, SPI, MBIST and each engine.

The change adds 755 cells and reroutes 348 nets. Release 1.1 was built and
judged by one `make signoff THREADS=8 RELEASE=1` from an empty build folder on
commit ddc5b22 (run signoff-release-2, 2 h 15 min), which rebuilt release 1.0
exactly and the change on it:

- `smr_core-eco1` is signed off: SIGNOFF PASS under the release bars, 31
  checks, with slack equal to release 1.0 in every mode.
- `smr_chip-eco1` is not: SIGNOFF FAIL under the release bars, with 31 checks
  passing and one item, the MISO pad's 10.25 pF, as in release 1.0 (SIGNOFF
  OPEN without the bars, run eco1-1). That is the board's 10 pF plus the
  capacitance that the kit's Liberty gives the tristate pad's own pin,
  against tables that end at 10 pF. Three other tristate pads of the kit miss
  in the same way (run miso-pad-1, best 10.17 pF), so the row stands in
  `signoff/pending`.
- Every own check passes on the changed layouts.
- Release 1.0's own configurations fail under the current limits on the
  `capture` mode that they lack, which is what release 1.1 adds (pending
  rows; release 1.0's layouts meet `capture`, run capture-1).

The release list in [doc/releases.rst](doc/releases.rst) gives each release,
its commit, the run that judged it and what is open. The commits after
ddc5b22 change records, documents, the report generator and a picture rule,
and none of them changes what `make signoff` builds or judges. CI passed on
76c1151 (12 passed, 0 failed).

The figures below are release 1.1's. Runs signoff-release-2 and eco1-1 built
equal layouts and gave the same figures.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 250 ps uncertainty | 8.51 ns | `smr_core-eco1`: setup +0.903 ns in `func` and `bist`, +1.379 ns in `shift` and +1.378 ns in `capture` (40 ns); hold +0.044 ns at fast in every mode | signoff-release-2 |
| flat timing of both levels, every mode, slow and fast | no negative slack | `func` and `bist`: setup +0.868 ns, hold +0.044 ns; `shift` and `capture`: setup +9.986 ns, hold +0.044 ns | own check `flat-timing`, signoff-release-2 |
| sample data window | 20 ns before to 4 ns after `smp_clk` | met at both levels, in every corner (port tables of the timing report) | signoff-release-2 |
| SPI set-up, hold, MISO | 10 ns, 5 ns, 20 ns into 10 pF | met at both levels; the MISO pad's load of 10.25 pF lies 2.5% past its Liberty tables | signoff-release-2 |
| engine cycles per sample | 7.0 | 3.999 (4 channels) | bench `workload` |
| fade switch, dump to aided carrier word | 27 cycles | 18 | bench `fade` |
| MBIST March C- on seven macros | 6,000 cycles | 5,127 (5,132 from the start write to `bist_done`), also on the flat routed chip | bench `mbist`, own check `flat-sim` |
| scan chains within 10% | 4 chains | 3,235 to 3,236 flip-flops; all four shift from the `scan_in` to the `scan_out` pads of the flat routed chip | own checks `scan-balance`, `scan-shift` |
| static IR drop | 3% per rail (2% core, 1% top) | core 0.045%, top 0.304%, on the workload's 56.7 mW | signoff-release-2 |
| south-west keep-out | no cell, SRAM or signal wire in 200 um | none at either level; the abstract blocks Metal1 to Metal5 over it | own check `keepout-check` |
| signal layers | Metal1 to Metal5 | every signal wire of both levels, pad nets included | signoff-release-2, own check `chip-layers` |
| starting utilization | 53% | 54.6% (placed 55.6%, routed 57.4%) | own check `utilization-check` |
| SRAM clock lead over launch registers | 0.8 to 1.5 ns (flow's window) | 0.925 to 1.488 ns at slow | own check `skew-check` |
| outline | core 3,435,000 um2, die 6,790,000 um2 | 3,427,534 and 6,780,816 um2 | signoff-release-2 |
| planned size | about 31,000 cells | 62,916 cells at 4 channels; the unit split is in the specification | synth-units-1 |
| DRC and LVS | clean | core: clean (the kit's extra rules not run); chip: clean with the extra and density rules | signoff-release-2 |
| test mode, clock and reset pins | every clock pin from `clk_core`, every reset pin from `rst_n` alone | both levels of release 1.1 | own check `test-mode-check`, signoff-release-2 |
| `scan_out` in functional use | low while `test_mode` is low | bench assertion passes on the RTL and on the release 1.1 netlists, and failed on the routed core of 1.0 | signoff-release-2, power-up-1 |
| spare cells | about 1% of the logic cells | 594 gates (1.01% of 59,064) in 33 clusters, 8 flip-flops | eco1-1 |
| mutants | 26 of 30, 14 of 20 in control | core: 29 of 30 and 19 of 20; chip: passes | signoff-release-2 |

The own checks are described in [doc/own_checks.rst](doc/own_checks.rst).

RTL freeze was declared at commit df51513, the RTL that both layouts were
built from. From there on, an RTL change needs a reason from a report, a
review or a failing test, and its commit message names it.

## Using the repository

You need the installed `signoff` command (the project's sign-off), the IHP
SG13G2 kit under `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which is the
only place that names them.

| command | what it does |
|---|---|
| `make` | builds both levels of release 1.0 to GDS and the release 1.1 change on them, and writes release 1.1's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC of all four modes) and the pad list into `build/handoff/`, with a manifest of every file and the commit |
| `make ci` | the test command: bench, coverage, mutant and design checks on the patched sources of release 1.1, the 16 random-start runs (`make bench-starts`), the four-state reset check, synthesis, placement of `smr_core`, equivalence, early sign-off and the floorplan check |
| `make synth` | synthesizes both levels into `build/synth/` |
| `make core-place` | floorplan, grid, scan and placement of `smr_core` into `build/smr_core/` |
| `make core-gds core-views` | the whole core flow: clock tree, routing, ECO, GDS with fill and the views |
| `make chip` | the chip flow on the core's views: pad ring, grid, routing, GDS with seal ring and fill |
| `make signoff` | rebuilds release 1.0 and the release 1.1 change from a clean checkout, runs the sign-off command on all four configurations (`smr_core`, `smr_chip`, `smr_core-eco1`, `smr_chip-eco1`) and the own checks on the changed layouts; `RELEASE=1` holds every sign-off to the release bars |
| `make own-checks` | scan shift from pad to pad, chain balance, keep-out, utilization, the chip's signal layers, skew, flat timing in all four modes, the flat chip's simulation, the pad list and the test-mode structural check on release 1.0; `make own-checks-eco1` on release 1.1; `-bad` shows each failing on its bad input |
| `make formal` | the proofs behind the SPI timing exceptions; `make formal-bad` shows each failing on a changed copy of the RTL |
| `make pad-list` | writes the pad list from the routed chip and checks it against the interface's pad order |
| `make reports` | writes the timing and IR reports from the sign-off runs |
| `make model` | runs the reference model's own tests |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.

## Documents

- [doc/releases.rst](doc/releases.rst): the releases, their commits, the runs that judged them and what is open
- [doc/specification.rst](doc/specification.rst): the specification, with its floorplan, clocking and derived budgets
- [doc/interface.rst](doc/interface.rst): pins, SPI frames and registers
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): how the top takes the hardened core, and metal-only changes with the spare cells
- [doc/verification.rst](doc/verification.rst): the testbench runs
- [doc/own_checks.rst](doc/own_checks.rst): the project's checks beside sign-off
- [doc/test_procedures.rst](doc/test_procedures.rst): the MBIST and scan procedures for tester and host
- [doc/pad_list.rst](doc/pad_list.rst): all 56 pads, generated from the routed chip
- [doc/timing_report.rst](doc/timing_report.rst) and [doc/ir_report.rst](doc/ir_report.rst): timing and IR drop of the final layouts, generated
- [runs/README.rst](runs/README.rst): the run table and run records

## Open items

- `smr_chip`: the MISO pad carries 10.25 pF, the board's 10 pF and the
  0.25 pF that the kit's Liberty gives the tristate pad's own pin, 2.5% past
  its tables, which end at 10 pF (pending row with the cause, for both
  releases). Every tristate pad of the kit has tables that end at 10 pF; the
  4 mA and 30 mA tristate pads and the 4 mA bidirectional pad read 10.17,
  10.35 and 10.21 pF there (run miso-pad-1). A release run therefore fails at
  the chip on this item alone.
- Release 1.0's configurations, kept as it was judged, fail under the current
  limits on the `capture` mode that they lack (pending rows, run eco1-1).
  Release 1.0's layouts meet `capture` (run capture-1).
- One core mutant survives, the L2 history's request held high: it only
  adds reads of address 0 that nothing uses, and a bench check that sees it
  must reach inside the design, which the sign-off's design check refuses.
  A control mutant of a 28-bit PPS silence counter needs 71 ms of silence,
  beyond any short run. At the chip, whose draw covers both levels' RTL, four
  mutants survive (28 of 30 and 18 of 20 caught, against bars of 26 and 14):
  a dump-overrun term of the L2C engine held, the aiding enable of a faded
  channel inverted, bit 0 of a channel's control write held low, and the
  receiver reset's hold on the L5 FIFO pop lifted. They were the same in
  release 1.0, and no better test has been written for them yet.
- The kit's extra DRC rules are not run at the core (`extra_rules = false`,
  as at a release of over 10,000 cells); the chip runs them with the core as
  a black box. Nor are the density rules: the chip takes the core as a black
  box, so the fill inside it is judged by neither sign-off run. A probe with
  the density rules on the core of release 1.0 alone (run density-core-1)
  passed every window and every layer the core draws (Activ 36.27% against
  35%), and failed only the global TopMetal2 minimum, a layer that only the
  chip's grid draws. The probe was not repeated on release 1.1.
- No capture cycle is simulated and no ATPG patterns exist; the capture
  cycle is timed only. The delay of the `scan_en` tree is timed in no mode.
  The spare gates and flip-flops are not simulated.
- The bench's power-up sequence raises `test_mode` around the first `rst_n`
  fall, so that the two-state simulation gives every asynchronous reset an
  edge. That step models the level-sensitive clear of the silicon and is not
  part of the interface's power-up sequence. The sign-off's bench takes at
  most twelve runs a level, so 16 of the random starts run in the own step
  `bench-starts`, whose simulator shows the power-up fault of the old bench
  at seed 2 alone (seeds 3, 4, 6 and 8 in the sign-off's build).
- The chip's worst `func` setup path (+6.108 ns) now runs from the core's
  `scan_out[3]` pin, 39 ps slower through the new gate, though the gate holds
  the pin at 0 in `func`. The core's views keep that arc so that the chip
  times its scan outputs in `shift` and `capture`.
- Release 1.0's core GDS still holds the SRAMs' shared sub-cells up to three
  times; release 1.1's GDS merges each cell once.
- The bench of release 1.0 has a race between its MISO check and its frame
  start at a `spi_cs_n` fall, which the simulator's own two-state mode runs
  in the failing order; release 1.1's bench mends it.
- The keep-out square carries the core's metal and Activ fill, which the
  specification does not forbid; the integration notes say what the
  monitor's owner must clear.
- The core is about twice the planned 31,000 cells; the specification gives
  the split by unit and where the estimate went wrong.
