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
(`smr6f_core` in `smr6f_chip`, releases 1.4 and 1.5).

![smr6f_chip: pad ring, seal ring and the routed core of the fast grade, SRAMs in yellow](doc/images/smr6f_chip.png)

## Status

Release 1.5 is the fast grade of the six-channel part, `smr6f_core` in
`smr6f_chip` at 130.944 MHz, with one RTL patch that mends four faults of
the loop and index engines that every part takes from the frozen RTL
(`smr6f/02-engine-mends.patch`, see the release list): a source band's dump
no longer waits behind a held dump of its channel index, so the fade switch
is 18 cycles at every skew between the bands; the index engine takes a
record every 16 cycles and no record waits for a result pass, so every record
is summed at every `TEST_WINDOW` setting; and a first record of zero
intensity gives the ratio 16384. Pins, pads, outline, `ID` 0x534D5263 and
test are those of release 1.4; the core was placed and routed anew.

It was judged by run signoff-release-7: `make signoff PART=smr6f RELEASE=1`
built both levels to GDS from an empty build folder and an empty `HOME` on
commit 19759a6, and after the sign-off's figures were recorded on those
layouts (the command records only in a run of its own), its remaining steps
ran in the same build folder, which they did not rebuild, on e4d89fd (the
core) and fa2b5cc (the chip, own checks and digests). Its hand-off is 19
files with a manifest at fa2b5cc.

- `smr6f_core` is signed off: SIGNOFF PASS under the release bars, 29
  checks, setup +0.733 ns at slow and hold +0.071 ns at fast.
- `smr6f_chip` is not: it fails under the release bars on the MISO pad's
  10.25 pF alone (29 checks passing), as every chip of the project does.
- Every own check passes on the grade's layouts but the floorplan's starting
  utilization, 58.0% against 53% within 2 points, which the mends' cells
  raise in the locked outline and which stands in `signoff/pending`. Flat
  timing meets every mode at slow and fast; the five DEFs equal the release
  list's digests.
- The fade run of every part from release 1.1 now includes source dumps 129
  to 134 cycles after a held dump of their index. Releases 1.1 to 1.3 read
  34 cycles there (run fade-skew-1) and carry it as pending rows; they and
  1.0 and 1.4 keep the engine faults that the release list names. Their
  sign-off runs of record are signoff-release-2 (1.1, ddc5b22),
  signoff-release-4 (1.2, 98a3c05), signoff-release-5 (1.3, 04f020d) and
  signoff-release-6 (1.4, 424996e); the layout of release 1.4, which 1.5
  replaces, rebuilds at 424996e. The new layout uses none of the ECO or
  metal-change scripts of releases 1.1 and 1.3, which build only those
  releases.

CI (`make ci`) passed in a clean clone with an empty `HOME` on e4d89fd, 24 steps in 20.6 min (later commits change only records, the README and pages). The release list in [doc/releases.rst](doc/releases.rst) gives the details.

## Targets

Figures of the four-channel part are from run signoff-release-2 (commit
ddc5b22), those of the six-channel part from run signoff-release-5 (release
1.3, commit 04f020d), and those of the fast grade from run signoff-release-7
(release 1.5, commit fa2b5cc). The fade switch of releases 1.1 and 1.3 is
from run fade-skew-1, and the bench figures of 1.3 from run bench13-1.

| target | limit | four-channel (1.1) | six-channel (1.3) | fast grade (1.5) |
|---|---|---|---|---|
| core clock, slow, 5% OCV, 250 ps uncertainty | 8.51 ns; 7.636 ns for the fast grade | setup +0.903 ns, hold +0.044 ns (fast) | setup +0.263 ns, hold +0.048 ns (fast) | setup +0.733 ns, hold +0.071 ns (fast) |
| shift and capture at 40 ns | met | setup +1.379 ns | setup +1.006 ns | setup +7.451 ns flat (capture), +9.778 ns (shift) |
| flat timing of both levels, all modes, slow and fast | no negative slack | met, hold +0.044 ns | met in all four modes | met in all four modes, func setup +0.171 ns at slow |
| engine cycles per sample | 7.0 (four), 6.0 (six) | 3.999 | 6.00 of 7.18 | 6.00 of 8.00 |
| fade switch, with source dumps 129 to 134 cycles after a held dump | 27 cycles | **34, missed** (pending row) | **34, missed** (pending row) | 18 |
| 18 dumps at the test window's floor | no overrun | .. | served within 333 cycles, no overrun | 302 cycles, no overrun |
| records at the index engine's limits (16 band-channels on one dump, 9 at the 64-sample floor) | every record summed | not met (release list) | not met (release list) | every record summed (bench) |
| MBIST March C- | 6,000 cycles | 5,127 | 5,127 | 5,127 |
| scan chains within 10% | 4 chains | 3,235 to 3,236 | 4,080 to 4,081 (as 1.2); all shift pad to pad | 4,307 to 4,308; all shift pad to pad |
| static IR drop | 2% core, 1% top | 0.045%, 0.304% | 0.085%, 0.315% | 0.051%, 0.381% |
| outline, core and die | 3.435 / 6.790 mm2; 3.990 / 7.605 mm2 | 3.428 / 6.781 mm2 | 3.952 / 7.552 mm2 | 3.952 / 7.552 mm2 |
| starting utilization | 53% within 2 points | 54.6% | 54.8% with spares | **58.0% with spares, missed** (pending row) |
| spare cells | about 1% of logic | 594 gates, 8 flip-flops | 738 gates, 8 flip-flops; 1.3 took 28 and 2 | 810 gates, 8 flip-flops |
| metal-only change (1.3) | no cell touched, few masks | .. | 0 cells touched, 57 nets rerouted, 9 masks | .. |
| power on the workload | .. | 56.7 mW | 68.7 mW core, 68.8 mW chip | 83.0 mW core, 83.2 mW chip at 130.944 MHz |
| DRC, LVS, keep-out, signal layers | clean | clean | clean | clean |
| coverage, mutants | 90%; 85% and 70% | met | 99.4% lines, 98.1% branches; 29 of 30, 19 of 20 | 99.3% lines, 97.9% branches; 29 of 30 at both levels, 18 of 20 core and 19 of 20 chip |
| `irq` after a sample drop | .. | .. | 3 `clk_core` edges; acknowledged within 5 | 3 edges; acknowledged within 5 |
| bench's twelve runs | 40 s guidance | .. | 32.8 s alone | 34.7 s core, 46.4 s chip beside the sign-off's other checks (run signoff-release-7) |
| no-PPS window, PPS time-out | 60 s, 2 s | 7,050,000,000 and 235,000,000 cycles | as four-channel | 7,856,640,000 and 261,888,000 cycles |

## Using the repository

You need the installed `signoff` command (the project's sign-off), the IHP
SG13G2 kit under `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which is the
only place that names them. `build/` may be a link to a folder elsewhere.
`PART=smr`, `PART=smr6`, `PART=smr6-eco1` (release 1.2 rebuilt, then release
1.3) or `PART=smr6f` (release 1.5) takes one part alone where a command
builds them all.

| command | what it does |
|---|---|
| `make` | builds every part to GDS (release 1.0 with the release 1.1 change on it, release 1.2 with the release 1.3 change on it, and the fast grade of 1.5) and writes their hand-off views and pad lists into `build/handoff/` (1.3 in `build/handoff/smr6_eco1/`, 1.5 in `build/handoff/smr6f/`), with one manifest |
| `make ci` | the test command, about 20 min: the fast grade's bench with coverage and mutants, random starts, reset check, register unit bench and index-timer check, its synthesis, placement, equivalence, early sign-off and floorplan check; the released parts' twelve bench runs and quick checks. The released parts' coverage, mutants and layouts run in `make signoff` |
| `make signoff` | rebuilds every release from a clean checkout, runs the sign-off command on every configuration and the own checks; `RELEASE=1` holds it to the release bars |
| `make smr6f-core`, `make smr6f-chip` | release 1.5: the fast grade's core and chip flows; `make unit-engines-smr6f` runs the loop and index unit benches on the grade's mended RTL; `make smr6f-correlate` compares the flow's parasitics with sign-off's (run correlation-1), `make index-timer-smr6f` checks the window timers |
| `make smr6-core`, `make smr6-chip` | the six-channel core and chip flows; `make core-gds core-views chip` those of release 1.0 |
| `make smr6-eco1-core`, `make smr6-eco1-chip` | release 1.3: the spare-cell change on the routed core of 1.2, and 1.2's chip around it; `make smr6-eco1-core-timing` times it on the sign-off's parasitics, `make smr6-eco1-diff` lists the logic difference |
| `make own-checks-smr6f`, `make own-checks-smr6-eco1`, `make own-checks-smr6`, `make own-checks-eco1` | the project's own checks on a release's layouts; `-bad` shows each failing on its bad input |
| `make layout-digests` | holds the layouts of every release to the digests of the release list (`layout-digests-smr6` and `layout-digests-smr6f` for one part alone) |
| `make reports`, `make pad-list` | timing and IR pages and the pad list from the sign-off runs |

## Documents

- [doc/releases.rst](doc/releases.rst): every release, its commit, the run that judged it and what is open
- [doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst): the specification with floorplan and clocking, and the pins and registers
- [doc/design_review.rst](doc/design_review.rst), [doc/verification.rst](doc/verification.rst), [doc/own_checks.rst](doc/own_checks.rst): review findings, bench runs and the own checks
- [doc/integration.rst](doc/integration.rst), [doc/test_procedures.rst](doc/test_procedures.rst), [doc/pad_list.rst](doc/pad_list.rst), [doc/pad_list_smr6.rst](doc/pad_list_smr6.rst): hand-off notes, MBIST and scan procedures, pad lists
- [doc/timing_report.rst](doc/timing_report.rst), [doc/ir_report.rst](doc/ir_report.rst) and their six-channel and fast-grade pages: generated from the sign-off runs
- [runs/README.rst](runs/README.rst): the run table and run records

## Open items

- Every chip: the MISO pad carries 10.25 pF, past its Liberty tables; every tristate pad of the kit misses likewise (run miso-pad-1), so the row stands in `signoff/pending`.
- Releases 1.1 to 1.3 read a fade switch of 34 cycles, over the specification's 27, in their fade run with skewed source dumps (run fade-skew-1): 28 to 33 cycles for a source dump 129 to 134 cycles after a held dump of its index, and 34 where a band fades at its own block end. Their chip configurations carry the figure as pending rows. With the index engine's faults listed in the release list, releases 1.0 to 1.4 keep these faults as released; only the fast grade of 1.5 mends them.
- Release 1.5: the engine mends add 905 flip-flops and about 7,800 cells in the locked outline, so the core starts at 58.0% with spares, outside the floorplan target of 53% within 2 points (pending rows of the own utilization check and CI's floorplan check), and the grade's power rose from 75.0 to 83.0 mW, most of it in the clocks of the loop engine's 22-bit ages and intervals, which count every cycle.
- Release 1.5: the loop engine's hold rests on a prediction of the source's next dump. After the source's interval moves by more than 64 cycles (a `DUMP_SAMPLES` write, the test window switched, a sample reset, an `smp_clk` stop, a step in the core clock) a source dump 3 to 15 cycles behind another band's can still wait, once or twice, for up to 33 cycles (34 for a second faded band); the loop engine's page lists it. The chip bench drives its skewed dumps beyond the due window, so the prediction's edges are tested by the unit benches alone.
- Release 1.5: a band-channel enabled again while its result is pending can lose a record at the test-window floor with many band-channels, and a band-channel whose records all have zero intensity reads an S4 of about 0.27 in its first window (index engine page).
- Release 1.5 keeps the `ID` of release 1.4, so a host cannot tell the two dies apart.
- Release 1.5: core mutant 93, the age of a dump restarted at 0 rather than 1, survives the chip bench, which holds `FADE_SWITCH` only to the 27-cycle limit; the grade's loop unit bench (`make unit-engines-smr6f`, in CI) fails on it in the cases `contention` and `source_jitter`.
- Release 1.5's chip bench took up to 44 s of wall time beside other runs, over the sign-off's 40 s guidance (34.7 s at the core in run signoff-release-7).
- Release 1.5: the flat timing's worst func path at slow (+0.171 ns, from a scan lock-up latch on the clock's falling edge) reads 0.56 ns under the core alone (+0.733 ns), as on release 1.4 (+0.452 against +0.844); not traced.
- The register unit bench of releases 1.0 to 1.2 fails on `LOOP_CONFIG1` bits 31:24 (`make unit-regs-released`), a bench fault corrected in 1.3's patch; the locked bench stays as it is.
- Release 1.3 changes nine masks (Metal1 to Metal5, Via1 to Via4): the router took Metal4 and Metal5 for 18 of the 57 nets (run eco13-1).
- Release 1.3's core abstract differs from 1.2's in 15 lines of Metal2 obstructions and the supply pins' order; outline and pins are equal.
- Release 1.0's configurations fail under the current limits on the `capture` mode they lack (pending rows; run capture-1 meets it).
- The kit's extra rules miss only the global TopMetal2 minimum on the cores of 1.2, 1.3 and 1.4 (runs extra-smr6-2, extra-smr6-3 and extra-smr6f-1), a layer only the chip draws; they were not run on 1.5's core or on any chip. The released core of 1.1 breaks their filler spacing 259 times (run extra-core-eco1-1), kept as released.
- Mutant survivors with written reasons: four at six channels, the same in the fast grade (doc/verification.rst), two core and four chip at four channels; 1.3's changed lines were faulted by hand (run bench13-1).
- No capture cycle or ATPG pattern is simulated; in 1.3 the capture of `irq` and `bus_rdata[5]` must be masked, and the logic behind the two spare flip-flops has no scan coverage.
- The release 1.1 bench keeps a race in its `scan_out` check, mended for the six-channel part by a patch.
- The keep-out square carries fill; the cores are about twice the planned 31,000 cells.
