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

![smr6f_chip: pad ring, seal ring and the routed core of the fast grade, SRAMs in yellow](doc/images/smr6f_chip.png)

## Status

Release 1.4 is the fast grade of the six-channel part, `smr6f_core` in
`smr6f_chip`: release 1.3's function, pins, pad ring, outline and test,
placed and routed anew and signed off with `clk_core` at 7.636 ns
(130.944 MHz) in `func` and `bist`. It reads `ID` 0x534D5263 and counts its
60 s index window in 130,944,000 cycles a second. 7.636 ns was met with no
RTL change beyond the grade's first patch (runs smr6f-trial-1 to -3). The
flow now scales its parasitics to sign-off's per corner (run
correlation-1), holds repair to a 0.75 ns slew limit without size-1
drivers, and repairs hold and long clock leaves in its ECO stage.

It was built and judged by `make signoff PART=smr6f RELEASE=1` from an
empty build folder and an empty `HOME` on commit 424996e (run
signoff-release-6, 85.5 min), and its hand-off is 19 files with a manifest.

- `smr6f_core` is signed off: SIGNOFF PASS under the release bars, 29
  checks, setup +0.844 ns at slow and hold +0.099 ns at fast.
- `smr6f_chip` is not: it fails under the release bars on the MISO pad's
  10.25 pF alone (29 checks passing), as every chip of the project does.
- Every own check passes on the grade's layouts, and its five DEFs equal
  the release list's digests.
- Release 1.3 (`smr6_core-eco1` PASS, run signoff-release-5 on 04f020d),
  release 1.2 (`smr6_core` PASS, run signoff-release-4 on 98a3c05) and
  release 1.1 (`smr_core-eco1` PASS, run signoff-release-2 on ddc5b22) stand
  on the same MISO row at the chip. All twelve DEFs of releases 1.0 to 1.3
  rebuild to their digests with the grade's flow scripts (run
  digests-smr6f-1).

CI (`make ci`) passed in a clean clone with an empty `HOME` on a49cd0c, 23
steps in 15.8 min (19.5 min on 0aad23d, beside a sign-off run). The release
list in [doc/releases.rst](doc/releases.rst) gives the details.

## Targets

Figures of the four-channel part are from run signoff-release-2 (commit
ddc5b22), those of the six-channel part from run signoff-release-5 (release
1.3, commit 04f020d), and those of the fast grade from run signoff-release-6 (release 1.4, commit 424996e); the bench
figures of 1.3 are from run bench13-1 and those of 1.4 from run bench14-1.

| target | limit | four-channel (1.1) | six-channel (1.3) | fast grade (1.4) |
|---|---|---|---|---|
| core clock, slow, 5% OCV, 250 ps uncertainty | 8.51 ns; 7.636 ns for 1.4 | setup +0.903 ns, hold +0.044 ns (fast) | setup +0.263 ns, hold +0.048 ns (fast) | setup +0.844 ns, hold +0.099 ns (fast) |
| shift and capture at 40 ns | met | setup +1.379 ns | setup +1.006 ns | setup +0.847 ns |
| flat timing of both levels, all modes, slow and fast | no negative slack | met, hold +0.044 ns | met in all four modes | met in all four modes, func setup +0.452 ns at slow |
| engine cycles per sample | 7.0 (four), 6.0 (six) | 3.999 | 6.00 of 7.18 | 6.00 of 8.00 |
| fade switch | 27 cycles | 18 | 18 | 18 |
| 18 dumps at the test window's floor | no overrun | .. | served within 333 cycles, no overrun | 334 cycles, no overrun |
| MBIST March C- | 6,000 cycles | 5,127 | 5,127 | 5,127 |
| scan chains within 10% | 4 chains | 3,235 to 3,236 | 4,080 to 4,081 (as 1.2); all shift pad to pad | 4,081 to 4,082; all shift pad to pad |
| static IR drop | 2% core, 1% top | 0.045%, 0.304% | 0.085%, 0.315% | 0.077%, 0.344% |
| outline, core and die | 3.435 / 6.790 mm2; 3.990 / 7.605 mm2 | 3.428 / 6.781 mm2 | 3.952 / 7.552 mm2 | 3.952 / 7.552 mm2 |
| starting utilization | 53% | 54.6% | 54.8% with spares | 54.9% with spares |
| spare cells | about 1% of logic | 594 gates, 8 flip-flops | 738 gates, 8 flip-flops; 1.3 took 28 and 2 | 738 gates (1.01%), 8 flip-flops |
| metal-only change (1.3) | no cell touched, few masks | .. | 0 cells touched, 57 nets rerouted, 9 masks | .. |
| power on the workload | .. | 56.7 mW | 68.7 mW core, 68.8 mW chip | 75.0 mW core, 75.2 mW chip at 130.944 MHz |
| DRC, LVS, keep-out, signal layers | clean | clean | clean | clean |
| coverage, mutants | 90%; 85% and 70% | met | 99.4% lines, 98.1% branches; 29 of 30, 19 of 20 | 99.4% lines, 98.1% branches; 29 of 30, 19 of 20 |
| `irq` after a sample drop | .. | .. | 3 `clk_core` edges; acknowledged within 5 | 3 edges; acknowledged within 5 |
| bench's twelve runs | 40 s guidance | .. | 32.8 s alone | 24.9 s core, 24.2 s chip (run signoff-release-6) |
| no-PPS window, PPS time-out | 60 s, 2 s | 7,050,000,000 and 235,000,000 cycles | as four-channel | 7,856,640,000 and 261,888,000 cycles |

## Using the repository

You need the installed `signoff` command (the project's sign-off), the IHP
SG13G2 kit under `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which is the
only place that names them. `build/` may be a link to a folder elsewhere.
`PART=smr`, `PART=smr6`, `PART=smr6-eco1` (release 1.2 rebuilt, then release
1.3) or `PART=smr6f` (release 1.4) takes one part alone where a command
builds them all.

| command | what it does |
|---|---|
| `make` | builds every part to GDS (release 1.0 with the release 1.1 change on it, release 1.2 with the release 1.3 change on it, and the fast grade of 1.4) and writes their hand-off views and pad lists into `build/handoff/` (1.3 in `build/handoff/smr6_eco1/`, 1.4 in `build/handoff/smr6f/`), with one manifest |
| `make ci` | the test command, about 20 min: the fast grade's bench with coverage and mutants, random starts, reset check, register unit bench and index-timer check, its synthesis, placement, equivalence, early sign-off and floorplan check; the released parts' twelve bench runs and quick checks. The released parts' coverage, mutants and layouts run in `make signoff` |
| `make signoff` | rebuilds every release from a clean checkout, runs the sign-off command on every configuration and the own checks; `RELEASE=1` holds it to the release bars |
| `make smr6f-core`, `make smr6f-chip` | release 1.4: the fast grade's core and chip flows; `make smr6f-correlate` compares the flow's parasitics with sign-off's (run correlation-1), `make index-timer-smr6f` checks the window timers |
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
- Release 1.4: the flat timing's worst func path at slow (+0.452 ns, from a scan lock-up latch on the clock's falling edge) reads 0.39 ns under the core alone (+0.844 ns); not traced, likely the clock's duty cycle through its pad.
- Release 1.4: on the grade's own routed core the flow reads setup 68 ps under sign-off's (hold within 1 ps), outside the 50 ps that run correlation-1 met on 1.2's core; the flow's extraction reads short nets heavier than sign-off's.
- Release 1.4: routing adds 0.10 to 0.14 ns to the SRAM clock leads that the clock tree stage estimates; `u_host_buffer0` reached 1.615 ns at slow, inside the grade's range of 0.8 to 1.8 ns, which was derived again at 7.636 ns after the six-channel part's 1.5 ns upper end failed the own skew check on it.
- Release 1.4: the bench's twelve runs are near the sign-off's 40 s guidance (run bench14-1 saw 41.8 s once in a loaded run); `CYCLES_PER_SECOND` is seen by the index-timer check alone, not by any bench run.
- The register unit bench of releases 1.0 to 1.2 fails on `LOOP_CONFIG1` bits 31:24 (`make unit-regs-released`), a bench fault corrected in 1.3's patch; the locked bench stays as it is.
- Release 1.3 changes nine masks (Metal1 to Metal5, Via1 to Via4): the router took Metal4 and Metal5 for 18 of the 57 nets (run eco13-1).
- Release 1.3's core abstract differs from 1.2's in 15 lines of Metal2 obstructions and the supply pins' order; outline and pins are equal.
- Release 1.0's configurations fail under the current limits on the `capture` mode they lack (pending rows; run capture-1 meets it).
- The kit's extra rules miss only the global TopMetal2 minimum on the cores of 1.2, 1.3 and 1.4 (runs extra-smr6-2, extra-smr6-3 and extra-smr6f-1), a layer only the chip draws; they are not run on the chips. The released core of 1.1 breaks their filler spacing 259 times (run extra-core-eco1-1), kept as released.
- Mutant survivors with written reasons: four at six channels, the same in the fast grade (doc/verification.rst), two core and four chip at four channels; 1.3's changed lines were faulted by hand (run bench13-1).
- No capture cycle or ATPG pattern is simulated; in 1.3 the capture of `irq` and `bus_rdata[5]` must be masked, and the logic behind the two spare flip-flops has no scan coverage.
- The release 1.1 bench keeps a race in its `scan_out` check, mended for the six-channel part by a patch.
- The keep-out square carries fill; the cores are about twice the planned 31,000 cells.
