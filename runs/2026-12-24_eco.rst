.. ============================================================================
.. 2026-12-24_eco.rst  ECO on extracted parasitics, wire models, lane stage
.. ============================================================================

==================================================
Routed repair of Rishi-ACQ
==================================================

1 P11, repair and a new route
=============================

Run P11 started from the routed database of P10 (``5_2_route.odb``) with the
ECO stage rewritten. Rerouting only the nets that repair had changed stopped
in P10 on wires that the router could not read, so the new stage repairs on
extracted parasitics, removes every signal wire and routes the block again.
``scan_en`` was timed over five core periods in this run only, as the flow's
setup now does for every stage (section 4).

::

   before: setup -2.420 ns, TNS -425.709 ns, hold -0.870 ns
   [INFO RSZ-0034] Found 288 slew violations.
   [INFO RSZ-0038] Inserted 66 buffers in 420 nets.
   [INFO RSZ-0094] Found 511 endpoints with setup violations.
       final |  0 | 176 | 0 | 0 | 71 | +0.0% | -0.371 | -49.9 | ...
   [INFO RSZ-0032] Inserted 513 hold buffers.

The global route had no overflow, and the detailed route went from 15,692
markers after its first pass to 0 after eight, in 17 minutes on 8 threads.
Extracted again, the block read -2.254 ns setup, -36.7 ns TNS and -0.302 ns
hold. The setup repair had read -0.371 ns, but it adds no buffers, and the
new route gave long wires behind single ``sg13g2_*_1`` drivers (a 4.67 ns
slew at a lane input, a 2.70 ns inverter on a BIST read path). Those slews
lie under the kit's 2.5 ns limit on the old wires, so ``repair_design`` had
left them alone.

The antenna stage on that database then stopped with DRT-1010 on 45 nets,
the same nets and coordinates at which the P10 ECO had stopped.

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(47.04, 223.86)
       end=(49.44, 235.17), layer Metal2 on net net114

Decoded from the databases, ``net114`` (a tie cell to the capture bank's
``A_BIST_DIN[3]``) is stored by the router as three straight paths. In the
database saved after ``extract_parasitics``, the same wire is one path that
runs from the tie cell's pin through a via and two points to the macro pin,
and the router reads the first and last points as one diagonal segment.
Extraction reorders every wire by its connections. Both failing runs had
extracted in the session before routing or saving. The ECO stage now saves
its database before it extracts the parasitics of its report, and the first
extraction is harmless there because every signal wire is removed after it.

2 P11, the same ECO with a 1.0 ns transition limit
==================================================

The ECO was run again with a 1.0 ns transition limit, so that
``repair_design`` buffers the long nets.

::

   [INFO RSZ-0034] Found 1264 slew violations.
   [INFO RSZ-0038] Inserted 786 buffers in 1263 nets.
       final |  0 | 142 | 0 | 0 | 69 | +0.0% | -0.371 | -50.1 | ...
   [INFO RSZ-0032] Inserted 652 hold buffers.
   cells moved out of the column: 130
   [ERROR GRT-0116] Global routing finished with congestion.

About ten gcells at the column's east edge (x 777 to 799 um, beside the pair
A and spectrum channel mouths) kept an overflow of one. The ECO's global route
now allows that congestion, reports it, and leaves it to the detailed router,
and the stage fails on any violation that the router leaves. The worst path
after repair in both attempts is the lane's stage-3 sum, ``total_real_3``,
at -0.371 ns.

3 Wire models
=============

Over 986 sampled signal nets of the P10 route, the extracted wire
capacitance was 1.28 times the placement estimate, and 1.46 times on the 42
nets longer than 400 um. The placement estimate and the extraction agreed on
the capacitance per micron of half-perimeter within 5% on nets under 50 um.

+-------------------+-------+----------------+----------------+-------+
| nets by length    | nets  | estimate fF    | extracted fF   | ratio |
+===================+=======+================+================+=======+
| under 50 um       | 733   | 1,917          | 2,007          | 1.05  |
+-------------------+-------+----------------+----------------+-------+
| 50 to 200 um      | 168   | 2,987          | 3,437          | 1.15  |
+-------------------+-------+----------------+----------------+-------+
| 200 to 400 um     | 43    | 2,164          | 2,650          | 1.22  |
+-------------------+-------+----------------+----------------+-------+
| over 400 um       | 42    | 5,167          | 7,524          | 1.46  |
+-------------------+-------+----------------+----------------+-------+

The flow's signal and clock wire models now carry the factor of the long
nets (0.253 fF/um and 0.211 fF/um). The clock was 0.5 ns later extracted than
estimated in P10 (reference bank ``A_CLK`` at 2.71 ns against 2.0 ns).

4 P12, placement and tree with the new models
=============================================

Run P12 rebuilt the block with the new wire models, a 1.0 ns transition limit
in the flow, ``scan_en`` timed over five core periods (it is constant in
``func`` and shifts at 40 ns, and in one period its paths through the bank
enables read -2.0 ns and drew repair to them), and a ``sg13g2_buf_16`` at the
clock pin. The port's driving cell had driven 0.27 pF of wire to the tree's
root, 0.37 to 0.41 ns of every insertion delay.

Placement repair strung 37 ``sg13g2_buf_1`` in a row on one lane path
(``multiply_stage[1]`` to ``product_ii_high_2``, -1.57 ns), as repair had
done after the tree in P9. The clock tree stage then read:

::

   setup WNS (slow)             -1.050 ns
   clk insertion min             1.942 ns
   clk insertion max             2.588 ns
   clk skew                      0.645 ns
   SRAM clock pins min           2.255 ns
   SRAM clock pins max           2.478 ns

The latest sinks are the reference bank's read registers at the channel's
west end. Their branch buffer, a ``sg13g2_buf_16`` at the column's edge,
drives 1 mm of wire to five leaf buffers (0.256 pF), and the register tree
starts behind seven delay buffers (0.8 ns) that balance it with the gated
trees. The run was stopped at global route. Placement repair no longer uses
BufferMove, and the lane's stage-3 sum is split (section 5).

5 Lane stage
============

The five-operand 29-bit sum of each part (``total_real_3``) missed by
0.37 ns after the routed repair, and by 0.04 to 0.08 ns extracted before it
in P10, with 24 cells in series. The lane now adds the high and low partial
products of each part in one stage (two 24- and 25-bit sums) and shifts and
adds them in the next. The result is the same modulo 2\ :sup:`29`, so the
outputs are bit-exact as before, and each pass takes one cycle more. The
bench passes all 16 runs, and ``bench_block_cycles`` went from 46,609 to
46,707 (98 passes a block at one lane with 8 bins).

6 P13, global route at the column edge
=====================================

Run P13 was the first rebuild with the split lane stage. Placement repair at
the 1.0 ns transition limit inserted 6,644 buffers in 1,849 nets, and 1,258
cells that repair had put over the macros were moved to the column's east
edge. The global route after the tree then stopped.

::

   channel fence: 1512 repeaters and ties joined, 1258 cells moved out of the column
   Total          1296250        535787           41.33%             4 /  3 / 79
   [ERROR GRT-0116] Global routing finished with congestion.

All 63 overflowing gcells lie between x = 777.6 and 799.2 um, along the whole
column. The limit is now 1.5 ns, and the global route stages leave an
overflow that remains to the detailed router, whose stage fails on any
marker left. Run P14 placed with 7 overflowing gcells in the trial route
(against 46 in P13), and its global route after the tree kept 2.

7 Clock insertion delay
=======================

P13's tree read a latest arrival of 3.15 ns against the cap of 2.7 ns, with
the reference and capture banks' read registers last. The tree builder
balances every gated tree and the register tree to the deepest one, and
here it inserted 67 delay buffers (CTS-0033 and CTS-0036), ten of them
(1.2 ns) at the root of the register tree. Without balancing
(``-no_insertion_delay``) the deepest sink is a lane register at 2.85 ns: the
builder reaches the engine's clock gate through six levels of its H-tree
(1.52 ns) for only 18 gate and SRAM sinks, and the gated tree of 1,727
registers adds five more. The following trials were built on P13's stitched
database with the tree alone (placement parasitics, slow corner).

+-------------------------------------------+--------+--------+--------+---------+
| tree                                      | min ns | mean ns| max ns | delay   |
|                                           |        |        |        | buffers |
+===========================================+========+========+========+=========+
| as built in P13                           | 2.316  | 2.681  | 3.153  | 70      |
+-------------------------------------------+--------+--------+--------+---------+
| ``-delay_buffer_derate 0``                | 2.311  | 2.666  | 3.134  | 70      |
+-------------------------------------------+--------+--------+--------+---------+
| each clock gate at its registers' centre  | 2.311  | 2.666  | 3.134  | 70      |
+-------------------------------------------+--------+--------+--------+---------+
| buffers every 450 um instead of 300 um    | 2.374  | 2.729  | 3.267  | 79      |
+-------------------------------------------+--------+--------+--------+---------+
| clock gates on a net and buffer of their  | 2.902  | 3.201  | 3.725  | 92      |
| own                                       |        |        |        |         |
+-------------------------------------------+--------+--------+--------+---------+
| ``-no_insertion_delay``, no balancing     | 1.233  | 2.374  | 2.847  | 0       |
+-------------------------------------------+--------+--------+--------+---------+

None reaches 2.7 ns. Unbalanced, the sinks spread over 1.6 ns, which setup
and hold between the trees cannot take. The tree of P14 is built as in P13
and reads 2.125 to 2.951 ns. Meeting the cap needs the gates driven from the
first levels of a tree built for them, which the builder's options do not
give. That work is open.

8 P14, the first whole sign-off run
===================================

Run P14 went from a clean build folder through every stage to GDS and views
with ``make signoff`` on 8 threads, in two invocations. The first (commit
``3cc5418``) stopped in the ECO on a router marker (a Metal4 short of
``memory_write_mask[194]`` to VDD at a bank pin, left after 64 passes). The
ECO and antenna stages now leave remaining markers to sign-off, and the
second invocation (commit ``eacc767``) went on from the routed database. It
took 58 minutes from the ECO to the end of sign-off and the own checks. The
flow's own figures were the following.

+-----------------------------+-----------+-------------------------------+
| stage                       | setup ns  | note                          |
+=============================+===========+===============================+
| placement (estimate)        | -1.413    | trial route 7 overflow        |
+-----------------------------+-----------+-------------------------------+
| clock tree (estimate)       | -1.600    | insertion 2.125 to 2.951 ns   |
+-----------------------------+-----------+-------------------------------+
| first route, extracted      | -5.379    | BIST write data at 6.4 ns slew|
+-----------------------------+-----------+-------------------------------+
| ECO, extracted after its    | -0.856    | hold -0.255 ns, 2 markers     |
| new route                   |           |                               |
+-----------------------------+-----------+-------------------------------+

The antenna stage found 317 nets, added 507 diodes in three rounds and left
none, with 6 router markers. Sign-off then read:

::

   fail setup/func/slow_1p08V_125C: -1.1212 ns, u_engine.g_lane[0].u_butterfly.multiply_stage[1]$_DFF_PN0_/Q
        to u_engine.g_lane[0].u_butterfly.product_rr_low_2[20]$_DFF_P_/D; 149 of 9427 endpoints miss, by 52.56 ns in all
   fail hold/func/fast_1p32V_m40C: -0.24436 ns, u_mag_accum.hypothesis_address[6]$_DFF_PN0_/Q
        to u_bank_hypothesis.u_sram/A_ADDR[6]; 211 of 9419 endpoints miss, by 19.04 ns in all
   fail shorts: 1 shorts: VSS to memory_write_mask[194] on Via4 at 133.920 129.780 um
   fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (404.08, 1271.25)
   FAIL  clk insertion delay   4060 sinks, 2.348 to 3.799 ns, 2551 over 2.70 ns

Power is 40.6 mW on the workload, static IR drop 0.22% (2.58 mV), and the
gate-level simulation, equivalence, crossings, placement, macros, grid,
antennas and corners pass. The accumulate loop's worst path, read word to
bypass, reads -0.366 ns.

The worst setup path runs from the lane's mode register through the weight
multiplexer and the partial multiplies, with 1.2 ns of select fan-out. The
weight is now chosen and registered in a stage of its own, which adds one
more cycle a pass (``bench_block_cycles`` 46,805). Hold moved by 0.28 ns
when the ECO routed the clock nets again, so the ECO now keeps the clock
wires of cells that did not move and takes its first parasitics from a
separate session, whose extraction cannot rewrite the wires that it keeps.
The clock's extracted insertion delay is 0.85 ns over the tree stage's
estimate, and far over the cap.

9 P15, the weight stage
=======================

Run P15 rebuilt the block from an empty folder with the lane's weight
registered in a stage of its own and with the ECO keeping the clock wires of
cells that did not move. ``make signoff`` ran in two invocations, 35 and 89
minutes on 8 threads. The first (commit ``61c5533``) stopped in the route
stage on two shorts of ``net785`` to VSS at a bank pin (348.13, 129.64 um),
which two rounds of routing the net again did not clear. The route stage now
leaves such markers to the ECO's new route, and the second invocation
(commit ``69bfc48``) went on from there.

::

   before: setup -2.276 ns, TNS -9.287 ns, hold -0.422 ns
   setup WNS (slow)             -1.526 ns
   hold WNS (fast)              -0.138 ns
   clock nets that keep their wires: 893
   router violations                 0

The antenna stage found 405 nets and added 775 diodes in three rounds, with
no antenna net and no router marker left. Sign-off then read:

::

   SIGNOFF FAIL rishi_acq (not signed off): 23 passed; failed: routing, drc, lvs, record;
       open: slack, clocks, electrical
   fail setup/func/slow_1p08V_125C: -2.2915 ns, u_bist.port_din[63]$_DFF_P_/Q to
        u_bank_data_a0.u_sram/A_DIN[63]; 88 of 9633 endpoints miss, by 37.27 ns in all
   fail hold/func/fast_1p32V_m40C: -0.25326 ns, u_engine.data_b1_write_data[47]$_DFFE_PN0P_/Q to
        u_bank_data_b1.u_sram/A_DIN[47]; 81 of 9625 endpoints miss, by 4.732 ns in all
   FAIL  clk insertion delay   4163 sinks, 1.985 to 2.920 ns, 4 over 2.70 ns

Routing, DRC and LVS failed only because their open items were still
listed while nothing failed under them, and the record item because
``runs/signoff.csv`` had not been committed. The lane no longer appears among
the worst paths. The worst setup path is now the BIST write data, one
register that drives the ``A_DIN`` pins of all eight banks, 1.06 to 1.74 ns of
slew at the pins, and it calls for a register at each channel mouth. The
worst hold paths are the data banks' own write data. The clock's latest
sink arrives at 2.92 ns, against 3.80 ns in P14, with a tree that the
builder made differently from the same settings. Power is 40.6 mW and the
static IR drop 0.11%.

10 Not checked
==============

P11's timing rests on the rules' single extraction model for both corners.
P12 was not routed, so its clock figures are estimates from placement
parasitics with the new model.
