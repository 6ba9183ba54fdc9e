.. ============================================================================
.. 2026-12-25_balance.rst  Runs P27 to P30, clock balance on extraction
.. ============================================================================

==================================================
Clock balance on extraction and release 1.1
==================================================

1 What P26 left
===============

Release 1.0 (P26) passed sign-off with one of the block's own checks open.
The ``clk`` skew read 0.498 ns against the 0.35 ns target of the
specification's clock tree section, from 1.763 ns at the front end's tree
to 2.261 ns at the read registers of the south channels. The arrivals on
P26's final database put the late end below one buffer, the column spine's
``clock_column_south`` (``sg13g2_buf_8``, 0.539 ns, output slew 0.278 ns),
which the tree stage had sized down on the global route's estimate. The
early end lay under a few quadrant and tap buffers of the logic region's
trees (``clock_tree4``, ``clock_tree3``, ``clock_tree1``).

::

   1.763  u_front_end.block_first   clock_tree4_t11_mid0_leaf0 ... u_front_end.u_mixer_gate
   2.261  u_bank_data_b0.read_data  clock_channel1_mid1_leaf6 ... clock_column_south

Three attempts had missed the target: balance on placement estimates (P21,
0.557 ns), on the global route (P22, 0.498 ns) and on each ECO round's
extraction (P23, 0.388 ns, undone by each round's new routes). The antenna
stage is the last that routes clock nets, so a balance on its extraction,
routing only what it changes, had not been tried.

2 P27, balance in the hold stage
================================

The hold stage now opens with ``flow/clock_balance.tcl``. At each step one
clock buffer below the trunk is resized by one size, and the step that most
lowers the squared distance of the sinks outside a 0.28 ns window is kept.
A step is refused where a register or SRAM clock pin on the buffer's nets
would exceed 0.135 ns at the typical corner, where a clock cell input would
exceed 0.30 ns there, or where slow-corner setup would drop below 0.15 ns.
P27 ran on a copy of P26's build at 6 threads, from the antenna stage's
database, with commits on branch ``s7_bal``.

The first try stopped in legalization (DPL-0033). The stage legalizes only
the cells that it adds, and ``clock_channel2_mid1_leaf6``, grown from
``sg13g2_buf_4`` to ``sg13g2_buf_8`` in place, lay over a tie cell. A buffer
that grows now takes a free place in its row, keeping its left or right
edge, or is not grown. The second try stopped in the detailed router
(DRT-0206), because the cells were recorded after the balance and the
resized buffers kept their old wires. With the record moved ahead of the
balance, the third try completed.

::

   clock balance start: 4553 sinks, 1014 buffers, skew 0.498 ns, cost 2.3086
   clock balance  1: clock_column_south  +1 to sg13g2_buf_16 skew 0.441 ns, cost 0.4020
   clock balance  2: clock_tree4_q00     -1 to sg13g2_buf_8  skew 0.403 ns, cost 0.1711
   ...
   clock balance 19: clock_tree4_t00_mid0 +1 to sg13g2_buf_8 skew 0.304 ns, cost 0.0011
   clock balance end: skew 0.304 ns (1.857 to 2.161), 17 buffers resized

The hold repair then added 5 buffers, and 41 nets were routed again. On the
stage's own extraction after the new routes the skew read 0.315 ns, so the
routes moved it by 0.011 ns. Sign-off's timing groups on P27's final
database passed (``signoff run --only timing``, 8 of 8), with a clock-pin
slew of 116.8 ps at the typical corner.

3 P28, trunk wire rule
======================

P28 routed the trunk and the column spine (six nets from
``clock_entry_buffer`` to ``clock_column_south``) under a rule of twice the
width and twice the spacing on Metal4 and Metal5, from the tree stage on, at
8 threads (branch ``s7_ndr``). The tree stage's balance reads the global
route's estimate, which does not see the rule, and the spine came out much
faster on extraction than balanced. On the first ECO round's extraction the
column branch arrived up to 0.5 ns before the logic region (``data_a0``
clock pin 1.405 ns, latest sink 2.146 ns), and setup read -0.231 ns after
that round. The second round stopped in the detailed router.

::

   Error: clock_trunk1_net 1 pin not visited #guides = 7
   Error: clock_column_south_net 3 pin not visited #guides = 44
   [ERROR DRT-0206] checkConnectivity error.

The rule is not used. The tree keeps the default width, and the balance of
P27 stands in for what the wider spine would have given.

4 P29, the hold stage at 8 threads
==================================

P29 repeated P27's hold stage and ran the finish stage and the views at
8 threads, on a copy of P26's build, so that the committed views come from
the thread count of the release run. The balance took the same 19 steps,
and the stage's report equals P27's.

5 P30, release 1.1
==================

P30 is ``make signoff`` on 8 threads from an empty build folder, on a clean
checkout of commit ``7a880d5``, followed by ``signoff run --release`` on the
same build. It took 93 minutes to the end of the block's own checks, a
time that depends on the machine. Every
stage report from the tree stage to the antenna stage equals P26's, and the
hold stage's report equals P29's, and so do the netlist and SPEF checksums.
``signoff run --record`` ended in SIGNOFF PASS (31 passed), every own
check passed, and ``signoff run --release`` ended in SIGNOFF PASS (32
passed, record 16 of 16).

::

   PASS  clk insertion delay                4553 sinks, 1.844 to 2.159 ns, 0 over 2.55 ns
   PASS  clk skew                           0.315 ns, latest less earliest, against 0.35 ns
   PASS  loop setup, slow corner            0.294 ns, select and control, u_mag_accum.select_read[6]$_DFF_PN0_/Q to u_bank_hypothesis.u_sram/A_DIN[59]
   SIGNOFF PASS rishi_acq: 31 passed; not applicable: frozen, levels, record

The figures before and after the balance are given in the following table,
at the slow corner with extracted parasitics unless noted.

+-----------------------------------+---------------------------+---------------------------+
| figure                            | P26 (release 1.0)         | P30 (release 1.1)         |
+===================================+===========================+===========================+
| ``clk`` insertion delay           | 1.763 to 2.261 ns         | 1.844 to 2.159 ns         |
+-----------------------------------+---------------------------+---------------------------+
| ``clk`` skew (own check)          | 0.498 ns, fails           | 0.315 ns, passes          |
+-----------------------------------+---------------------------+---------------------------+
| ``clk`` skew (sign-off's figure)  | 0.474 ns                  | 0.261 ns                  |
+-----------------------------------+---------------------------+---------------------------+
| SRAM clock pins                   | 1.798 to 1.964 ns         | 1.844 to 1.871 ns         |
+-----------------------------------+---------------------------+---------------------------+
| port registers about the mean     | -0.209 to +0.136 ns       | -0.130 to +0.106 ns       |
+-----------------------------------+---------------------------+---------------------------+
| clock pin slew, typical corner    | 121.7 ps                  | 116.8 ps                  |
+-----------------------------------+---------------------------+---------------------------+
| setup ``func`` slow / typ / fast  | +0.218 / +1.498 / +2.191  | +0.208 / +1.492 / +2.187  |
+-----------------------------------+---------------------------+---------------------------+
| hold ``func`` fast / typ / slow   | +0.031 / +0.106 / +0.184  | +0.048 / +0.080 / +0.138  |
+-----------------------------------+---------------------------+---------------------------+
| loop paths, worst                 | +0.266 ns (read word)     | +0.294 ns (select)        |
+-----------------------------------+---------------------------+---------------------------+
| cells added by the hold stage     | 3 changed, 6 nets routed  | 23 changed, 41 nets       |
+-----------------------------------+---------------------------+---------------------------+
| cell area                         | 691,199 um2               | 691,114 um2               |
+-----------------------------------+---------------------------+---------------------------+
| power, workload                   | 36.64 mW                  | 36.62 mW                  |
+-----------------------------------+---------------------------+---------------------------+

The balance moved the hypothesis bank's clock pin from 1.949 to 1.844 ns, so
the loop's select paths to its data inputs lost 0.09 ns (+0.385 to +0.294 ns),
while the read word group, whose registers moved with the bank, gained.

6 Not done
==========

- The trunk wire rule of P28 was not carried further. A second try would
  need the tree stage's balance to see the rule's resistance, and a route
  of the rule's nets in the ECO rounds that the router accepts.
- The capture read mutant survives (testbench notes, section 5.1). A trace
  shows it at ``bist_dout`` in a word that the interface leaves unspecified,
  and the proofs tried (PDR on a block miter and on an engine miter, and
  k-induction) were stopped undecided.
- The review findings S4 (tree-stage hold buffers on loop paths) and S8
  (port reference registers chosen before the parasitics in the ECO rounds)
  were not checked again on P30. They were checked later by query on P30's
  final database (Rishi-ACQ design review, section 2).
