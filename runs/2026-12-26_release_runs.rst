.. ============================================================================
.. 2026-12-26_release_runs.rst  Release runs of both designs, runs P71 and P72
.. ============================================================================

=====================================================
Release runs of both designs, runs P71 and P72
=====================================================

1 Runs
======

Commit ``45521b2`` holds the flow of P70: the setup ECO stage with the
electrical repair and the hold margin (``da8a191``), and the hold stage's
SRAM aim with its lower hold floor (``988fac0``). Later commits add only
documents, views and recorded figures. Both designs were built with
``make signoff`` from empty build folders in clean clones of
``45521b2``, side by side, each from start to end with no file changed:
P71 for the one-lane block on 8 threads and P72 for the derivative on
7 threads. Run P73 (run record "Clock balance by sibling groups, run
P73") shared the machine with them on 4 threads, and some balance tests
ran on 2 threads each. The verdicts are given in the following table.

+-----------------------------------+----------------------------------------------+
| run                               | verdict                                      |
+===================================+==============================================+
| P71, ``signoff run --record``     | SIGNOFF PASS, 31 passed; not applicable:     |
| (in ``make signoff``)             | frozen, levels, record                       |
+-----------------------------------+----------------------------------------------+
| P71, ``signoff run --release`` on | SIGNOFF PASS, 32 passed; not applicable:     |
| its build at ``45521b2``          | frozen, levels; rebuilt 5 of 5               |
+-----------------------------------+----------------------------------------------+
| P71, own checks (in ``make        | every check passes                           |
| signoff``)                        |                                              |
+-----------------------------------+----------------------------------------------+
| P72, ``signoff run --record``     | SIGNOFF FAIL, 30 passed; failed: rebuilt     |
| (in ``make signoff``)             | (the committed Liberty views were P70's)     |
+-----------------------------------+----------------------------------------------+
| P72, ``signoff run --record`` on  | SIGNOFF PASS, 31 passed; not applicable:     |
| its build at ``f7b1b2d`` (its     | frozen, levels, record                       |
| views committed)                  |                                              |
+-----------------------------------+----------------------------------------------+
| P72, ``signoff run --release`` on | SIGNOFF PASS, 32 passed; not applicable:     |
| its build at ``f7b1b2d``          | frozen, levels; rebuilt 5 of 5               |
+-----------------------------------+----------------------------------------------+
| P72, own checks (in ``make        | floorplan and scan, scan flush, loop paths,  |
| signoff``)                        | view check, four-state check and two-lane    |
|                                   | run pass; insertion delay passes and the     |
|                                   | ``clk`` skew fails (0.435 ns)                |
+-----------------------------------+----------------------------------------------+

2 One-lane block, P71
=====================

P71 reproduces P58 and P67 bit for bit. The final database, the netlist
and both parasitics files have P67's checksums, and the hand-off views
and the recorded figures equal the committed ones, so the clone stayed
clean after ``--record``. The setup ECO stage passed the hold stage's
database through unchanged (setup +0.067 ns, hold +0.031 ns against its
0.01 ns margin, no pin over a sign-off limit). Sign-off read setup
+0.067 ns and hold +0.031 ns, 28.99 mW, 46,805 cycles, and ``make
insertion-delay-final`` read a ``clk`` skew of 0.336 ns. ``make signoff``
took 132 minutes, against 121 minutes for P67, because the machine was
shared.

3 Derivative, P72
=================

P72's stages up to the antenna stage reproduce P68's databases bit for
bit. The hold stage did not. In its first round the stage sized up the
drivers of the extraction's electrical misses in a different order than in
P68, because it sorts them by their database handles, and these are
addresses that differ between runs. The same cells reached the same sizes,
but the detailed router's first iterations then read other violation
counts (391 against 417 at 30%). The rounds' figures are given in the
following table, with hold the lower of the fast and typical corners on
each round's extraction after its new routes.

+-------+-----------------------------+-----------------------------+
| round | P68: setup / hold / skew    | P72: setup / hold / skew    |
+=======+=============================+=============================+
| 1     | -0.305 / -0.008 / 0.448 ns  | -0.305 / -0.008 / 0.448 ns  |
+-------+-----------------------------+-----------------------------+
| 2     | -0.244 / +0.025 / 0.430 ns  | -0.244 / +0.025 / 0.430 ns  |
+-------+-----------------------------+-----------------------------+
| 3     | -0.223 / -0.001 / 0.439 ns  | -0.225 / +0.000 / 0.436 ns  |
+-------+-----------------------------+-----------------------------+

The third round changed 27 cells against P68's 24. The setup ECO stage
repaired setup from -0.225 to +0.073 ns and hold to +0.038 ns after its
route. It used P70's six setup buffers, on the same endpoints, and the
same four moves for the seven pins over a sign-off limit. It then added
28 hold buffers (P70 added 30). The stage left no pin over 90% of a limit,
no router marker and no antenna net. The following lines are from the
stage's report.

::

    setup WNS input (slow)       -0.225 ns
    hold WNS input                0.000 ns
    sign-off limits missed            7
    setup WNS after (slow)        0.073 ns
    hold WNS after (fast)         0.038 ns
    moves                            38
    cells added or changed           77
    nets routed again               171
    pins over the margin              0

``make signoff`` wrote the views and ran sign-off. Sign-off's ``rebuilt``
check failed, because the committed views were P70's and P72's Liberty
views differ from them (149 entries of the slow view and 128 of the fast
view, all interface timing). Every other check passed (30 passed). The
build's views were committed at ``f7b1b2d`` (the abstract and both SDC
files were unchanged), and ``signoff run --record`` and ``--release`` then
ran on the same build at that commit. The following table compares P72's
figures with P70's, at the slow corner with extracted parasitics and 5%
OCV unless noted.

+------------------------------------+----------------------------------+----------------------------------+
| figure                             | P70                              | P72 (release 1.4)                |
+====================================+==================================+==================================+
| setup WNS ``func``                 | +0.076 / +1.372 / +2.011 ns      | +0.073 / +1.373 / +2.012 ns      |
|                                    | (slow/typ/fast), TNS 0           | (slow/typ/fast), TNS 0           |
+------------------------------------+----------------------------------+----------------------------------+
| setup WNS ``shift``, slow          | +1.127 ns                        | +1.127 ns                        |
+------------------------------------+----------------------------------+----------------------------------+
| hold WNS ``func``                  | +0.040 / +0.066 / +0.058 ns      | +0.038 / +0.067 / +0.060 ns      |
|                                    | (fast/typ/slow)                  | (fast/typ/slow)                  |
+------------------------------------+----------------------------------+----------------------------------+
| hold WNS ``shift``, fast           | +0.042 ns                        | +0.040 ns                        |
+------------------------------------+----------------------------------+----------------------------------+
| worst SRAM input slew              | 0.526 ns of 0.5952 ns            | 0.526 ns of 0.5952 ns            |
|                                    |                                  | (``data_a1`` ``A_DIN[39]``)      |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` insertion delay            | 1.867 to 2.305 ns, mean 2.130 ns | 1.865 to 2.300 ns, mean 2.128 ns |
+------------------------------------+----------------------------------+----------------------------------+
| SRAM clock pins                    | 1.952 to 2.025 ns                | 1.951 to 2.023 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` skew (target 0.35 ns)      | 0.438 ns                         | 0.435 ns                         |
+------------------------------------+----------------------------------+----------------------------------+
| clock pin slew, typical corner     | 133.3 ps                         | 131.4 ps                         |
+------------------------------------+----------------------------------+----------------------------------+
| accumulate loop, worst path        | +0.135 ns                        | +0.136 ns                        |
+------------------------------------+----------------------------------+----------------------------------+
| power, workload, typical corner    | 43.54 mW                         | 43.54 mW (clock network 8.32,    |
|                                    |                                  | sequential 16.14, combinational  |
|                                    |                                  | 9.79, SRAM macros 9.29)          |
+------------------------------------+----------------------------------+----------------------------------+
| static IR drop                     | 0.080% (0.96 mV)                 | 0.080% (0.96 mV)                 |
+------------------------------------+----------------------------------+----------------------------------+
| cell area, placed cells            | 859,750 um2, 54,993              | 859,755 um2, 54,994              |
+------------------------------------+----------------------------------+----------------------------------+
| DRC, LVS, router markers           | 0, clean, 0                      | 0, clean, 0                      |
+------------------------------------+----------------------------------+----------------------------------+

Every own check passes except the ``clk`` skew. The floorplan and scan
check passes (chains of 798, 797 x 6 and 101), as do the scan flush on
the final netlist, the loop paths, the four-state check and the two-lane
run. The view check in ``make signoff`` compared the committed views,
which were still P70's, with P72's block and passed within 5.1 ps. Run
again on the same build at ``f7b1b2d`` with P72's views, it matched every
interface within 0.1 ps at both corners. The
earliest ``clk`` sinks are still the channel read registers behind
``clock_channel2``'s read mids, and the latest are the ``data_a1`` write
data registers, as in P70 (run record "Clock balance by sibling groups,
run P73", section 1). Sign-off's own figure for the clock, ``clock_skew_ns``,
reads 0.414 ns (0.417 ns in P70), measured differently from the own
check's latest less earliest sink. ``make signoff`` took 238 minutes on 7 threads, beside P71
and P73.

4 Standing
==========

Both designs of release 1.4 are now built from one commit, ``45521b2``,
by clean runs with no file changed, and both pass sign-off with
``--record`` and ``--release`` at ``f7b1b2d``. The one-lane block meets
every target. The derivative meets every target except three:

- The ``clk`` skew is 0.435 ns against 0.35 ns. It was missed by three
  attempts: P59's SRAM aim, P65's hold floor and P73's group steps
  (0.371 ns at best).
- Power is 43.54 mW against the budget of specification 11.6 (40.1 +/-
  1.5 mW), with the sequential group over, as release 1.4's notes give.
- The pin order on the north and east edges differs from the one-lane
  block's. One attempt has been made (P66).

These three stand in ``tb/pending`` as the project's own rows.

5 Not checked
=============

The hold stage's order of electrical repairs was not changed, so a
further clean run of the derivative on 7 threads can differ from P72 from
the hold stage's first route on. Sorting the drivers by instance name
would make the stage repeat exactly. The clock tree picture of P72 is
byte-identical to P70's, and only the layout picture was committed again.
The power breakdown by unit was not run on P72. The breakdown of release
1.4's notes is P59's (run PB9), whose groups lie within 0.04 mW of P72's.
