.. ============================================================================
.. 2026-12-25_power_release.rst  Runs P37 to P49, power measures of release 1.3
.. ============================================================================

==============================================
Release 1.3 power measures, runs P37 to P49
==============================================

1 Starting point
================

Release 1.2 signs off at 36.61 mW on the bench's ``workload`` run (run P36).
The breakdown of that run (runs PA1 and PA2, in the power analysis record)
showed three register groups clocked far more often than they load: the 512
bank read registers on the ungated column branch (2.94 mW), the 512 capture
fill and gather registers on the engine's gate (about 2.8 mW of that gate's
9.87 mW), and the reference bank's write enable held high between accesses
for 87% of the run (0.95 mW of macro power). The measures of the
specification's section 10.2 answer them. The RTL passed the bench at
46,805 cycles a block after every change below.

The runs are listed in the following table. P37 to P42 and P45 ran from
synthesis to the tree stage, P40 on to the global route, and P43 and P44 to
the final database.

+------+-----------------------------------------+------------------------------------------------+
| run  | change                                  | result at the tree stage                       |
+======+=========================================+================================================+
| P37  | SRAM enables, one read gate for each    | read registers 1.2 ns late, clk skew 1.526 ns  |
|      | bank at the mid level of its channel,   | (placement estimate), up to 3.283 ns insertion |
|      | fill, gather, write word and lane gates |                                                |
+------+-----------------------------------------+------------------------------------------------+
| P38  | one read gate for each byte, as a leaf  | read registers 0.25 ns after the other sinks,  |
|      | under the channel mids                  | skew 0.413 ns; power estimate 29.00 mW         |
+------+-----------------------------------------+------------------------------------------------+
| P39  | byte gates at the mid level under taps  | balance spread 0.33 ns, but 0.16 ns of clock   |
|      | of their own, straight onto their eight | slew at the read registers at the typical      |
|      | registers                               | corner (design review P1)                      |
+------+-----------------------------------------+------------------------------------------------+
| P40  | a leaf below each byte gate; lane gate  | read registers 0.4 ns after the SRAM clock,    |
|      | left out (design review P3)             | loop read word group -1.05 ns; stopped at the  |
|      |                                         | global route                                   |
+------+-----------------------------------------+------------------------------------------------+
| P41  | one gate for each four bits, straight   | balance spread 0.263 ns, but the SRAM clock    |
|      | onto its registers, a spine point for   | pins at the mean and the reset term of the new |
|      | each channel                            | enables 0.75 ns late at the gates              |
+------+-----------------------------------------+------------------------------------------------+
| P42  | enables without the reset term, SRAM    | SRAM clock pins 0.07 to 0.11 ns before the     |
|      | clock buffers on the spine points       | mean, 1,507 hold cells (817 in P36), 2.2 ns of |
|      |                                         | them in the accumulate loop                    |
+------+-----------------------------------------+------------------------------------------------+
| P43  | column branch as in release 1.2 with    | 727 hold cells, SRAM clock pins 0.21 ns before |
|      | the read gates as its leaves, no level  | the mean, skew 0.379 ns before the hold stage's|
|      | buffer at the hub                       | balance                                        |
+------+-----------------------------------------+------------------------------------------------+
| P44  | wrapped arithmetic operators in         | setup +0.012 ns after both repair rounds, but  |
|      | synthesis, leaves packed to eight, APB  | 55.16% utilization at the floorplan against    |
|      | response gate, electrical repair in the | 53 +- 1% (the floorplan check in CI); stopped  |
|      | hold stage                              | in the hold stage                              |
+------+-----------------------------------------+------------------------------------------------+
| P45  | P44 with gates over the spectrum,       | balance aimed at the 90th percentile widened   |
|      | stream and report beat words, balance   | the spread from 0.494 to 0.740 ns in its third |
|      | aimed at the 90th percentile            | pass; stopped at the tree stage                |
+------+-----------------------------------------+------------------------------------------------+
| P46  | P45 with each balance step kept only if | spread 0.436 ns after the balance; stopped     |
|      | the spread does not widen               | with P44, since both exceed the utilization    |
+------+-----------------------------------------+------------------------------------------------+
| P47  | P46 without wrapped operators           | 52.97% at the floorplan, but global placement  |
|      |                                         | ran on at 11% overflow while the wirelength    |
|      |                                         | doubled; setup -10.5 ns at placement           |
+------+-----------------------------------------+------------------------------------------------+
| P48  | P47 with ABC mapping for 6.3 ns         | the same netlist as P47, because the area      |
|      |                                         | script does not read the target; stopped       |
+------+-----------------------------------------+------------------------------------------------+
| P49  | P47 with global placement stopped at    | the release candidate, section 6               |
|      | 15% overflow                            |                                                |
+------+-----------------------------------------+------------------------------------------------+

2 Read registers
================

A bank's read register stands along the whole 784 um of the macro's pin
edge, beside its ``A_DOUT`` pins, because nothing may sit between the macro
and the register. One gate for the whole register (P37) had to drive eight
leaves along that edge, and the tree stage reported the following.

::

   FAIL  clk insertion delay                4664 sinks, 1.757 to 3.283 ns, 512 over 2.55 ns
   FAIL  clk skew                           1.526 ns, latest less earliest, against 0.35 ns

A gate for each byte (P38) is local, but a ``sg13g2_slgcp_1``, the kit's
only clock gate with a test enable, is slower than the ``sg13g2_buf_4`` leaf
it replaced, and the read registers arrived about 0.25 ns after the other
sinks (skew 0.413 ns). The design review showed that a byte gate straight
onto its eight registers, level with the rest once it took a mid's place
(P39), gives them 0.16 ns of clock slew at the typical corner against
sign-off's 150 ps. A leaf buffer below the gate (P40) fixed the slew but
made the read registers late again, 0.4 ns after the SRAM clock, and the
accumulate loop's read word group read -1.05 ns.

The answer is a gate for each four bits, straight onto its four registers
as a leaf of the channel's mids (P41 on). The 128 gates load the channel
taps no more than the 64 leaves of release 1.2, since four mids serve each
channel.

3 SRAM clock pins and hold
==========================

The macros' input hold times (0.93 ns on ``A_DIN`` at the slow corner, 0.36
ns at the fast one) need the SRAM clock pins a level above the registers,
as the specification's section 7.1 gives. In P41 the channel tap drove only
the two SRAM clock buffers, and the first balance, which aims the SRAM
buffers 0.2 ns before the mean, stepped that tap down on its own
early sinks until the SRAM clock pins reached the mean. With the SRAM
buffers on a spine point of each channel (P42) they came 0.07 to 0.11 ns
before the mean at the slow corner and level with the read registers at
the fast one (0.47 against 0.48 ns, placement estimate), and hold repair
took 1,507 delay cells, 1,196 of them on the BIST pair multiplexers into
the macros, against 791 there in P36. Three of them, 2.16 ns together, sat
in the accumulate loop's adders, because the least significant bits' short
paths share the gates of the carry chain.

P43 returns to release 1.2's column branch (two spines, a tap at each
channel's centre, mids, and the SRAM clock buffers on the tap) with the read
gates in place of the leaves, and drops the column branch's level buffer at
the hub, because a gate takes about as long as a leaf and the level buffer
together. The tree stage then gave the following.

::

   PASS  clk insertion delay                4664 sinks, 1.712 to 2.090 ns, 0 over 2.55 ns
   FAIL  clk skew                           0.379 ns, latest less earliest, against 0.35 ns
   INFO  u_bank_capture.u_sram/A_CLK        1.724 ns, -0.213 ns from the clk mean
   [INFO RSZ-0032] Inserted 727 hold buffers.

The skew at the tree stage is measured on placement estimates before the
hold stage's balance, which in P36 took 0.290 ns there to 0.318 ns at
sign-off.

4 Enables
=========

The new gates' enables first carried the engine gate's whole enable,
reset term included. The synchronized core reset reaches its registers
through a deep buffer tree, and at the gates, whose clock arrives at the
hub about 1.2 ns before the registers', it missed setup by 0.75 ns (P41).
No load is asked for in reset (the arrival, transfer and write request
registers are reset), so the enables now carry only the engine's activity
term.

5 Power and timing of P43, and what followed
============================================

P43 ran to the final database and sign-off, which gave the following
(``signoff run``, no ``--record``).

::

   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_bank_data_b1.read_data[52]$_DFF_P_/Q 312.8 fF (at most 300)
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bist.bist_dout[3]$_DFF_PN0_/D 2.659 ns (at most 2.507)
   FAIL  slack        40 of 42 items passed
   FAIL  goals        3 of 4 items passed
         fail power_mw: 31.485 (at most 31)
   SIGNOFF FAIL rishi_acq (not signed off): 27 passed; failed: slack, electrical, goals, record

Its groups against release 1.2 are given in the following table, in mW.

+----------------+---------+---------+---------+
| group          | 1.2     | P43     | change  |
+================+=========+=========+=========+
| clock network  | 8.671   | 8.205   | -0.466  |
+----------------+---------+---------+---------+
| sequential     | 14.566  | 10.558  | -4.008  |
+----------------+---------+---------+---------+
| combinational  | 5.479   | 5.784   | +0.305  |
+----------------+---------+---------+---------+
| SRAM macros    | 7.892   | 6.939   | -0.953  |
+----------------+---------+---------+---------+
| total          | 36.608  | 31.485  | -5.123  |
+----------------+---------+---------+---------+

The registers and macros came down as section 10 of the specification
estimated, but the clock network did not. Of the 237 leaves of the engine's
and the ungated trees, 133 were ``sg13g2_buf_16`` and 53 ``sg13g2_buf_8``,
because the tree stage's balance aimed at the mean and sped the later half
of the leaves up, and the leaves held six sinks on average. The lane's
product adders came out of ABC as ripple chains, 35 gates from
``weight_real_2`` to ``product_ir_low_3[21]``, -1.63 ns at placement and
-0.857 ns at sign-off. The two electrical misses appeared with the antenna
diodes, after both repair rounds.

P44 answered with wrapped arithmetic operators in synthesis (each adder of
ten bits or more a prefix tree, each multiply mapped by its architecture,
and the flow's speed script for ABC), with the leaves packed to eight, a
gate over the held APB response, and electrical repair in the hold stage.
Its setup read +0.045 ns after the first repair round, against -0.980 ns
in P43. But its cell area grew by 7.6%, and the floorplan check in CI read
the following, against the specification's 53% of the fixed outline.

::

   FAIL  utilization at floorplan           55.16 % (53 +- 1)

The wrapped operators were therefore dropped again (P47). P48 asked ABC
for a 6.3 ns clock in their place, but the area script that the flow runs
does not read that target, and P48's netlist equalled P47's but for its
source paths. Synthesis with wrapped operators also
logged an ABC abort (return code 134) while it mapped the top module for
the choice of adder architectures, in every run; the mapped netlist that
followed was complete.

P45 added three more gates (the spectrum write word, the stream word into
the accumulate unit and the report beat register, together some 0.55 mW at
P43's figures) and aimed the balance at the arrival that 90% of the sinks
reach, so that early branches slow down on smaller buffers. Its balance
widened the spread in the third pass (0.494 to 0.740 ns), because each
level's step works on the arrivals measured before the step. From P46 on,
a step stands only if the spread does not widen, and P46 ended the balance
at 0.436 ns.

P47's global placement lowered its overflow to 0.14 by iteration 380 at
2.78 million um of wirelength, then held it near 0.11 for 60 iterations
while the wirelength grew to 5.37 million um before it reached the target
of 0.10 (P43 reached it at iteration 410, at 3.68 million um). Setup read
-10.49 ns at placement, on gates that each drove a long wire. From P49 on,
placement stops at 15% overflow and the legalizer takes up the rest.

6 Run P49
=========

P49 ran in a clean clone from an empty build folder at commit ``6f8b5e3``,
whose placement was stopped and run again at ``f937b17`` (placement at 15%
overflow), with the hold stage's setup repair pulled in at ``b50a4af``
before that stage first ran. Its hold stage stopped at ``b50a4af`` in an
electrical repair that the stage had gained for P43's two misses
(RSZ-0074, no route tree for a net on the incremental global route), and
ran again at ``ef64082`` without it. Every other stage ran once. The
stages gave the following.

+--------------------------------+--------------------------------------------------+
| stage                          | result                                           |
+================================+==================================================+
| floorplan                      | 52.97% utilization                               |
+--------------------------------+--------------------------------------------------+
| placement                      | setup -0.816 ns, lane product adders             |
+--------------------------------+--------------------------------------------------+
| tree                           | balance spread 0.337 ns on the global route's    |
|                                | estimate; insertion 2.249 to 2.800 ns (mean      |
|                                | 2.486 ns) in the stage's report, against 2.026   |
|                                | to 2.453 ns (mean 2.233 ns) in P36; 718 hold     |
|                                | cells                                            |
+--------------------------------+--------------------------------------------------+
| repair rounds                  | setup -1.539, -0.386 and -0.494 ns on each       |
|                                | round's extraction; the last miss was the stage  |
|                                | counter's fanout into the lane's operand         |
|                                | multiplexers, on a chain of ``sg13g2_buf_1``     |
+--------------------------------+--------------------------------------------------+
| hold stage                     | skew 0.654 ns (1.931 to 2.585 ns) on the         |
|                                | antenna stage's extraction; the balance refused  |
|                                | every step, because setup stood below its floor  |
|                                | of 0.15 ns; setup -0.434 to +0.103 ns after the  |
|                                | third repair (four cells sized up)               |
+--------------------------------+--------------------------------------------------+

Aiming the tree stage's balance at the 90th percentile made the tree
about 0.25 ns later throughout, and the first insertion delay target (2.55
ns) is missed at 2.585 ns. The balance of the hold stage, which took P36
from 0.498 to 0.304 ns, did not run, because its rule refuses any step
while setup stands below 0.15 ns, and the third setup repair came after
it. The next run needs the tree stage's balance aimed at the mean again,
with the step rule of P46 and the packed leaves kept, the hold stage's
setup repair ahead of its balance, and a balance rule that refuses only a
step that lowers setup.

Sign-off on P49's final database (``signoff run``, no ``--record``) gave
the following.

::

   PASS  slack        42 of 42 items passed
   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_bank_data_b0.read_data[50]$_DFF_P_/Q 361.3 fF (at most 300), _54538_/Y 319.8 fF (at most 300)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 234.72 ps (at most 150), u_core_regs.access_read_data[0]$_DFFE_PP_/CLK; 6 of 4757 pins over
   PASS  goals        4 of 4 items passed
   FAIL  record       12 of 16 items passed
         fail power_mw: 28.064, recorded as 36.617 (within 0.732)
   SIGNOFF FAIL rishi_acq (not signed off): 28 passed; failed: clocks, electrical, record; not applicable: frozen, rebuilt, levels

``record`` compares with release 1.2's recorded figures, as a run without
``--record`` does. The power groups are clock network 5.500, sequential
9.814, combinational 5.811 and SRAM macros 6.940 mW, 28.064 mW in all,
and the static IR drop is 0.094% (1.12 mV). The block's own checks on the
same database gave the following.

::

   FAIL  clk insertion delay                4664 sinks, 1.931 to 2.585 ns, 119 over 2.55 ns
   FAIL  clk skew                           0.654 ns, latest less earliest, against 0.35 ns
   PASS  loop setup, slow corner            0.113 ns, read word, u_bank_hypothesis.read_data[33]$_DFF_P_/Q to u_mag_accum.accumulate_bypass[42]$_DFF_PN0_/D
   PASS  eight chains to scan_out           lengths 666 665 665 665 665 665 665 101, open
   SCAN FLUSH PASS
   XCHECK PASS

The floorplan and scan check passed every item. The view check was not
run, because the committed views are release 1.2's and P49's are not a
release. The two-lane run passed on the same RTL in its own build.
