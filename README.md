# Rishi-ACQ

Rishi-ACQ is the Doppler-resolved acquisition engine of a LEO satellite-IoT
terminal baseband: one flat macro in IHP SG13G2 at 137 MHz with about 32,000
standard cells and eight 256x64 SRAMs. It mixes the incoming 1.92 Msps I/Q
stream with a fine-Doppler NCO, runs a 1,024-point transform, correlates the
spectrum with a reference for each Doppler bin of a programmed window, runs an
inverse transform pruned to 64 delays, accumulates squared magnitudes into a
hypothesis bank, and reports the strongest hypothesis and its neighbours on a
64-bit valid/ready link. Firmware programs it over APB.

![Routed one-lane block, release 1.5 (run P74): macros by bank, cells coloured by unit](runs/route.png)

Release 1.5 is commit `ca94fda`: its sources, flow scripts,
hand-off views and recorded sign-off figures. It repairs two
defects of release 1.4's RTL in both designs. A window must now end at or
below Doppler rotation +127, and re-centring holds `DOPPLER_START` to
-128 .. `128 - NBINS`, so the report names every rotation searched exactly
and the next window holds the peak (specification sections 2.5 and 2.8).
`STATUS[14:8]` now counts every report made, also one made as the
clearing of `CTRL.ENABLE` or an overrun reaches the core (specification
section 4.1). The model, the `wrap` cases and the testbench follow the
repair.

The flow builds two macros: the one-lane block `rishi_acq`, the product
of record, and the two-lane derivative `rishi_acq_l2`, the same RTL with
`LANES` = 2 and 16 Doppler bins a block in an outline of its own
(specification section 11). P74 and P75 ran `make signoff` from empty
build folders in clean clones of commit `33288d6`. P75, the derivative,
stopped with signal 11 in the detailed router in the second round of its
setup ECO stage, so that stage now runs each round in a session of its
own (commit `812ce36`). The runs of record, P77 for the one-lane block on
7 threads and P76 for the derivative on 8 threads, ran `make signoff` in
clean clones of `812ce36` on copies of P74's and P75's build folders, so
that the setup ECO stage and the stages after it were built again. P77's
database is P74's, byte for byte (run records "Release 1.5 repairs and
runs P74 and P75" and "Setup ECO rounds in sessions of their own, runs
P76 and P77").

The one-lane block is signed off: **SIGNOFF PASS** with `--record` and
`--release`, every check of the block's own passes, setup is
**+0.100 ns** and hold **+0.030 ns**, the clock skew is **0.344 ns**
against 0.35 ns, and power is **28.93 mW** on the workload run, within
the 31.0 mW limit.

The derivative passes sign-off, **SIGNOFF PASS** with `--record` and
`--release` on P76's build with its views committed, with setup
**+0.038 ns** and hold **+0.026 ns**. Every own check passes but the
clock skew, **0.368 ns** against 0.35 ns, and it misses its power budget
(**42.93 mW** against 40.1 +/- 1.5 mW) and the pin order on the north and
east edges. These three misses of release 1.4 stand in `tb/pending` with
P76's figures, lower than release 1.4's 0.435 ns and 43.54 mW, so the
derivative is not signed off. Both designs keep release 1.4's outlines
and pin positions. The release notes are "Rishi-ACQ release 1.5" in
`runs/`.

Release 1.4 (commit `f7b1b2d`, runs P71 and P72) added the derivative,
signed off by sign-off with three missed targets of its own, and kept the
one-lane block of release 1.3's RTL (0.336 ns of skew, 28.99 mW). Its
first issue, `f634916` (runs P58 and P59), signed off the one-lane block
only. Its notes are "Rishi-ACQ release 1.4".
Release 1.3 (commit `c0bec2e`, run P53) recovered power (28.88 mW, 21.1%
below release 1.2) and missed the clock skew target (0.379 ns); its notes
are "Rishi-ACQ release 1.3".
Release 1.2 (commit `3764b49`, runs P35 and P36) added `WINDOW_SUM` as an
ECO on release 1.1's final database; its notes are "Rishi-ACQ release 1.2".
Release 1.1 (commit `7a880d5`, run P30) was the first release to meet
every target, after release 1.0 (commit `2e408ab`, run P26) missed the
clock skew target (0.498 ns). Releases are named by commit, since a clone
carries no tags. Each release's commit, run of record, verdict and release
notes are listed in the run table (Rishi-ACQ run table, section 2).

A release is rebuilt from an empty build folder on a clean checkout of its
commit with `make signoff` for the one-lane block and `make
DESIGN=rishi_acq_l2 signoff` for the derivative. Release 1.5's one-lane
block took 203 minutes on 7 threads from an empty build folder (P74).
The derivative took 220 minutes on 8 threads from an empty build folder
at `812ce36` (P78, after the release commit), and its final database,
netlist and views equal P76's byte for byte. Release 1.4's runs of record took 132 minutes for the one-lane
block on 8 threads (P71) and 238 minutes for the derivative on 7 threads
(P72), side by side on a shared machine, at commit `45521b2`.
Release 1.3 (commit `c0bec2e`) took 107 minutes on 8 threads in run P53. Release 1.2 is rebuilt at commit `3764b49` with `make signoff`,
which there builds and signs off the released design of 1.1, then runs the
ECO's stages on its final database and signs off the ECO with the block's
own checks (108 minutes on 8 threads with `-j2` in run P36). Release 1.1 is
rebuilt at commit `7a880d5`. Later commits rebuild neither, because their
sources contain the window sum in the RTL.

## Targets and results

The following table gives each target of the specification against the
runs of record of release 1.5, P74 and P77 (one database) for the
one-lane block and P76 for the derivative. The figures are those of
sign-off on the final database, with extracted parasitics and 5% OCV, and
of the block's own checks on the same database (`make insertion-delay-final`,
`loop-paths`, `scan-flush-final`, `view-check`). The runs are recorded in
`runs/`.

| target | specification | `rishi_acq` (P74 and P77) | `rishi_acq_l2` (P76) |
|---|---|---|---|
| throughput, 1,024-sample block | below 53,000 cycles | 46,805 cycles (8 bins) | 45,854 cycles (16 bins) |
| results against the model | bit-exact | bit-exact in every bench run and in sign-off's gate-level runs | bit-exact in every bench run and in sign-off's gate-level runs |
| consecutive updates of one hypothesis word | bit-exact | bit-exact, all four window alignments, RTL and final netlist | bit-exact, all four window alignments, on the RTL |
| power, workload run | at most 31.0 mW (one lane); the derivative's budget 40.1 +/- 1.5 mW (specification 11.6) | 28.93 mW (clock network 6.43, sequential 9.86, combinational 5.70, SRAM macros 6.94) | **42.93 mW, over its budget** (clock network 7.79, sequential 16.15, combinational 9.70, SRAM macros 9.29) |
| size | about 31,000 cells; at most 80,000 for the derivative | 31,470 logic cells | 39,462 logic cells (estimate 38,607) |
| outline | 1.2:1 landscape at 53% | 1,710.24 x 1,425.06 um (2,437,195 um2), 53.02% at the floorplan, 61.0% final | 1,788.48 x 1,489.32 um (2,663,619 um2), 53.04% at the floorplan |
| setup, 7.30 ns with OCV | met at the slow corner | `func` +0.100 / +1.637 / +2.289 ns, `shift` +0.818 / +3.499 / +4.970 ns (slow / typical / fast) | `func` +0.038 / +1.506 / +2.169 ns, `shift` +1.075 / +3.662 / +5.065 ns (slow / typical / fast) |
| hold | met at the fast corner | `func` +0.030 / +0.119 / +0.199 ns, `shift` +0.030 / +0.124 / +0.199 ns (fast / typical / slow) | `func` +0.026 / +0.077 / +0.137 ns, `shift` +0.035 / +0.092 / +0.141 ns (fast / typical / slow) |
| accumulate loop paths | one cycle | +0.496 ns at worst (read word register to the accumulate bypass register) | +0.200 ns at worst (read word register to the hypothesis bank's `A_DIN[62]`) |
| clock insertion delay | at most 2.7 ns (target 2.55 ns) | 1.749 to 2.093 ns over 4,664 sinks, SRAM clock pins 1.749 to 1.798 ns | 1.921 to 2.289 ns over 5,588 sinks, SRAM clock pins 1.921 to 1.965 ns |
| clock skew | target 0.35 ns | **0.344 ns** (0.336 ns in release 1.4) | **0.368 ns, missed** after three attempts (0.435 ns in release 1.4; channel read registers earliest) |
| slew, capacitance, fanout | kit and macro limits | met (sign-off `electrical` and `clocks`), clock pin slew 129.4 ps | met (sign-off `electrical` and `clocks`), worst SRAM input slew 0.520 ns of 0.5952 ns, clock pin slew 129.5 ps |
| routing, antennas | Metal1 to Metal5, no violations, no antenna | clean, 0 markers, 0 antenna nets after the antenna stage | clean, 0 markers (sign-off `routing` and `antenna`) |
| scan chains | every flop, by domain, balanced | 4,757 flops (666, 665 x 6 on `clk`, 101 on `pclk`), flush passes on the final netlist | 5,681 flops (798, 797 x 6 on `clk`, 101 on `pclk`), flush passes on the final netlist |
| static IR drop | 3% per rail | 0.145% (1.74 mV) | 0.090% (1.08 mV) |
| coverage | 90% lines and branches | 99.66% lines, 98.67% branches | 99.66% lines, 98.67% branches |
| mutants | 85% all, 70% control | 100% (all), 85% (control), release 1.2's three control survivors | 100% (all), 85% (control), the same three control survivors |
| planted faults | caught | 7 of 7 | 7 of 7 |
| hand-off views against the routed block | within 10 ps | every interface within 0.1 ps at both corners | every interface within 0.1 ps at both corners |
| DRC, LVS | clean | clean | clean |
| pins of the derivative | same edges and order as `rishi_acq` | | same edges; **order on the north and east edges differs, missed** (run P66) |

The clock tree is designed by the project's own script (specification,
clock tree section), and its picture over the floorplan is
`runs/clock_tree.png`. The derivative's layout and clock tree are
`runs/route_l2.png` and `runs/clock_tree_l2.png`: each lane in its guide
east of the column, the magnitude unit's squarer in the strip east of
lane 1.

Sign-off's pending list is `tb/pending`. No sign-off item of either
design is open; the derivative's three missed targets (clock skew, power
budget and pin order) stand there as the project's own rows, with their
figures and causes.
The design review and its cover are in `doc/design_review.rst`.

## Hand-off views

`make views` builds the block's views from the final database: each
corner's parasitics and Liberty view in a session of its own, the abstract
LEF with each signal pin's antenna gate and diffusion areas, a check of the
GDS fill, a manifest of the GDS, netlist and SPEF sizes and checksums, and
the SDC of each mode. The abstract, both Liberty views and both SDC files
are kept in `handoff/`, written from the one-lane block's final database
in run P74 and from the derivative's in run P76, and
sign-off's `rebuilt` check compares them with each build.
The netlist, GDS and SPEF stay in the build folder. `make view-check`
compares every interface's worst setup and hold slack through the Liberty
views with the routed block at both corners, within 10 ps (all within
0.1 ps on runs P74 and P76). The derivative's views take its own name
(`rishi_acq_l2.lef` and so on) and are built with `make DESIGN=rishi_acq_l2
views`. The chip team's notes are the integration notes in `doc/`. The GDS,
netlist and SPEF of each release, with their sizes and checksums, are
listed in its release notes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table, integration notes of each design |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `model/` | bit-exact reference model, case generator, model checks |
| `tests/cases/` | generated test cases (written by `model/gen_cases.py`) |
| `tb/` | top-level testbench, two-lane run, four-state check, sign-off's pending list |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | floorplan and scan check, scan flush, insertion delay, loop paths, review queries, view check, pin table, macro gap DRC trial, layout, clock tree and congestion pictures |
| `handoff/` | each design's abstract LEF, Liberty at the slow and fast corners and SDC by mode, written by `make views` |
| `formal/` | equivalence of a control mutant at the engine's ports, the patch of the capture read mutant |
| `signoff/` | sign-off configuration and its locked limits |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.
Only SIGNOFF PASS from `signoff` counts as signed off.

## Commands

The test command is `bash .ci/run`, which runs `make ci`: the check that
the derivative's top level is the generated copy of the one-lane one
(`make l2-top`), the sign-off checks on the sources of each design
(`signoff run signoff/rishi_acq.toml --only
lock,design,bench,coverage,mutants` and the same for
`signoff/rishi_acq_l2.toml`), the stream clock gate check (`make gates`),
and for the one-lane block synthesis and the flow through global placement
with a trial global route, `signoff run --early` on the placed database,
scan stitching, the floorplan and scan check, and the scan flush. It
passed 9 steps in about 15 minutes on 7 threads at commit `563062f`, on a shared machine.

| target | what it does |
|---|---|
| `make synth` / `floorplan` / `place` / `stitch` | one flow stage; a stage reruns only when its inputs' contents change |
| `make cts` / `grt` / `route` / `eco` / `eco2` / `antenna` / `hold` / `eco-setup` / `finish` / `views` | designed clock tree, global route with repair, detailed route, two rounds of repair on extracted parasitics with a new route, antenna diodes, hold repair after the diodes, setup repair of the last paths (a pass-through when setup is met), fill and GDS, hand-off views (abstract LEF, Liberty, SPEF, SDC, netlist, manifest) |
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
| `make signoff` | the whole flow to GDS and views, `signoff run --record` on the final database, then the block's own checks (floorplan and scan, scan flush, insertion delay and skew, loop paths, view check, four-state check and two-lane run); release 1.5's one-lane run took 203 minutes on 7 threads in run P74 on a shared machine (132 on 8 threads in P71), and the time depends on the machine; `DESIGN=rishi_acq_l2` runs the derivative (238 minutes on 7 threads in release 1.4's P72) |
| `python3 model/test_model.py` | the model's own checks |
| `make lanes2`, `xcheck` | two-lane run with the window sum sequence (`tb/run_lanes2.sh`), four-state reset check (`tb/run_xcheck.sh`) |
| `make gates` | the bench with a check on the accumulate unit's stream clock gate |
