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
whole sign-off command has run once on the chip (run signoff-chip-1), and on
the core every group but gatesim, mutants, rtl, record, faults, levels and
goals had reported when its run was stopped (run signoff-core-2). What is left stands in `signoff/pending` and under Open
items below. The figures come from the runs named in the last column, made
from the scripts of commit 21fead7 and the RTL of commit df51513; the bench
figures come from the CI run of commit 83a9291, on the same RTL.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 250 ps uncertainty | 8.51 ns | `smr_core`: setup +0.759 ns in `func` and `bist`, +9.522 ns in `shift` (40 ns); hold +0.076 ns at fast | signoff-core-2 |
| flat timing of both levels, every mode, slow and fast | no negative slack | `func` and `bist`: setup +0.758 ns, hold +0.076 ns; `shift`: setup +9.982 ns, hold +0.076 ns | own check `flat-timing` |
| sample data window | 20 ns before to 4 ns after `smp_clk` | met at both levels (`smr_chip` pad paths: worst setup +6.037 ns, hold +1.012 ns) | signoff-chip-1 |
| SPI set-up, hold, MISO | 10 ns, 5 ns, 20 ns into 10 pF | met at both levels; the MISO pad's load of 10.25 pF lies 2.5% past its Liberty tables | signoff-chip-1 |
| engine cycles per sample | 7.0 | 3.999 (4 channels) | bench `workload` |
| fade switch, dump to aided carrier word | 27 cycles | 18 | bench `fade` |
| MBIST March C- on seven macros | 6,000 cycles | 5,127; every bench run also passes on the synthesized and on a routed netlist of the core | bench `mbist`, gatesim-1 |
| scan chains within 10% | 4 chains | 3,235 to 3,236 flip-flops; all four shift correctly on the routed netlist | own checks `scan-balance`, `scan-shift` |
| static IR drop | 3% per rail (2% core, 1% top) | core 0.05% (ideal supplies at its TopMetal1 pins); top 0.62% VDD, 0.41% VSS with an estimated core power | signoff-core-2, signoff-chip-1 |
| south-west keep-out | no cell, SRAM or signal wire in 200 um | none at either level; the abstract blocks Metal1 to Metal5 over it | own check `keepout-check` |
| starting utilization | 53% | 54.6% (placed 55.6%, routed 57.5%) | own check `utilization-check` |
| SRAM clock lead over launch registers | 0.8 to 1.5 ns (flow's window) | 0.946 to 1.463 ns at slow | own check `skew-check` |
| planned size | about 31,000 cells | 62,923 cells synthesized at 4 channels (75,840 routed, without fillers) | synth-1, route-2 |
| DRC and LVS | clean | core: LVS clean, DRC 113 NW.b1 markers between two SRAMs; chip: DRC not finished on the final GDS | signoff-core-2, signoff-chip-1 |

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

- `smr_core` DRC: 113 NW.b1 markers where the wells of `u_index_sums` and
  `u_host_buffer1` stand 1.44 um apart. The floorplan now leaves 2.0 um, and
  a layout with that gap was routed (setup +1.017 ns, hold +0.066 ns in the
  flow's extraction), but it has no sign-off run yet, and the chip has not
  taken its views.
- `smr_chip` has no whole sign-off run on the final core: its run rests on
  the first routed core, its DRC did not finish on the final GDS, and
  `levels` and `lvs` wait for a clean core run.
- Flat timing reads the chip's parasitics from the sign-off run of the
  layout groups (`--only`), not from a whole run, and the core's from the
  whole run of signoff-core-2.
- The MISO pad carries 10.25 pF, past its Liberty tables (pending row).
- Port pins on the kit's bond pads reach TopMetal2, which the sign-off's
  routing check counts as a signal above Metal5 (pending row, a fault of
  the command).
- The kit's extra DRC rules are not run at the core (`extra_rules = false`),
  since they ran past the time-out.
- The core is about twice the planned 31,000 cells; the loop engine
  (about 17,000 cells) and the index engine (about 13,000) are the largest
  units.
- Four mutants survive the bench with no effect found at the pins; they are
  listed in doc/verification.rst.
