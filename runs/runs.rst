.. ============================================================================
.. runs.rst  Table of implementation runs
.. ============================================================================

=====================
Rishi-ACQ run table
=====================

1 Runs
======

Every deciding run of the flow is listed in the following table. Timing is at
the slow corner with 5% OCV and 0.2 ns setup uncertainty, with placement
parasitics and ideal clocks, and hold at the fast corner. Overflow is the
trial global route's total (GRT-0096). No run has reached detailed routing,
so there is no DRC count yet.

+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| run  | LANES | stage  | change         | WNS ns  | TNS ns   | hold ns | overflow | cell um2   |
+======+=======+========+================+=========+==========+=========+==========+============+
| P1   | 2     | place  | first full RTL | -0.687  | -8.53    | -0.170  | not run  | 700,658    |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P2   | 2     | place, | channel fences,| -3.367  | -196.9   | -0.198  | 43,876   | not kept   |
|      |       | trial  | trial route    |         |          |         |          |            |
|      |       | route  |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P3   | 2     | place, | split lane     | -1.198  | -83.6    | -0.174  | 18,225   | 741,284    |
|      |       | trial  | multiplies,    |         |          |         |          |            |
|      |       | route  | registered BIST|         |          |         |          |            |
|      |       |        | hold           |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P4   | 1     | place, | one lane       | -1.054  | -9.88    | -0.172  | 25,308   | 592,037    |
|      |       | trial  |                |         |          |         |          |            |
|      |       | route  |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P5   | 1     | place, | placement      | -0.031  | -0.14    | -0.174  | 25,060   | 568,080    |
|      |       | trial  | buffers        |         |          |         |          |            |
|      |       | route  | removed,       |         |          |         |          |            |
|      |       |        | repair_timing  |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+

The records of these runs are in ``2026-12-23_placement.rst``. The layout
picture of P5 is ``place.png``.
