# Rishi-ACQ

Rishi-ACQ is the Doppler-resolved acquisition engine of a LEO satellite-IoT
terminal baseband: one flat macro in IHP SG13G2 at 137 MHz with about 32,000
standard cells and eight 256x64 SRAMs. It mixes the incoming 1.92 Msps I/Q
stream with a fine-Doppler NCO, runs a 1,024-point transform, correlates the
spectrum with a reference for each Doppler bin of a programmed window, runs an
inverse transform pruned to 64 delays, accumulates squared magnitudes into a
hypothesis bank, and reports the strongest hypothesis and its neighbours on a
64-bit valid/ready link. Firmware programs it over APB.

![Routed block, release 1.2 (run P35): macros by bank, cells coloured by unit](runs/route.png)

Release 1.2 is commit `3764b49`. It adds one read-only core register,
`WINDOW_SUM` at 0x11C, the sum of every hypothesis of the dwell's window
(interface section 3.2). Release 1.2 was built as an ECO on release 1.1's
final database, and its release notes give the method and the targets.
Its run of record, P35, built release 1.1 from an empty build folder in a
clean clone to P30's checksums, ran the ECO's stages on it and then
`make -j2 signoff`. The ECO's own sign-off configuration ends in SIGNOFF
PASS from the `signoff` command, with its frozen check against release 1.1
and the ECO's targets, and so do the released design's configuration and
`signoff run --release` of the ECO. The block's own checks (floorplan and
scan, scan flush, insertion delay and skew, loop paths, view check,
four-state check and two-lane run) pass on the ECO's database, so release
1.2 is signed off at the specification's targets. Sign-off notes that the
kit's extra DRC rules were not run (the block has over 10,000 cells) and
that metal density was not checked, since density fill is left to the
chip. Run P36 repeated the release in one `make -j2 signoff` from an empty
build folder on a clean checkout of the release commit, with the same
verdicts and the same netlist and SPEF checksums. The release notes are
`runs/release_1.2.rst`.

The window sum is now part of the sources (RTL, bench, model and cases),
and the ECO's patches, insertion stage, configuration and make targets are
no longer in the tree. `make signoff` implements the block from RTL and
runs the one sign-off configuration, `signoff/rishi_acq.toml`, with the
block's own checks. The figures in the table below are release 1.2's.

## Release 1.3 in progress

Release 1.3 is a full implementation from RTL that recovers power at
every target of release 1.2, against the specification's limit of 31.0 mW
on the workload run (36.61 mW at release 1.2). It is not signed off. The
measures are in the specification's section 10: the SRAM write and read
enables follow the chip select, and the registers that load on a condition
of their own are clocked only when they load (each SRAM's read register
behind 16 gates of four bits, the capture fill and gather words, each data
bank's write word, the spectrum and stream words, the report beat and the
held APB response). The clock tree packs its leaves to eight sinks, and its
balance keeps a step only if the spread does not widen. The runs are
recorded in `runs/2026-12-25_power_release.rst`, with the power analysis of
release 1.2 in `runs/2026-12-25_power_analysis.rst`.

Its latest run, P49, in a clean clone whose build folder started empty, reads
**28.06 mW** at sign-off on the workload run, 23% below release 1.2 and
within the limit. Setup passes at every corner (`slack`, 42 of 42 items),
and so do the bench, coverage, mutants, gate-level runs, equivalence,
crossings, routing, antennas, IR drop, DRC, LVS, the planted faults, the
floorplan and scan check, the scan flush and the loop paths (+0.113 ns,
`make loop-paths`). Release 1.3 is not signed off, because P49 misses the
following targets, each with its figure and cause. The pending list
`tb/pending` is locked with a row that lets any item stand open during
this work, so the items are listed here and in the run record.

| item | figure (run P49) | cause |
|---|---|---|
| clock insertion delay, target 2.55 ns | 1.931 to 2.585 ns, 119 sinks over (`make insertion-delay-final`) | the tree stage's balance aimed at the 90th percentile of the arrivals, which made the tree about 0.25 ns later than release 1.2's |
| clock skew, target 0.35 ns | 0.654 ns (`make insertion-delay-final`) | the hold stage's balance refused every step because setup stood below its 0.15 ns floor before the third setup repair |
| clock pin slew, 150 ps at the typical corner | 234.7 ps at `u_core_regs.access_read_data[0]`, 6 of 4,757 pins (sign-off `clocks`) | leaves stepped down to `sg13g2_buf_2` by the same balance aim |
| capacitance, 300 fF | 361.3 fF at `u_bank_data_b0.read_data[50]` and 319.8 fF at one gate behind it (sign-off `electrical`) | antenna diodes added after both repair rounds; an electrical repair in the hold stage stopped on the incremental global route (RSZ-0074) |

The next run needs the tree stage's balance aimed at the mean again, with
packed leaves and the rule that keeps a step only if the spread does not
widen, and the hold stage's setup repair ahead of its balance with a
balance rule that refuses only steps that lower setup. The figures in the
table below remain release 1.2's, the signed-off release.

Release 1.1 (commit `7a880d5`, run P30) was the first release to meet
every target, after release 1.0 (commit `2e408ab`, run P26) missed the
clock skew target (0.498 ns). Releases are named by commit, since a clone
carries no tags. Each release's commit, run of record, verdict and release
notes are listed in the run table (Rishi-ACQ run table, section 2).

A release is rebuilt from an empty build folder on a clean checkout of its
commit. Release 1.2 is rebuilt at commit `3764b49` with `make signoff`,
which there builds and signs off the released design of 1.1, then runs the
ECO's stages on its final database and signs off the ECO with the block's
own checks. With `-j2` the two sign-off runs go side by side (108 minutes
on 8 threads in run P36). Release 1.1 is rebuilt at commit `7a880d5` with
`make signoff`. Later commits rebuild neither release, because their
sources contain the window sum.

## Targets and results

The following table gives each target of the specification against the
measurement of the release run and the run that gave it. P35's figures are
those of the ECO configuration's sign-off run on the final database, with
extracted parasitics and 5% OCV, and of the block's own checks on the same
database. The runs are recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 1,024-sample block | below 53,000 cycles | 46,805 cycles (8 bins, one lane) | `make ci`, bench `+test=workload` |
| results against the model | bit-exact | bit-exact in all bench runs, and in sign-off's gate-level runs | `make ci`, P35 |
| consecutive updates of one hypothesis word | bit-exact | bit-exact, all four window alignments, on the RTL and in sign-off's gate-level run of the final netlist | bench `+test=accumulate`, P35 |
| size | about 31,000 cells | 32,358 logic cells (`LANES` = 1), 31,845 in release 1.1 | P35 |
| outline, fixed at RTL freeze | 1.2:1 landscape at 53% | 1,710.24 x 1,425.06 um die (2,437,195 um2), core 1,687.20 x 1,402.38 um, 52.93% at the floorplan, 61.3% final | P35 |
| setup, 7.30 ns with OCV | met at the slow corner | `func` +0.138 / +1.459 / +2.164 ns, `shift` +0.138 / +3.122 / +4.750 ns (slow / typical / fast) | P35 |
| hold | met at the fast corner | `func` +0.039 / +0.077 / +0.125 ns, `shift` +0.073 / +0.141 / +0.234 ns (fast / typical / slow) | P35 |
| accumulate loop paths | one cycle | +0.218 ns at worst (select register to the hypothesis bank's `A_DIN[59]`), by start group in `runs/release_1.2.rst` | P35, `make loop-paths` |
| clock insertion delay | at most 2.7 ns (target 2.55 ns) | 1.846 to 2.164 ns over 4,656 sinks, SRAM clock pins 1.846 to 1.890 ns | P35, `make insertion-delay-final` |
| clock skew | target 0.35 ns | 0.318 ns (0.315 ns in release 1.1, 0.498 ns in release 1.0) | P35, `make insertion-delay-final` |
| slew, capacitance, fanout | kit and macro limits | met; worst SRAM input 0.521 ns against 0.595 ns, worst capacitance 256 fF against 300 fF, clock pins 116 ps against 150 ps at the typical corner | P35 |
| routing on Metal1 to Metal5 | no violations | clean | P35 |
| antennas | none | none (41 nets at the ECO's antenna stage, 0 after its two rounds) | P35 |
| scan chains | every flop, by domain | 8 chains, 4,749 flops (seven of 664 on `clk`, one of 101 on `pclk`), flush passes on the final netlist | P35, `make scan-flush-final` |
| static IR drop | 3% per rail | 0.076% (0.91 mV) at 36.6 mW | P35 |
| coverage | 90% lines and branches | 99.66% lines, 98.79% branches | `make ci`, P35 |
| mutants | 85% all, 70% control | 100% (30 of 30), 85% (17 of 20); one control survivor caught by `make gates`, one proved equal at the engine's ports (`make equiv-mutants`), one seen only at `bist_dout` outside the window after a BIST read, where the interface leaves it unspecified (`make mutant-trace`), so it has no test | `make ci`, P35 |
| planted faults | caught | 4 of 4 of the ECO, 4 of 4 of the released design | P35 |
| hand-off views against the routed block | within 10 ps | every interface within 0.1 ps at both corners | P35, `make view-check` |
| DRC, LVS | clean | clean | P35 |

The clock tree is designed by the project's own script (specification,
clock tree section), and its picture over the floorplan is
`runs/clock_tree.png`.

Sign-off's pending list is `tb/pending`, which was empty at release 1.2.
The design review and its cover are in `doc/design_review.rst`.

## Hand-off views

`make views` builds the block's views from the final database: each
corner's parasitics and Liberty view in a session of its own, the abstract
LEF with each signal pin's antenna gate and diffusion areas, a check of the
GDS fill, a manifest of the GDS, netlist and SPEF sizes and checksums, and
the SDC of each mode. The abstract, both Liberty views and both SDC files
are kept in `handoff/`. They are release 1.2's, written from its ECO
database in run P35, and the sign-off configuration does not compare them
with a build until a release from RTL replaces them. The netlist, GDS and
SPEF stay in the build folder. `make view-check` compares every
interface's worst setup and hold slack through the Liberty views with the
routed block at both corners, within 10 ps (all within 0.1 ps on run P35).
The chip team's notes are in `doc/integration.rst`. The GDS and SPEF of
release 1.2, with their sizes and checksums, are listed in
`runs/release_1.2.rst`, and those of release 1.1 in `runs/release_1.1.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `model/` | bit-exact reference model, case generator, model checks |
| `tests/cases/` | generated test cases (written by `model/gen_cases.py`) |
| `tb/` | top-level testbench, two-lane run, four-state check, sign-off's pending list |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | floorplan and scan check, scan flush, insertion delay, loop paths, review queries, view check, pin table, macro gap DRC trial, layout, clock tree and congestion pictures |
| `handoff/` | abstract LEF, Liberty at the slow and fast corners and SDC by mode, written by `make views` |
| `formal/` | equivalence of a control mutant at the engine's ports, the patch of the capture read mutant |
| `signoff/` | sign-off configuration and its locked limits |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.
Only SIGNOFF PASS from `signoff` counts as signed off.

## Commands

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
checks on the sources (`signoff run signoff/rishi_acq.toml --only
lock,design,bench,coverage,mutants`), the stream clock gate check
(`make gates`), synthesis and the flow through global placement with a
trial global route, `signoff run --early` on the placed database, scan
stitching, the floorplan and scan check, and the scan flush. It took about
15 minutes on 8 threads at release 1.2, when it also checked the ECO's
patched copy of the sources.

| target | what it does |
|---|---|
| `make synth` / `floorplan` / `place` / `stitch` | one flow stage; a stage reruns only when its inputs' contents change |
| `make cts` / `grt` / `route` / `eco` / `eco2` / `antenna` / `hold` / `finish` / `views` | designed clock tree, global route with repair, detailed route, two rounds of repair on extracted parasitics with a new route, antenna diodes, hold repair after the diodes, fill and GDS, hand-off views (abstract LEF, Liberty, SPEF, SDC, netlist, manifest) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, pin, layer and scan-chain targets of the placed and stitched block |
| `make scan-flush`, `scan-flush-final` | scan shift simulation of every chain (Icarus) on the stitched or final netlist |
| `make insertion-delay`, `insertion-delay-final` | insertion delay to every flop and SRAM clock pin against the 2.55 ns target, and the clk skew against 0.35 ns |
| `make loop-paths` | the accumulate loop paths of the routed block by start group, with their setup slack at each corner |
| `make review-queries` | review findings S4 and S8 on the final database given by `REVIEW_ODB` (default this build's), with its stage databases and parasitics beside it |
| `make view-check` | each interface's worst slack through the committed Liberty views against the routed block, within 10 ps |
| `make equiv-mutants` | formal proof that a mutant of the engine is equal at its ports |
| `make mutant-trace` | the RTL and a copy with the capture read mutant side by side, every output port compared in every cycle |
| `make layout-picture`, `clock-tree-picture` | the pictures in `runs/`, drawn from a database |
| `make macro-gap-drc` | kit DRC of two macros placed back to back |
| `make signoff` | the whole flow to GDS and views, `signoff run --record` on the final database, then the block's own checks (floorplan and scan, scan flush, insertion delay and skew, loop paths, view check, four-state check and two-lane run); release 1.1 took 93 minutes on 8 threads in run P30, and the time depends on the machine |
| `python3 model/test_model.py` | the model's own checks |
| `make lanes2`, `xcheck` | two-lane run with the window sum sequence (`tb/run_lanes2.sh`), four-state reset check (`tb/run_xcheck.sh`) |
| `make gates` | the bench with a check on the accumulate unit's stream clock gate |
