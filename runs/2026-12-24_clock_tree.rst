.. ============================================================================
.. 2026-12-24_clock_tree.rst  Runs P20 and P21, the designed clock tree
.. ============================================================================

==================================================
Designed clock tree of Rishi-ACQ
==================================================

1 What P19 left
===============

P19's sinks arrived from 1.913 to 2.814 ns at the slow corner, a spread of
0.90 ns over 4,547 sinks. The tree builder balanced each gated tree to the
deepest one with delay buffers and dummy loads (402 of them), its gate
inputs arrived from 0.43 to 2.07 ns, and its estimates read up to 0.7 ns low
on branches that crossed the column. The ECO then took delay buffers out on
extracted parasitics, which left two SRAM clock pins over their slew limit,
the capture bank's clock pin 0.18 ns after the registers' mean (the
-0.152 ns hold at its address) and the hypothesis bank's at 2.814 ns. The
insertion-delay check, now with the 2.55 ns target and the 0.35 ns skew
limit, fails on P19's final database as it should:

::

   FAIL  clk insertion delay   4547 sinks, 1.913 to 2.814 ns, 106 over 2.55 ns
   FAIL  clk skew              0.901 ns, latest less earliest, against 0.35 ns

Sign-off's worst setup path of P19, from ``u_mag_accum.select_bypass`` to
the hypothesis bank's ``A_DIN[15]`` at -0.139 ns, passed two hold buffers
(0.620 and 0.781 ns) that hold repair had put on the BIST pair 3 write data
multiplexer's output, which the loop shares. They were there because that
bank's clock pin was late.

2 The designed tree
===================

``flow/clock_tree.tcl`` builds the ``clk`` tree of the specification's clock
tree section from the sink map. Every sink has ten cells between the port
and its clock pin: entry, two trunk repeaters, a hub driver, the clock gate
or a level buffer, a root, a quadrant, a tap, a mid and a leaf buffer. Each
gated tree and the ungated registers run the same H from the hub to 16 tap
cells, and a spine feeds the four pin channels. Buffer sizes then balance
the levels on placement estimates. The port moved to the south edge below
the hub (x 1,247.52 um), so the trunk runs 701 um straight north. The ECO's
clock trims and the tree stage's register moves were removed.

A first trial (P20, tree stage only, on P19's stitched netlist with the port
moved in the session) put the SRAM clock pins at the registers' depth:

::

   clk insertion min/mean/max   2.138 / 2.278 / 2.388 ns   skew 0.250 ns
   SRAM clock pins              2.285 to 2.315 ns
   RSZ-0046 Found 880 endpoints with hold violations.
   RSZ-0032 Inserted 1196 hold buffers.

The review of the tree (design review, section 2) showed that the macro's
input hold times (0.93 ns on ``A_DIN`` at the slow corner, 0.36 ns at the
fast one) exceed a flop's clock-to-output, so at the registers' depth every
bank input path needs hold buffers. Each SRAM clock pin now takes a buffer
straight from its channel tap, one level above the registers. On the same
netlist:

::

   clk insertion min/mean/max   2.081 / 2.289 / 2.393 ns   skew 0.313 ns
   SRAM clock pins              2.081 to 2.100 ns
   RSZ-0046 Found 719 endpoints with hold violations.
   RSZ-0032 Inserted 803 hold buffers.

A non-default rule with double spacing on Metal4 and Metal5 was tried on the
63 trunk, hub, root and quadrant nets of P20's tree. Global routing and
setup repair took it (no GRT-0183 or ODB-0445, which stopped the tree
builder's rule in earlier runs), and the detailed router started normally
(15,815 and then 4,111 markers in its first two passes, against 14,055 and
3,866 without the rule in P18). It was stopped there for time, so the run
of record routes the trunk without the rule.

3 P21, the run of the designed tree
===================================

P21 is ``make signoff`` on 8 threads from an empty build folder on a clean
checkout of commit ``6665143``, with the designed tree, the SRAM clock
offset, the accumulate loop's byte copies of the read select and the bypass
cleared ahead of each word (specification 4.5), and the fixed outline. It
took 105 minutes beside other runs.

::

   cts    clk 2.075 to 2.389 ns, skew 0.314 ns (estimates), SRAM 2.075 to 2.094 ns
   grt    overflow 0
   route  router violations 0, antenna nets 414
   eco    before: setup -0.679 ns, TNS -6.998 ns, hold -0.077 ns
          after:  setup -0.059 ns, hold +0.013 ns
   eco2   after:  setup +0.111 ns, hold +0.058 ns
   antenna nets 369 before, 0 after

Sign-off read setup and hold met in both modes at all three corners, with
the accumulate loop at +0.227 ns, DRC 0, LVS clean and no antenna. The
following table gives P19 against P21, both at sign-off on the final
database.

+--------------------------------------+------------+------------+
| figure                               | P19        | P21        |
+======================================+============+============+
| setup ``func`` slow / typ / fast, ns | -0.139 /   | +0.178 /   |
|                                      | +1.473 /   | +1.531 /   |
|                                      | +2.194     | +2.210     |
+--------------------------------------+------------+------------+
| setup ``shift`` slow / typ / fast, ns| +0.459 /   | +0.574 /   |
|                                      | +3.323 /   | +3.390 /   |
|                                      | +4.872     | +4.919     |
+--------------------------------------+------------+------------+
| hold ``func`` fast / typ / slow, ns  | -0.152 /   | +0.031 /   |
|                                      | -0.051 /   | +0.084 /   |
|                                      | +0.118     | +0.077     |
+--------------------------------------+------------+------------+
| hold ``shift`` fast / typ / slow, ns | +0.063 /   | +0.046 /   |
|                                      | +0.173 /   | +0.084 /   |
|                                      | +0.286     | +0.077     |
+--------------------------------------+------------+------------+
| accumulate loop, slow, ns            | -0.139     | +0.227     |
+--------------------------------------+------------+------------+
| clk insertion (own check), ns        | 1.913 to   | 1.630 to   |
|                                      | 2.814      | 2.187      |
+--------------------------------------+------------+------------+
| clk skew (own check), ns             | 0.901      | 0.557      |
+--------------------------------------+------------+------------+
| slew misses                          | 2 SRAM     | 1 SRAM     |
|                                      | clock pins | data pin   |
+--------------------------------------+------------+------------+
| antenna nets                         | 3          | 0          |
+--------------------------------------+------------+------------+
| DRC, LVS                             | 0, clean   | 0, clean   |
+--------------------------------------+------------+------------+
| static IR drop                       | 1.81 mV    | 0.89 mV    |
+--------------------------------------+------------+------------+
| power                                | 40.6 mW    | 37.9 mW    |
+--------------------------------------+------------+------------+

What P21 left:

- The clk skew read 0.557 ns extracted, although the balance on placement
  estimates had reached 0.314 ns. The SRAM clock pins ended 0.23 to 0.34 ns
  before the registers' mean of 1.991 ns, and the register trees 0.24 ns
  apart (``u_bist.u_port_gate``'s tree 2.130 to 2.187 ns, the pair 3 BIST
  tree from 1.777 ns). The balance now reads the global route's parasitics,
  and the SRAM clock buffers aim at 0.2 ns before the mean.
- ``u_bank_data_a0.u_sram/A_DIN[30]`` ended at 0.610 ns of slew against the
  macro's 0.595 ns, after the antenna stage's diodes. The new hold stage
  after the antenna stage repairs slew once more.
- The pending rows of setup, hold and antennas had nothing left to hold and
  failed as stale, the committed hand-off views were P19's, and the loop
  report's fault failed on its clean copy, because the new word-start clear
  made ``magnitude_offset`` a start point in no group.

The sign-off command's own skew figure (``clock_skew_ns``) read 0.390 ns,
and its clock checks passed 16 of 16.

4 P22, balance on the global route
==================================

P22 is ``make signoff`` on 8 threads from an empty build folder on a clean
checkout of commit ``367c19f``: P21's design with the tree balanced on the
global route's parasitics, the SRAM clock buffers aimed at 0.2 ns before the
mean, the antenna rounds that route a still-failing net again whole, and the
hold stage after the antenna diodes. It is the run of record.

::

   cts    clk 2.026 to 2.453 ns on placement estimates (balanced on the global route)
   grt    overflow 0, setup -0.402 ns, hold -0.073 ns
   route  clk 1.757 to 2.231 ns extracted, skew 0.474 ns
   eco    before: setup -0.738 ns, TNS -13.017 ns, hold -0.105 ns
          after:  setup +0.096 ns, hold -0.001 ns
   eco2   after:  setup +0.192 ns, hold -0.024 ns
   hold   after:  setup +0.218 / +1.498 / +2.191 ns, hold +0.184 / +0.106 / +0.031 ns
          (slow / typical / fast), 2 cells changed, 1 antenna net repaired

Sign-off on the final database read setup and hold met in both modes at all
three corners, DRC 0, LVS clean, routing clean, no antenna, faults 4 of 4,
and one slew miss, ``u_bank_spectrum.u_sram/A_DIN[45]`` at 0.598 ns against
0.595 ns. The hold stage's last report agreed with sign-off within 1 ps
(slow setup +0.218 against +0.2182 ns, fast hold +0.031 against
+0.0305 ns). The following table gives P21 against P22.

+--------------------------------------+------------+------------+
| figure                               | P21        | P22        |
+======================================+============+============+
| setup ``func`` slow / typ / fast, ns | +0.178 /   | +0.218 /   |
|                                      | +1.531 /   | +1.498 /   |
|                                      | +2.210     | +2.191     |
+--------------------------------------+------------+------------+
| setup ``shift`` slow / typ / fast, ns| +0.574 /   | +0.817 /   |
|                                      | +3.390 /   | +3.502 /   |
|                                      | +4.919     | +4.968     |
+--------------------------------------+------------+------------+
| hold ``func`` fast / typ / slow, ns  | +0.031 /   | +0.031 /   |
|                                      | +0.084 /   | +0.106 /   |
|                                      | +0.077     | +0.184     |
+--------------------------------------+------------+------------+
| hold ``shift`` fast / typ / slow, ns | +0.046 /   | +0.083 /   |
|                                      | +0.084 /   | +0.158 /   |
|                                      | +0.077     | +0.255     |
+--------------------------------------+------------+------------+
| accumulate loop, slow, ns            | +0.227     | +0.266     |
+--------------------------------------+------------+------------+
| clk insertion (own check), ns        | 1.630 to   | 1.763 to   |
|                                      | 2.187      | 2.261      |
+--------------------------------------+------------+------------+
| clk skew (own check), ns             | 0.557      | 0.498      |
+--------------------------------------+------------+------------+
| SRAM clock pins from the clk mean, ns| -0.232 to  | -0.208 to  |
|                                      | -0.344     | -0.042     |
+--------------------------------------+------------+------------+
| slew misses                          | 1          | 1          |
+--------------------------------------+------------+------------+
| static IR drop, power                | 0.89 mV,   | 0.95 mV,   |
|                                      | 37.9 mW    | 36.6 mW    |
+--------------------------------------+------------+------------+

The loop report of P22 by start group, at the slow corner, with typical and
fast for information (ns):

::

   group               starts  worst start -> worst end                           slow    typ    fast
   read word               64  read_data[48] -> accumulate_bypass[48]/D           0.266  2.898  4.369
   bypass                  64  accumulate_bypass[48] -> A_DIN[59]                 0.885  3.360  4.704
   magnitude               64  accumulate_magnitude[49] -> A_DIN[59]              0.708  3.237  4.620
   select and control      12  select_read[6] -> A_DIN[59]                        0.385  3.056  4.526
   address                  8  hypothesis_address[6] -> A_ADDR[6]                 4.688  5.713  6.284
   peak and APB reads      18  u_peak.hypothesis_enable -> A_MEN                  2.592  4.527  5.579
   BIST port              142  pair_select[3] -> A_BM[43]                         0.560  3.310  4.781

The balance on the global route brought the skew from 0.557 to 0.498 ns,
still over 0.35 ns. The logic trees now span 1.763 to 2.159 ns, and the
south pair channels' read registers reach 2.261 ns: the column branch, with
about 1.3 mm of spine and channel wire from the hub, reads some 0.2 ns later
extracted than on the global route. The SRAM clock pins moved to 0.04 to
0.21 ns before the mean. Two well-founded attempts (placement estimates,
then the global route) have missed the 0.35 ns; the next is a balance on the
extraction of a routed trial of the clock nets.

The sign-off run of P22 failed the ``rebuilt`` item only, because the
committed hand-off views were still P19's. The views that P22 built were
then committed (commit ``48926be``, whose flow inputs are P22's). At that
commit, on P22's build folder, ``signoff run --only rebuilt`` passed 5 of 5
and ``make view-check`` passed at both corners. A whole ``signoff run`` at
commit ``f9bee7d`` (P22's figures recorded in ``signoff.csv``), on P22's
build folder, ended as follows.

::

   OPEN  electrical   17 of 19 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF OPEN rishi_acq (not signed off): 30 passed; open: electrical

5 What was not done
===================

- The skew target (0.35 ns) is missed, as above.
- One SRAM data pin is 0.003 ns over its slew limit. A slew repair in the hold
  stage, with the routed cells locked, could not be legalized (DPL-0033 on
  P21's database: new buffers and resized read registers in the channels
  overlapped locked neighbours), so it was taken out.
- The non-default rule on the trunk was not carried into a run.
- The accumulate loop's select copies carry nine loads each with their scan
  output, so repair put a buffer back after each (design review L1).
