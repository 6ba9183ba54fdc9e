.. ============================================================================
.. 2026-12-26_clock_balance.rst  Runs P50 to P54, the clock tree's balance
.. ============================================================================

==============================================
Release 1.3 clock balance, runs P50 to P54
==============================================

1 Starting point
================

Run P49 (record of the power measures, section 6) reached 28.064 mW with
setup and hold met, but it missed four items: the first insertion delay
target (2.585 ns against 2.55 ns), the skew target (0.654 ns against
0.35 ns), sign-off's clock slew (234.7 ps at six register clock pins
against 150 ps) and sign-off's capacitance (361.3 fF and 319.8 fF against
300 fF). The tree's arrivals on P49's databases were read by group, at
the slow corner, with the placement estimate of the tree stage and with
the extraction after the first repair round (``5_3_eco``):

+-------------------------------+-------+-----------------+-----------------+
| sinks below                   | sinks | estimate, ns    | extracted, ns   |
+===============================+=======+=================+=================+
| column branch, SRAM clocks    | 8     | 1.861 to 1.873  | 2.223 to 2.311  |
+-------------------------------+-------+-----------------+-----------------+
| column branch, read gates     | 512   | 2.109 to 2.141  | 2.469 to 2.604  |
+-------------------------------+-------+-----------------+-----------------+
| register gate (tree 20)       | 174   | 2.071 to 2.273  | 2.321 to 2.633  |
+-------------------------------+-------+-----------------+-----------------+
| report gate (tree 3)          | 64    | 2.005 to 2.030  | 1.923 to 1.970  |
+-------------------------------+-------+-----------------+-----------------+
| engine gate (tree 10)         | 1,114 | 1.953 to 2.153  | 2.077 to 2.277  |
+-------------------------------+-------+-----------------+-----------------+

Some trees came out 0.3 to 0.4 ns later than the estimate said, others
not at all. Their clock paths showed why: the long nets below the hub
(the column root, 2,110 um of routed wire, and the register gate's root,
1,866 um) had 0.40 and 0.43 pF extracted against 0.18 and 0.26 pF
estimated, and their ``sg13g2_buf_4`` drivers, sized down by the balance,
turned that into 0.64 and 0.68 ns of slew. A fit of the extracted
capacitance of P49's 968 routed clock nets against their routed length by
layer (slow corner, sign-off's scaling of 1.12 included) gave 1.82e-4 pF/um
on Metal4 and 1.92e-4 pF/um on Metal5. The platform's layer values, which
the tree stage's global-route estimate reads, are 1.66e-4 and 0.86e-4, so
every clock wire on Metal5 was estimated at less than half its load.

The clock slew miss sat behind an ``sg13g2_buf_2`` leaf of the response
gate's tree with six registers spread over its cell; the balance had sized
it down to slow its branch. The capacitance misses were the output of one
data bank read register and an inverter, each over its limit after the
second repair round routed every signal net again; the round before had
left the same register of the other B bank over it.

2 Measures
==========

- The tree stage's balance reads the global route with the fitted wire
  capacitances on Metal4 and Metal5 (scaled by 0.88/1.12 at the fast
  corner), and aims at the mean arrival again.
- Roots and quadrant buffers keep ``sg13g2_buf_8`` or more. A step down
  is taken back where the buffer's own net then shows more than 0.18 ns
  of slew at a register clock pin (about 0.14 ns at the typical corner) or
  0.30 ns at a clock cell input.
- Each gated tree's root buffer stands one row below its gate (P51).
- The hold stage repairs setup by sizing and pin swaps first, then sizes up
  any clock buffer whose sinks see more than 0.135 ns of slew at the typical
  corner, then balances on the antenna stage's extraction with a setup floor
  of 0.15 ns or the setup it starts from, where that is lower.
- The hold stage sizes up the driver of every slew and capacitance miss on
  that extraction by one size, registers included, and routes only its net
  again.

3 Runs
======

P50 and P51 ran the tree stage alone, on P49's scan-stitched placement
(same RTL and scripts up to that stage, build copied in a clean clone).

+------+-------------------------------------+----------------------------------------------+
| run  | change                              | result at the tree stage                     |
+======+=====================================+==============================================+
| P50  | fitted wire capacitance, mean aim,  | balance spread 0.922 to 0.697 ns; the BIST   |
|      | root floor, slew rule               | pairs' trees 24 and 25 at 2.31 to 2.65 ns    |
|      |                                     | against 1.79 to 2.15 ns for the rest (global |
|      |                                     | route estimate with the fitted values);      |
|      |                                     | setup -0.792 ns                              |
+------+-------------------------------------+----------------------------------------------+
| P51  | roots one row below their gates     | balance spread 0.523 to 0.455 ns; global     |
|      |                                     | route estimate 1.69 to 2.09 ns at the        |
|      |                                     | registers, SRAM clocks 1.53 to 1.83 ns;      |
|      |                                     | stage report (placement estimate) 1.926 to   |
|      |                                     | 2.316 ns, skew 0.389 ns; setup -0.857 ns     |
+------+-------------------------------------+----------------------------------------------+

In P50 the BIST pairs' port gates stood 40 um north of the hub and their
roots in a column 130 um south of it, so each gate's ``sg13g2_slgcp_1``
drove 0.16 pF of wire; once the balance had grown the roots to
``sg13g2_buf_16``, the gate's output slew was 1.02 ns and its delay
0.77 ns. P49 had the same placement, with ``sg13g2_buf_4`` roots (0.37 ns
of slew).

P52 continued P51 in the same clone from the global route on, at six
threads, and tried the hold stage in the following forms. Each form ran
from the antenna stage's database. Its figures are at the slow corner for
setup and the fast and typical corners for hold, on the stage's own
extraction, and the skew is the spread of the ``clk`` sinks' rising
arrivals as the balance measures it.

+------+---------------------------------------+------------------------------------------------+
| form | hold stage                            | result                                         |
+======+=======================================+================================================+
| a    | one round; setup repair with sizing   | balance 0.519 to 0.346 ns (24 buffers); five   |
|      | and pin swaps, then the balance, then | read registers sized up for capacitance        |
|      | hold and electrical repair            | overlapped locked neighbours, and the          |
|      |                                       | placement check stopped the stage (DPL-0033)   |
+------+---------------------------------------+------------------------------------------------+
| b    | as a, with the overlapped neighbours  | setup +0.064 ns before the new routes and      |
|      | left free for legalization            | -0.086 ns after them, skew 0.372 ns; the stage |
|      |                                       | stopped on its rule that setup may not fall    |
+------+---------------------------------------+------------------------------------------------+
| c    | up to three rounds, each on the last  | rounds 1 to 3: setup -0.086, -0.040 ns, skew   |
|      | round's extraction                    | 0.372 ns each; the balance found no step after |
|      |                                       | round 1; each round's pin swaps gained up to   |
|      |                                       | 0.137 ns on the estimate and lost it routed    |
+------+---------------------------------------+------------------------------------------------+
| d    | as c, setup repair by sizing alone,   | the repair found no move at -0.039 ns; with    |
|      | margin 0.1 ns, without pin swaps      | the setup floor at -0.039 ns the balance ended |
|      |                                       | at 0.451 ns                                    |
+------+---------------------------------------+------------------------------------------------+
| e    | clock skew for setup, tried alone on  | four leaf steps (capture leaves down, one      |
|      | round 2's database of form c          | launch leaf up): setup -0.040 to +0.067 ns,    |
|      |                                       | hold unchanged at +0.037 ns                    |
+------+---------------------------------------+------------------------------------------------+

The failing path in every form was a lane product path,
``u_engine.g_lane[0].u_butterfly.weight_real_2[3]`` to
``product_ir_low_3[21]``, whose capture leaf arrived 0.09 ns before its
launch leaf. The skew was set by two groups: the SRAM clock pins of the
spectrum and reference banks, 0.2 ns before the mean by design (1.760 ns),
and the read registers behind the read gates, 0.08 to 0.17 ns after it
(up to 2.133 ns). No clock buffer above the read gates could step up (the
read mids were at ``sg13g2_buf_16``), and a slower SRAM clock buffer raised
the balance's cost, so the hold stage's balance could not close that
spread.

4 Release run P53
=================

P53 is release 1.3's run of record; its sequence, verdicts and figures are
in the release notes, "Rishi-ACQ release 1.3". The tail of its
``signoff run signoff/rishi_acq.toml --release`` on the final database
follows.

::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 79 s
   PASS  slack        42 of 42 items passed, 80 s
   PASS  clocks       16 of 16 items passed, 159 s
   PASS  power        4 of 4 items passed, 380 s
   PASS  drc          3 of 3 items passed, 516 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 54 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=28.879 period_ns=7.3 setup_slack_ns=0.065413 hold_slack_ns=0.041893 ...
   SIGNOFF PASS rishi_acq: 32 passed; not applicable: frozen, levels

The block's own checks in its ``make signoff`` gave the following lines
(excerpt).

::

   PASS  clk insertion delay                4664 sinks, 1.754 to 2.133 ns, 0 over 2.55 ns
   FAIL  clk skew                           0.379 ns, latest less earliest, against 0.35 ns
   PASS  pclk insertion delay               101 sinks, 0.986 to 1.070 ns, 0 over 2.55 ns
   PASS  loop setup, slow corner            0.117 ns, read word, u_bank_hypothesis.read_data[49]$_DFF_P_/Q to u_bank_hypothesis.u_sram/A_DIN[58]
   PASS  eight chains to scan_out           lengths 666 665 665 665 665 665 665 101, open
   SCAN FLUSH PASS
   XCHECK PASS
   +test=workload_lanes2    BENCH PASS
   view check: PASS

The view check line is that of ``make view-check`` after P53's views were
committed; inside ``make signoff`` it had failed against release 1.2's
views, as expected.

5 Trial P54
===========

P54 tried a third way to the skew target. In P51's clone (the release's
scripts, copied scan-stitched placement), the SRAM clock buffers aimed
0.12 ns before the tree stage's mean instead of 0.2 ns, and the flow ran
from the tree stage to the final database at six threads. Its hold stage
gave the following rounds.

+-------+---------+---------+---------+
| round | setup   | hold    | skew    |
|       | (ns)    | (ns)    | (ns)    |
+=======+=========+=========+=========+
| 1     | +0.087  | +0.014  | 0.399   |
+-------+---------+---------+---------+
| 2     | +0.087  | -0.157  | 0.568   |
+-------+---------+---------+---------+
| 3     | +0.088  | +0.012  | 0.416   |
+-------+---------+---------+---------+

The second round's new routes took hold to -0.157 ns and the skew to
0.568 ns; the third round repaired both. ``make insertion-delay-final``
on the final database read 1.781 to 2.197 ns over 4,664 sinks, skew
0.416 ns, with the capture and hypothesis banks' SRAM clock pins 0.251 ns
before the mean: the hold stage's balance, which gives the SRAM clock
pins no aim, moved them back. Sign-off was not run on P54.
