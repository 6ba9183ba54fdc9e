.. ============================================================================
.. draft_power_14.rst  Release 1.4 power of both designs
.. ============================================================================

==============================
Rishi-ACQ release 1.4 power
==============================

1 Measurement
=============

Each design's power is the figure of sign-off (``power_mw``) on its own
workload run at the typical corner with extracted parasitics, as in
sections 10 and 11.6 of the specification, and that figure is the one of
record. ``scripts/power_breakdown.tcl`` splits the same power by group,
unit, clock gate, tree level and bus. It reads the final database with the
typical extraction of the finish stage (``6_final_report.spef``) and the
activity of a gate-level workload run on the final netlist
(``scripts/workload_activity.sh``). Release 1.4's runs of record are P58
for ``rishi_acq`` and P59 for ``rishi_acq_l2``, and their breakdowns are
runs PB8 and PB9, whose tables are excerpted in "Rishi-ACQ release 1.4
power breakdown" in ``runs/``.

The breakdown computes its own activity and counts cells by name, so its
groups differ slightly from sign-off's. Its total must lie within 0.2% of
sign-off's figure.

2 One-lane block
================

The following table gives sign-off's groups for release 1.3 (run P53) and
release 1.4 (run P58), with PB8's breakdown beside them, in mW.

+------------------------+-----------+-----------+-----------+-----------+
| group                  | 1.3 (P53) | 1.4 (P58) | change    | PB8       |
+========================+===========+===========+===========+===========+
| clock network          | 6.289     | 6.398     | +0.109    | 6.453     |
+------------------------+-----------+-----------+-----------+-----------+
| sequential             | 9.842     | 9.842     | 0.000     | 9.827     |
+------------------------+-----------+-----------+-----------+-----------+
| combinational          | 5.809     | 5.808     | -0.001    | 5.808     |
+------------------------+-----------+-----------+-----------+-----------+
| SRAM macros            | 6.939     | 6.939     | 0.000     | 6.928     |
+------------------------+-----------+-----------+-----------+-----------+
| total                  | 28.879    | 28.987    | +0.108    | 29.015    |
+------------------------+-----------+-----------+-----------+-----------+

Release 1.4 meets the 31.0 mW limit of section 10 with 2.0 mW to spare, and
no group moved by more than 0.3 mW. In the breakdown, the registers, logic
and macros are release 1.3's to within 0.002 mW unit by unit, and the bank
accesses of the workload run are the same. The clock network gained
0.11 mW in the hold stage's balance of section 7.3. It placed eight
buffers in series beside the SRAM clock buffers of the data, spectrum and
reference banks, where no size reached the aim of that section
(0.038 mW). It sized the three channel buffers up to ``sg13g2_buf_16``
(0.031 mW) and the ungated tree's two quadrant buffers up one size, which
with the larger load on its root cost 0.029 mW. The hub and a few mids of the engine's tree took the rest.

3 Two-lane derivative
=====================

3.1 Groups
----------

The following table gives sign-off's groups for P59 against the budget of
section 11.6, with PB9's breakdown beside them, in mW.

+------------------------+-----------+-----------+-----------+-----------+
| group                  | budget    | P59       | change    | PB9       |
+========================+===========+===========+===========+===========+
| clock network          | 8.36      | 8.284     | -0.08     | 8.361     |
+------------------------+-----------+-----------+-----------+-----------+
| sequential             | 12.42     | 16.159    | +3.74     | 16.119    |
+------------------------+-----------+-----------+-----------+-----------+
| combinational          | 10.06     | 9.778     | -0.28     | 9.778     |
+------------------------+-----------+-----------+-----------+-----------+
| SRAM macros            | 9.28      | 9.288     | +0.01     | 9.267     |
+------------------------+-----------+-----------+-----------+-----------+
| total                  | 40.1      | 43.509    | +3.41     | 43.525    |
+------------------------+-----------+-----------+-----------+-----------+

The derivative draws 43.51 mW, 3.4 mW over the budget and 1.9 mW over its
upper bound of 41.6 mW. It is also above the 42.6 mW that every group at
its high side would give, because the sequential group alone is 3.7 mW
over a budget whose uncertainty was 0.6 mW. The clock network, the
combinational group and the macros are within their uncertainties. Note
that P59 misses setup at sign-off (-0.308 ns at the slow corner), so the
repair that closes it can still move these figures.

3.2 Units
---------

The budget by unit follows the method of section 11.6 on the units of the
placement estimate (run PB6). Registers are scaled by 1.275, logic unit by
unit by release 1.3's ratio of final to placed power, and the clock
network is built up tree by tree. The following table gives the units
against PB9, in mW.

+-------------------------+-----------+-----------+-----------+-----------+
| unit                    | registers | registers | logic     | logic     |
|                         | budget    | PB9       | budget    | PB9       |
+=========================+===========+===========+===========+===========+
| lane 0                  | 3.70      | 5.353     | 3.69      | 3.293     |
+-------------------------+-----------+-----------+-----------+-----------+
| lane 1                  | 3.57      | 5.309     | 3.70      | 3.241     |
+-------------------------+-----------+-----------+-----------+-----------+
| ``u_engine``            | 2.00      | 2.501     | 1.11      | 1.418     |
+-------------------------+-----------+-----------+-----------+-----------+
| ``u_engine`` twiddle    | 0.15      | 0.335     | 0.08      | 0.082     |
+-------------------------+-----------+-----------+-----------+-----------+
| bank inputs             |           |           | 0.90      | 1.069     |
+-------------------------+-----------+-----------+-----------+-----------+
| ``u_bist``              | 0.20      | 0.199     | 0.45      | 0.536     |
+-------------------------+-----------+-----------+-----------+-----------+
| eight read registers    | 1.27      | 1.181     | 0.00      | 0.004     |
+-------------------------+-----------+-----------+-----------+-----------+
| other units             | 1.54      | 1.241     | 0.14      | 0.135     |
+-------------------------+-----------+-----------+-----------+-----------+
| all units               | 12.42     | 16.119    | 10.06     | 9.778     |
+-------------------------+-----------+-----------+-----------+-----------+

The clock network is compared with the build-up of section 11.6 in the
following table, in mW. The trees are those of
``scripts/clock_tree_power.tcl``, and the fixed part is the rest of the
clock group.

+-------------------------------------+-----------+-----------+-----------+
| part                                | budget    | PB9       | change    |
+=====================================+===========+===========+===========+
| engine's tree (1,879 sinks, 70.8%)  | 4.688     | 4.777     | +0.089    |
+-------------------------------------+-----------+-----------+-----------+
| ungated tree of the logic region    | 1.193     | 0.961     | -0.232    |
+-------------------------------------+-----------+-----------+-----------+
| four write word trees               | 0.335     | 0.556     | +0.221    |
+-------------------------------------+-----------+-----------+-----------+
| 22 other gated trees                | 0.129     | 0.138     | +0.009    |
+-------------------------------------+-----------+-----------+-----------+
| fixed part                          | 2.086     | 1.929     | -0.157    |
+-------------------------------------+-----------+-----------+-----------+
| breakdown total                     | 8.431     | 8.361     | -0.070    |
+-------------------------------------+-----------+-----------+-----------+

3.3 Causes
----------

The sequential group's excess of 3.70 mW in PB9 lies in the lanes (+1.65
and +1.74 mW), ``u_engine`` (+0.50 mW) and the twiddle port (+0.19 mW).
Each lane's registers draw about what release 1.3's lane draws (5.449 mW
in PB8), as expected for the same registers clocked in the same share of
cycles. The excess splits into three parts, given in the following table
in mW.

+----------------------------------------------------+-----------+
| part                                               | mW        |
+====================================================+===========+
| scan input toggles on the final netlist            | 1.64      |
+----------------------------------------------------+-----------+
| release 1.3's factor taken with scan input toggles | 0.35      |
+----------------------------------------------------+-----------+
| clock pin slew of the placement estimate           | 1.71      |
+----------------------------------------------------+-----------+
| sequential group over its budget                   | 3.70      |
+----------------------------------------------------+-----------+

The budget's activity came from the workload run on the placed netlist of
trial run P55, whose flops have no scan chain yet, so their ``SCD`` pins
never toggle. On the final netlist every ``SCD`` carries the previous
flop's ``Q``. With the ``SCD`` toggles removed from PB9's activity, the
sequential group falls from 16.119 to 14.483 mW. Release 1.3's factor of
1.275 was taken on a placement estimate that had read the final netlist's
activity, ``SCD`` included (0.91 mW placed and 0.90 mW final at one lane).
Without those toggles the factor is 1.311, which on PB6's 9.745 mW gives
0.35 mW more.

Before the tree is built, each clock gate drives its registers on one net.
The engine's gate net shows 13.3 ns of slew at one lane (1,114 sinks) and
22.4 ns in the derivative (1,879 sinks), where the cells' tables end at
2.507 ns, so the estimate rests on the tool's extrapolation. Without
``SCD`` toggles, the same lane register reads 3.78 uW at one lane's
placement and 3.10 uW at P59's, and 5.61 and 5.46 uW on the final
databases. Without them, the final sequential group is 1.486 times PB6's
in the derivative against 1.311 at one lane, which leaves 1.71 mW. The statement
of section 11.6 that registers are clocked at an ideal slew in the
placement estimate does not hold.

The lanes' logic is 0.40 and 0.46 mW under budget. The budget's base was
P55's placement, in which the lanes were left to the placer and lane 0 ran
in a strip about 850 um long. On P59's own placement with P59's activity,
each lane's logic reads 3.40 mW against 3.90 mW in PB6, the synthesized
adders and gates 0.54 mW lower and the repair buffers unchanged. This
points to shorter nets inside the lanes under the guides of section 11.3,
although the two placements' netlists were not compared. ``u_engine``'s
logic is 0.31 mW over, most of it in repair buffers (0.681 mW against
0.376 mW at one lane), since its control now drives two lanes and both
data pair channels. The other units' registers are 0.30 mW under, because
their placement estimate was already within 3% of the final figure and
the factor of 1.275 did not apply to them.

The clock network is within its budget. The ungated tree draws 0.23 mW
less than the build-up assumed (5.0 uW a sink against 6.2 uW), and the four
write word trees 0.22 mW more, with 21 to 31 cells each against 8 to 12 at
one lane.

4 Breakdown against sign-off
============================

The following table gives each breakdown's total against sign-off's
figure, in mW.

+--------------------+-----------+-----------+-----------+
| design             | sign-off  | breakdown | deviation |
+====================+===========+===========+===========+
| ``rishi_acq``      | 28.987    | 29.015    | +0.10%    |
+--------------------+-----------+-----------+-----------+
| ``rishi_acq_l2``   | 43.509    | 43.525    | +0.04%    |
+--------------------+-----------+-----------+-----------+

Both lie within 0.2%. The breakdown puts 0.06 to 0.08 mW more in the
clock group than sign-off, and 0.01 to 0.04 mW less in the sequential and
macro groups.
