.. ============================================================================
.. release_1.5.rst  Release notes of Rishi-ACQ 1.5
.. ============================================================================

==============================
Rishi-ACQ release 1.5
==============================

1 Release
=========

Release 1.5 repairs two defects of release 1.4's RTL in both designs and
lays both out again. No other function changes, and the ports, pins,
outlines, registers and limits stay as they were.

- A window must now end at or below rotation +127
  (``DOPPLER_START + NBINS - 1`` at most 127, interface section 3.2), and
  re-centring holds ``DOPPLER_START`` to -128 .. ``128 - NBINS``. Every
  rotation searched is then a signed byte, the report names it exactly,
  and the next window holds the peak (specification sections 2.5 and
  2.8). Before, a window past +127 was searched at +128 and above but
  reported modulo 256, and re-centring near either end of the range
  moved the next window away from the peak.
- ``STATUS[14:8]`` counts every report that the block makes, also one made
  in the cycle in which the clearing of ``CTRL.ENABLE`` or an overrun
  reaches the core (specification section 4.1). Before, such a report was
  sent and flagged in ``IRQ_STATUS.DONE`` but not counted.

The flow's hold stage now sizes up the drivers of electrical misses in the
order of their names, so that the stage no longer depends on where the
database objects lie in memory. The setup ECO stage runs each of its two
rounds in a session of its own, because the detailed router stopped in the
derivative's second round when both ran in one session. The model, the ``wrap`` and ``wrap_lanes2``
cases and the testbench follow the repair, and the interface, the
specification, the model notes and the integration notes are corrected
where they were false of the block or left a user's question open.

The second issue of release 1.5, commit ``ca94fda``, holds both
designs. The one-lane block is signed off. The derivative passes sign-off
and every own check but the clock skew, and misses its power budget and
the pin order, as in release 1.4 (section 3). The first issue,
``8e579b6``, held the one-lane block only.

The one-lane block's run P74 ran ``make signoff`` on a clean clone of
commit ``33288d6`` whose build folder started empty, on 7 threads. Its
views were committed (``2b253bc``) and ``signoff run --record`` and
``--release`` ran on its build (run record "Release 1.5 repairs and runs
P74 and P75"). The derivative's run P75 of the same commit stopped in its
setup ECO stage. The runs of record of this issue ran ``make signoff`` in
clean clones of ``812ce36``, whose setup ECO stage runs its rounds in
sessions of their own, each on a copy of the earlier run's build folder,
so that the setup ECO stage and every stage after it were built again
and the stages before it were kept (run record "Setup ECO rounds in
sessions of their own, runs P76 and P77"). P77, the one-lane block on 7
threads, ended with a database byte-identical to P74's. P76, the
derivative on 8 threads, continued P75's build. After the release
commit, P78 built the derivative at ``812ce36`` from an empty build folder
on 8 threads, and its final database, netlist and views equal P76's byte
for byte, its GDS up to the header dates. The derivative's views
were committed from P76 (``0ab001b``), and ``--record`` and ``--release``
ran on its build. The verdicts are given in the following table.

+------------------------------------------+-----------------------------------------+
| run                                      | verdict                                 |
+==========================================+=========================================+
| ``signoff run --record`` (in ``make      | SIGNOFF FAIL, 30 passed, failed:        |
| signoff``), P74                          | rebuilt (the committed views were       |
|                                          | release 1.4's)                          |
+------------------------------------------+-----------------------------------------+
| ``signoff run --record``, P74's build at | SIGNOFF PASS, 31 passed, not applicable:|
| ``2b253bc``                              | frozen, levels, record                  |
+------------------------------------------+-----------------------------------------+
| ``signoff run --release``, P74's build   | SIGNOFF PASS, 32 passed, not applicable:|
| at ``2b253bc``                           | frozen, levels; rebuilt 5 of 5          |
+------------------------------------------+-----------------------------------------+
| ``signoff run --release``, P74's build   | SIGNOFF PASS, 32 passed, not applicable:|
| at ``8e579b6``                           | frozen, levels; rebuilt 5 of 5          |
+------------------------------------------+-----------------------------------------+
| own checks (in ``make signoff``), P74    | floorplan and scan, scan flush,         |
|                                          | insertion delay and skew (0.344 ns),    |
|                                          | loop paths, four-state check and        |
|                                          | two-lane run pass; the view check       |
|                                          | passes within 0.1 ps with P74's views   |
+------------------------------------------+-----------------------------------------+
| ``signoff run --record`` (in ``make      | SIGNOFF PASS, 31 passed, not applicable:|
| signoff``), P77                          | frozen, levels, record                  |
+------------------------------------------+-----------------------------------------+
| own checks (in ``make signoff``), P77    | all pass, as for P74                    |
+------------------------------------------+-----------------------------------------+
| ``signoff run --release``, P77's build   | SIGNOFF PASS, 32 passed, not applicable:|
| at ``ca94fda``                           | frozen, levels; rebuilt 5 of 5          |
+------------------------------------------+-----------------------------------------+
| derivative, ``signoff run --record`` (in | SIGNOFF FAIL, 30 passed, failed:        |
| ``make signoff``), P76                   | rebuilt (the committed views were       |
|                                          | release 1.4's)                          |
+------------------------------------------+-----------------------------------------+
| derivative, ``signoff run --record``,    | SIGNOFF PASS, 31 passed, not applicable:|
| P76's build at ``0ab001b``               | frozen, levels, record                  |
+------------------------------------------+-----------------------------------------+
| derivative, ``signoff run --release``,   | SIGNOFF PASS, 32 passed, not applicable:|
| P76's build at ``0ab001b``               | frozen, levels; rebuilt 5 of 5          |
+------------------------------------------+-----------------------------------------+
| derivative, ``signoff run --release``,   | SIGNOFF PASS, 32 passed, not applicable:|
| P76's build at ``ca94fda``               | frozen, levels; rebuilt 5 of 5          |
+------------------------------------------+-----------------------------------------+
| derivative, own checks (in ``make        | floorplan and scan, scan flush, loop    |
| signoff``), P76                          | paths, four-state check and two-lane    |
|                                          | run pass; the clk skew (0.368 ns        |
|                                          | against 0.35 ns) fails; the view check  |
|                                          | passes within 0.1 ps with P76's views   |
+------------------------------------------+-----------------------------------------+

2 One-lane block
================

P77's final database is P74's, byte for byte, so every figure of this
section is that of both runs.

The repaired RTL synthesizes to 31,470 logic cells, 164 more than release
1.4's, in the same outline with the same pin positions. Every target that
release 1.4 met is met again. The main figures are given in the following
table against release 1.4, at the slow corner with extracted parasitics
and 5% OCV unless noted.

+------------------------------------+----------------------------------+----------------------------------+
| figure                             | P71 (1.4)                        | P74 (1.5)                        |
+====================================+==================================+==================================+
| setup WNS ``func``                 | +0.067 / +1.460 / +2.155 ns      | +0.100 / +1.637 / +2.289 ns      |
|                                    | (slow/typ/fast), TNS 0           | (slow/typ/fast), TNS 0           |
+------------------------------------+----------------------------------+----------------------------------+
| setup WNS ``shift``                | +0.822 / +3.491 / +4.917 ns      | +0.818 / +3.499 / +4.970 ns      |
+------------------------------------+----------------------------------+----------------------------------+
| hold WNS ``func``                  | +0.031 / +0.096 / +0.201 ns      | +0.030 / +0.119 / +0.199 ns      |
|                                    | (fast/typ/slow)                  | (fast/typ/slow)                  |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` insertion delay            | 1.804 to 2.140 ns, mean 1.972 ns | 1.749 to 2.093 ns, mean 1.928 ns |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` skew (target 0.35 ns)      | 0.336 ns                         | 0.344 ns                         |
+------------------------------------+----------------------------------+----------------------------------+
| SRAM clock pins                    | 1.809 to 1.847 ns                | 1.749 to 1.798 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| ``pclk`` insertion delay           | 0.986 to 1.070 ns                | 0.826 to 0.889 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| clock pin slew, typical corner     | 127.3 ps                         | 129.4 ps                         |
+------------------------------------+----------------------------------+----------------------------------+
| accumulate loop, worst path        | +0.120 ns                        | +0.496 ns                        |
+------------------------------------+----------------------------------+----------------------------------+
| static IR drop                     | 0.087% (1.05 mV)                 | 0.145% (1.74 mV)                 |
+------------------------------------+----------------------------------+----------------------------------+
| power, workload, typical corner    | 28.99 mW (clock network 6.40,    | 28.93 mW (clock network 6.43,    |
|                                    | sequential 9.84, combinational   | sequential 9.86, combinational   |
|                                    | 5.81, SRAM macros 6.94)          | 5.70, SRAM macros 6.94)          |
+------------------------------------+----------------------------------+----------------------------------+
| DRC, LVS, router markers           | 0, clean, 0                      | 0, clean, 0                      |
+------------------------------------+----------------------------------+----------------------------------+
| cell area, logic cells             | 701,739 um2, 31,306              | 698,230 um2, 31,470              |
+------------------------------------+----------------------------------+----------------------------------+
| scan chains                        | 666, 665 x 6 and 101             | 666, 665 x 6 and 101             |
+------------------------------------+----------------------------------+----------------------------------+
| workload block                     | 46,805 cycles                    | 46,805 cycles                    |
+------------------------------------+----------------------------------+----------------------------------+

Coverage is 99.66% of lines and 98.67% of branches, the mutants score
100% (all) and 85% (control) with the same three control survivors, the
seven planted faults are caught and the gate-level runs pass (24 of 24).

3 Two-lane derivative
=====================

The repaired RTL synthesizes the derivative to 39,462 logic cells, 23
more than release 1.4's, in the same outline with the same pin positions.
Every target that release 1.4 met is met again, and the clock skew and
the power, which release 1.4 missed, came out lower. The main figures are
given in the following table against release 1.4, at the slow corner with
extracted parasitics and 5% OCV unless noted.

+------------------------------------+----------------------------------+----------------------------------+
| figure                             | P72 (1.4)                        | P76 (1.5)                        |
+====================================+==================================+==================================+
| setup WNS ``func``                 | +0.073 / +1.373 / +2.012 ns      | +0.038 / +1.506 / +2.169 ns      |
|                                    | (slow/typ/fast), TNS 0           | (slow/typ/fast), TNS 0           |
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
| DRC, LVS, router markers           | 0, clean, 0                      | 0, clean, 0                      |
+------------------------------------+----------------------------------+----------------------------------+
| cell area, logic cells             | 859,755 um2, 39,439              | 860,624 um2, 39,462              |
+------------------------------------+----------------------------------+----------------------------------+
| scan chains                        | 798, 797 x 6 and 101             | 798, 797 x 6 and 101             |
+------------------------------------+----------------------------------+----------------------------------+
| workload block                     | 45,854 cycles                    | 45,854 cycles                    |
+------------------------------------+----------------------------------+----------------------------------+

The derivative's three misses of release 1.4 stay open in ``tb/pending``
with P76's figures: the clock skew of 0.368 ns against 0.35 ns, the power
of 42.93 mW against the budget of 40.1 +/- 1.5 mW (specification section
11.6), and the pin order on the north and east edges. Coverage, mutants,
planted faults and gate-level runs give the one-lane block's results.

4 Built views
=============

The one-lane block's views in ``handoff/`` were written by P74's ``make
views`` (P77 kept them), and the derivative's by P76's. The views that
stay in the build folder are listed in the following tables, from the
manifests of P74 and P76.

+------------------------+------------+------------------------------------------------------------------+
| file                   | bytes      | SHA-256                                                          |
+========================+============+==================================================================+
| ``6_final.gds``        | 51,085,698 | fcf1513a516c8ab40c6b871494d34b5b5def07cecfa19c1bd858db1fb06f1bff |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final.v``          | 5,566,529  | ce15478a969d9b30b0b79540c2af21490e63432816b58e828ab7a96bf5268c73 |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final_slow.spef``  | 44,952,013 | 85f18d59552ebaa7b6d73905d8062033f20f25f45a1cf2ca884e10236248c13c |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final_fast.spef``  | 44,952,013 | bebd005ad9bb0e550289de59c8307a03fd0edb25a719aa2d12318ac753f14bf0 |
+------------------------+------------+------------------------------------------------------------------+

The derivative's views are given in the following table.

+------------------------+------------+------------------------------------------------------------------+
| file                   | bytes      | SHA-256                                                          |
+========================+============+==================================================================+
| ``6_final.gds``        | 64,353,286 | 69eb4492f83f72a3515e51dc04ad2da70faef83731e628d8c513f07cc4a83de3 |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final.v``          | 6,762,043  | 5ba53dc93385d97fc56aea64ef8b8ab33f2753044841fddffec2c519791f13e2 |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final_slow.spef``  | 58,172,724 | 281a9eced3da9e9145aecf5e39362cbdac1d99f8dec8cf1493755526e43efbad |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final_fast.spef``  | 58,172,724 | 2801e09260d68abf9fcd5e9352e7ab1e2eeff159bb2a6adcae6cb1195e3b2faa |
+------------------------+------------+------------------------------------------------------------------+

5 Open items
============

- The derivative's clock skew, power budget and pin order (section 3).
- The three control mutant survivors of release 1.2 stand unchanged: the
  capture-free enable, the stream gate's reset term and the engine's
  abort.
- The multiply pass reads each spectrum and reference word twice and
  writes the A pair in halves. This was not changed.
- The bench's twelve runs take about 40 seconds together on a loaded
  machine, at the edge of sign-off's bound for the bench.
