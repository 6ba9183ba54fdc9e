.. ============================================================================
.. 2026-12-24_release.rst  Runs P23 to P26, last fixes and release 1.0
.. ============================================================================

==================================================
Last fixes and release 1.0 of Rishi-ACQ
==================================================

1 What P22 left
===============

P22, the run of record before these runs, met setup and hold at every
corner with DRC, LVS and antennas clean. Two items stayed open. The spectrum
bank's ``A_DIN[45]`` was 0.003 ns over the macro's slew limit, and the
``clk`` skew was 0.498 ns against the 0.35 ns target. Its arrivals, read on
P22's final database with the slow extraction, put the cause of the skew in
one buffer. The tree stage balances on the global route's estimate, which
read the column branch's spine about 0.2 ns early, so the spine buffer
``clock_column_south`` stepped down to ``sg13g2_buf_8``. Extracted it took
0.54 ns, with a slew of 0.278 ns.

::

   clock_column_root    sg13g2_buf_16  fo   2 out 0.935 slew 0.144
   clock_column_south   sg13g2_buf_8   fo   2 out 1.474 slew 0.278
   clock_channel1       sg13g2_buf_16  fo   4 out 1.825 slew 0.082
   clock_channel1_mid1  sg13g2_buf_16  fo   8 out 2.014 slew 0.093
   ...leaf6             sg13g2_buf_4   fo   8 out 2.258 slew 0.097

The slew pin's driver, ``wire23946`` (``sg13g2_buf_2``), drives 0.134 pF of
wire to a pin 276 um away. The ECO's first round left the net at 0.090 pF and
0.411 ns, which its 20% margin accepted, and the second round's new route
took it to 0.133 pF and 0.593 ns. The antenna stage's routes then took it to
0.598 ns.

2 P23, balance on the extraction
================================

P23 is the third attempt at the skew target, after balancing on placement
estimates (P21, 0.557 ns) and on the global route (P22, 0.498 ns). It ran
from P22's stitched database at commit ``77dd994`` (branch ``s6_balance``,
not merged). Each ECO round balanced the tree again on the extraction of its
input route. A step was kept only where it brought its sinks nearer the
target, sizes went down to ``sg13g2_buf_1`` while the slew stayed under
0.3 ns, and the target moved to the middle of the registers' window after
three passes. The SRAM clock pins took two buffers at the registers' depth,
aimed 0.15 ns early, and the ECO sized up the driver of every SRAM input
above 60% of the macro's slew limit. Tried on P22's final database, the
balance alone took the spread from 0.498 to 0.372 ns before any new route.

The first try stopped in the ECO's router (DRT-0206, 44 clock nets whose
wires no longer met their resized buffers' pins), because the cells were
recorded after the balance. With that order fixed the run reached sign-off.

+----------------------------------+------------------+------------------+
| figure (slow corner unless noted)| P22              | P23              |
+==================================+==================+==================+
| ``clk`` insertion delay          | 1.763 to 2.261 ns| 1.757 to 2.145 ns|
+----------------------------------+------------------+------------------+
| skew                             | 0.498 ns         | 0.388 ns         |
+----------------------------------+------------------+------------------+
| skew after the ECO's two rounds  |                  | 0.438 ns         |
+----------------------------------+------------------+------------------+
| setup WNS ``func``               | +0.218 ns        | +0.038 ns        |
+----------------------------------+------------------+------------------+
| hold WNS ``func``, fast          | +0.031 ns        | +0.038 ns        |
+----------------------------------+------------------+------------------+
| sign-off clock pin slew, typical | within 150 ps    | 168.2 ps, 72 pins|
|                                  |                  | over             |
+----------------------------------+------------------+------------------+
| capacitance                      | within limits    | 303.2 fF on a    |
|                                  |                  | read register's Q|
+----------------------------------+------------------+------------------+

Sign-off's clocks group failed on P23:

::

   FAIL  clocks       14 of 16 items passed, 193 s
      fail slew/func/typ_1p20V_25C: 168.2 ps (at most 150),
           u_front_end.q_cos_low[9]$_DFF_P_/CLK; 72 of 4646 pins over

The balance held clock slews to 0.3 ns at the slow corner, while sign-off
holds every clock pin to 150 ps at the typical corner, so its small leaves
broke that limit. A review of the change from the specification and the
scripts alone, with runs on P22's and P23's databases, gave the findings in
the following table.

+-----+------------------------------------------+------+--------------------------------+
| id  | failing case                             | sev. | outcome                        |
+=====+==========================================+======+================================+
| S1  | The cells were recorded after the        | high | fixed in ``77dd994``           |
|     | balance, so 588 of 726 pins on resized   |      |                                |
|     | buffers had no wire on the new pin.      |      |                                |
+-----+------------------------------------------+------+--------------------------------+
| S2  | The balance does not survive its own     | high | not adopted, see below         |
|     | round. Balanced to 0.306 ns on the first |      |                                |
|     | route, the round's new route read        |      |                                |
|     | 0.487 ns, and nothing after the last     |      |                                |
|     | round balances again.                    |      |                                |
+-----+------------------------------------------+------+--------------------------------+
| S3  | Two SRAM clock buffers at their largest  | med. | not adopted                    |
|     | stand 0.10 to 0.12 ns ahead of the       |      |                                |
|     | target, short of the 0.15 ns aim. At the |      |                                |
|     | fast corner they led the register mean   |      |                                |
|     | by 0 to 0.031 ns, and data_a0 A_DIN[2]   |      |                                |
|     | failed hold by 0.07 ns before repair.    |      |                                |
+-----+------------------------------------------+------+--------------------------------+
| S4  | After the first round, 33 of the 64      | med. | listed; also in P22 at smaller |
|     | hypothesis bank A_DIN worst setup paths  |      | slack cost (+0.340 ns at       |
|     | pass hold buffers from the tree stage    |      | A_DIN[59])                     |
|     | (A_DIN[60] at +0.139 ns).                |      |                                |
+-----+------------------------------------------+------+--------------------------------+
| S5  | The 0.3 ns slew ceiling is checked only  | low  | confirmed by sign-off's clock  |
|     | on a buffer stepping down, and two roots |      | slew failure above             |
|     | ended at 0.312 and 0.317 ns.             |      |                                |
+-----+------------------------------------------+------+--------------------------------+
| S6  | Steps are judged together; 28 buffers    | low  | not adopted                    |
|     | stepped both ways, 110 to 240 leaf steps |      |                                |
|     | were taken back each pass.               |      |                                |
+-----+------------------------------------------+------+--------------------------------+
| S7  | The ECO's driver rule would pick a flop  | low  | registers keep their size in   |
|     | size that is not used, and adds hold     |      | the adopted fix (P25)          |
|     | exposure on SRAM inputs.                 |      |                                |
+-----+------------------------------------------+------+--------------------------------+
| S8  | The port budgets' reference register is  | low  | not adopted                    |
|     | chosen before the balance, 12 ps from    |      |                                |
|     | the new mean.                            |      |                                |
+-----+------------------------------------------+------+--------------------------------+
| S9  | The specification was not updated with   | low  | not adopted                    |
|     | the change.                              |      |                                |
+-----+------------------------------------------+------+--------------------------------+

P23 was not adopted. It took the skew closer (0.388 ns) but not under
0.35 ns, lost 0.18 ns of setup, and broke sign-off's clock slew limit. Its
central fault (S2) is that any balance on one route's extraction is undone
by the next new route, so a balance that holds must come after the last
route of the clock nets and route only the nets it changes. That was not
tried in the time left.

3 P24, SRAM input drivers in the ECO
====================================

P24 took only the ECO's driver rule of P23 (commit ``e71b051``, branch
``s6_slew``, not merged) and ran from P22's routed database. The first
round sized up 71 drivers and its new route left a BIST read data gate at
2.66 ns (``_56054_``, ``sg13g2_a22oi_1``), setup -0.936 ns. The second round
sized up 24 more and left the accumulate loop at -0.090 ns, through the
BIST pair 3 multiplexer's ``_0665_`` (``sg13g2_nand2_1``, 1.04 ns) into the
hypothesis bank's ``A_DIN[51]``. The run was stopped there. Any change
before the ECO's new routes moves individual nets by a few tenths of a
nanosecond, so the fix moved to the last stage.

4 P25, the slew pin in the hold stage
=====================================

P25 ran the hold stage and the finish stage again on P22's antenna database
with one change (commit ``a9bf1dd``). The hold stage sizes up the driver of
an SRAM input above 90% of the macro's limit and legalizes and routes it
with the hold buffers. On P22 that is the one driver.

::

   SRAM input u_bank_spectrum.u_sram/A_DIN[45] at 0.598 ns: wire23946 to sg13g2_buf_4
   drivers of SRAM inputs sized up: 1
   cells added or changed: 3, nets routed again: 6

Timing is P22's to the picosecond. The pin reads 0.325 ns, and the worst
SRAM input is now ``data_a0`` ``A_DIN[7]`` at 0.521 ns. A sign-off run of the timing, electrical, clock, antenna and
routing groups on P25's final database passed every item, and failed only
because the electrical row of the pending list no longer had anything to
hold, so the row was taken out. The hand-off views built from P25 are equal
to P22's.

::

   PASS  slack        42 of 42 items passed, 134 s
   PASS  clocks       16 of 16 items passed, 210 s
   FAIL  electrical   19 of 20 items passed, 134 s
      fail pending/*: nothing fails under the pending row rishi_acq:electrical: remove the row

+----------------------------------+------------------+------------------+
| figure                           | P22              | P25              |
+==================================+==================+==================+
| ``A_DIN[45]`` slew, slow         | 0.598 ns         | 0.325 ns         |
+----------------------------------+------------------+------------------+
| setup WNS ``func``, slow         | +0.218 ns        | +0.218 ns        |
+----------------------------------+------------------+------------------+
| hold WNS ``func``, fast          | +0.031 ns        | +0.031 ns        |
+----------------------------------+------------------+------------------+
| antenna nets, router markers     | 0, 0             | 0, 0             |
+----------------------------------+------------------+------------------+

5 P26, release 1.0
==================

P26 is ``make signoff`` on 8 threads from an empty build folder on a clean
checkout of commit ``2e408ab``, followed by ``signoff run --release``. Every
stage report from the tree stage to the finish stage equals P22's, and the
hold and finish stages equal P25's, so the run repeats exactly at a fixed
thread count. Its sign-off run passed every check.

::

   PASS  electrical   19 of 19 items passed, 80 s
   PASS  slack        42 of 42 items passed, 82 s
   PASS  clocks       16 of 16 items passed, 195 s
   PASS  drc          3 of 3 items passed, 1278 s
   SIGNOFF PASS rishi_acq: 31 passed; not applicable: frozen, levels, record

Of the block's own checks only the insertion-delay check failed, on the
skew.

::

   PASS  clk insertion delay   4553 sinks, 1.763 to 2.261 ns, 0 over 2.55 ns
   FAIL  clk skew              0.498 ns, latest less earliest, against 0.35 ns

The release run on the same build passed too, with the record compared
against the figures that the first run wrote.

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rishi_acq: 32 passed; not applicable: frozen, levels

The figures, the loop report and the built views' checksums are in the
release notes, ``release_1.0.rst``.

6 What was not done
===================

- The skew target is missed after three attempts. A balance that holds
  would have to follow the last route of the clock nets and route only the
  nets that it changes, which was not tried.
- The non-default rule on the trunk was not carried into a run.
- The control mutant with ``capture_enable`` stuck in ``capture_free`` is
  neither killed nor proved equal.
- P23's review finding S8 (the port reference register is chosen before
  the balance) applies to the tree stage of the released flow too, and is
  listed, not fixed. Finding S4 (hold buffers from the tree stage on loop
  paths) was seen on P23 and was not checked on P26.

