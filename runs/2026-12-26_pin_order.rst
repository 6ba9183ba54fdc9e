.. ============================================================================
.. 2026-12-26_pin_order.rst  Derivative pins in the one-lane order, run P66
.. ============================================================================

=====================================================
Derivative pins in the one-lane order, run P66
=====================================================

1 Starting point
================

The derivative ``rishi_acq_l2`` must have its pins on the same edges and
in the same order as ``rishi_acq``. Both floorplans place ``clk``,
``rst_n`` and the sample stream explicitly, and every other pin with
``place_pins`` inside an edge region: APB on the north edge, the report
link on the east edge, test and BIST on the south edge. In the views of
release 1.4 the south (228 pins) and west (33 pins) edges agree, but the
north (83 pins) and east (67 pins) edges hold the same pins in a
different order, since ``place_pins`` orders them by the cells that they
connect to.

2 Change tried
==============

For a design that names a reference view, the floorplan reads the
one-lane block's abstract (``handoff/rishi_acq.lef``) and places each pin
that ``place_pins`` would have placed in the reference's edge order. Each
pin keeps its layer and size, and its position along the edge is scaled
in proportion inside the same region, on the routing tracks and at least
two tracks apart. The two sides of the clock keep-out on the south edge
are scaled apart, so that no pin crosses ``clk``. A pin that is missing on
either side stops the floorplan. A check compares the pin order edge by
edge between the floorplan database and the reference abstract. It failed
on release 1.4's derivative abstract (north and east differ from their
first pin) and on a copy of the reference with two APB pins swapped, and
it passed on the new floorplan. The one-lane floorplan, which names no
reference, stayed byte-identical to P58's.

3 Result
========

P66 placed the derivative with the new pins on 4 threads and built its
clock tree and global route on 7 threads. A second placement with the old
pins on 4 threads gave P59's placement figures exactly. The following
table compares P66 with P59 at the slow corner.

+-----------------------------------+-------------------+-------------------+
| stage                             | P59, release 1.4  | P66, one-lane     |
|                                   | pins              | order             |
+===================================+===================+===================+
| placement, setup WNS / TNS        | -1.215 / -33.80   | -1.139 / -28.00   |
+-----------------------------------+-------------------+-------------------+
| trial route, setup WNS / TNS      | -0.506 / -6.02    | -2.030 / -20.08   |
+-----------------------------------+-------------------+-------------------+
| trial route overflow              | 5                 | 8                 |
+-----------------------------------+-------------------+-------------------+
| clock tree, setup WNS / TNS       | -1.213 / -46.03   | -1.485 / -42.53   |
+-----------------------------------+-------------------+-------------------+
| global route, setup WNS / TNS     | -0.716 / -7.84    | -2.588 / -12.03   |
+-----------------------------------+-------------------+-------------------+
| global route, hold WNS (fast)     | -0.019            | -0.056            |
+-----------------------------------+-------------------+-------------------+

The worst paths are not at the moved pins. After the trial route the
worst path ran from ``u_engine.stage[2]`` to ``u_engine.data_b1_address[1]``,
through an ``sg13g2_nand4_1`` that drove a net of about 250 um at
x = 955 um (2.90 ns against 1.97 ns in P59). After the global route the
worst was the recovery path from the core reset synchronizer through a
chain of ``sg13g2_buf_1`` fanout buffers. The trial route's overflow
stood at the column's east side (x = 792 to 799 um), not at the north or
east edge. The port paths kept their budgets: APB inputs +6.571 ns,
APB outputs +9.975 ns, ``report_ready`` +0.077 ns and the report outputs
+0.151 ns on the placed database.

The new pin order moved the whole placement, and the global route read
1.87 ns more setup miss than P59's. The change was not taken into the
clean runs of commit ``988fac0`` (P67 and P68), whose derivative keeps
the pins of release 1.4, and the pin order stays an open item. A later attempt can order both designs'
pins by bus and bit, so that neither order follows a placement, and judge
both designs through routing.

4 Not checked
=============

No stage after the global route was run, and the routing stage's repair
might have recovered the recovery path. Only one placement with the new
pins was made.
