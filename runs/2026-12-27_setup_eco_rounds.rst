.. ============================================================================
.. 2026-12-27_setup_eco_rounds.rst  Setup ECO rounds, runs P76 and P77
.. ============================================================================

=============================================================
Setup ECO rounds in sessions of their own, runs P76 and P77
=============================================================

1 Failure
=========

The derivative's run P75 of commit ``33288d6`` reached its hold stage at
-0.392 ns of setup and +0.026 ns of hold. Round 1 of the setup ECO stage
made 18 moves, routed 95 nets again and reached -0.159 ns. Twelve of its
new nets came out of the first route without a wire, and the stage made
them anew, that is, it destroyed each net and moved its pins to a new one,
and routed them in a second route of the same session. Round 2 estimated
+0.017 ns after six moves. Its route, the third in the session, stopped
before the router printed its pin access:

::

   cells added or changed: 13, nets routed again: 32
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    5# drt::FlexPA::genPatternsGC(...)
    6# drt::FlexPA::getEdgeCost(...)
    8# drt::FlexPA::genInstRowPattern(...)

The stage ran again in the same build on 8 threads and on a copy of it on
7 threads, made the same moves and stopped at the same point.

2 Cause and change
==================

The detailed router keeps its design from one route to the next in a
session and takes later changes of the database through callbacks, so the
third route's pin access works on the router's own copy, in which nets of
round 1 had been destroyed. Which object it then reads was not found.

The setup ECO stage now runs each round in a session of its own
(``ECO_ROUND`` = 1 or 2). Round 1 saves ``5_6_setup_1.odb`` and its
extraction and writes the stage's input figures, and whether a second
round is needed, to ``5_6_setup_start.tcl``. Round 2 reads all three,
passes the database on unchanged when round 1 ended the stage, and
otherwise repairs, routes and saves ``5_6_setup.odb``. The moves, limits
and checks of a round are unchanged (commit ``812ce36``).

3 Runs
======

Both runs used clean clones of ``812ce36``. Each build folder started as a
copy of the earlier run's flow folder, so that ``make signoff`` kept every
stage whose input checksums were unchanged and built the setup ECO stage
and everything after it again. In both, the setup ECO stage was the first
to report new inputs.

- P76, the derivative, started from P75's build on 8 threads. Round 1
  made P75's moves and reached -0.159 ns. Round 2's session began with a
  full pin access over 54,945 instances, made the same six moves as P75's
  round 2, routed them and made three new nets anew, and ended at
  +0.038 ns of setup and +0.026 ns of hold. Finish, views, sign-off and
  the own checks followed, 70 minutes from start to end.
- P77, the one-lane block, started from P74's build on 7 threads. Round 1
  made P74's two electrical moves and closed the stage, and round 2 passed
  the database on. ``5_6_setup.odb`` is byte-identical to P74's (SHA-256
  ``a88611a7...``), so finish and views did not run again, and ``make
  signoff`` wrote the same figures to ``runs/signoff.csv``.

The verdicts are given in the following table. The derivative's views
were committed from P76's build (``0ab001b``) before its ``--record`` and
``--release`` runs.

+-----------------------------------+----------------------------------------------+
| run                               | verdict                                      |
+===================================+==============================================+
| P77, ``signoff run --record``     | SIGNOFF PASS, 31 passed; not applicable:     |
| (in ``make signoff``)             | frozen, levels, record                       |
+-----------------------------------+----------------------------------------------+
| P77, own checks (in ``make        | floorplan and scan, scan flush, insertion    |
| signoff``)                        | delay and skew (0.344 ns), loop paths, view  |
|                                   | check, four-state check and two-lane run     |
|                                   | pass                                         |
+-----------------------------------+----------------------------------------------+
| P76, ``signoff run --record``     | SIGNOFF FAIL, 30 passed; failed: rebuilt     |
| (in ``make signoff``)             | (the committed views were release 1.4's)     |
+-----------------------------------+----------------------------------------------+
| P76, own checks (in ``make        | floorplan and scan, scan flush, loop paths,  |
| signoff``)                        | four-state check and two-lane run pass; clk  |
|                                   | skew 0.368 ns against 0.35 ns fails; the     |
|                                   | view check failed against release 1.4's      |
|                                   | views                                        |
+-----------------------------------+----------------------------------------------+
| P76, view check at ``0ab001b``    | PASS, every interface within 0.1 ps          |
+-----------------------------------+----------------------------------------------+
| P76, ``signoff run --record`` at  | SIGNOFF PASS, 31 passed; not applicable:     |
| ``0ab001b``                       | frozen, levels, record                       |
+-----------------------------------+----------------------------------------------+
| P76, ``signoff run --release`` at | SIGNOFF PASS, 32 passed; not applicable:     |
| ``0ab001b``                       | frozen, levels; rebuilt 5 of 5               |
+-----------------------------------+----------------------------------------------+
| P76 and P77, ``signoff run        | SIGNOFF PASS, 32 passed for each; not        |
| --release`` at ``ca94fda``, the   | applicable: frozen, levels; rebuilt 5 of 5   |
| release commit                    |                                              |
+-----------------------------------+----------------------------------------------+

4 Derivative against release 1.4
================================

The following table compares P76 with release 1.4's run of record P72, at
the slow corner with extracted parasitics and 5% OCV unless noted.

+------------------------------------+----------------------------------+----------------------------------+
| figure                             | P72 (1.4)                        | P76 (1.5)                        |
+====================================+==================================+==================================+
| setup WNS ``func``                 | +0.073 / +1.373 / +2.012 ns      | +0.038 / +1.506 / +2.169 ns      |
|                                    | (slow/typ/fast)                  | (slow/typ/fast), TNS 0           |
+------------------------------------+----------------------------------+----------------------------------+
| setup WNS ``shift``, slow          | +1.127 ns                        | +1.075 ns                        |
+------------------------------------+----------------------------------+----------------------------------+
| hold WNS ``func``                  | +0.038 / +0.067 / +0.060 ns      | +0.026 / +0.077 / +0.137 ns      |
|                                    | (fast/typ/slow)                  | (fast/typ/slow)                  |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` insertion delay            | 1.865 to 2.300 ns                | 1.921 to 2.289 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` skew (target 0.35 ns)      | 0.435 ns                         | 0.368 ns                         |
+------------------------------------+----------------------------------+----------------------------------+
| SRAM clock pins                    | 1.951 to 2.023 ns                | 1.921 to 1.965 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| accumulate loop, worst path        | +0.136 ns                        | +0.200 ns                        |
+------------------------------------+----------------------------------+----------------------------------+
| static IR drop                     | 0.080% (0.96 mV)                 | 0.090% (1.08 mV)                 |
+------------------------------------+----------------------------------+----------------------------------+
| power, workload, typical corner    | 43.54 mW (clock network 8.32,    | 42.93 mW (clock network 7.79,    |
|                                    | sequential 16.14, combinational  | sequential 16.15, combinational  |
|                                    | 9.79, SRAM macros 9.29)          | 9.70, SRAM macros 9.29)          |
+------------------------------------+----------------------------------+----------------------------------+
| cell area, logic cells             | 859,755 um2, 39,439              | 860,624 um2, 39,462              |
+------------------------------------+----------------------------------+----------------------------------+
| scan chains                        | 798, 797 x 6 and 101             | 798, 797 x 6 and 101             |
+------------------------------------+----------------------------------+----------------------------------+

The worst setup path runs from ``u_mag_accum.input_imag[13]`` to
``u_mag_accum.imag_high[19]``, which took eight of the stage's buffers in
its two rounds. Both release 1.4 misses that have a figure came out
lower: the clock skew by 67 ps, because the hold stage's balance ended at
0.369 ns on this placement, and power by 0.61 mW, mostly in the clock
network. Neither meets its target, and both stay open in ``tb/pending``
with P76's figures. The pins are those of release 1.4, so the pin order
stays open as before.

5 Rebuild from an empty build folder, P78
=========================================

P78 ran ``make DESIGN=rishi_acq_l2 signoff`` in a clean clone of
``812ce36`` from an empty build folder on 8 threads, in 220 minutes. Every
stage database up to the hold stage equals P75's byte for byte, so the
hold stage, which now takes its drivers by name, repeated exactly on the
same thread count. The setup ECO database, the final database, the
netlist, both final SPEF files and the five views of ``handoff/`` equal
P76's. The GDS differs only in the dates of its library and structure
headers. P78's sign-off wrote the same figures as P76's and failed only
``rebuilt``, and of the own checks only the view check and the clock skew
failed, as in P76 at that commit, whose ``handoff/`` holds release 1.4's
views.

6 Not done
==========

- The fault inside the router was not reduced to a test case, and the
  stage still makes nets anew where a route leaves one without a wire.
- No new attempt at the derivative's pin order or clock skew was made.
