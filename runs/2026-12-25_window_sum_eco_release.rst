.. ============================================================================
.. 2026-12-25_window_sum_eco_release.rst  Runs P33 to P35, window sum ECO
.. closed and released as 1.2
.. ============================================================================

==================================================
Window sum ECO, closure and release 1.2
==================================================

1 Where the trials stood
========================

The first trials of the window sum ECO (record "Window sum ECO on release
1.1, first trials", runs P31 and P32) left two causes open. The worst setup
path ran inside the new accumulator through 21 gates (-1.095 ns in P32), and
the new flops' clock came late (``clk`` skew 0.446 ns in P32, target
0.35 ns). P33 and P34 each took on one cause. Both ran the insertion stage
and the released antenna, hold, finish and view stages on a copy of P30's
build at 8 threads, and each was signed off with the ECO configuration
(``signoff run signoff/rishi_acq_eco.toml`` with its own ``--out``).

2 P33: the new logic's mapping
==============================

The accumulator's 26-bit adder is a Kogge-Stone prefix tree after Yosys's
mapping of its adders, but the synthesis script then ran Yosys's own generic
ABC pass, which optimizes area with no delay model, before the delay-driven
mapping against the kit. That pass folded the prefix trees back into carry
chains. Timed alone with the slow corner's Liberty and no wires, the worst
flop-to-flop path of the new logic ran through 18 gates in 3.77 ns, and
``abc -D`` at 7.3, 3 or 1.5 ns gave the same netlist. With the generic pass
left out (``synth -noabc``) and one mapping, ``&dch`` and ``&nf`` at a 2 ns
target, the same path runs through 7 gates in 2.01 ns, for 693 cells against
642 (``eco/synth_eco.tcl``).

P33's clock attachment was P32's, with the new branch buffer standing at
its leaves' mean and sized by measurement. Its sign-off figures are given
in section 4. Setup, the electrical checks and the rerouted-net target now
pass, and the equivalence check proves the new mapping (6 of 6 items). The
``clk`` skew got worse, 0.547 ns (``scripts/insertion_delay.tcl`` on P33's
final database), because three new leaves had joined released branch nets
whose drivers stood 340 um away (``clock_tree1_t11_mid0`` and ``_mid1``):
their sinks came at 2.26 to 2.38 ns against 2.00 to 2.06 ns under the new
branch. The loop paths passed at +0.202 ns.

3 P34: the new clock branches
=============================

P34 keeps every new leaf off a released parent whose driver is over 120 um
away, so the ``search_clk`` groups went under two new branches and the
``report_clk`` groups under a third. Each branch's parent (the tree net it
first joined, or one of the two above it) and its size were chosen by the
sinks' mean clock arrival on the placement estimate, nearest to the mean of
the released ``clk`` registers. A first start of P34 stopped with
ODB-0372, because the released nets were already held from change when
the measurement moved a branch; they are now held only after it.

The new sinks came at 1.800 to 2.148 ns, inside the released spread except
for one branch. The branch of two leaves, as ``sg13g2_buf_4`` (the
smallest size then tried, 0.16 ns before the registers' mean on the
estimate), brought its 13 sinks to 1.800 to 1.849 ns, the earliest of the tree, and
the skew read 0.367 ns. The sizes now go down to
``sg13g2_buf_1``, and the nearest parent and the largest size come first,
the first within 0.1 ns of the registers' mean being taken. On P34's
placement this rule gives that branch ``sg13g2_buf_1`` at 0.06 ns from the
mean, and leaves the other two within 0.08 ns. The loop paths passed at
+0.210 ns, and the scan flush passed on all eight chains (seven of 664
flops and one of 101).

4 Figures of the trials
=======================

The figures below are sign-off's on each final database (ECO
configuration), the own checks' where marked, against release 1.1.

+-------------------------------+-------------+-------------+-------------+
| figure                        | P30 (1.1)   | P33         | P34         |
+===============================+=============+=============+=============+
| setup WNS ``func``, slow      | +0.208 ns   | +0.069 ns   | +0.124 ns   |
+-------------------------------+-------------+-------------+-------------+
| setup WNS ``shift``, slow     | +0.816 ns   | +0.178 ns   | +0.124 ns   |
+-------------------------------+-------------+-------------+-------------+
| hold WNS ``func``, fast       | +0.048 ns   | +0.031 ns   | +0.032 ns   |
+-------------------------------+-------------+-------------+-------------+
| ``clk`` skew (own check)      | 0.315 ns    | 0.547 ns    | 0.367 ns    |
+-------------------------------+-------------+-------------+-------------+
| loop paths, slow (own check)  | +0.294 ns   | +0.202 ns   | +0.210 ns   |
+-------------------------------+-------------+-------------+-------------+
| cells added / rerouted nets   | none        | 782 / 2,116 | 781 / 2,077 |
+-------------------------------+-------------+-------------+-------------+
| power, workload               | 36.62 mW    | 36.62 mW    | 36.61 mW    |
+-------------------------------+-------------+-------------+-------------+
| cell area                     | 691,114 um2 | 705,392 um2 | 705,363 um2 |
+-------------------------------+-------------+-------------+-------------+

Both sign-off runs ended in SIGNOFF FAIL with 28 checks passed. The failed
checks (slack, electrical, goals) failed only because their pending rows,
written for P31, no longer had anything to cover. The hand-off views and
the record stayed open. Equivalence, frozen (ports, pins, pin order,
outline and placement unchanged, no released cell removed, moved or
resized), bench, coverage, mutants, gate-level simulation, faults, DRC,
LVS, routing, antennas and IR drop passed in both.

5 Release run P35
=================

P35 is the release run of release 1.2 (notes "Rishi-ACQ release 1.2"),
in a clean clone on 8 threads. Its build folder started empty, and the
released design rebuilt to P30's checksums (``6_final.v`` 4d044778...1eba8,
``6_final_slow.spef`` 6610e7b7...57cfb). Its ECO stages ran the rules of
section 3 with the smaller sizes. The insertion chose the branches' parents
and sizes as follows, on the placement estimate.

::

   released clk sinks' mean     2.255 ns
   clock branch                 window_sum_eco.clock_branch0 on clock_tree1_t21_net as sg13g2_buf_8, 2.176 ns
   clock branch                 window_sum_eco.clock_branch1 on clock_tree1_t21_net as sg13g2_buf_1, 2.195 ns
   clock branch                 window_sum_eco.clock_branch2 on clock_tree2_t21_net as sg13g2_buf_16, 2.178 ns

The extracted ``clk`` arrivals then spread from 1.846 to 2.164 ns over
4,656 sinks, a skew of 0.318 ns, against 0.315 ns in release 1.1. Both
configurations end in SIGNOFF PASS (the ECO's with 32 checks passed), and
every own check passes on the ECO's database. The first sign-off pass, at
commit ``8d74edb``, failed the ECO's floorplan and scan check on two items
that the check itself caused: it read the filled final database as the
placement (20,316 cells in the channels outside their fences, the fill
among them), and its simple chain trace
followed a Q net's first buffer, a released hold cell, into functional
logic (chain 2 stopped after 128 flops). The check now reads the inserted
database as the placement and searches every buffer branch of a link, and
a chain cut at its 128th flop fails it.

+-------------------------------+-------------+-------------+
| figure                        | P30 (1.1)   | P35 (1.2)   |
+===============================+=============+=============+
| setup WNS ``func``, slow      | +0.208 ns   | +0.138 ns   |
+-------------------------------+-------------+-------------+
| setup WNS ``shift``, slow     | +0.816 ns   | +0.138 ns   |
+-------------------------------+-------------+-------------+
| hold WNS ``func``, fast       | +0.048 ns   | +0.039 ns   |
+-------------------------------+-------------+-------------+
| ``clk`` skew (own check)      | 0.315 ns    | 0.318 ns    |
+-------------------------------+-------------+-------------+
| loop paths, slow (own check)  | +0.294 ns   | +0.218 ns   |
+-------------------------------+-------------+-------------+
| cells added / rerouted nets   | none        | 781 / 2,199 |
+-------------------------------+-------------+-------------+
| power, workload               | 36.62 mW    | 36.61 mW    |
+-------------------------------+-------------+-------------+
| cell area                     | 691,114 um2 | 705,484 um2 |
+-------------------------------+-------------+-------------+

6 Not checked
=============

The P33 and P34 sign-off runs were not given ``--record``, and their
figures appear only here. The ECO's own-check figures of P33 and P34 come
from the scripts run by hand on their databases (insertion delay, loop
paths and, for P34, the scan flush), not from ``make signoff``. The
branch rule's choice on P34's placement was measured by a copy of the
insertion stage's measurement on P34's placed database, not by a full
run.
