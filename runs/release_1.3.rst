.. ============================================================================
.. release_1.3.rst  Release notes of Rishi-ACQ 1.3
.. ============================================================================

==============================
Rishi-ACQ release 1.3
==============================

1 Release
=========

Release 1.3 is a full implementation from RTL that recovers power. Its
sources hold the window sum of release 1.2 (``WINDOW_SUM`` at 0x11C), and
every port, register, report format, cycle count (46,805 for the workload
block) and reset behaviour is that of release 1.2. The outline
(1,710.24 x 1,425.06 um) and the pins keep release 1.2's positions and
order; the abstract differs from release 1.2's only in its pins' antenna
areas.

The power measures are those of the specification's section 10.2: the
SRAM write and read enables follow the chip select, and the registers
that load on a condition of their own are clocked only when they load
(each SRAM's read register behind 16 gates of four bits, the capture fill
and gather words, each data bank's write word, the spectrum and stream
words, the report beat and the held APB response), with leaves packed to
eight sinks. The clock tree's balance and the hold stage were reworked
after run P49 (run record "Release 1.3 clock balance, runs P50 to P54"): the tree
stage's balance reads wire capacitances fitted to the routed clock nets
and aims at the mean, roots stand beside their gates, and the hold stage
runs in rounds with a setup repair by sizing, the balance, a clock skew
step for setup, and a size step for each slew or capacitance miss.

Its run of record is P53, on 8 threads in a clean clone whose build folder
started empty. The clone was made at commit ``dd6085e`` and ran
``make signoff``. While it ran the global route to the antenna stage, the
hold stage's script and the balance procedures changed (commits
``b64284f`` to ``0663912``, ``flow/hold.tcl`` and ``flow/clock_balance.tcl``,
which are inputs of the hold stage alone) and were pulled into the clone
before its hold stage began. The hold stage was stopped once, two minutes
in, to take the last of them, and ``make signoff`` then resumed from the
antenna stage's database. No other stage's inputs differ between
``dd6085e`` and the release commit, so every stage ran once with the
release's inputs. The run took 107 minutes to the end of its sign-off and
own checks. The committed views, the ``[[rebuilt]]`` entries and the
recorded figures followed at commit ``c0bec2e``, on which ``make
view-check`` and ``signoff run signoff/rishi_acq.toml --release`` ran on
the same build.

The verdicts are given in the following table.

+------------------------------------------+-----------------------------------------+
| run                                      | verdict                                 |
+==========================================+=========================================+
| ``signoff run --record`` (in ``make      | SIGNOFF PASS, 30 passed, not applicable:|
| signoff``)                               | frozen, rebuilt, levels, record         |
+------------------------------------------+-----------------------------------------+
| ``signoff run --release``                | SIGNOFF PASS, 32 passed, not applicable:|
|                                          | frozen, levels                          |
+------------------------------------------+-----------------------------------------+
| own checks (in ``make signoff``)         | floorplan and scan, scan flush, loop    |
|                                          | paths, four-state check and two-lane    |
|                                          | run pass; insertion delay passes and    |
|                                          | the skew target fails (0.379 ns against |
|                                          | 0.35 ns); the view check failed against |
|                                          | release 1.2's committed views and       |
|                                          | passed once P53's were committed        |
+------------------------------------------+-----------------------------------------+

Sign-off notes that the kit's extra DRC rules were not run, because the
block has over 10,000 cells, and that metal density was not checked, since
density fill is left to the chip. Power is 28.88 mW on the workload run,
21.1% below release 1.2's 36.61 mW and within the specification's 31.0 mW.
Sign-off passes, with ``--record`` and with ``--release``, at every target
that the ``signoff`` command judges. One target of the block's own, the
clock skew of 0.35 ns, is missed (section 5), so release 1.3, like release
1.0, is not signed off at every target, and that item stays open.

2 Power
=======

Sign-off's power groups on the workload run are given in the following
table, in mW, at the typical corner with extracted parasitics, against
release 1.2 (run P36) and the last run before the release (P49).

+------------------------+-----------+-----------+-----------+-----------+
| group                  | 1.2 (P36) | P49       | 1.3 (P53) | change    |
+========================+===========+===========+===========+===========+
| clock network          | 8.671     | 5.500     | 6.289     | -27.5%    |
+------------------------+-----------+-----------+-----------+-----------+
| sequential             | 14.566    | 9.814     | 9.842     | -32.4%    |
+------------------------+-----------+-----------+-----------+-----------+
| combinational          | 5.479     | 5.811     | 5.809     | +6.0%     |
+------------------------+-----------+-----------+-----------+-----------+
| SRAM macros            | 7.892     | 6.940     | 6.939     | -12.1%    |
+------------------------+-----------+-----------+-----------+-----------+
| total                  | 36.608    | 28.064    | 28.879    | -21.1%    |
+------------------------+-----------+-----------+-----------+-----------+

Internal power is 20.86 mW, switching power 8.01 mW and leakage
0.011 mW. Against P49 the clock network gained 0.79 mW. P49's balance had
sized roots, quadrants and leaves down to slow the early branches, which
left 234.7 ps of clock slew at six register clock pins; P53's roots and
quadrant buffers keep ``sg13g2_buf_8`` or more and its leaves are sized to
the mean arrival.

The project's own breakdown (``scripts/power_breakdown.tcl``, run PB1) read
P53's final database with the typical extraction and the workload run's
activity from the final netlist (``scripts/workload_activity.sh``, 99.4%
of pins annotated). It gives 28.909 mW, 0.1% above sign-off. Its units are
compared with the same breakdown of release 1.2 (run PA2 of the power
analysis record, 36.846 mW) in the following table, in mW. A logic cell
belongs to the unit that takes the largest share of its output.

+--------------------------------+-----------+-----------+-----------+
| unit                           | 1.2 (PA2) | 1.3 (PB1) | change    |
+================================+===========+===========+===========+
| ``u_engine`` lane 0            | 9.020     | 9.153     | +0.133    |
+--------------------------------+-----------+-----------+-----------+
| clock network                  | 8.747     | 6.344     | -2.403    |
+--------------------------------+-----------+-----------+-----------+
| SRAM macros                    | 7.881     | 6.928     | -0.953    |
+--------------------------------+-----------+-----------+-----------+
| ``u_engine`` control           | 4.802     | 2.776     | -2.026    |
+--------------------------------+-----------+-----------+-----------+
| eight bank read registers      | 2.942     | 0.764     | -2.178    |
+--------------------------------+-----------+-----------+-----------+
| bank inputs                    | 1.002     | 1.062     | +0.060    |
+--------------------------------+-----------+-----------+-----------+
| ``u_peak``                     | 0.598     | 0.229     | -0.369    |
+--------------------------------+-----------+-----------+-----------+
| ``u_front_end``                | 0.364     | 0.362     | -0.002    |
+--------------------------------+-----------+-----------+-----------+
| ``u_engine`` twiddle           | 0.323     | 0.296     | -0.027    |
+--------------------------------+-----------+-----------+-----------+
| other units                    | 1.167     | 0.995     | -0.172    |
+--------------------------------+-----------+-----------+-----------+
| total                          | 36.846    | 28.909    | -7.937    |
+--------------------------------+-----------+-----------+-----------+

The read registers' gates saved 2.18 mW, the fill, gather, write word,
spectrum and stream word gates 2.03 mW in the engine's control, the SRAM
enables 0.95 mW, the report beat gate 0.37 mW in the peak detector, and
the gating and packed leaves 2.40 mW in the clock network. The lane and
the bank inputs did not change, since the lane runs on the engine's gate
as before (specification, section 10.2). The tables of PB1 (units, registers by clock gate, clock
levels, widest buses) were written to the run's own folder and are not
kept in the repository.

3 Results
=========

The main figures of P53 are given in the following table against release
1.2, at the slow corner with extracted parasitics and 5% OCV unless noted.

+------------------------------------+----------------------------------+----------------------------------+
| figure                             | P35 (1.2)                        | P53 (1.3)                        |
+====================================+==================================+==================================+
| setup WNS ``func``                 | +0.138 / +1.459 / +2.164 ns      | +0.065 / +1.452 / +2.153 ns      |
|                                    | (slow/typ/fast), TNS 0           | (slow/typ/fast), TNS 0           |
+------------------------------------+----------------------------------+----------------------------------+
| setup WNS ``shift``                | +0.138 / +3.122 / +4.750 ns      | +0.824 / +3.492 / +4.918 ns      |
+------------------------------------+----------------------------------+----------------------------------+
| hold WNS ``func``                  | +0.039 / +0.077 / +0.125 ns      | +0.042 / +0.124 / +0.203 ns      |
|                                    | (fast/typ/slow)                  | (fast/typ/slow)                  |
+------------------------------------+----------------------------------+----------------------------------+
| hold WNS ``shift``                 | +0.073 / +0.141 / +0.234 ns      | +0.050 / +0.124 / +0.203 ns      |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` insertion delay            | 1.846 to 2.164 ns, 4,656 sinks,  | 1.754 to 2.133 ns, 4,664 sinks,  |
|                                    | mean 2.026 ns                    | mean 1.989 ns                    |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` skew (target 0.35 ns)      | 0.318 ns                         | 0.379 ns (missed)                |
+------------------------------------+----------------------------------+----------------------------------+
| SRAM clock pins                    | 1.846 to 1.890 ns                | 1.754 to 1.845 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| ``pclk`` insertion delay           | 0.909 to 0.952 ns                | 0.986 to 1.070 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| clock pin slew, typical corner     | 116.4 ps (limit 150 ps)          | 127.2 ps                         |
+------------------------------------+----------------------------------+----------------------------------+
| slew and capacitance misses        | none                             | none; worst SRAM input slew      |
|                                    |                                  | 0.527 ns (limit 0.5952 ns)       |
+------------------------------------+----------------------------------+----------------------------------+
| static IR drop                     | 0.076% on VSS (0.91 mV)          | 0.085% (1.02 mV)                 |
+------------------------------------+----------------------------------+----------------------------------+
| power, workload, typical corner    | 36.61 mW                         | 28.88 mW                         |
+------------------------------------+----------------------------------+----------------------------------+
| DRC, LVS, router markers           | 0, clean, 0                      | 0, clean, 0                      |
+------------------------------------+----------------------------------+----------------------------------+
| cell area                          | 705,484 um2                      | 701,467 um2                      |
+------------------------------------+----------------------------------+----------------------------------+
| logic cells (sign-off's count)     | 32,358                           | 31,306                           |
+------------------------------------+----------------------------------+----------------------------------+
| utilization, floorplan / final     | 52.93% / 61.3%                   | 52.97% / 61.2%                   |
+------------------------------------+----------------------------------+----------------------------------+
| scan chains                        | 664 x 7 and 101                  | 666, 665 x 6 and 101             |
+------------------------------------+----------------------------------+----------------------------------+
| workload block                     | 46,805 cycles                    | 46,805 cycles                    |
+------------------------------------+----------------------------------+----------------------------------+

The worst setup path at the slow corner is a lane product path,
``u_engine.g_lane[0].u_butterfly.weight_real_2[3]`` to
``product_ir_low_3[21]`` (+0.065 ns), after the hold stage's clock skew
step for setup delayed its capture leaf and advanced its launch leaf
(section 4). The qualified crossing from the APB side's held address to the
core's read data register, release 1.2's worst path (+0.138 ns), reads
+0.82 ns (``u_core_regs.access_read_data[10]``, slow corner, extracted,
timed from P53's final database with the functional SDC). Coverage is
99.66% of lines and 98.66% of branches, and the mutants score 100% (all)
and 85% (control), with the same three control survivors as before the
release.

4 Hold stage of P53
===================

The hold stage ran three rounds on the antenna stage's extraction. Each
round's figures after its new routes are given in the following table.

+-------+--------------------------------------+---------+---------+---------+
| round | changes                              | setup   | hold    | skew    |
|       |                                      | (ns)    | (ns)    | (ns)    |
+=======+======================================+=========+=========+=========+
| 1     | no sizing found; balance 0.519 to    | +0.070  | +0.001  | 0.502   |
|       | 0.451 ns (34 buffers, setup floor    |         |         |         |
|       | -0.039 ns); four leaf steps for      |         |         |         |
|       | setup (-0.034 to +0.078 ns)          |         |         |         |
+-------+--------------------------------------+---------+---------+---------+
| 2     | balance 0.502 to 0.375 ns (10        | +0.065  | +0.019  | 0.379   |
|       | buffers, floor +0.078 ns)            |         |         |         |
+-------+--------------------------------------+---------+---------+---------+
| 3     | balance 4 buffers                    | +0.065  | +0.042  | 0.379   |
+-------+--------------------------------------+---------+---------+---------+

Six drivers of slew or capacitance misses were sized up in round 1 (four
bank read registers to ``sg13g2_sdfrbpq_2`` and two NAND gates), and no
electrical item fails at sign-off.

5 Clock skew
============

The block's own skew target, 0.35 ns between the earliest and the latest
``clk`` sink, is missed at 0.379 ns (``make insertion-delay-final``). The
insertion delay meets both its target (2.133 ns at most against 2.55 ns)
and the specification's cap of 2.7 ns, and sign-off's port skew passes
(0.133 ns from the mean over the 705 ``clk`` port registers). The spread
comes from two groups that the structure sets apart. The spectrum and
reference banks' SRAM clock pins arrive at 1.754 ns, 0.235 ns before the
mean, since the SRAM clock buffers aim 0.2 ns early for the macros' input
hold times (specification, section 7.2). The bank read registers behind
the read gates arrive up to 2.133 ns, 0.08 to 0.14 ns after the mean,
since a read gate below a read mid takes longer than a leaf buffer. The
hold stage's balance had no step left: the read mids were at
``sg13g2_buf_16``, and a smaller SRAM clock buffer raised its cost.

Three attempts have missed the target, each for a cause of its own: P49
(0.654 ns, the balance aimed at the 90th percentile and refused by the
setup floor), P53 (0.379 ns, above) and P54, a trial from the tree stage
on with the SRAM clock buffers aimed 0.12 ns early (0.416 ns, section 7,
and the run record, section 5).
The item stays open with its best figure, 0.379 ns from P53.

6 Built views
=============

The views kept in ``handoff/`` (abstract LEF, Liberty at the slow and fast
corners, SDC of each mode) were written by P53's ``make views`` and equal
the ones that its ``--release`` run compared (rebuilt, 5 of 5). ``make
view-check`` matched every interface within 0.1 ps at both corners. The
views that stay in the build folder are listed in the following table,
from P53's manifest.

+------------------------+------------+------------------------------------------------------------------+
| file                   | bytes      | SHA-256                                                          |
+========================+============+==================================================================+
| ``6_final.gds``        | 51,091,548 | 786a26f82e8addc14fce5ee68e408f35a82bfb5e3c0ecdd4f37a402ce34a83cc |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final.v``          | 5,595,093  | f08347ad22dfd71d873e1921edb7885804f3d80e355c79783562bb2ee7a22315 |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final_slow.spef``  | 45,015,763 | 57892553aed5df82f93e0347720675acc1bae0de0240cc72b44c37a32b6e047c |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final_fast.spef``  | 45,015,763 | 06fdd884b293fd5bc46bf09d0934ee6ec8ebc095b67b02642f7dd70a5a177f42 |
+------------------------+------------+------------------------------------------------------------------+

The GDS checksum differs between builds of the same layout.

7 Open items
============

- Clock skew, 0.379 ns against the block's target of 0.35 ns (section 5).
  A third attempt, P54, aimed the SRAM clock buffers 0.12 ns early
  instead of 0.2 ns at the tree stage; after the hold stage's balance,
  which has no aim for them, its skew read 0.416 ns (1.781 to 2.197 ns),
  with the capture and hypothesis banks' SRAM clock pins 0.251 ns before
  the mean. A next attempt needs the hold stage's balance to keep the
  SRAM clock pins at their aim, or read gates that arrive with the leaves
  (more read mids, or a gate over fewer registers).
- The three control mutant survivors of release 1.2 stand unchanged: the
  capture-free enable, the stream gate's reset term and the engine's
  abort (``make gates``, ``make equiv-mutants``, ``make mutant-trace``).
- The multiply pass reads each spectrum and reference word twice and
  writes the A pair in halves (power analysis record); this was not
  changed.
