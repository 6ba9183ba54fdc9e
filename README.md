# Rishi-ACQ

Rishi-ACQ is the Doppler-resolved acquisition engine of a LEO satellite-IoT
terminal baseband: one flat macro in IHP SG13G2 at 137 MHz with about 30,000
standard cells and eight 256x64 SRAMs. It mixes the incoming 1.92 Msps I/Q
stream with a fine-Doppler NCO, runs a 1,024-point transform, correlates the
spectrum with a reference for each Doppler bin of a programmed window, runs an
inverse transform pruned to 64 delays, accumulates squared magnitudes into a
hypothesis bank, and reports the strongest hypothesis and its neighbours on a
64-bit valid/ready link. Firmware programs it over APB.

![Routed block before the timing ECO, run P10](runs/route.png)

The block is **not signed off**. The RTL, the testbench and the flow through
scan stitching, the clock tree, global and detailed routing, antenna repair
and a timing ECO on extracted parasitics are written. The ECO's incremental
route stopped (DRT-1010, run P10), so no final database, GDS or whole
sign-off run exists yet, routed timing misses before the ECO, and the RTL is
not frozen.

## Targets and results

The following table gives each target of the specification against the
latest measurement and the run that gave it. Figures are from commit
`4733457` and later of this repository, and the runs are recorded in
`runs/`. Figures that rest on the SRAM's Liberty model are estimates until
they are extracted from the routed block.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 1,024-sample block | below 53,000 cycles | 46,805 cycles (8 bins, one lane) | `make ci`, bench `+test=workload` |
| results against the model | bit-exact | bit-exact in all twelve bench runs | `make ci` |
| consecutive updates of one hypothesis word | bit-exact | bit-exact, all four window alignments | bench `+test=accumulate` |
| size | about 31,000 cells | 29,982 logic cells at the floorplan (`LANES` = 1) | P6 |
| outline | 1.2:1 landscape at 53% | 1,678.56 x 1,398.60 um die, 53.03% | P6 |
| setup, slow corner with OCV, 7.30 ns | met | -2.177 ns routed, extracted, before the ECO; -0.446 ns after the clock tree on placement parasitics | P10 |
| hold, fast corner | met | -0.841 ns routed, extracted, before the ECO; +0.038 ns after the clock tree | P10 |
| routing on Metal1 to Metal5 | no overflow, no violations | global route 0 overflow; detailed route 0 violations, 6 Metal4 spacing markers after the antenna rounds | P10 |
| clock insertion delay | at most 2.7 ns | 1.67 to 2.21 ns at the slow corner, placement parasitics | P10, `make insertion-delay` |
| scan chains | every flop, by domain | 8 chains, 4,012 flops, flush passes | `make ci` (`scan-flush`) |
| static IR drop | 3% per rail | not run | |
| coverage | 90% lines and branches | 99.65% lines, 98.77% branches | `make ci` |
| mutants | 85% all, 70% control | 100% (30 of 30), 85% (17 of 20); one control survivor caught by `make gates`, two equal at the ports | `make ci` |
| antennas | none | 411 nets after the route, 0 after three rounds (691 diodes) | P10 |
| DRC, LVS | clean | not run on a GDS yet | |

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
| `make cts` / `grt` / `route` / `finish` / `views` | clock tree, global route with repair, detailed route, fill and GDS, hand-off views (LEF, Liberty, SPEF, SDC, netlist) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, pin, layer and scan-chain targets of the placed and stitched block |
| `make scan-flush`, `scan-flush-final` | scan shift simulation of every chain (Icarus) on the stitched or final netlist |
| `make insertion-delay`, `insertion-delay-final` | insertion delay to every flop and SRAM clock pin against 2.7 ns |
| `make loop-paths` | the accumulate loop paths of the routed block with their setup slack |
| `make macro-gap-drc` | kit DRC of two macros placed back to back |
| `make signoff` | the whole flow to GDS and views, `signoff run`, then the block's own checks |
| `python3 model/test_model.py` | the model's own checks |
| `tb/run_lanes2.sh`, `tb/run_xcheck.sh` | two-lane run, four-state reset check |
| `make gates` | the bench with a check on the accumulate unit's stream clock gate |
