.. ============================================================================
.. draft_power_l2.rst  Power budget of rishi_acq_l2, draft
.. ============================================================================

==========================================
Rishi-ACQ power budget of rishi_acq_l2
==========================================

11.4 Power budget
-----------------

The two-lane derivative ``rishi_acq_l2`` is measured as the one-lane block
is (section 10), by sign-off at the typical corner with extracted
parasitics, over the whole of the bench's ``workload_lanes2`` run. That run
sends 4,096 samples 46 cycles apart as two dwells of two blocks at 16 bins.
The budget was set before layout from the derivative's trial placement and
the activity of the same run on its placed netlist. Each group's placement
estimate is carried to sign-off by the ratio that release 1.3 showed
between the two, and the clock network, which a placed database does not
yet hold, is built up from release 1.3's trees. The budget is given in the
following table, in mW.

+------------------------+-----------+------------------------+-----------+-------------+
| group                  | placement | factor from release    | budget    | uncertainty |
|                        | estimate  | 1.3                    |           |             |
+========================+===========+========================+===========+=============+
| clock network          | 0.70      | built up, table below  | 8.36      | +/- 1.0     |
+------------------------+-----------+------------------------+-----------+-------------+
| sequential             | 9.75      | 1.275                  | 12.42     | +/- 0.6     |
+------------------------+-----------+------------------------+-----------+-------------+
| combinational          | 10.30     | 0.977, unit by unit    | 10.06     | +/- 0.8     |
+------------------------+-----------+------------------------+-----------+-------------+
| SRAM macros            | 9.27      | 1.002                  | 9.28      | +/- 0.1     |
+------------------------+-----------+------------------------+-----------+-------------+
| total                  | 30.01     |                        | 40.1      | +/- 1.5     |
+------------------------+-----------+------------------------+-----------+-------------+

The derivative thus needs about 11.3 mW more than release 1.3's 28.88 mW,
39% more for twice the lanes and bins. The two lanes take 7.8 mW of logic
and 5.7 mW of registers in the placement estimate, against 3.9 and 4.0 mW
for release 1.3's one lane. The data banks are read 75,008 times each over
the run instead of 40,192, which gives most of the SRAM macros' rise of
2.3 mW. The
engine's clock gate, open for 70.8% of the run, now heads 1,879 registers
instead of 1,114, and its tree alone grows by 1.9 mW.

The placement estimate reads the placed database with the flow's signal
and clock wire models at the typical corner. Registers are then clocked at
an ideal slew, which leaves out about a quarter of their internal power, so
the sequential group is scaled by release 1.3's 9.842 / 7.721 = 1.275.
The combinational group is scaled unit by unit, because release 1.3's
estimate overstated the lane by 5% and understated the bank inputs and
the engine's control by 5 to 7%, where the final database holds the hold
repair's buffers. The SRAM macros' power follows their accesses and does
not depend on the wires.

The clock network is built up from release 1.3's tree in the following
table, in mW. Each tree below the hub draws power only while its gate is
open, in proportion to its sinks. Release 1.3's power per sink clocked
every cycle is applied to the derivative's sinks and gate duties tree by
tree. The entry, trunk, gate level, column branch and ``pclk`` trees do
not depend on the registers, and their wire grows with the outline by
4.5% in each direction.

+------------------------------------+---------+---------+-----------+-----------+
| part                               | sinks   | sinks   | 1.3 (mW)  | derivative|
|                                    | 1.3     | deriv.  |           | (mW)      |
+====================================+=========+=========+===========+===========+
| engine's tree (gate open 71.5%,    | 1,114   | 1,879   | 2.807     | 4.688     |
| 70.8% in the derivative)           |         |         |           |           |
+------------------------------------+---------+---------+-----------+-----------+
| ungated tree of the logic region   | 192     | 192     | 1.193     | 1.193     |
+------------------------------------+---------+---------+-----------+-----------+
| four write word trees              | 128     | 256     | 0.176     | 0.335     |
+------------------------------------+---------+---------+-----------+-----------+
| 22 other gated trees               | 2,710   | 2,741   | 0.117     | 0.129     |
+------------------------------------+---------+---------+-----------+-----------+
| entry, trunk, hub, 156 gates,      |         |         | 2.052     | 2.086     |
| column branch and its read mids,   |         |         |           |           |
| SRAM clock buffers, ``pclk``       |         |         |           |           |
+------------------------------------+---------+---------+-----------+-----------+
| breakdown total                    |         |         | 6.344     | 8.431     |
+------------------------------------+---------+---------+-----------+-----------+
| sign-off (x 6.289 / 6.344)         |         |         | 6.289     | 8.36      |
+------------------------------------+---------+---------+-----------+-----------+

The engine's tree drew 3.52 uW for every sink clocked in every cycle, and
the ungated tree, whose 192 registers are spread east of the column, 6.2 uW.
Only the wires of the fixed part are scaled with the outline (0.76 mW of
its 2.05 mW), because its cells and the 156 gates are the same.

The uncertainties are judged from what the factors assume. The SRAM
macros' estimate depends on the accesses alone, and release 1.3's estimate
lay within 0.2% of sign-off. The sequential factor holds as long as the
derivative's leaves give its registers release 1.3's clock slew, which the
same tree rules should give, and 5% is allowed. For the combinational
group, one factor for the whole group gives 10.20 mW against 10.06 mW unit
by unit, and the final repair and hold buffers of a larger design are not
known before layout (release 1.3's hold buffers drew 0.18 mW). The engine's
tree nearly doubles its sinks, and release 1.3's larger trees drew 3.3 to
5.2 uW a sink, so 15% is allowed on the trees. Taken together the total is
40.1 +/- 1.5 mW, and 42.6 mW if every group ends at its high side. The
activity comes from a run without cell delays, as sign-off's does, so
glitch power is left out of both. No power limit is set for the derivative
yet.

10.4 Results, combinational group
---------------------------------

The combinational group is 0.51 mW over its target of section 10.3. Of
that, 0.18 mW is the saving that the target took from release 1.2's
figure, and 0.33 mW is a rise over release 1.2's 5.48 mW. Both releases
were split by ``scripts/power_breakdown.tcl`` on their final databases with
their own workload activity, and their logic cells rose from 5.514 to
5.854 mW. The resizer's repair buffers account for 0.19 mW of the rise,
the hold buffers, twice as many as before (892 against 446), for 0.07 mW
and the synthesized logic for 0.07 mW. By unit, the lane gained 0.25 mW.
Its synthesized gates switch 0.15 mW more at unchanged internal power, and
its repair buffers draw 0.09 mW more. The new clock gates took about 1,100
cells of load enables out of the engine's control and 0.12 mW with them,
but its repair buffers rose 0.10 mW. The bank inputs gained 0.06 mW, most
of it in hold buffers, and the gated read registers' nets took 0.05 mW of
new repair buffers. The lane's named buses switch 0.05 mW less than in
release 1.2, so its rise lies on the unnamed nets inside its adders, and
whether synthesis or placement made them heavier was not separated.
