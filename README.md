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

## Status

Neither level is signed off. Both levels have a routed, filled GDS. The
whole sign-off command has run on the final core (run signoff-core-3), which
fails only the core-level mutant check and the missing record row, and once
on the chip with the first routed core (run signoff-chip-1); the chip's
layout and timing groups have run on the final core's views. What is left
stands in `signoff/pending` and under Open items below. The figures come
from the runs named in the last column, made from the scripts of commit
2fc0832 and the RTL of commit df51513.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 250 ps uncertainty | 8.51 ns | `smr_core`: setup +0.903 ns in `func` and `bist`, +1.379 ns in `shift` (40 ns); hold +0.044 ns at fast | signoff-core-3 |
| flat timing of both levels, every mode, slow and fast | no negative slack | `func` and `bist`: setup +0.868 ns, hold +0.044 ns; `shift`: setup +9.986 ns, hold +0.044 ns | own check `flat-timing`, signoff-core-3 |
| sample data window | 20 ns before to 4 ns after `smp_clk` | met at both levels (`smr_chip` pad paths: worst setup +6.147 ns, hold +1.251 ns) | signoff-core-3 |
| SPI set-up, hold, MISO | 10 ns, 5 ns, 20 ns into 10 pF | met at both levels; the MISO pad's load of 10.25 pF lies 2.5% past its Liberty tables | signoff-core-3 |
| engine cycles per sample | 7.0 | 3.999 (4 channels) | bench `workload` |
| fade switch, dump to aided carrier word | 27 cycles | 18 | bench `fade` |
| MBIST March C- on seven macros | 6,000 cycles | 5,127; every bench run also passes on the synthesized and the routed core netlist | bench `mbist`, signoff-core-3 (gatesim) |
| scan chains within 10% | 4 chains | 3,235 to 3,236 flip-flops; all four shift correctly on the routed netlist | own checks `scan-balance`, `scan-shift` |
| static IR drop | 3% per rail (2% core, 1% top) | core 0.046% at 56.7 mW (ideal supplies at its TopMetal1 pins); top 0.62% VDD, 0.41% VSS with an estimated core power | signoff-core-3, signoff-chip-1 |
| south-west keep-out | no cell, SRAM or signal wire in 200 um | none at either level; the abstract blocks Metal1 to Metal5 over it | own check `keepout-check` |
| starting utilization | 53% | 54.6% (placed 55.6%, routed 57.4%) | own check `utilization-check` |
| SRAM clock lead over launch registers | 0.8 to 1.5 ns (flow's window) | 0.925 to 1.488 ns at slow | own check `skew-check` |
| planned size | about 31,000 cells | 62,916 cells synthesized at 4 channels | signoff-core-3 |
| DRC and LVS | clean | core: DRC and LVS clean (the kit's extra rules not run); chip: DRC not finished on its final GDS | signoff-core-3, signoff-chip-1 |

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
| `make` | builds both levels to GDS and writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) into `build/handoff/` |
| `make ci` | the test command: bench, coverage, mutant and design checks, the four-state reset check, synthesis, placement of `smr_core`, equivalence, early sign-off and the floorplan check |
| `make synth` | synthesizes both levels into `build/synth/` |
| `make core-place` | floorplan, grid, scan and placement of `smr_core` into `build/smr_core/` |
| `make core-gds core-views` | the whole core flow: clock tree, routing, ECO, GDS with fill and the views |
| `make chip` | the chip flow on the core's views: pad ring, grid, routing, GDS with seal ring and fill |
| `make signoff` | rebuilds every level from a clean checkout, runs the sign-off command on `smr_core` and then `smr_chip`, and runs the own checks |
| `make own-checks` | scan shift, chain balance, keep-out, utilization, skew and flat timing; `make own-checks-bad` shows each failing on its bad input |
| `make model` | runs the reference model's own tests |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with its floorplan, clocking and derived budgets
- [doc/interface.rst](doc/interface.rst): pins, SPI frames and registers
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): how the top takes the hardened core
- [doc/verification.rst](doc/verification.rst): the testbench runs
- [doc/own_checks.rst](doc/own_checks.rst): the project's checks beside sign-off
- [runs/README.rst](runs/README.rst): the run table and run records

## Open items

- `smr_core` mutants: 24 of 30 caught at the core's own level (80%, at
  least 85%). The six survivors need better bench checks
  (runs/signoff-core-3.rst). The chip's run, which draws over both levels,
  passes.
- `runs/signoff.csv` holds the core's figures, written by the sign-off
  command from its placement, size and timing groups on the final core
  (`--only placement,size,slack --record`). The chip has no row yet, and no
  whole run of the core has compared against the file.
- `smr_chip` has no whole sign-off run on the final core: its DRC, LVS,
  power and IR ran only with the first routed core, its DRC did not finish,
  and `levels` waits for a clean core run.
- The MISO pad carries 10.25 pF, past its Liberty tables (pending row).
- Port pins on the kit's bond pads reach TopMetal2, which the sign-off's
  routing check counts as a signal above Metal5 (pending row, a fault of
  the command).
- The kit's extra DRC rules are not run at the core (`extra_rules = false`),
  since they ran past the time-out, and the core's density is judged only by
  its fill stage.
- The keep-out square carries metal fill, which the specification does not
  forbid.
- The core is about twice the planned 31,000 cells; the loop engine
  (about 17,000 cells) and the index engine (about 13,000) are the largest
  units.
- Four mutants survive the chip's bench with no effect found at the pins;
  they are listed in doc/verification.rst.
