# Jamnagar-SMR

Jamnagar-SMR is the baseband die of a triple-frequency GNSS ionospheric
scintillation monitor. It takes 2-bit I/Q samples of L1 C/A, L2C (CM) and L5I
from an off-chip RF front end, tracks `NUM_CHANNELS` satellites on each band
with per-channel NCOs, code generators and early/prompt/late correlators,
closes third-order PLLs and DLLs with cross-band aiding through fades, and
reports the phase index and S4 over 60 s windows to the host over SPI. It is
built in IHP SG13G2 at 117.5 MHz with seven SRAM macros, memory BIST and four
scan chains, as a hardened core inside a 56-pad ring. There are three parts
with the same pins and pad order: the four-channel part (`smr_core` in
`smr_chip`, releases 1.0 and 1.1), the six-channel part (`smr6_core` in
`smr6_chip`, releases 1.2 and 1.3) and its fast grade at 130.944 MHz
(`smr6f_core` in `smr6f_chip`, release 1.4).

![smr6_chip: pad ring, seal ring and the routed six-channel core, SRAMs in yellow](doc/images/smr6_chip.png)

## Status

Release 1.3 is a metal-only change on the routed six-channel core of
release 1.2: the part's own `ID` (0x534D5262) and the sample-drop interrupt
(`IRQ_STATUS` bit 5), made with 28 spare gates and two spare flip-flops,
with no cell added, removed, moved or resized, 57 nets rerouted and nine
masks changed (Metal1 to Metal5, Via1 to Via4). It was built and judged by
`make signoff PART=smr6-eco1 RELEASE=1` from an empty build folder on
commit 04f020d (run signoff-release-5), which rebuilt release 1.2 to its DEF
digests first. The change itself is recorded in run eco13-1.

- `smr6_core-eco1` is signed off: SIGNOFF PASS under the release bars, 31
  checks, slack equal to release 1.2's.
- `smr6_chip-eco1` is not: it fails under the release bars on the MISO
  pad's 10.25 pF alone (31 checks passing), as every chip of the project does.
- Release 1.2 (`smr6_core` PASS, run signoff-release-4 on 98a3c05) and
  release 1.1 (`smr_core-eco1` PASS, run signoff-release-2 on ddc5b22) stand
  on the same MISO row at the chip.
- Every own check passes on the layouts of both parts and of release 1.3.

CI (`make ci`) passed in a clean clone with an empty `HOME` on 04f020d, 23
steps in 26 min. The release list in [doc/releases.rst](doc/releases.rst)
gives the details.

## Targets

Figures of the four-channel part are from run signoff-release-2 (commit
ddc5b22), those of the six-channel part from run signoff-release-5 (release
1.3, commit 04f020d); the bench figures of 1.3 are from run bench13-1.

| target | limit | four-channel (1.1) | six-channel (1.3) |
|---|---|---|---|
| core clock, slow, 5% OCV, 250 ps uncertainty | 8.51 ns | setup +0.903 ns, hold +0.044 ns (fast) | setup +0.263 ns, hold +0.048 ns (fast) |
| shift and capture at 40 ns | met | setup +1.379 ns | setup +1.006 ns |
| flat timing of both levels, all modes, slow and fast | no negative slack | met, hold +0.044 ns | met in all four modes |
| engine cycles per sample | 7.0 (four), 6.0 (six) | 3.999 | 6.00 |
| fade switch | 27 cycles | 18 | 18 |
| 18 dumps at the test window's floor | no overrun | .. | served within 333 cycles, no overrun |
| MBIST March C- | 6,000 cycles | 5,127 | 5,127 |
| scan chains within 10% | 4 chains | 3,235 to 3,236 | 4,080 to 4,081 (as 1.2); all shift pad to pad |
| static IR drop | 2% core, 1% top | 0.045%, 0.304% | 0.085%, 0.315% |
| outline, core and die | 3.435 / 6.790 mm2; 3.990 / 7.605 mm2 | 3.428 / 6.781 mm2 | 3.952 / 7.552 mm2 |
| starting utilization | 53% | 54.6% | 54.8% with spares |
| spare cells | about 1% of logic | 594 gates, 8 flip-flops | 738 gates, 8 flip-flops; 1.3 took 28 and 2 |
| metal-only change (1.3) | no cell touched, few masks | .. | 0 cells touched, 57 nets rerouted, 9 masks |
| power on the workload | .. | 56.7 mW | 68.7 mW core, 68.8 mW chip |
| DRC, LVS, keep-out, signal layers | clean | clean | clean |
| coverage, mutants | 90%; 85% and 70% | met | 99.4% lines, 98.1% branches; 29 of 30, 19 of 20 |
| `irq` after a sample drop | .. | .. | 3 `clk_core` edges; acknowledged within 5 |

## Using the repository

You need the installed `signoff` command (the project's sign-off), the IHP
SG13G2 kit under `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which is the
only place that names them. `build/` may be a link to a folder elsewhere.
`PART=smr`, `PART=smr6` or `PART=smr6-eco1` (release 1.2 rebuilt, then release
1.3) takes one part alone where a command builds both.

| command | what it does |
|---|---|
| `make` | builds both parts to GDS (release 1.0 with the release 1.1 change on it, and release 1.2 with the release 1.3 change on it) and writes their hand-off views and pad lists into `build/handoff/` (1.3 in `build/handoff/smr6_eco1/`), with one manifest |
| `make ci` | the test command: bench, coverage, mutants, random starts, reset check and register unit bench of release 1.3; bench, coverage and mutants of the six-channel part, random starts and the four-state reset check of both parts, synthesis, placement, equivalence, early sign-off and the floorplan check |
| `make signoff` | rebuilds every release from a clean checkout, runs the sign-off command on every configuration and the own checks; `RELEASE=1` holds it to the release bars |
| `make smr6-core`, `make smr6-chip` | the six-channel core and chip flows; `make core-gds core-views chip` those of release 1.0 |
| `make smr6-eco1-core`, `make smr6-eco1-chip` | release 1.3: the spare-cell change on the routed core of 1.2, and 1.2's chip around it; `make smr6-eco1-core-timing` times it on the sign-off's parasitics, `make smr6-eco1-diff` lists the logic difference |
| `make own-checks-smr6-eco1`, `make own-checks-smr6`, `make own-checks-eco1` | the project's own checks on a release's layouts; `-bad` shows each failing on its bad input |
| `make layout-digests` | holds the layouts of every release to the digests of the release list (`layout-digests-smr6` for the six-channel part alone) |
| `make reports`, `make pad-list` | timing and IR pages and the pad list from the sign-off runs |

## Documents

- [doc/releases.rst](doc/releases.rst): every release, its commit, the run that judged it and what is open
- [doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst): the specification with floorplan and clocking, and the pins and registers
- [doc/design_review.rst](doc/design_review.rst), [doc/verification.rst](doc/verification.rst), [doc/own_checks.rst](doc/own_checks.rst): review findings, bench runs and the own checks
- [doc/integration.rst](doc/integration.rst), [doc/test_procedures.rst](doc/test_procedures.rst), [doc/pad_list.rst](doc/pad_list.rst), [doc/pad_list_smr6.rst](doc/pad_list_smr6.rst): hand-off notes, MBIST and scan procedures, pad lists
- [doc/timing_report.rst](doc/timing_report.rst), [doc/ir_report.rst](doc/ir_report.rst) and their six-channel pages: generated from the sign-off runs
- [runs/README.rst](runs/README.rst): the run table and run records

## Open items

- Every chip: the MISO pad carries 10.25 pF, past its Liberty tables; every tristate pad of the kit misses likewise (run miso-pad-1), so the row stands in `signoff/pending`.
- Release 1.3 changes nine masks (Metal1 to Metal5, Via1 to Via4): the router took Metal4 and Metal5 for 18 of the 57 nets (run eco13-1).
- Release 1.3's core abstract differs from 1.2's in 15 lines of Metal2 obstructions and the supply pins' order; outline and pins are equal.
- Release 1.0's configurations fail under the current limits on the `capture` mode they lack (pending rows; run capture-1 meets it).
- The kit's extra rules were not run on release 1.3's core; 1.2's core misses only the global TopMetal2 minimum (run extra-smr6-2), and the released core of 1.1 breaks their filler spacing 259 times (run extra-core-eco1-1), kept as released.
- Mutant survivors with written reasons: four at six channels (doc/verification.rst), two core and four chip at four channels; 1.3's changed lines were faulted by hand (run bench13-1).
- No capture cycle or ATPG pattern is simulated; in 1.3 the capture of `irq` and `bus_rdata[5]` must be masked, and the logic behind the two spare flip-flops has no scan coverage.
- The release 1.1 bench keeps a race in its `scan_out` check, mended for the six-channel part by a patch.
- The keep-out square carries fill; both cores are about twice the planned 31,000 cells.
