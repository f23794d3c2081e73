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
`smr_chip`, releases 1.0, 1.1 and 1.6), the six-channel part (`smr6_core` in
`smr6_chip`, releases 1.2, 1.3 and 1.7) and its fast grade at 130.944 MHz
(`smr6f_core` in `smr6f_chip`, releases 1.4, 1.5 and 1.8).

![smr6f_chip: pad ring, seal ring and the routed core of the fast grade, SRAMs in yellow](doc/images/smr6f_chip.png)

## Status

Releases 1.6, 1.7 and 1.8 are the three current parts: the four-channel part
`smr_core` in `smr_chip` (1.6), the six-channel part `smr6_core` in
`smr6_chip` with release 1.3's `ID` and sample-drop interrupt (1.7), and the
fast grade `smr6f_core` in `smr6f_chip` at 130.944 MHz (1.8). Each is laid
out anew with two RTL changes (see the release list).
`mends/01-engine-mends.patch` mends the loop and index engine faults of every
earlier release. The loop engine holds the other bands of a source's channel
index on the correlator's notice of the source's coming dump, so the fade
switch is 18 cycles (19 for a second faded band) in every part's fade run,
the case one sample behind across an `smp_clk` stop included. The index
engine takes a record every 16 cycles, holds none back for a result pass and
moves the pending sums of a band-channel enabled again during a pass, so
every record is summed at every `TEST_WINDOW` setting, and a first record of
zero intensity gives the ratio 16384. `mends/02-enable-records.patch` voids
the records of a band-channel that are still in the loop or index engine when
the band-channel is enabled again, so its next window holds only the records
dumped after the enable. Pins, pads, outlines, `ID`s and test are those of
releases 1.1, 1.3 and 1.5.

They were judged by run signoff-release-9 (runs/signoff-release-9.rst):
each part was laid out by `make` in the working build folder on the RTL and
flow of commit 234dc8f (run enable-records-1), its figures were recorded in
runs of their own, and each level was judged by its own `make signoff-...`
step with `RELEASE=1`. This is not a release run from an empty build folder.

- The cores of 1.6 and 1.7 are signed off: SIGNOFF PASS under the release
  bars, 30 checks each. `smr_core` (1.6) setup +0.908 ns at slow and hold
  +0.104 ns at fast, on adbc7d5; `smr6_core` (1.7) setup +1.469 ns in func
  and bist and +0.336 ns in shift and capture, hold +0.099 ns, on 4e5679f.
- The fast grade's core (1.8) is not signed off: under the release bars it
  passes 29 checks, setup +0.839 ns at slow and hold +0.094 ns at fast, on
  a1769d5, and fails `rtl` alone, on a pending row whose reason starts with
  `tool:`. The check's second reading of the RTL names bits 3 to 43 of word
  2 of `u_index_engine.sums_words` by bit alone, while the final netlist
  keeps the RTL's names, so 41 registers find no partner and the 82 SRAM
  input bits they feed are reported different. The cores of 1.6 and 1.7,
  with the same index engine RTL, pass `rtl`. The own flat simulation's
  `index` run, which checks S4 and sigma-phi of every window (moved sums
  included) on the routed netlists, stands in, and passes.
- The chips are not. Those of 1.6 and 1.7 fail under the release bars on
  the MISO pad's 10.25 pF alone (30 checks passing), as every chip of the
  project does. The fast grade's chip fails on the MISO pad and on
  `levels`, since its core's run says FAIL (29 checks passing, on 7064707).
- Every own check passes on the four-channel and six-channel parts' layouts
  but one: the four-channel part's starting utilization is 55.1% with
  spares, 0.1 point over the floorplan target of 53% within 2 points, since
  the enable mend added about 440 cells to a core that started at 55.0%.
  Flat timing meets every mode at slow and fast, scan shifts pad to pad
  through all four chains, and the DEFs equal the release list's digests.
- The fast grade's own checks fail twice. Its starting utilization is also
  55.1% with spares (54.9% without them). Its flat timing misses func and
  bist setup at slow by 0.733 ns on one path: the lock-up latch
  `scan_lockup_2_0` to the scan input of a carrier-phase flip-flop 217 um
  away, a half-cycle path from the latch's falling clock edge, whose net
  the router took round a detour of about 800 um and the ECO then buffered.
  The path only shifts, and `scan_en` at 0 deselects it in func and bist,
  but the flat check times it. At the chip the clock's fall leaves the
  input pad 2.2 ns later than its rise, with the board driver that the
  constraints assume, and the core alone meets the path. Every other own
  check passes on the fast grade: scan shift pad to pad through all four
  chains, skew, keep-out, the flat simulation, test mode and the reset
  check, and its five DEFs, rebuilt in a new build folder, equal the
  release list's digests.
- The six-channel core's first release run was stopped by the machine for
  memory, beside two others. The fast grade's first failed `rtl` (the
  unpaired `sums_words` bits) and `clocks` (235 ps of clock slew at one
  register behind an ECO split buffer that legalization moved round
  `u_index_sums`, now split per side), and its layout was redone from the
  ECO. Its third run was cut off by a machine restart during `rtl`, and the
  layout was rebuilt in a new build folder to the same digests. The fourth,
  with `sums_words` listed under `[[retimed]]`, passed every other check,
  and `rtl` stopped with an error because its random runs never write the
  SRAMs those bits feed; the listing was taken out for the pending row, and
  the fifth run judged the result.

- The first layouts of 1.6 to 1.8 (commit 60ab33b, run signoff-release-8)
  carried the enable fault and are superseded; their flows rebuild them at
  ee20fe9.
- Releases 1.0 to 1.5 are kept as released, with their runs of record
  (signoff-release-2, -4, -5, -6 and -7); their layouts rebuild at 806e65f.

CI (`make ci`) passed in a clean clone with an empty `HOME` on 6a36a41, 40 steps in 44 min (later commits change only the README). The release list in [doc/releases.rst](doc/releases.rst) gives the details.

## Targets

Figures of releases 1.6, 1.7 and 1.8 are from run signoff-release-9 and run
enable-records-1 (layouts of commit 234dc8f, and of abde765 for the fast
grade's ECO). The four-channel part's ``order`` run has no service figure.

| target | limit | four-channel (1.6) | six-channel (1.7) | fast grade (1.8) |
|---|---|---|---|---|
| core clock, slow, 5% OCV, 250 ps uncertainty | 8.51 ns; 7.636 ns for the fast grade | setup +0.908 ns, hold +0.104 ns (fast) | setup +1.469 ns, hold +0.099 ns (fast) | setup +0.839 ns, hold +0.094 ns (fast) |
| shift and capture at 40 ns | met | setup +1.186 ns at the core | setup +0.336 ns at the core (the MISO output's budget) | setup +0.855 ns at the core |
| flat timing of both levels, all modes, slow and fast | no negative slack | met in all four modes, func setup +0.907 ns at slow, hold +0.104 ns at fast | met in all four modes, func setup +0.837 ns at slow, hold +0.099 ns at fast | missed: func and bist setup -0.733 ns at slow on one scan path (lock-up latch to scan input); shift, capture and fast met, hold +0.094 ns |
| engine cycles per sample | 7.0 (four), 6.0 (six) | 4.002 | 6.00 of 7.18 | 6.00 of 8.00 |
| fade switch, with source dumps 129 to 134 cycles after a held dump and one sample behind across an `smp_clk` stop | 27 cycles | 18 | 18 | 18 |
| 18 dumps at the test window's floor | no overrun | .. | served within 301 cycles | 302 cycles |
| records at the index engine's limits, and enable pulses during result passes at the floor | every record summed | every record summed (bench) | every record summed (bench) | every record summed (bench) |
| enable pulses that meet a record of their band-channel in the engines | next window holds only the records after the enable | met: floor bench, 8 cases; chip bench at 8.51 and 15.272 ns | met: floor bench, 6 cases; chip bench at 8.51 and 10.18 ns | met: floor bench, 6 cases; chip bench at 7.636 and 10.18 ns |
| MBIST March C- | 6,000 cycles | 5,127 | 5,127 | 5,127 |
| scan chains within 10% | 4 chains | 3,376 to 3,377 | 4,226 to 4,227 | 4,226 to 4,227 |
| static IR drop | 2% core, 1% top | 0.046% core, 0.339% top | 0.047% core, 0.337% top | 0.062% core, 0.371% top |
| outline, core and die | 3.435 / 6.790 mm2; 3.990 / 7.605 mm2 | 3.403 / 6.781 mm2 | 3.926 / 7.552 mm2 | 3.926 / 7.552 mm2 |
| starting utilization | 53% within 2 points | 55.1% with spares, missed | 54.9% with spares | 55.1% with spares, missed |
| spare cells | about 1% of logic | 666 gates, 8 flip-flops | 774 gates, 8 flip-flops | 774 gates, 8 flip-flops |
| power on the workload | .. | 63.1 mW core, 63.2 mW chip | 73.5 mW core, 73.6 mW chip | 80.8 mW core, 80.9 mW chip |
| DRC, LVS, keep-out, signal layers | clean | clean | clean | clean |
| coverage, mutants | 90%; 85% and 70% | 99.2% lines, 97.7% branches; 28 of 30, 18 of 20 core and 28 of 30, 17 of 20 chip | 99.3% lines, 97.9% branches; 28 of 30, 17 of 20 core and 29 of 30, 17 of 20 chip | 99.3% lines, 97.9% branches; 28 of 30, 17 of 20 core and 29 of 30, 17 of 20 chip |
| `irq` after a sample drop | .. | .. | 3 edges; acknowledged within 5 | 3 edges; acknowledged within 5 |
| bench's twelve runs | 40 s guidance | 38.5 s chip | 56 s chip, 63 s core, beside other runs | 56 s chip, 61 s core |
| no-PPS window, PPS time-out | 60 s, 2 s | 7,050,000,000 and 235,000,000 cycles | as four-channel | 7,856,640,000 and 261,888,000 cycles |

## Using the repository

You need the installed `signoff` command (the project's sign-off), the IHP
SG13G2 kit under `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which is the
only place that names them. `build/` may be a link to a folder elsewhere.
`PART=smr-mend` (release 1.6), `PART=smr6-mend` (release 1.7) or
`PART=smr6f` (release 1.8) takes one current part alone where a command
builds them all.

| command | what it does |
|---|---|
| `make` | builds the three current parts to GDS and writes their hand-off views and pad lists into `build/handoff/` (1.6 in `smr_mend/`, 1.7 in `smr6_mend/`, 1.8 in `smr6f/`), with one manifest |
| `make ci` | the test command, about 40 min: the fast grade's bench with coverage and mutants, random starts, reset check, register and engine unit benches, index floor bench, index-timer check, its synthesis, placement, equivalence, early sign-off and floorplan check; the correlator notice check of all three parts; the other two parts' twelve bench runs, random starts, reset check, unit and floor benches, synthesis, placement, early sign-off and floorplan check; the chip bench's `enable` run on all three parts with its bad inputs. Their coverage, mutants and equivalence run in `make signoff` |
| `make signoff` | rebuilds the three current parts from a clean checkout, runs the sign-off command on their six configurations and the own checks, and holds the DEFs to the release list's digests; `RELEASE=1` holds it to the release bars |
| `make smr-mend-core`, `make smr-mend-chip`, and the same with `smr6-mend` and `smr6f` | each current part's core and chip flows; `make smr6f-correlate` compares the flow's parasitics with sign-off's (run correlation-1) |
| `make unit-engines`, `make index-floor`, `make corr-soon`, `make bench-enable` | the loop and index unit benches, the index engine's floor bench, the correlator's notice check and the chip bench's `enable` run (at the grade's clock and the lowest clock that drops no sample) on each current part; `-bad` shows each failing on its bad inputs |
| `make own-checks-smr-mend`, `make own-checks-smr6-mend`, `make own-checks-smr6f` | the project's own checks on a part's layouts; `-bad` shows each failing on its bad input |
| `make layout-digests` | holds the current parts' layouts to the digests of the release list (`layout-digests-smr-mend`, `-smr6-mend`, `-smr6f` for one part alone) |
| `make reports`, `make pad-list` | timing and IR pages and the pad list from the sign-off runs |

The flows and change scripts of releases 1.0 to 1.5 stay in the tree under
`PART=smr` (1.0 and 1.1), `PART=smr6` (1.2) and `PART=smr6-eco1` (1.2, then
1.3), outside `make`, `make signoff` and CI, and release 1.5's RTL patch
stands in `smr6f/release-1.5/`. They rebuild releases 1.0 to 1.5 to their
digests at commit 806e65f, the last before the current parts' floorplan
settings changed.

## Documents

- [doc/releases.rst](doc/releases.rst): every release, its commit, the run that judged it and what is open
- [doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst): the specification with floorplan and clocking, and the pins and registers
- [doc/design_review.rst](doc/design_review.rst), [doc/verification.rst](doc/verification.rst), [doc/own_checks.rst](doc/own_checks.rst): review findings, bench runs and the own checks
- [doc/integration.rst](doc/integration.rst), [doc/test_procedures.rst](doc/test_procedures.rst), [doc/pad_list.rst](doc/pad_list.rst), [doc/pad_list_smr6.rst](doc/pad_list_smr6.rst): hand-off notes, MBIST and scan procedures, pad lists
- [doc/timing_report.rst](doc/timing_report.rst), [doc/ir_report.rst](doc/ir_report.rst) and their six-channel and fast-grade pages: generated from the sign-off runs
- [runs/README.rst](runs/README.rst): the run table and run records

## Open items

- The mutant draws of run signoff-release-9 left, at each core, survivor 0 (the correlator's notice of an L2 channel set by the receiver reset, which the channel's running flag masks until its first sample renews it), 19 of earlier releases and 91 (the detrend writer's load condition stuck at 1 in the logic of `write_slot` alone, taken as equivalent without a proof because the register is read only outside the writer's idle state), with 92 (the loop engine's age restarted at 0, which the loop unit bench fails on in `contention`, `contention_lock` and `notice_edge`) and 95 at six channels and 94 at four; at each chip, survivor 101 (the move's read-clear comparison inverted, which `make index-floor` fails on in 52 of 63 runs) with 0, 99 and 108, and 3 at four channels (verification page). The fast grade's draws left the six-channel part's survivors at both levels.
- Every chip: the MISO pad carries 10.25 pF, past its Liberty tables; every tristate pad of the kit misses likewise (run miso-pad-1), so the row stands in `signoff/pending`.
- Releases 1.6 to 1.8 keep the `ID` of 1.1, 1.3 and 1.4 (the change was asked for without a new feature), so a host cannot tell a mended die from the release before it.
- The four-channel part starts at 55.1% with spares, 0.1 point over the floorplan target of 53% within 2 points, so its own utilization check fails (run signoff-release-9): the outline and pad ring are release 1.0's, the index engine's queue of 8 records and the moves took 0.7 points (run engine-mends-2) and the enable mend about 440 cells more.
- The fast grade also starts at 55.1% with spares (54.9% without), so its own utilization check fails too; its outline is release 1.4's.
- The fast grade's core fails the sign-off's `rtl` check on a `tool:` row (Status above), so neither level of release 1.8 is signed off; the own flat simulation's `index` run stands in for the 41 unpaired registers, which is a simulation with one seed, not a proof.
- The fast grade's flat timing misses func and bist setup at slow by 0.733 ns on the scan path from `scan_lockup_2_0` to a carrier-phase flip-flop's scan input (Status above). A fix in the layout, a shorter route or a latch beside its flip-flop, was not tried in this run.
- The index engine's queue depth of 8 was measured in the floor bench (at most 7 in use at six channels), not derived; enable pulses of many band-channels in one or two rounds at the test-window floor could still fill it, and rounds shorter than the floor were not run (index engine page).
- A band-channel's `result_count` other than L1 channel 0's can differ from `WINDOW_RECORDS` by more than one record when moves lengthen a pass (10 of 8 in the floor bench), so only L1 channel 0's count tells a full window from a partial one.
- A band-channel whose records all have zero intensity reads an S4 of about 0.27 in its first window.
- The own NCO words of a loop service that is under way when its band-channel is enabled again still reach the channel and replace the set-up words, so the new satellite can start from the old one's carrier and code words (loop engine page, Limits). This was found by reading the RTL, needs the enabling write to land within about 20 cycles of the start of the old satellite's last service, and is not mended.
- The chip bench's `enable` run meets no record at 117.5 MHz on the four-channel part, where the second frame lands after the record has left the index engine, and meets only the sums step at 130.944 MHz on the fast grade; the other stages are met at the lowest clocks that drop no sample and in the floor bench. L1 channel 0 is not pulsed in the floor bench's sweeps.
- Three mutants of the index engine's move survive both index benches and are taken as equivalent without a proof (index engine page).
- The 3-cycle hold covers a source dump that a `DUMP_SAMPLES` write brings to the same sample without notice only while the bands' engines apply a sample within 2 cycles of each other (loop engine page). The chip bench's stop case checks each pair at one epoch around a single 37-sample stop.
- The fast grade's power is 80.8 mW against release 1.4's 75.0 mW (83.0 in 1.5), and the four-channel part's 63.1 mW against 60.9 mW before the enable mend, since its nets are now held to 0.85 ns of slew without size-1 drivers.
- The chip benches' twelve runs take 38.5 to 61 s of wall time, over the sign-off's 40 s guidance on the six-channel parts.
- The fast grade's ECO passes slews up to 2% over its own 0.75 ns target (none in the current layout), the ECO runs twice, its second round on the first round's extraction, and the own skew check holds the mended parts' SRAM clock leads to 0.8 to 1.8 ns while the clock tree stage aims at 1.5 ns; the sign-off holds the kit's limits and the paths that those bounds guard.
- The kit's extra rules were not run on the cores of 1.5 to 1.8 or on any chip; on 1.2 to 1.4 they missed only the global TopMetal2 minimum, a layer only the chip draws.
- No capture cycle or ATPG pattern is simulated, and the logic behind the spare flip-flops has no scan coverage.
- The keep-out square carries fill; the cores are about twice the planned 31,000 cells.
- Releases 1.0 to 1.5, as released, keep the faults that the release list names, with pending rows for the fade switch of 1.1 to 1.3 (34 cycles, run fade-skew-1) and the missing `capture` mode of 1.0; the register unit bench of 1.0 to 1.2 fails on `LOOP_CONFIG1` bits 31:24, a locked bench fault.
