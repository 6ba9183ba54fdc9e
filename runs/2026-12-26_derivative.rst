.. ============================================================================
.. 2026-12-26_derivative.rst  Runs P55 to P57, the two-lane derivative
.. ============================================================================

==================================================
Two-lane derivative placement, runs P55 to P57
==================================================

1 Starting point
================

The derivative ``rishi_acq_l2`` was first run through the flow of release
1.3 with only its outline changed (388 rows of 3,678 sites, 53.00% at the
floorplan, specification section 11.2). Its netlist has 39,439 logic cells
against 31,306 for one lane. Each trial ran on 4 to 7 threads in a clone of
its own, and P55's top level was an earlier form of
``rtl/rishi_acq_l2.sv`` with the same netlist and instance names.

2 P55, lanes left to the placer
===============================

The placer put both lanes in the north of the logic region, lane 0 in a
strip about 850 um long against the north edge and lane 1 below it
(``l2_place_p55.png``). The placed timing was 2.17 ns short, in lane 0's
product stage. The adder at the end of a product ran 370 um west of its
launch register and back, and the last gate drove 300 um of wire:

::

   0.53    9.37 v _73940_/Y (sg13g2_nand3_1)        x 1,049 um
   0.27    9.64 ^ _73956_/Y (sg13g2_nand3_1)        x   973 um
   1.05   10.84 ^ _73972_/Y (sg13g2_xnor2_1)        x   955 um
   0.04   10.88 ^ ...product_rr_low_3[20]$_DFF_P_/D x 1,254 um
         -2.16   slack (VIOLATED)                   tree stage

The tree stage first stopped on a tap cell of the engine's tree with 639
sinks, more than the 512 that a tap reaches through its two levels. The
tree script now gives such a cell one tap for each part of its sinks
(specification 11.4), which leaves the one-lane tree as it was. With it,
the tree read 1.916 to 2.441 ns and 0.525 ns of skew on placement
estimates.

The global route stage ended with an overflow of 4 and -2.349 ns, now on
a BIST read path whose last gate, a ``sg13g2_a22oi_1`` beside the column,
drove a 5.5 ns slew. The detailed route was clean (0 violations), but the
first ECO round only took setup from -3.059 to -2.045 ns on the extraction,
and its new global route overflowed by 125. P55 was stopped in that
round's detailed route.

3 P56 and P57, lane guides
==========================

For global placement only, each lane's cells now stand in a square guide
of their own at the placer's density, 200 um east of the column, with the
two guides stacked about the point midway between the pair A and pair B
channels (specification 11.3). A cell belongs to the lane that its name
gives, or that most of its neighbours on nets of up to 24 pins belong to,
which assigns 8,710 and 8,418 cells. The timing-driven mode's virtual
repair stopped on a net between a guide and the rest (RSZ-2008), so the
derivative is placed by wirelength, and the guides are removed before
repair and legalization. Raising the timing-driven net weight (5, on 30%
of the nets) had changed nothing in P55's placement, to the last digit.

P57 moved the stack up so that lane 1 stood above the capture bank,
because P56's tree stage showed the accumulate loop at -1.21 ns. Its
trial route came out worse, so the guides stay as in P56. The following
table gives the three trials at the placement stage (placement estimate
and trial global route) and at the tree and global route stages.

+-----------------------------+-----------+-----------+-----------+
| item                        | P55       | P56       | P57       |
+=============================+===========+===========+===========+
| placed WNS, ns              | -2.171    | -1.215    | -1.388    |
+-----------------------------+-----------+-----------+-----------+
| placed TNS, ns              | -95.7     | -33.8     | -47.1     |
+-----------------------------+-----------+-----------+-----------+
| WNS on the trial route, ns  | -1.150    | -0.506    | -1.728    |
+-----------------------------+-----------+-----------+-----------+
| trial route overflow        | 12        | 5         | 15        |
+-----------------------------+-----------+-----------+-----------+
| tree stage WNS, ns          | -2.158    | -1.213    | not run   |
+-----------------------------+-----------+-----------+-----------+
| tree stage skew, ns         | 0.525     | 0.410     | not run   |
+-----------------------------+-----------+-----------+-----------+
| global route stage WNS, ns  | -2.349    | -0.716    | not run   |
+-----------------------------+-----------+-----------+-----------+
| global route overflow       | 4         | 0         | not run   |
+-----------------------------+-----------+-----------+-----------+

At P56's global route stage the worst paths were lane 0's product stage
(-0.72 ns) and the magnitude unit's squarer (-0.67 ns), against -0.336 ns
for release 1.3 at the same stage, with no overflow
(``l2_place_p56.png``). That was judged close enough to start the runs of
record, whose repair rounds took release 1.3 from there to +0.065 ns.
P56 was stopped in its detailed route when they started.
