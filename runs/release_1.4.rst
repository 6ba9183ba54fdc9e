.. ============================================================================
.. release_1.4.rst  Release notes of Rishi-ACQ 1.4
.. ============================================================================

==============================
Rishi-ACQ release 1.4
==============================

1 Release
=========

Release 1.4 adds the two-lane derivative ``rishi_acq_l2``, the same RTL
with ``LANES`` = 2 and 16 Doppler bins a block (specification section 11),
as a macro of its own beside the one-lane block ``rishi_acq``, which stays
the product of record. Both are built from one commit by one flow. The
derivative has its own outline (1,788.48 x 1,489.32 um, 53.00% at the
floorplan), floorplan, clock tree, sign-off configuration and hand-off
views, with the ports, registers, pins and pin order of ``rishi_acq``. The
one-lane block keeps release 1.3's RTL, outline and pins.

The flow changes of the release serve both designs. With two lanes, each
lane is placed in a guide of its own for global placement (specification
11.3), and a tap cell with more than 512 sinks takes one tap for each part
of them (11.4). Neither applies to the one-lane block, whose stages up to
the antenna stage reproduce release 1.3's databases bit for bit. The hold
stage's clock balance is judged on the skew first and aims the SRAM clock
pins at 0.15 to 0.19 ns before the register mean (specification 7.3, runs
P60 to P62).

Each design's run of record ran ``make signoff`` on a clean clone of commit
``5ab85e2`` whose build folder started empty, from start to end with no
file changed: P58 for the one-lane block on 8 threads and P59 for the
derivative on 7 threads, side by side. A first pair of runs at
``80f37d8`` was stopped in its tree stage and both were started again from
empty folders, so that the hold stage's third skew trial (P62, commit
``fd2d4e0``) was in them. The views, the ``[[rebuilt]]`` entries and the
recorded figures followed at later commits, which change neither design's
flow inputs, and ``signoff run --release`` and ``make view-check`` ran on
the same builds.

The verdicts of the one-lane block are given in the following table.

+------------------------------------------+-----------------------------------------+
| run                                      | verdict                                 |
+==========================================+=========================================+
| ``signoff run --record`` (in ``make      | SIGNOFF PASS, 30 passed, not applicable:|
| signoff``), P58                          | frozen, rebuilt, levels, record         |
+------------------------------------------+-----------------------------------------+
| ``signoff run --release``, P58's build   | SIGNOFF PASS, 32 passed, not applicable:|
| at ``36b04b7``                           | frozen, levels; rebuilt 5 of 5          |
+------------------------------------------+-----------------------------------------+
| own checks (in ``make signoff``), P58    | floorplan and scan, scan flush,         |
|                                          | insertion delay and skew (0.336 ns),    |
|                                          | loop paths, four-state check and        |
|                                          | two-lane run pass; the view check       |
|                                          | failed against release 1.3's views and  |
|                                          | passed on P58's own                     |
+------------------------------------------+-----------------------------------------+

2 One-lane block
================

P58's flow stages up to the antenna stage reproduce release 1.3's P53 bit
for bit (the stage databases' checksums are equal), since the lane guides
and split taps do not apply to one lane. Its hold stage ran the balance of
specification 7.3 in two rounds (0.348 and 0.336 ns of skew after their
routes), as the third skew trial P62 had on P53's antenna database, so
the block now meets the skew target that release 1.3 missed. The main
figures are given in the following table against release 1.3, at the
slow corner with extracted parasitics and 5% OCV unless noted.

+------------------------------------+----------------------------------+----------------------------------+
| figure                             | P53 (1.3)                        | P58 (1.4)                        |
+====================================+==================================+==================================+
| setup WNS ``func``                 | +0.065 / +1.452 / +2.153 ns      | +0.067 / +1.460 / +2.155 ns      |
|                                    | (slow/typ/fast), TNS 0           | (slow/typ/fast), TNS 0           |
+------------------------------------+----------------------------------+----------------------------------+
| setup WNS ``shift``                | +0.824 / +3.492 / +4.918 ns      | +0.822 / +3.491 / +4.917 ns      |
+------------------------------------+----------------------------------+----------------------------------+
| hold WNS ``func``                  | +0.042 / +0.124 / +0.203 ns      | +0.031 / +0.096 / +0.201 ns      |
|                                    | (fast/typ/slow)                  | (fast/typ/slow)                  |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` insertion delay            | 1.754 to 2.133 ns, mean 1.989 ns | 1.804 to 2.140 ns, mean 1.972 ns |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` skew (target 0.35 ns)      | 0.379 ns (missed)                | 0.336 ns                         |
+------------------------------------+----------------------------------+----------------------------------+
| SRAM clock pins                    | 1.754 to 1.845 ns                | 1.809 to 1.847 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| ``pclk`` insertion delay           | 0.986 to 1.070 ns                | 0.986 to 1.070 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| clock pin slew, typical corner     | 127.2 ps (limit 150 ps)          | 127.3 ps                         |
+------------------------------------+----------------------------------+----------------------------------+
| accumulate loop, worst path        | +0.117 ns                        | +0.120 ns                        |
+------------------------------------+----------------------------------+----------------------------------+
| static IR drop                     | 0.085% (1.02 mV)                 | 0.087% (1.05 mV)                 |
+------------------------------------+----------------------------------+----------------------------------+
| power, workload, typical corner    | 28.88 mW (clock network 6.29,    | 28.99 mW (clock network 6.40,    |
|                                    | sequential 9.84, combinational   | sequential 9.84, combinational   |
|                                    | 5.81, SRAM macros 6.94)          | 5.81, SRAM macros 6.94)          |
+------------------------------------+----------------------------------+----------------------------------+
| DRC, LVS, router markers           | 0, clean, 0                      | 0, clean, 0                      |
+------------------------------------+----------------------------------+----------------------------------+
| cell area, logic cells             | 701,467 um2, 31,306              | 701,739 um2, 31,306              |
+------------------------------------+----------------------------------+----------------------------------+
| utilization, floorplan / final     | 52.97% / 61.2%                   | 52.97% / 61.2%                   |
+------------------------------------+----------------------------------+----------------------------------+
| scan chains                        | 666, 665 x 6 and 101             | 666, 665 x 6 and 101             |
+------------------------------------+----------------------------------+----------------------------------+
| workload block                     | 46,805 cycles                    | 46,805 cycles                    |
+------------------------------------+----------------------------------+----------------------------------+

The clock network draws 0.11 mW more than at release 1.3, for the series
buffers and larger sizes that the balance gave the SRAM clock branches.
Every other group is within 0.01 mW of release 1.3's, and the total stays
2.0 mW within the limit of 31.0 mW. Coverage is 99.66% of lines and
98.66% of branches, the mutants score 100% (all) and 85% (control) with
release 1.2's three control survivors, and the seven planted faults are
caught.

3 Two-lane derivative
=====================

P59 built the derivative from its netlist of 39,439 logic cells in the
outline of specification 11.2. Its placement, tree and global route stages
reproduce trial P56 (run record "Two-lane derivative placement, runs P55
to P57"): placed WNS -1.215 ns, -0.506 ns on the trial route with an
overflow of 5, and -0.716 ns with no overflow at the global route stage.
The first repair round on extracted parasitics left -1.532 ns after its
new route, on a BIST bank select that a chain of ``sg13g2_buf_1``
repeaters carried to the ``data_b0`` bank, and the second round -0.492 ns.
The hold stage started from a skew of 0.802 ns on the antenna stage's
extraction, and its rounds ended as given in the following table.

+-------+-----------------+-----------------+-----------------+
| round | setup, slow (ns)| hold, fast (ns) | clk skew (ns)   |
+=======+=================+=================+=================+
| 1     | -0.317          | +0.004          | 0.459           |
+-------+-----------------+-----------------+-----------------+
| 2     | -0.332          | -0.005          | 0.459           |
+-------+-----------------+-----------------+-----------------+
| 3     | -0.308          | +0.020          | 0.444           |
+-------+-----------------+-----------------+-----------------+

The derivative misses two targets at its hold stage. Setup at the slow
corner stays 0.31 ns short at the magnitude unit's squarer
(``u_mag_accum.input_imag[11]`` to ``imag_high[22]``), and no clock step
helps that path. The squarer stands in the 330 um strip between lane 1's
guide and the east edge, its registers spread over 450 um from north to
south (input registers at y = 442 to 877 um, results at 318 to 567 um on
the antenna stage's database), and the last gate before a result register
drives about 0.08 pF of wire. The clock skew ends at 0.444 ns against
0.35 ns, because the balance, which may not take setup lower, found few
steps that narrow it (0.464 ns on the estimate in rounds 2 and 3, from
0.802 ns at the start). The insertion delay meets its 2.55 ns target
(2.302 ns at most on the estimate). The finish and view stages, sign-off
and the own checks of P59 were still running at this commit.
