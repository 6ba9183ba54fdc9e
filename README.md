# Rishi-ACQ

Rishi-ACQ is the Doppler-resolved acquisition engine of a LEO satellite-IoT
terminal baseband: one flat macro in IHP SG13G2 at 137 MHz with about 32,000
standard cells and eight 256x64 SRAMs. It mixes the incoming 1.92 Msps I/Q
stream with a fine-Doppler NCO, runs a 1,024-point transform, correlates the
spectrum with a reference for each Doppler bin of a programmed window, runs an
inverse transform pruned to 64 delays, accumulates squared magnitudes into a
hypothesis bank, and reports the strongest hypothesis and its neighbours on a
64-bit valid/ready link. Firmware programs it over APB.

![Routed block, release 1.3 (run P53): macros by bank, cells coloured by unit](runs/route.png)

Release 1.3 is commit `c0bec2e`: its sources, flow scripts, hand-off views
and recorded sign-off figures. It is a full implementation from RTL that
recovers power: **28.88 mW** at sign-off on the bench's workload run,
21.1% below release 1.2's 36.61 mW and within the specification's 31.0 mW
(power section of the specification). Every port, register, report format
and cycle count is release 1.2's, including the read-only `WINDOW_SUM` at
0x11C (interface section 3.2), and the outline and pins keep their places.
The measures are in the specification's section 10: the SRAM write and
read enables follow the chip select, and the registers that load on a
condition of their own are clocked only when they load (each SRAM's read
register behind 16 gates of four bits, the capture fill and gather words,
each data bank's write word, the spectrum and stream words, the report
beat and the held APB response), with the clock tree's leaves packed to
eight sinks.

Its run of record, P53, ran `make signoff` on 8 threads in a clean clone
whose build folder started empty: the flow from RTL, `signoff run
--record` and the block's own checks. The hold stage's scripts changed
while the clone ran its earlier stages and were pulled in before the hold
stage began, so every stage ran once with the release's inputs (the release
notes give the sequence). `signoff run --release` then passed on the same
build with the committed views. Sign-off ends in **SIGNOFF PASS**, and the
own checks pass except one target of the block's own: the clock skew is
0.379 ns against 0.35 ns. The insertion delay meets its 2.55 ns target
(2.133 ns at most) and the specification's 2.7 ns cap, and sign-off's port
skew passes; the release notes give the cause and the three attempts. So
release 1.3, like release 1.0, is not signed off at every target, and the
skew item stays open. The
release notes are "Rishi-ACQ release 1.3" in `runs/`, beside the run
records of the power work ("Release 1.3 power measures, runs P37 to P49"
and "Release 1.3 clock balance, runs P50 to P54") and the power analysis
of release 1.2.

| item | target | release 1.3 (P53) | cause |
|---|---|---|---|
| clock skew | 0.35 ns (the block's own target) | 0.379 ns (`make insertion-delay-final`) | the spectrum and reference banks' SRAM clock pins arrive 0.235 ns before the mean by design, for the macros' input hold times, and the read registers behind the read gates up to 0.14 ns after it; no buffer size step closes the two |

Release 1.4 is in progress. It adds the two-lane derivative
`rishi_acq_l2` (16 Doppler bins a block, specification section 11) in its
own outline, and rebuilds the one-lane block with the same flow. The
figures above and below are still release 1.3's. For the derivative, the
sign-off checks on the sources pass (lock, design, bench at 45,854 block
cycles, coverage, mutants), as do the four-state check and the floorplan
and scan check of trial run P56. Its layout, sign-off and hand-off views,
and both designs' runs of record, are open.

Release 1.2 (commit `3764b49`, runs P35 and P36) added `WINDOW_SUM` as an
ECO on release 1.1's final database; its notes are "Rishi-ACQ release 1.2".
Release 1.1 (commit `7a880d5`, run P30) was the first release to meet
every target, after release 1.0 (commit `2e408ab`, run P26) missed the
clock skew target (0.498 ns). Releases are named by commit, since a clone
carries no tags. Each release's commit, run of record, verdict and release
notes are listed in the run table (Rishi-ACQ run table, section 2).

A release is rebuilt from an empty build folder on a clean checkout of its
commit with `make signoff`. Release 1.3 took 107 minutes on 8 threads in
run P53. Release 1.2 is rebuilt at commit `3764b49` with `make signoff`,
which there builds and signs off the released design of 1.1, then runs the
ECO's stages on its final database and signs off the ECO with the block's
own checks (108 minutes on 8 threads with `-j2` in run P36). Release 1.1 is
rebuilt at commit `7a880d5`. Later commits rebuild neither, because their
sources contain the window sum in the RTL.

## Targets and results

The following table gives each target of the specification against the
measurement of the release run and the run that gave it. P53's figures are
those of its sign-off run on the final database, with extracted parasitics
and 5% OCV, and of the block's own checks on the same database. The runs
are recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 1,024-sample block | below 53,000 cycles | 46,805 cycles (8 bins, one lane) | `make ci`, bench `+test=workload`, P53 |
| results against the model | bit-exact | bit-exact in all bench runs, and in sign-off's gate-level runs | `make ci`, P53 |
| consecutive updates of one hypothesis word | bit-exact | bit-exact, all four window alignments, on the RTL and in sign-off's gate-level run of the final netlist | bench `+test=accumulate`, P53 |
| power, workload run | at most 31.0 mW, at least 15% below release 1.2 | 28.88 mW (clock network 6.29, sequential 9.84, combinational 5.81, SRAM macros 6.94), 21.1% below release 1.2's 36.61 mW | P53 |
| size | about 31,000 cells | 31,306 logic cells (`LANES` = 1), 32,358 in release 1.2 | P53 |
| outline, fixed at RTL freeze | 1.2:1 landscape at 53% | 1,710.24 x 1,425.06 um die (2,437,195 um2), core 1,687.20 x 1,402.38 um, 52.97% at the floorplan, 61.2% final | P53 |
| setup, 7.30 ns with OCV | met at the slow corner | `func` +0.065 / +1.452 / +2.153 ns, `shift` +0.824 / +3.492 / +4.918 ns (slow / typical / fast) | P53 |
| hold | met at the fast corner | `func` +0.042 / +0.124 / +0.203 ns, `shift` +0.050 / +0.124 / +0.203 ns (fast / typical / slow) | P53 |
| accumulate loop paths | one cycle | +0.117 ns at worst (read word register to the hypothesis bank's `A_DIN[58]`), by start group in the release notes of release 1.3 | P53, `make loop-paths` |
| clock insertion delay | at most 2.7 ns (target 2.55 ns) | 1.754 to 2.133 ns over 4,664 sinks, SRAM clock pins 1.754 to 1.845 ns | P53, `make insertion-delay-final` |
| clock skew | target 0.35 ns | **0.379 ns, missed** (0.318 ns in release 1.2) | P53, `make insertion-delay-final` |
| slew, capacitance, fanout | kit and macro limits | met (sign-off `electrical` and `clocks`) | P53 |
| routing on Metal1 to Metal5 | no violations | clean | P53 |
| antennas | none | none (364 nets at the antenna stage, 0 after its three rounds) | P53 |
| scan chains | every flop, by domain | 8 chains, 4,757 flops (666, 665 x 6 on `clk`, 101 on `pclk`), flush passes on the final netlist | P53, `make scan-flush-final` |
| static IR drop | 3% per rail | 0.085% (1.02 mV) at 28.9 mW | P53 |
| coverage | 90% lines and branches | 99.66% lines, 98.66% branches | `make ci`, P53 |
| mutants | 85% all, 70% control | 100% (all), 85% (control); the three control survivors of release 1.2 stand, one caught by `make gates`, one proved equal at the engine's ports (`make equiv-mutants`), one seen only at `bist_dout` outside the window after a BIST read (`make mutant-trace`) | `make ci`, P53 |
| planted faults | caught | 7 of 7 (three of the window sum, the accumulate bypass, the capture read, the BIST hold and the loop report group) | P53 |
| hand-off views against the routed block | within 10 ps | every interface within 0.1 ps at both corners | P53, `make view-check` |
| DRC, LVS | clean | clean | P53 |

The clock tree is designed by the project's own script (specification,
clock tree section), and its picture over the floorplan is
`runs/clock_tree.png`.

Sign-off's pending list is `tb/pending`, locked with one row that lets any
item stand open; at release 1.3 no sign-off item is open.
The design review and its cover are in `doc/design_review.rst`.

## Hand-off views

`make views` builds the block's views from the final database: each
corner's parasitics and Liberty view in a session of its own, the abstract
LEF with each signal pin's antenna gate and diffusion areas, a check of the
GDS fill, a manifest of the GDS, netlist and SPEF sizes and checksums, and
the SDC of each mode. The abstract, both Liberty views and both SDC files
are kept in `handoff/`, written from release 1.3's final database in run
P53, and sign-off's `rebuilt` check compares them with each build. The netlist, GDS and
SPEF stay in the build folder. `make view-check` compares every
interface's worst setup and hold slack through the Liberty views with the
routed block at both corners, within 10 ps (all within 0.1 ps on run P53).
The chip team's notes are the integration notes in `doc/`. The GDS,
netlist and SPEF of each release, with their sizes and checksums, are
listed in its release notes.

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
| `make signoff` | the whole flow to GDS and views, `signoff run --record` on the final database, then the block's own checks (floorplan and scan, scan flush, insertion delay and skew, loop paths, view check, four-state check and two-lane run); release 1.3 took 107 minutes on 8 threads in run P53, and the time depends on the machine |
| `python3 model/test_model.py` | the model's own checks |
| `make lanes2`, `xcheck` | two-lane run with the window sum sequence (`tb/run_lanes2.sh`), four-state reset check (`tb/run_xcheck.sh`) |
| `make gates` | the bench with a check on the accumulate unit's stream clock gate |
