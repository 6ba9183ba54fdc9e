# Rishi-ACQ

Rishi-ACQ is the Doppler-resolved acquisition engine of a LEO satellite-IoT
terminal baseband: one flat macro in IHP SG13G2 at 137 MHz with about 32,000
standard cells and eight 256x64 SRAMs. It mixes the incoming 1.92 Msps I/Q
stream with a fine-Doppler NCO, runs a 1,024-point transform, correlates the
spectrum with a reference for each Doppler bin of a programmed window, runs an
inverse transform pruned to 64 delays, accumulates squared magnitudes into a
hypothesis bank, and reports the strongest hypothesis and its neighbours on a
64-bit valid/ready link. Firmware programs it over APB.

![Routed block, run P19](runs/route.png)

The block is **not signed off**. The flow runs from synthesis through scan
stitching, the clock tree, global and detailed routing, two rounds of timing
ECO on extracted parasitics with a new route each, antenna repair, fill, GDS
and the hand-off views, and `make signoff` ends in a whole sign-off run. The
RTL is frozen, with the outline below. In the latest run (P19) DRC, LVS and
routing are clean, setup misses by 0.14 ns in the accumulate loop and hold by
0.15 ns at the capture bank's address, two SRAM clock pins are 0.02 ns over
their slew limit, three nets break the antenna rule, and one clock sink (the
hypothesis bank) arrives 0.11 ns after the 2.7 ns cap.

## Targets and results

The following table gives each target of the specification against the
latest measurement and the run that gave it. The runs are recorded in
`runs/`, and P19's figures are those of its sign-off run on the final
database (commit `ae522d0`), with extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 1,024-sample block | below 53,000 cycles | 46,805 cycles (8 bins, one lane) | `make ci`, bench `+test=workload` |
| results against the model | bit-exact | bit-exact in all bench runs, and in sign-off's gate-level runs | `make ci`, P19 |
| consecutive updates of one hypothesis word | bit-exact | bit-exact, all four window alignments | bench `+test=accumulate` |
| size | about 31,000 cells | 31,835 logic cells (`LANES` = 1) | P18, P19 |
| outline, fixed at RTL freeze | 1.2:1 landscape at 53% | 1,710.24 x 1,425.06 um die (2,437,195 um2), core 1,687.20 x 1,402.38 um, 52.88% at the floorplan, 61.7% final | P18, P19 |
| setup, slow corner with OCV, 7.30 ns | met | -0.139 ns `func` (2 endpoints, accumulate loop select), +0.459 ns `shift` | P19 |
| hold, fast corner | met | -0.152 ns `func` (14 endpoints, capture bank address), +0.063 ns `shift` | P19 |
| accumulate loop paths | one cycle | read word to write port +0.086 ns, read word to bypass +0.316 ns; the select register to the write port -0.139 ns in sign-off | P19, `make loop-paths` |
| routing on Metal1 to Metal5 | no violations | clean | P19 |
| clock insertion delay | at most 2.7 ns | 1.913 to 2.814 ns, 1 of 4,547 sinks over (hypothesis bank clock pin) | P19, `make insertion-delay-final` |
| scan chains | every flop, by domain | 8 chains, 4,640 flops, flush passes on the final netlist | P19, `make scan-flush-final` |
| static IR drop | 3% per rail | 0.15% (1.81 mV) at 40.6 mW | P19 |
| coverage | 90% lines and branches | 99.65% lines, 98.77% branches | `make ci`, P19 |
| mutants | 85% all, 70% control | 100% (30 of 30), 85% (17 of 20); one control survivor caught by `make gates`, two equal at the ports | `make ci`, P19 |
| antennas | none | 357 nets after the route, 3 after three rounds (695 diodes) | P19 |
| DRC, LVS | clean | clean | P19 |

Every open item is listed with its figure in `signoff/pending`. The design
review and its cover are in `doc/design_review.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `model/` | bit-exact reference model, case generator, model checks |
| `tests/cases/` | generated test cases (written by `model/gen_cases.py`) |
| `tb/` | top-level testbench, two-lane run, four-state check |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | floorplan and scan check, scan flush, insertion delay, loop paths, view check, pin table, macro gap DRC trial, layout, clock tree and congestion pictures |
| `handoff/` | abstract LEF, Liberty at the slow and fast corners and SDC by mode, written by `make views` |
| `formal/` | equivalence of a control mutant at the engine's ports |
| `signoff/` | sign-off configuration, locked limits, open items |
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
(`make gates`), synthesis and the flow through global
placement with a trial global route, `signoff run --early` on the placed
database, scan stitching, the floorplan and scan check, and the scan flush.
It takes about 15 minutes on 8 threads.

| target | what it does |
|---|---|
| `make synth` / `floorplan` / `place` / `stitch` | one flow stage; a stage reruns only when its inputs' contents change |
| `make cts` / `grt` / `route` / `eco` / `eco2` / `antenna` / `hold` / `finish` / `views` | designed clock tree, global route with repair, detailed route, two rounds of repair on extracted parasitics with a new route, antenna diodes, hold repair after the diodes, fill and GDS, hand-off views (abstract LEF, Liberty, SPEF, SDC, netlist, manifest) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, pin, layer and scan-chain targets of the placed and stitched block |
| `make scan-flush`, `scan-flush-final` | scan shift simulation of every chain (Icarus) on the stitched or final netlist |
| `make insertion-delay`, `insertion-delay-final` | insertion delay to every flop and SRAM clock pin against the 2.55 ns target, and the clk skew against 0.35 ns |
| `make loop-paths` | the accumulate loop paths of the routed block by start group, with their setup slack at each corner |
| `make view-check` | each interface's worst slack through the committed Liberty views against the routed block, within 10 ps |
| `make equiv-mutants` | formal proof that a mutant of the engine is equal at its ports |
| `make layout-picture`, `clock-tree-picture` | the pictures in `runs/`, drawn from a database |
| `make macro-gap-drc` | kit DRC of two macros placed back to back |
| `make signoff` | the whole flow to GDS and views, `signoff run --record`, then the block's own checks (about 105 minutes on 8 threads beside other runs, run P21) |
| `python3 model/test_model.py` | the model's own checks |
| `tb/run_lanes2.sh`, `tb/run_xcheck.sh` | two-lane run, four-state reset check |
| `make gates` | the bench with a check on the accumulate unit's stream clock gate |
