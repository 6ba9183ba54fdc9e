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
