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
views, with the ports, registers and pin edges of ``rishi_acq``. The
one-lane block keeps release 1.3's RTL, outline and pins.

The flow changes of the release serve both designs. With two lanes, each
lane is placed in a guide of its own for global placement (specification
11.3), and a tap cell with more than 512 sinks takes one tap for each part
of them (11.4). Neither applies to the one-lane block, whose stages up to
the antenna stage reproduce release 1.3's databases bit for bit. The hold
stage's clock balance is judged on the skew first and aims the SRAM clock
pins at 0.15 to 0.19 ns before the register mean (specification 7.3, runs
P60 to P62).

Each design's run of record ran ``make signoff`` on a clean clone of
commit ``45521b2`` whose build folder started empty, from start to end
with no file changed: P71 for the one-lane block on 8 threads and P72 for
the derivative on 7 threads, side by side. The release commit
``f7b1b2d`` adds P72's Liberty views and recorded figures to that commit,
and ``signoff run --record`` and ``--release`` ran on P72's build at the
release commit. P71's views and figures equal the committed ones, so its
``--release`` ran at ``45521b2`` (run record "Release runs of both
designs, runs P71 and P72").

Release 1.4 was first issued at ``f634916``, from runs P58 and P59 of
commit ``5ab85e2``. The one-lane block was signed off then, with the same
figures as now. The derivative missed setup by 0.308 ns, three electrical
limits and its clock skew, and its faults check failed, so it was not
signed off. The setup and electrical ECO stage with its hold margin and
the SRAM aim's lower hold floor came after, in runs P63 to P70, and
``45521b2`` holds them. Its flow leaves the one-lane block bit for bit as
it was.

The verdicts of the one-lane block are given in the following table.

+------------------------------------------+-----------------------------------------+
| run                                      | verdict                                 |
+==========================================+=========================================+
| ``signoff run --record`` (in ``make      | SIGNOFF PASS, 31 passed, not applicable:|
| signoff``), P71                          | frozen, levels, record                  |
+------------------------------------------+-----------------------------------------+
| ``signoff run --release``, P71's build   | SIGNOFF PASS, 32 passed, not applicable:|
| at ``45521b2``                           | frozen, levels; rebuilt 5 of 5          |
+------------------------------------------+-----------------------------------------+
| own checks (in ``make signoff``), P71    | floorplan and scan, scan flush,         |
|                                          | insertion delay and skew (0.336 ns),    |
|                                          | loop paths, view check, four-state      |
|                                          | check and two-lane run pass             |
+------------------------------------------+-----------------------------------------+

The verdicts of the derivative are given in the following table.

+------------------------------------------+-----------------------------------------+
| run                                      | verdict                                 |
+==========================================+=========================================+
| ``signoff run --record`` (in ``make      | SIGNOFF FAIL, 30 passed, failed:        |
| signoff``), P72                          | rebuilt (the committed views were       |
|                                          | P70's)                                  |
+------------------------------------------+-----------------------------------------+
| ``signoff run --record``, P72's build at | SIGNOFF PASS, 31 passed, not applicable:|
| ``f7b1b2d``                              | frozen, levels, record                  |
+------------------------------------------+-----------------------------------------+
| ``signoff run --release``, P72's build   | SIGNOFF PASS, 32 passed, not applicable:|
| at ``f7b1b2d``                           | frozen, levels; rebuilt 5 of 5          |
+------------------------------------------+-----------------------------------------+
| own checks (in ``make signoff``), P72    | floorplan and scan, scan flush, loop    |
|                                          | paths (+0.136 ns), view check (within   |
|                                          | 0.1 ps once P72's views were            |
|                                          | committed), four-state check and        |
|                                          | two-lane run pass; insertion delay      |
|                                          | passes and the ``clk``                  |
|                                          | skew fails (0.435 ns)                   |
+------------------------------------------+-----------------------------------------+

2 One-lane block
================

P71 reproduces P58, and P67 before it, bit for bit: every stage database,
the netlist and both parasitics files have P58's checksums. P58's flow
stages up to the antenna stage reproduce release 1.3's P53 bit
for bit (the stage databases' checksums are equal), since the lane guides
and split taps do not apply to one lane. Its hold stage ran the balance of
specification 7.3 in two rounds (0.348 and 0.336 ns of skew after their
routes), as the third skew trial P62 had on P53's antenna database, so
the block now meets the skew target that release 1.3 missed. The main
figures are given in the following table against release 1.3, at the
slow corner with extracted parasitics and 5% OCV unless noted.

+------------------------------------+----------------------------------+----------------------------------+
| figure                             | P53 (1.3)                        | P58, P71 (1.4)                   |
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

The clock network draws 0.11 mW more than at release 1.3, for the hold
stage's balance (breakdown PB8): the eight series buffers in the SRAM
clock branches (0.038 mW), the three channel buffers sized up to
``sg13g2_buf_16`` (0.031 mW) and the ungated tree's quadrant buffers
(0.029 mW).
Every other group is within 0.01 mW of release 1.3's, and the total stays
2.0 mW within the limit of 31.0 mW. Coverage is 99.66% of lines and
98.66% of branches, the mutants score 100% (all) and 85% (control) with
release 1.2's three control survivors, and the seven planted faults are
caught.

3 Two-lane derivative
=====================

P72 built the derivative from its netlist of 39,439 logic cells in the
outline of specification 11.2. Its stages up to the antenna stage
reproduce P59's databases bit for bit. Its placement, tree and global
route stages reproduce trial P56 (run record "Two-lane derivative
placement, runs P55 to P57"). Placed WNS is -1.215 ns, -0.506 ns on the
trial route with an overflow of 5, and -0.716 ns with no overflow at the
global route stage. The hold stage started from a skew of 0.802 ns on the
antenna stage's extraction. Its rounds ended at -0.305, -0.244 and
-0.225 ns of setup, -0.008, +0.025 and +0.000 ns of hold, and 0.448, 0.430
and 0.436 ns of skew. The setup and electrical ECO stage then repaired the
magnitude unit's squarer and four lane product and front end endpoints
with six buffers. It repaired the seven pins over a sign-off slew or
capacitance limit with four buffers, and hold with 28 buffers. It ended
at +0.073 ns of setup and +0.038 ns of hold after its route.

The main figures are given in the following table, at the slow corner with
extracted parasitics and 5% OCV unless noted, against P59, the
derivative's run at the release's first issue.

+------------------------------------+----------------------------------+----------------------------------+
| figure                             | P59 (first issue)                | P72 (1.4)                        |
+====================================+==================================+==================================+
| setup WNS ``func``                 | -0.308 / +1.394 / +2.040 ns      | +0.073 / +1.373 / +2.012 ns      |
|                                    | (slow/typ/fast), 8 endpoints     | (slow/typ/fast), TNS 0           |
|                                    | over                             |                                  |
+------------------------------------+----------------------------------+----------------------------------+
| setup WNS ``shift``, slow          | +1.105 ns                        | +1.127 ns                        |
+------------------------------------+----------------------------------+----------------------------------+
| hold WNS ``func``                  | +0.020 / +0.050 / +0.099 ns      | +0.038 / +0.067 / +0.060 ns      |
|                                    | (fast/typ/slow)                  | (fast/typ/slow)                  |
+------------------------------------+----------------------------------+----------------------------------+
| pins over a slew or capacitance    | 3                                | 0 (worst: ``data_a1``            |
| limit                              |                                  | ``A_DIN[39]`` 0.526 ns of        |
|                                    |                                  | 0.5952 ns)                       |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` insertion delay            | 1.841 to 2.285 ns                | 1.865 to 2.300 ns, mean 2.128 ns |
+------------------------------------+----------------------------------+----------------------------------+
| SRAM clock pins                    | 1.841 to 2.040 ns                | 1.951 to 2.023 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` skew (target 0.35 ns)      | 0.444 ns                         | 0.435 ns                         |
+------------------------------------+----------------------------------+----------------------------------+
| clock pin slew, typical corner     | 135.0 ps                         | 131.4 ps                         |
+------------------------------------+----------------------------------+----------------------------------+
| accumulate loop, worst path        | +0.101 ns                        | +0.136 ns                        |
+------------------------------------+----------------------------------+----------------------------------+
| static IR drop                     | 0.080% (0.97 mV)                 | 0.080% (0.96 mV)                 |
+------------------------------------+----------------------------------+----------------------------------+
| cell area, placed cells            | 857,665 um2, 54,865              | 859,755 um2, 54,994              |
+------------------------------------+----------------------------------+----------------------------------+
| DRC, LVS, router markers           | 0, clean, 0                      | 0, clean, 0                      |
+------------------------------------+----------------------------------+----------------------------------+
| workload block, 16 bins            | 45,854 cycles                    | 45,854 cycles                    |
+------------------------------------+----------------------------------+----------------------------------+

The gate-level runs of the final netlist are bit-exact (sign-off
``gatesim``, 24 of 24), the seven planted faults are caught, coverage is
99.66% of lines and 98.65% of branches, and the mutants score 100% (all)
and 85% (control) with the one-lane block's three control survivors.

Power on the derivative's workload run is 43.54 mW against the budget of
specification 11.6 (40.1 +/- 1.5 mW), as given by group in the following
table, in mW. The sequential group is 3.7 mW over its budget and sets the
miss. The other groups lie within their uncertainty.

+------------------------+-----------+-----------+-----------+
| group                  | budget    | P59       | P72       |
+========================+===========+===========+===========+
| clock network          | 8.36      | 8.284     | 8.318     |
+------------------------+-----------+-----------+-----------+
| sequential             | 12.42     | 16.159    | 16.143    |
+------------------------+-----------+-----------+-----------+
| combinational          | 10.06     | 9.778     | 9.791     |
+------------------------+-----------+-----------+-----------+
| SRAM macros            | 9.28      | 9.288     | 9.288     |
+------------------------+-----------+-----------+-----------+
| total                  | 40.1      | 43.509    | 43.540    |
+------------------------+-----------+-----------+-----------+

The breakdown of P59's final database (run PB9, record "Release 1.4
power breakdown", excerpts in ``power_breakdown_1.4.txt``) splits the
sequential group's 3.7 mW over its budget in three. The budget's activity
came from a placed netlist without scan chains, whose scan inputs never
toggle, which left out 1.64 mW. Release 1.3's factor from the placed
estimate to sign-off was measured with those toggles and is 1.311 without
them, 0.35 mW more. Before the tree exists, the engine's gate drives its
registers on one net with 22.4 ns of slew, beyond the cell tables' 2.507
ns, so the placed estimate rests on the tool's extrapolation, which left
out 1.71 mW. The budget's method therefore understates registers, and
specification 11.6's statement that the placed estimate clocks registers
at an ideal slew does not hold. The lanes' logic came out 0.40 and
0.46 mW under budget and the engine's repair buffers 0.31 mW over. The
breakdown was not run again on P72, whose groups lie within 0.04 mW of
P59's.

The clock skew is 0.435 ns against 0.35 ns (``make
insertion-delay-final``: 1.865 to 2.300 ns over 5,588 sinks). The earliest
sinks are the channel read registers behind ``clock_channel2``'s read mid
buffers. The hold stage's SRAM aim keeps that tap at ``sg13g2_buf_16``,
and a step of one mid alone unloads the tap and brings the others
earlier. The latest sinks are the ``data_a1`` write data registers.
Three attempts have missed the target: the SRAM aim of P59 (0.444 ns),
its lower hold floor in P65 and P68 (0.436 and 0.439 ns on the hold
stage's extraction), and group steps of sibling buffers in trial P73
(0.371 ns, run record "Clock balance by sibling groups, run P73"). The
insertion delay meets its 2.55 ns target, and every interface meets its
port budget at both corners (view check, all within 0.1 ps of the views).


4 Built views
=============

The views kept in ``handoff/`` were written by each run's ``make views``:
the one-lane block's by P58 (P71 wrote the same) and the derivative's
(``rishi_acq_l2.lef``, ``rishi_acq_l2_slow.lib``,
``rishi_acq_l2_fast.lib``, ``rishi_acq_l2_func.sdc``,
``rishi_acq_l2_shift.sdc``) by P72. ``make view-check`` matched every
interface of each within 0.1 ps at both corners. The views that stay in
the build folders are listed in the following table, from the manifests
of P71 and P72.

+------------------+------------------------+------------+------------------------------------------------------------------+
| design           | file                   | bytes      | SHA-256                                                          |
+==================+========================+============+==================================================================+
| ``rishi_acq``    | ``6_final.gds``        | 51,087,990 | 1f0ff241d2d38ec9fae0b891412dec868eaf0ce2aa2a8e9c63fe6574db7e400b |
+------------------+------------------------+------------+------------------------------------------------------------------+
| ``rishi_acq``    | ``6_final.v``          | 5,596,771  | a72ae2be1dc3b2d976b371d7bc919616dba85ec375b3fac5a15cf025e73b11f4 |
+------------------+------------------------+------------+------------------------------------------------------------------+
| ``rishi_acq``    | ``6_final_slow.spef``  | 45,001,398 | 1a49522d63235852b3d39ff2cfbcee561d0c5b01270ae501b552a30e760424e7 |
+------------------+------------------------+------------+------------------------------------------------------------------+
| ``rishi_acq``    | ``6_final_fast.spef``  | 45,001,398 | 9533e1befcdf3ad8d3bbac8d12e9699cfa1c59d3f7a54929705ecc4e4522fd77 |
+------------------+------------------------+------------+------------------------------------------------------------------+
| ``rishi_acq_l2`` | ``6_final.gds``        | 63,758,172 | 232759c38ce82132f051a7587f8bf09a483943626216f444f990eced02e9d66c |
+------------------+------------------------+------------+------------------------------------------------------------------+
| ``rishi_acq_l2`` | ``6_final.v``          | 6,767,242  | 1740a48a0fca3724af0927c5f5434d3cfd1be6d09dcf1f911857e3dd8302aa31 |
+------------------+------------------------+------------+------------------------------------------------------------------+
| ``rishi_acq_l2`` | ``6_final_slow.spef``  | 58,040,799 | 634fbf9cd9c1dabae0634e9616ea6bfb31a12143a6a267d7fbc34f27236e58b2 |
+------------------+------------------------+------------+------------------------------------------------------------------+
| ``rishi_acq_l2`` | ``6_final_fast.spef``  | 58,040,799 | 80f82e431f5e6151df8daa4742717d2465bdee15518e340165e783f76580fc4f |
+------------------+------------------------+------------+------------------------------------------------------------------+

The GDS checksum differs between builds of the same layout: P71's
netlist and parasitics have P58's checksums, and its GDS does not. The
derivative's pins stand on the same edges as the one-lane block's, but
the pin placer orders its APB and report pins by the derivative's own
placement, so their order on the north and east edges differs
(integration notes of the derivative, section 6).

5 Open items
============

- The derivative misses three targets, which stand in ``tb/pending`` as
  the project's own rows. The ``clk`` skew is 0.435 ns against 0.35 ns
  after three attempts (section 3). Power is 43.54 mW against its budget
  of 40.1 +/- 1.5 mW. Its pin order on the north and east edges follows
  its own placement and differs from the one-lane block's, after one
  attempt (run P66, which moved global route setup from -0.716 to
  -2.588 ns and was not taken).
- The hold stage sorts the drivers of electrical misses by their database
  handles, so a run can size them in another order than the last. P72's
  hold stage left P68's from its first route on by a few picoseconds,
  while P71 repeated P58 exactly.
- The three control mutant survivors of release 1.2 stand unchanged in
  both designs: the capture-free enable, the stream gate's reset term and
  the engine's abort (``make gates``, ``make equiv-mutants``, ``make
  mutant-trace``).
- The multiply pass reads each spectrum and reference word twice and
  writes the A pair in halves (power analysis record). This was not
  changed.
- The derivative's SDC files name a ``clk`` reference register picked
  with both corners loaded, a few picoseconds from sign-off's pick at each
  corner (integration notes of the derivative, section 3.3).
