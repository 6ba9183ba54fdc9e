# Rishi-ACQ

Rishi-ACQ is the Doppler-resolved acquisition engine of a LEO satellite-IoT
terminal baseband: one flat macro in IHP SG13G2 at 137 MHz with about 30,000
standard cells and eight 256x64 SRAMs. It mixes the incoming 1.92 Msps I/Q
stream with a fine-Doppler NCO, runs a 1,024-point transform, correlates the
spectrum with a reference for each Doppler bin of a programmed window, runs an
inverse transform pruned to 64 delays, accumulates squared magnitudes into a
hypothesis bank, and reports the strongest hypothesis and its neighbours on a
64-bit valid/ready link. Firmware programs it over APB.

![Routed block, run P14](runs/route.png)

The block is **not signed off**. The flow runs from synthesis through scan
stitching, the clock tree, global and detailed routing, a timing ECO on
extracted parasitics with a new route, antenna repair, fill, GDS and the
hand-off views, and `make signoff` ends in a whole sign-off run. In the
first whole run (P14) setup misses by 1.12 ns and hold by 0.24 ns, the clock
insertion delay reaches 3.8 ns against 2.7 ns, and one short and one DRC
marker remain. The RTL is not frozen: the lane's weight stage was added after
P14 and has not yet been through a whole run.

## Targets and results

The following table gives each target of the specification against the
latest measurement and the run that gave it. The runs are recorded in
`runs/`, and P14's figures are those of its sign-off run on the final
database (commit `eacc767`), with extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 1,024-sample block | below 53,000 cycles | 46,805 cycles (8 bins, one lane) | `make ci`, bench `+test=workload` |
| results against the model | bit-exact | bit-exact in all twelve bench runs, and in sign-off's gate-level runs | `make ci`, P14 |
| consecutive updates of one hypothesis word | bit-exact | bit-exact, all four window alignments | bench `+test=accumulate` |
| size | about 31,000 cells | 30,285 logic cells (`LANES` = 1) | P14 |
| outline | 1.2:1 landscape at 53% | 1,682.88 x 1,402.38 um die (2,360,037 um2), core 1,659.84 x 1,379.70 um, 53.10% at the floorplan, 60.9% final | P14 |
| setup, slow corner with OCV, 7.30 ns | met | -1.121 ns `func`, -0.688 ns `shift` | P14 |
| hold, fast corner | met | -0.244 ns `func`, -0.209 ns `shift` | P14 |
| accumulate loop paths | one cycle | read word to bypass -0.366 ns, read word to write port +0.173 ns | P14, `make loop-paths` |
| routing on Metal1 to Metal5 | no violations | 1 short (`memory_write_mask[194]` to VSS at a bank pin) | P14 |
| clock insertion delay | at most 2.7 ns | 2.348 to 3.799 ns, 2,551 of 4,060 sinks over | P14, `make insertion-delay-final` |
| scan chains | every flop, by domain | 8 chains, 4,153 flops, flush passes on the final netlist | P14, `make scan-flush-final` |
| static IR drop | 3% per rail | 0.22% (2.58 mV) at 40.6 mW | P14 |
| coverage | 90% lines and branches | 99.65% lines, 98.77% branches | `make ci` |
| mutants | 85% all, 70% control | 100% (30 of 30), 85% (17 of 20); one control survivor caught by `make gates`, two equal at the ports | `make ci` |
| antennas | none | 317 nets after the route, 0 after three rounds (507 diodes) | P14 |
| DRC, LVS | clean | 1 DRC marker (NW.b1); LVS: the one short | P14 |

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
| `scripts/` | floorplan and scan check, scan flush, insertion delay, loop paths, macro gap DRC trial, layout and congestion pictures |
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
| `make cts` / `grt` / `route` / `eco` / `antenna` / `finish` / `views` | clock tree, global route with repair, detailed route, repair on extracted parasitics with a new route, antenna diodes, fill and GDS, hand-off views (LEF, Liberty, SPEF, SDC, netlist) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, pin, layer and scan-chain targets of the placed and stitched block |
| `make scan-flush`, `scan-flush-final` | scan shift simulation of every chain (Icarus) on the stitched or final netlist |
| `make insertion-delay`, `insertion-delay-final` | insertion delay to every flop and SRAM clock pin against 2.7 ns |
| `make loop-paths` | the accumulate loop paths of the routed block with their setup slack |
| `make macro-gap-drc` | kit DRC of two macros placed back to back |
| `make signoff` | the whole flow to GDS and views, `signoff run --record`, then the block's own checks (about 110 minutes on 8 threads, run P14) |
| `python3 model/test_model.py` | the model's own checks |
| `tb/run_lanes2.sh`, `tb/run_xcheck.sh` | two-lane run, four-state reset check |
| `make gates` | the bench with a check on the accumulate unit's stream clock gate |
