# Jamnagar-SMR

Jamnagar-SMR is the baseband die of a triple-frequency GNSS ionospheric
scintillation monitor. It takes 2-bit I/Q samples of L1 C/A, L2C (CM) and L5I
from an off-chip RF front end, tracks `NUM_CHANNELS` satellites on each band
with per-channel NCOs, code generators and early/prompt/late correlators,
closes third-order PLLs and DLLs with cross-band aiding through fades, and
reports the phase index and S4 over 60 s windows to the host over SPI. It is
built in IHP SG13G2 at 117.5 MHz with seven SRAM macros, memory BIST and four
scan chains, as a hardened core (`smr_core`) inside a 56-pad ring (`smr_chip`).

![smr_core routed, with the SRAMs in yellow and the south-west keep-out](doc/images/smr_core.png)

## Status

The figures below come from the runs named in the last column; each record
gives its commit, and the bench figures are those of the CI run of commit 83a9291.
Neither level is signed off: the whole sign-off command has not yet run on a
routed layout, and only its timing groups have run on the routed core.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 250 ps uncertainty; hold also at fast | 8.51 ns | `smr_core` routed, sign-off timing: setup +0.646 ns in every mode and corner, hold -0.002 ns at fast (one scan link); placed: +0.733 ns | runs/signoff-core-1.rst, CI placement |
| sample data window | 20 ns before to 4 ns after `smp_clk` | constrained at both levels; not yet timed by sign-off | flow/sdc |
| SPI set-up, hold, MISO | 10 ns, 5 ns, 20 ns into 10 pF | constrained at both levels; not yet timed by sign-off | flow/sdc, runs/port_budgets.rst |
| engine cycles per sample | 7.0 | 3.999 (4 channels) | bench `workload` |
| fade switch, dump to aided carrier word | 27 cycles | 18 | bench `fade` |
| MBIST March C- on seven macros | 6,000 cycles | 5,127 | bench `mbist` |
| scan chains within 10% | 4 chains | 3,235 to 3,236 flip-flops; shift simulation passes on all four | runs/scan-1.rst |
| static IR drop | 3% per rail (1% top, 2% core) | not run | |
| south-west keep-out | no cell, SRAM or signal wire in 200 um | placed core: no instance, blockages on Metal1 to Metal5 | floorplan check in CI |
| planned size | about 31,000 cells | 62,896 cells at 4 channels (the fewest allowed) | runs/synth-1.rst |
| electrical (slew, capacitance, port buffers) | sign-off limits | routed core: 1 SRAM data pin over slew, 1 buffer over capacitance, 20 ports without a buffer | runs/signoff-core-1.rst |
| flat chip, GDS, DRC, LVS | closed | core GDS with fill written (density under the kit's minimums); chip not routed; DRC and LVS not run | runs/route-1.rst |

What is open is listed under Open items below and in the run records.

## Using the repository

You need the installed `signoff` command (the project's sign-off), the IHP
SG13G2 kit under `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which is the
only place that names them.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutant and design checks, the four-state reset check, synthesis, placement of `smr_core`, equivalence, early sign-off and the floorplan check |
| `make synth` | synthesizes both levels into `build/synth/` |
| `make core-place` | floorplan, grid, scan and placement of `smr_core` into `build/smr_core/` |
| `make signoff` | rebuilds every level from a clean checkout and runs the sign-off command |
| `make model` | runs the reference model's own tests |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with its floorplan, clocking and derived budgets
- [doc/interface.rst](doc/interface.rst): pins, SPI frames and registers
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst): how the top takes the hardened core
- [doc/verification.rst](doc/verification.rst): the testbench runs
- [runs/README.rst](runs/README.rst): the run table and run records

## Open items

- The whole sign-off command has not run on a routed layout; CI runs the lock,
  design, bench, coverage, mutant and early checks at every landing.
- `smr_chip` is placed with its pad ring but not routed, filled or sealed.
- The core is about twice the planned 31,000 cells; the loop engine
  (about 17,000 cells) and the index engine (about 13,000) are the largest
  units.
- The routed core misses hold by 2 ps at fast, and slew, capacitance and port
  buffer limits (runs/signoff-core-1.rst); the flow's own route of the
  committed scripts is not yet repeatable (runs/route-1.rst).
- Fill leaves metal and Activ density under the kit's minimums.
- Four mutants survive the bench with no effect found at the pins; they are
  listed in doc/verification.rst.
