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

The verdicts of the derivative are given in the following table.
``signoff run --release`` was not run on it, since its ``--record`` run
fails.

+------------------------------------------+-----------------------------------------+
| run                                      | verdict                                 |
+==========================================+=========================================+
| ``signoff run --record`` (in ``make      | SIGNOFF FAIL, 27 passed, failed: slack, |
| signoff``), P59                          | electrical, faults; not applicable:     |
|                                          | frozen, rebuilt, levels, record         |
+------------------------------------------+-----------------------------------------+
| ``signoff run --only faults`` on P59's   | faults PASS, 7 of 7 (SIGNOFF PARTIAL)   |
| build at ``6924073``                     |                                         |
+------------------------------------------+-----------------------------------------+
| own checks (in ``make signoff``), P59    | floorplan and scan, loop paths (+0.101  |
|                                          | ns), four-state check and two-lane run  |
|                                          | pass; insertion delay passes and the    |
|                                          | skew fails (0.444 ns); the scan flush   |
|                                          | failed, because its bench named         |
|                                          | ``rishi_acq``, and passes at            |
|                                          | ``6924073`` on P59's netlist (798, 797  |
|                                          | x 6 and 101); the view check failed     |
|                                          | without committed views and passes on   |
|                                          | P59's own                               |
+------------------------------------------+-----------------------------------------+

The faults check failed on ``capture_read_wins``, whose patch changes
``rtl/rishi_acq.sv`` alone, so the derivative's generated top level kept
the unpatched code. Its fault entry now regenerates the top level after
the patch.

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

The derivative misses three kinds of target, so release 1.4's derivative
is not signed off. Sign-off's ``slack`` check fails on setup at the slow
corner, -0.308 ns on 8 of 12,627 endpoints (-1.138 ns in all), at the
magnitude unit's squarer (``u_mag_accum.input_imag[11]`` to
``imag_high[22]``), where no clock step helps. The squarer stands in the
330 um strip between lane 1's guide and the east edge, its registers spread
over 450 um from north to south (input registers at y = 442 to 877 um,
results at 318 to 567 um on the antenna stage's database), and the last
gate before a result register drives about 0.08 pF of wire. Hold is met
(+0.020 ns at the fast corner).

Sign-off's ``electrical`` check fails on three pins: the slew at
``data_a1``'s ``A_DIN[2]`` (0.805 ns against the macro's 0.5952 ns at the
slow corner, and over its limit at every corner), the slew at
``wire9889/A`` (2.771 ns against 2.507 ns) and the load of
``u_bank_data_b0.read_data[17]`` (744.9 fF against 600 fF). The last two
lie on one net, that read register's output out of its channel to the
repeater before the bank and BIST read selects (design review L4). The hold
stage sizes up the drivers of such misses on its own extraction, and
these appeared after its last round's new routes.

Power on the derivative's workload run is 43.51 mW against the budget of
specification 11.6 (40.1 +/- 1.5 mW), as given by group in the following
table, in mW. The sequential group is 3.7 mW over its budget and sets the
miss; the other groups lie within their uncertainty.

+------------------------+-----------+-----------+
| group                  | budget    | P59       |
+========================+===========+===========+
| clock network          | 8.36      | 8.284     |
+------------------------+-----------+-----------+
| sequential             | 12.42     | 16.159    |
+------------------------+-----------+-----------+
| combinational          | 10.06     | 9.778     |
+------------------------+-----------+-----------+
| SRAM macros            | 9.28      | 9.288     |
+------------------------+-----------+-----------+
| total                  | 40.1      | 43.509    |
+------------------------+-----------+-----------+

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
0.46 mW under budget and the engine's repair buffers 0.31 mW over.

DRC, LVS and the router's markers are clean, the gate-level runs of the
final netlist are bit-exact (sign-off ``gatesim``, 24 of 24), the static
drop is 0.080% (0.97 mV) and the clock pin slew 135.0 ps.

The clock skew is 0.444 ns against 0.35 ns (``make
insertion-delay-final``: 1.841 to 2.285 ns over 5,588 sinks). The earliest
sink is ``data_b1``'s SRAM clock pin at 1.841 ns, 0.304 ns before the
register mean, which the balance's SRAM aim did not move later, and the
next earliest SRAM clock pin is at 1.973 ns. The insertion delay meets its
2.55 ns target, and every interface meets its port budget at both corners
(view check, all within 0.1 ps of the views).


4 Built views
=============

The views kept in ``handoff/`` were written by each run's ``make views``:
the one-lane block's by P58 and the derivative's (``rishi_acq_l2.lef``,
``rishi_acq_l2_slow.lib``, ``rishi_acq_l2_fast.lib``,
``rishi_acq_l2_func.sdc``, ``rishi_acq_l2_shift.sdc``) by P59. ``make
view-check`` matched every interface of each within 0.1 ps at both
corners. The views that stay in the build folders are listed in the
following table, from the runs' manifests.

+------------------+------------------------+------------+------------------------------------------------------------------+
| design           | file                   | bytes      | SHA-256                                                          |
+==================+========================+============+==================================================================+
| ``rishi_acq``    | ``6_final.gds``        | 51,087,990 | 403648d2d690a42dc11e20bcdb11e3c21d2ac91e623c372cdc235b4850f7f70c |
+------------------+------------------------+------------+------------------------------------------------------------------+
| ``rishi_acq``    | ``6_final.v``          | 5,596,771  | a72ae2be1dc3b2d976b371d7bc919616dba85ec375b3fac5a15cf025e73b11f4 |
+------------------+------------------------+------------+------------------------------------------------------------------+
| ``rishi_acq``    | ``6_final_slow.spef``  | 45,001,398 | 1a49522d63235852b3d39ff2cfbcee561d0c5b01270ae501b552a30e760424e7 |
+------------------+------------------------+------------+------------------------------------------------------------------+
| ``rishi_acq``    | ``6_final_fast.spef``  | 45,001,398 | 9533e1befcdf3ad8d3bbac8d12e9699cfa1c59d3f7a54929705ecc4e4522fd77 |
+------------------+------------------------+------------+------------------------------------------------------------------+
| ``rishi_acq_l2`` | ``6_final.gds``        | 63,638,452 | 9cd72c2ed6bac109e3a9eba6962b21d10df4ba7e0f03079a6bbbf94040bd130d |
+------------------+------------------------+------------+------------------------------------------------------------------+
| ``rishi_acq_l2`` | ``6_final.v``          | 6,745,741  | dae4378ed02e12e68874e1c4d9de2a33ef43c6119a6bad9666e0348febb8ca65 |
+------------------+------------------------+------------+------------------------------------------------------------------+
| ``rishi_acq_l2`` | ``6_final_slow.spef``  | 57,937,334 | 1cfbc96d966c240dde74134cc2b775eb43b409ab5eaf69e17356a9a1f1860a2e |
+------------------+------------------------+------------+------------------------------------------------------------------+
| ``rishi_acq_l2`` | ``6_final_fast.spef``  | 57,937,334 | 3d008195e502e86d8da20f3f21007fc21b8af19a97d742839afee1d0d85aec32 |
+------------------+------------------------+------------+------------------------------------------------------------------+

The GDS checksum differs between builds of the same layout. The
derivative's pins stand on the same edges as the one-lane block's, but
the pin placer orders its APB and report pins by the derivative's own
placement, so their order on the north and east edges differs
(integration notes of the derivative, section 6).

5 Open items
============

- The derivative misses setup (-0.308 ns at the magnitude unit's
  squarer), three electrical limits, the clock skew target (0.444 ns) and
  its power budget (43.51 mW against 40.1 +/- 1.5 mW, the sequential
  group 3.7 mW over), section 3. P59 is its only complete run, after the placement trials P55
  to P57, so these are not yet misses after three attempts. The next steps
  are room for the magnitude unit beside lane 1's guide, a repair of the
  electrical misses, and hold margin at ``data_b1``'s inputs so that the
  SRAM aim can move its clock pin later. A scripted ECO stage for the last
  setup paths (``flow/eco_setup.tcl``, ``make eco-setup`` between the hold
  and finish stages, a pass-through for a block that meets setup) was
  added after the release and run on a copy of P59's build as P63: setup
  +0.055 ns and hold +0.020 ns at sign-off's timing group, with the
  electrical misses and the skew unchanged (run record "Setup ECO stage of
  the derivative, run P63"). It is not part of release 1.4, and no run of
  record has used it yet.
- The derivative's pin order within each edge follows its own placement
  and differs from the one-lane block's.
- ``make insertion-delay`` on a tree-stage database reads the platform's
  wire values (design review L5); the checks of record read the final
  extraction.
- The three control mutant survivors of release 1.2 stand unchanged in
  both designs: the capture-free enable, the stream gate's reset term and
  the engine's abort (``make gates``, ``make equiv-mutants``, ``make
  mutant-trace``).
- The multiply pass reads each spectrum and reference word twice and
  writes the A pair in halves (power analysis record); this was not
  changed.
