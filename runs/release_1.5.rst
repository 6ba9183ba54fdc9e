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
database objects lie in memory. The model, the ``wrap`` and ``wrap_lanes2``
cases and the testbench follow the repair, and the interface, the
specification, the model notes and the integration notes are corrected
where they were false of the block or left a user's question open.

This first issue of release 1.5 signs off the one-lane block. The
derivative's layout of the repaired RTL stopped in its setup ECO stage
(section 3), so it is not part of this issue.

The one-lane block's run of record P74 ran ``make signoff`` on a clean
clone of commit ``33288d6`` whose build folder started empty, from start
to end with no file changed, on 7 threads. Its views were then committed
(``2b253bc``), and ``signoff run --record`` and ``--release`` ran on its
build at that commit. The release commit ``8e579b6`` adds the recorded
figures, and ``--release`` ran again there (run record "Release 1.5
repairs and runs P74 and P75"). The verdicts are given in the following
table.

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

2 One-lane block
================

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

The derivative's run P75 of ``33288d6`` reached its hold stage, whose last
round read -0.392 ns of setup, +0.026 ns of hold and 0.369 ns of clock
skew. The setup ECO stage's second route then stopped with signal 11 in
the detailed router's pin access, on 8 threads and again on 7 threads
from the same hold database. The derivative therefore has no layout of
the repaired RTL in this issue. Its views in ``handoff/`` and its
integration notes remain release 1.4's (run P72) and describe release
1.4's RTL, without the two repairs. Its three missed targets of release
1.4 (clock skew 0.435 ns, power 43.54 mW against 40.1 +/- 1.5 mW, pin
order on the north and east edges) stand in ``tb/pending`` with their
release 1.4 figures.

4 Built views
=============

The one-lane block's views in ``handoff/`` were written by P74's ``make
views``. The views that stay in the build folder are listed in the
following table, from P74's manifest.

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

5 Open items
============

- The derivative is not laid out at release 1.5 (section 3).
- The three control mutant survivors of release 1.2 stand unchanged: the
  capture-free enable, the stream gate's reset term and the engine's
  abort.
- The multiply pass reads each spectrum and reference word twice and
  writes the A pair in halves. This was not changed.
- The bench's twelve runs take about 40 seconds together on a loaded
  machine, at the edge of sign-off's bound for the bench.
