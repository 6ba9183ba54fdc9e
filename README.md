# Rishi-ACQ

Rishi-ACQ is the Doppler-resolved acquisition engine of a LEO satellite-IoT
terminal baseband: one flat macro in IHP SG13G2 at 137 MHz with about 32,000
standard cells and eight 256x64 SRAMs. It mixes the incoming 1.92 Msps I/Q
stream with a fine-Doppler NCO, runs a 1,024-point transform, correlates the
spectrum with a reference for each Doppler bin of a programmed window, runs an
inverse transform pruned to 64 delays, accumulates squared magnitudes into a
hypothesis bank, and reports the strongest hypothesis and its neighbours on a
64-bit valid/ready link. Firmware programs it over APB.

![Routed block, run P26: macros by bank, cells coloured by unit](runs/route.png)

Release 1.0 is tagged `v1.0` on commit `2e408ab`. Its run of record (P26,
`make signoff` from an empty build folder on a clean checkout of that
commit) ends in SIGNOFF PASS from the `signoff` command, and so does
`signoff run --release` on the same build: setup and hold
are met in both modes at all three corners, and slew, DRC, LVS, routing and
antennas are clean. The block is still **not signed off**, because the
block's own insertion-delay check fails on the clock tree's skew target of
the specification's clock tree section: 0.498 ns against 0.35 ns, after
three attempts (its insertion delay, 1.763 to 2.261 ns, is within 2.55 ns
and the specification's 2.7 ns limit). The release notes are in
`runs/release_1.0.rst`. The RTL is frozen, with the outline below.

## Targets and results

The following table gives each target of the specification against the
measurement of the release run and the run that gave it. P26's figures are
those of its sign-off run on the final database, with extracted parasitics
and 5% OCV, and of the block's own checks on the same database. The runs
are recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 1,024-sample block | below 53,000 cycles | 46,805 cycles (8 bins, one lane) | `make ci`, bench `+test=workload` |
| results against the model | bit-exact | bit-exact in all bench runs, and in sign-off's gate-level runs | `make ci`, P26 |
| consecutive updates of one hypothesis word | bit-exact | bit-exact, all four window alignments, on the RTL and in sign-off's gate-level run of the final netlist | bench `+test=accumulate`, P26 |
| size | about 31,000 cells | 31,845 logic cells (`LANES` = 1) | P26 |
| outline, fixed at RTL freeze | 1.2:1 landscape at 53% | 1,710.24 x 1,425.06 um die (2,437,195 um2), core 1,687.20 x 1,402.38 um, 52.93% at the floorplan, 60.7% final | P26 |
| setup, 7.30 ns with OCV | met at the slow corner | `func` +0.218 / +1.498 / +2.191 ns, `shift` +0.817 / +3.502 / +4.968 ns (slow / typical / fast) | P26 |
| hold | met at the fast corner | `func` +0.031 / +0.106 / +0.184 ns, `shift` +0.083 / +0.158 / +0.255 ns (fast / typical / slow) | P26 |
| accumulate loop paths | one cycle | +0.266 ns at worst (read word to bypass), by start group in `runs/release_1.0.rst` | P26, `make loop-paths` |
| clock insertion delay | at most 2.7 ns (target 2.55 ns) | 1.763 to 2.261 ns over 4,553 sinks, SRAM clock pins 1.798 to 1.964 ns | P26, `make insertion-delay-final` |
| clock skew | target 0.35 ns | 0.498 ns (open after three attempts; 0.388 ns in P23, not adopted) | P26, `make insertion-delay-final` |
| slew, capacitance, fanout | kit and macro limits | met; worst SRAM input 0.521 ns against 0.595 ns, worst capacitance 279 fF against 300 fF | P26 |
| routing on Metal1 to Metal5 | no violations | clean | P26 |
| antennas | none | none (382 nets at the antenna stage, 1 after its rounds, 0 after the hold stage) | P26 |
| scan chains | every flop, by domain | 8 chains, 4,646 flops, flush passes on the final netlist | P26, `make scan-flush-final` |
| static IR drop | 3% per rail | 0.08% (0.95 mV) at 36.6 mW | P26 |
| coverage | 90% lines and branches | 99.65% lines, 98.78% branches | `make ci`, P26 |
| mutants | 85% all, 70% control | 100% (30 of 30), 85% (17 of 20); one control survivor caught by `make gates`, one proved equal at the engine's ports (`make equiv-mutants`), one open | `make ci`, P26 |
| planted faults | caught | 4 of 4 | P26 |
| hand-off views against the routed block | within 10 ps | every interface within 0.1 ps at both corners | P26, `make view-check` |
| DRC, LVS | clean | clean | P26 |

The clock tree is designed by the project's own script (specification,
clock tree section), and its picture over the floorplan is
`runs/clock_tree.png`.

Every open item is listed with its figure in `signoff/pending`. The design
review and its cover are in `doc/design_review.rst`.

## Hand-off views

`make views` builds the block's views from the final database: each
corner's parasitics and Liberty view in a session of its own, the abstract
LEF with each signal pin's antenna gate and diffusion areas, a check of the
GDS fill, a manifest of the GDS, netlist and SPEF sizes and checksums, and
the SDC of each mode. The abstract, both Liberty views and both SDC files
are kept in `handoff/`, and sign-off compares them with each build. The
netlist, GDS and SPEF stay in the build folder. `make view-check` compares
every interface's worst setup and hold slack through the Liberty views with
the routed block at both corners, within 10 ps (all within 0.1 ps on run
P26). The chip team's notes are in `doc/integration.rst`. The GDS and SPEF
of release 1.0, with their sizes and checksums, are listed in
`runs/release_1.0.rst`.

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
| `make signoff` | the whole flow to GDS and views, `signoff run --record`, then the block's own checks (about 112 minutes on 8 threads beside other runs, run P26) |
| `python3 model/test_model.py` | the model's own checks |
| `tb/run_lanes2.sh`, `tb/run_xcheck.sh` | two-lane run, four-state reset check |
| `make gates` | the bench with a check on the accumulate unit's stream clock gate |
