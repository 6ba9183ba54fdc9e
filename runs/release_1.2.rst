.. ============================================================================
.. release_1.2.rst  Release notes of Rishi-ACQ 1.2
.. ============================================================================

==============================
Rishi-ACQ release 1.2
==============================

1 Release
=========

Release 1.2 is commit ``3764b49``. It adds one read-only core register,
``WINDOW_SUM`` at 0x11C, the unsigned sum of every hypothesis of the
dwell's window, taken with the report (Rishi-ACQ interface, section 3.2).
Firmware reads it to judge a peak against the dwell's noise floor in place
of reading the 128 hypothesis words. Ports, the other registers, the report
format, cycle counts (46,805 for the workload block) and reset behaviour
are unchanged.

The change is an ECO on release 1.1's final database (section 2). The
released RTL, flow scripts and constraints are unchanged,
and ``make`` rebuilds release 1.1 from them. The RTL and bench changes are
patches in ``eco/`` that ``make eco-sources`` applies to a copy of the
sources. The physical change is the insertion stage (``eco/insert.tcl``),
followed by the released antenna, hold, finish and view stages. The ECO
has its own sign-off configuration (``signoff/rishi_acq_eco.toml``) with the
same locked limits, a frozen check against release 1.1's final database and
the targets of section 3.

Its run of record is P35, on 8 threads in a clean clone whose build folder
started empty. The clone was made at commit ``3a2a2b5`` and ``make finish
views`` built the released design (79 minutes). Its netlist and slow
parasitics have P30's SHA-256 sums (``6_final.v`` 4d044778...1eba8,
``6_final_slow.spef`` 6610e7b7...57cfb). The clone then moved to commit
``cb2f86e``, where ``make eco-flow`` ran the ECO's stages (32 minutes), and
to the release commit, where ``make -j2 signoff`` ran both configurations'
sign-off with ``--record`` and the block's own checks on the ECO's database
(25 minutes). The commits between ``3a2a2b5`` and the release change only
the ECO's scripts (inputs of the ECO's stages alone, before they first
ran), the committed views, documents, the floorplan and scan check with
its target in the Makefile, and the sign-off files, so no stage ran twice, and ``make`` found every stage up to
date at the release commit. ``signoff run signoff/rishi_acq_eco.toml
--release`` followed on the same build.

A first ``make -j2 signoff`` at commit ``8d74edb`` gave the same sign-off
verdicts, but the ECO's floorplan and scan check failed on two items. It
read the final database, filled in the channels, as the placement, and its
simple chain trace followed the first buffer of a link into functional
logic at a released hold cell (chain 2 stopped after 128 flops), while the
full chain trace and the scan flush passed. The release commit gives that
check the inserted database as the placement and searches every buffer
branch of a link. A chain cut at its 128th flop fails the new trace
(``2:127(open)``).

The release was then built once more in one command, as run P36:
``make -j2 signoff`` on 8 threads from an empty build folder on a clean
clone checked out at the release commit (108 minutes). Both configurations
ended in SIGNOFF PASS (32 and 30 passed) and every own check passed on the
ECO's database. The released design's netlist and slow parasitics have
P30's SHA-256 sums, and the ECO's netlist and both SPEF files have P35's
(section 6). Only the GDS checksum differs, as it does between any two
builds.

The verdicts of P35 are given in the following table.

+------------------------------------------+-----------------------------------------+
| run                                      | verdict                                 |
+==========================================+=========================================+
| ECO, ``signoff run --record`` (in        | SIGNOFF PASS, 32 passed, not applicable:|
| ``make signoff``)                        | levels, record                          |
+------------------------------------------+-----------------------------------------+
| ECO, ``signoff run --release``           | SIGNOFF PASS, 33 passed, not applicable:|
|                                          | levels                                  |
+------------------------------------------+-----------------------------------------+
| released design, ``signoff run           | SIGNOFF PASS, 30 passed, not applicable:|
| --record`` (in ``make signoff``)         | frozen, rebuilt, levels, record         |
+------------------------------------------+-----------------------------------------+
| own checks on the ECO's database (in     | floorplan and scan, scan flush,         |
| ``make signoff``)                        | insertion delay and skew, loop paths,   |
|                                          | view check, four-state check and        |
|                                          | two-lane run pass                       |
+------------------------------------------+-----------------------------------------+

Sign-off notes that the kit's extra DRC rules were not run, because the
block has over 10,000 cells, and that metal density was not checked, since
density fill is left to the chip. The equivalence check proves the ECO'd
netlist equal to the full synthesis of the patched RTL (165 of 165 outputs,
4,749 of 4,749 registers' next states, clocks and resets, 2,256 of 2,256
macro inputs, with ``scan_en`` at 0), and the RTL check matches that
synthesis to the patched RTL, with 6 of 17,652 compare points resting on
20,000 random cycles. The four planted faults of the ECO are caught.
Release 1.2 is signed off: every sign-off check and every own check passes
at the specification's targets.

2 ECO method
============

The RTL patch was synthesized in full only as the reference of the
equivalence check. On release 1.1's final database the insertion stage
took the following steps, and the released antenna, hold, finish and view
stages then ran as they were.

1. The fill cells were removed, because the new cells, diodes and hold
   buffers needed their sites. The finish stage filled the rows again.
2. The new logic was synthesized on its own against the kit, with the
   released registers that it reads as inputs. Its adders are Kogge-Stone
   prefix trees, mapped once for delay against the slow corner at a 2 ns
   target. The generic mapping of synthesis was left out, since it has no
   delay model and folded the trees back into carry chains. The new flops
   are ``sg13g2_sdfrbpq_1`` and carry the names of the full synthesis.
3. Each released signal was found by its register's name and bound to the
   new logic. The read data, error and four APB transfer registers kept
   their released next state, which then passed through the new logic, and
   so did the enable of the APB request clock gate.
4. Each new pin joined the net of its signal whose nearest load was
   nearest, under the kit's fanout limit of eight, and a full net was split
   with a buffer.
5. The new flops were placed as an array, a row for each bit and a column
   for each register, in the nearest 120 um square with at least half of
   its sites free and within 120 um of the peak detector clock's buffers.
   Around the peak detector some 65% of the sites are used, in gaps of a
   few sites. Each new cell then took the free sites nearest to its place,
   and no released cell moved.
6. The new flops joined their clock trees. A new leaf stands beside a
   released leaf under its parent where that parent's driver is within
   120 um, and otherwise under a new branch buffer. The branch's parent and
   size were chosen on the placement estimate, as the pair whose sinks'
   mean arrival at the slow corner came nearest that of the released
   ``clk`` registers. Reset and scan enable took new buffers where their
   trees were full.
7. Repair sized and buffered the new logic alone on placement estimates,
   with every released cell and net kept.
8. The new flops were spliced into the seven ``clk`` chains at their
   nearest links, in numbers that keep the chains within one flop.
9. The changed nets were routed, and with them the released nets whose
   Metal1 or Metal2 wires crossed a new cell, because those wires blocked
   the new pins.

The new logic synthesizes to 693 cells with 103 flops (642 with the carry
chains of trials P31 and P32). The trial insertions added about 100 clock,
reset, scan enable and split buffers and some 100 repair buffers, and the
antenna and hold stages add diodes and delay cells for the new nets. The
targets of section 3 were set from these counts.

3 The frozen check
==================

The frozen check compares the ECO's final database with release 1.1's
(P30). It counts no fill cell, since the ECO removes the fill and the
finish stage fills the rows again (run P31). Its items, P35's figures and
the targets with their reasons are given in the following table.

+------------------------------+-----------+-----------+------------------------------------------+
| item                         | P35       | target    | reason                                   |
+==============================+===========+===========+==========================================+
| ports, pins, pin order,      | 0 changes | kept      | the released interface and outline       |
| outline                      |           |           |                                          |
+------------------------------+-----------+-----------+------------------------------------------+
| placement of released cells  | 0 changes | kept      | the released placement                   |
+------------------------------+-----------+-----------+------------------------------------------+
| cells added                  | 781       | 1,000     | new logic, tree and repair buffers,      |
|                              |           |           | diodes and delay cells                   |
+------------------------------+-----------+-----------+------------------------------------------+
| cells removed                | 0         | 0         | no released cell is removed              |
+------------------------------+-----------+-----------+------------------------------------------+
| cells moved                  | 0         | 0         | no released cell moves                   |
+------------------------------+-----------+-----------+------------------------------------------+
| cells resized                | 0         | 50        | the hold stage's clock balance and SRAM  |
|                              |           |           | input drivers                            |
+------------------------------+-----------+-----------+------------------------------------------+
| nets rerouted                | 2,199     | 2,500     | about 900 changed nets, 600 released     |
|                              |           |           | nets across new cells, and the routes of |
|                              |           |           | the antenna and hold stages              |
+------------------------------+-----------+-----------+------------------------------------------+

The insertion stage's own count is the same 781 cells: 103 flops, 590
logic cells, and 88 clock, reset, scan enable, split and repair buffers. It
routed 1,621 nets again, 701 of them released nets whose Metal1 or Metal2
wires crossed a new cell. Sign-off counts 2,199 rerouted nets after the
antenna stage's two rounds of diodes, and the hold stage changed no net. The new flops are
spliced into the seven ``clk`` chains, which now hold 664 flops each (650
and 649 before), and chain 7 on ``pclk`` keeps its 101.

4 Results
=========

The main figures of P35 are given in the following table against release
1.1, at the slow corner with extracted parasitics and 5% OCV unless noted.

+------------------------------------+----------------------------------+----------------------------------+
| figure                             | P30 (1.1)                        | P35 (1.2)                        |
+====================================+==================================+==================================+
| setup WNS ``func``                 | +0.208 / +1.492 / +2.187 ns      | +0.138 / +1.459 / +2.164 ns      |
|                                    | (slow/typ/fast), TNS 0           | (slow/typ/fast), TNS 0           |
+------------------------------------+----------------------------------+----------------------------------+
| setup WNS ``shift``                | +0.816 / +3.501 / +4.967 ns      | +0.138 / +3.122 / +4.750 ns      |
+------------------------------------+----------------------------------+----------------------------------+
| hold WNS ``func``                  | +0.048 / +0.080 / +0.138 ns      | +0.039 / +0.077 / +0.125 ns      |
|                                    | (fast/typ/slow)                  | (fast/typ/slow)                  |
+------------------------------------+----------------------------------+----------------------------------+
| hold WNS ``shift``                 | +0.083 / +0.143 / +0.236 ns      | +0.073 / +0.141 / +0.234 ns      |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` insertion delay            | 1.844 to 2.159 ns, 4,553 sinks   | 1.846 to 2.164 ns, 4,656 sinks,  |
|                                    |                                  | mean 2.026 ns                    |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` skew (target 0.35 ns)      | 0.315 ns                         | 0.318 ns                         |
+------------------------------------+----------------------------------+----------------------------------+
| SRAM clock pins                    | 1.844 to 1.871 ns                | 1.846 to 1.890 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| ``pclk`` insertion delay           | 0.911 to 0.952 ns                | 0.909 to 0.952 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| clock pin slew, typical corner     | 116.8 ps                         | 116.4 ps (limit 150 ps)          |
+------------------------------------+----------------------------------+----------------------------------+
| worst slew, SRAM input             | 0.521 ns (``A_DIN[7]`` of        | 0.521 ns, the same pin           |
|                                    | ``data_a0``)                     | (limit 0.5952 ns)                |
+------------------------------------+----------------------------------+----------------------------------+
| static IR drop                     | 0.081% on VSS, 0.057% on VDD     | 0.076% on VSS (0.91 mV), 0.059%  |
|                                    |                                  | on VDD                           |
+------------------------------------+----------------------------------+----------------------------------+
| power, workload, typical corner    | 36.62 mW                         | 36.61 mW                         |
+------------------------------------+----------------------------------+----------------------------------+
| DRC, LVS, antennas, router markers | 0, clean, 0, 0                   | 0, clean, 0, 0                   |
+------------------------------------+----------------------------------+----------------------------------+
| cell area                          | 691,114 um2                      | 705,484 um2                      |
+------------------------------------+----------------------------------+----------------------------------+
| utilization, final                 | 60.7%                            | 61.3%                            |
+------------------------------------+----------------------------------+----------------------------------+
| die                                | 1,710.24 x 1,425.06 um           | unchanged                        |
+------------------------------------+----------------------------------+----------------------------------+
| workload block                     | 46,805 cycles                    | 46,805 cycles                    |
+------------------------------------+----------------------------------+----------------------------------+

The worst setup path at the slow corner is now the qualified crossing from
the APB side's held address to the core's read data register
(``u_apb.access_address[0]`` to ``u_core_regs.access_read_data[11]``,
+0.138 ns against its 7.30 ns maximum delay), which passes the new read
decode. It is timed in both modes, so the ``shift`` mode's worst setup
equals it. Sign-off's own counts of logic cells stay at 32,358 for every
ECO trial, and P30 read 31,845.

5 Accumulate loop paths
=======================

``make loop-paths`` on the ECO's database reports the routed block's
accumulate loop by start group. The worst setup path of each group is
given in the following table, in ns.

+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| group                | starts | worst start                                  | worst end                              | slow  | typ   | fast  |
+======================+========+==============================================+========================================+=======+=======+=======+
| read word            | 64     | ``u_bank_hypothesis.read_data[51]``          | hypothesis bank ``A_DIN[59]``          | 0.310 | 2.951 | 4.391 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| bypass               | 64     | ``u_mag_accum.accumulate_bypass[48]``        | hypothesis bank ``A_DIN[59]``          | 0.716 | 3.271 | 4.666 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| magnitude            | 64     | ``u_mag_accum.accumulate_magnitude[49]``     | hypothesis bank ``A_DIN[59]``          | 0.528 | 3.141 | 4.574 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| select and control   | 12     | ``u_mag_accum.select_read[6]``               | hypothesis bank ``A_DIN[59]``          | 0.218 | 2.967 | 4.485 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| address              | 8      | ``u_mag_accum.hypothesis_address[0]``        | hypothesis bank ``A_ADDR[0]``          | 4.585 | 5.679 | 6.286 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| peak and APB reads   | 18     | ``u_peak.hypothesis_enable``                 | hypothesis bank ``A_MEN``              | 2.389 | 4.421 | 5.531 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| BIST port            | 142    | ``u_bist.pair_select[3]``                    | hypothesis bank ``A_BM[43]``           | 0.526 | 3.315 | 4.807 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+

Against release 1.1 the select and control group lost 0.076 ns (+0.294 ns
in P30) and the read word group 0.061 ns (+0.371 ns), since the new adder
inputs load the hypothesis read data nets. Every group keeps at least
0.2 ns.

6 Built views
=============

The views kept in ``handoff/`` (abstract LEF, Liberty at the slow and fast
corners, SDC of each mode) were written by P35's ``make eco-flow`` and
equal the ones that its sign-off compared (rebuilt, 5 of 5). The abstract
is unchanged from release 1.1. ``make view-check`` on the ECO's database
matched every interface within 0.1 ps. The views that stay in the build
folder are listed in the following table, from P35's manifest.

+------------------------+------------+------------------------------------------------------------------+
| file                   | bytes      | SHA-256                                                          |
+========================+============+==================================================================+
| ``6_final.gds``        | 52,579,466 | 3b9ede815745e0e4909e19f6db3b5f900e7673fcf79844f332252e3b73f5994c |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final.v``          | 5,708,551  | c1ced832580b6a724145721531f314e96146c7613cc9c693b56cb93b7d7aa215 |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final_slow.spef``  | 46,210,749 | 157d4cf9440e6d43b4b6c5d172fa0eb335082a614be9a49873495eca8a66f31c |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final_fast.spef``  | 46,210,749 | fb825bd393a667a4de9c32fe07308c5d99a8f8c56ffa148121b3face0d1f3e6c |
+------------------------+------------+------------------------------------------------------------------+

The GDS checksum differs between builds of the same layout.

7 Open items
============

No item of the specification is open, and ``signoff/pending`` is empty. The
items listed for the chip team in release 1.1's notes (section 5) stand
unchanged: the control mutant that changes ``bist_dout`` only outside the
window after a BIST read, the trunk wire rule that was tried and not used,
and the loop select fanout of review finding L1.
