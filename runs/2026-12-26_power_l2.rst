.. ============================================================================
.. 2026-12-26_power_l2.rst  Runs PB2 to PB7, power of rishi_acq_l2
.. ============================================================================

=================================================
Power budget of rishi_acq_l2, runs PB2 to PB7
=================================================

1 Runs
======

Release 1.3 signed off at 28.879 mW on the ``workload`` run (run P53), and
its breakdown PB1 split that figure by unit, gate, tree level and bus. The
runs below split its combinational group by cause against release 1.2, and
carry the breakdown to the two-lane derivative before layout. They are
listed in the following table. Every run used at most 3 threads.

+------+--------------------------------+-------------------------------------------------+
| run  | command                        | inputs                                          |
+======+================================+=================================================+
| PB2  | ``power_breakdown.tcl``,       | P53's final database, typical extraction        |
|      | ``clock_tree_power.tcl``       | (``6_final_report.spef``), PB1's activity       |
+------+--------------------------------+-------------------------------------------------+
| PB3  | ``power_breakdown.tcl``        | release 1.2's final database, extraction and    |
|      |                                | activity (the inputs of run PA2)                |
+------+--------------------------------+-------------------------------------------------+
| PB4  | ``power_breakdown.tcl``        | P53's placed database (``3_place.odb``), PB1's  |
|      |                                | activity, placement estimate                    |
+------+--------------------------------+-------------------------------------------------+
| PB5  | ``DESIGN=rishi_acq_l2          | the derivative's placed netlist, written from   |
|      | workload_activity.sh``         | the trial placement's ``3_place.odb``           |
+------+--------------------------------+-------------------------------------------------+
| PB6  | ``power_breakdown.tcl``        | the same placed database, PB5's activity        |
|      |                                | (scope ``rishi_acq_l2_tb/dut``), placement      |
|      |                                | estimate                                        |
+------+--------------------------------+-------------------------------------------------+
| PB7  | ``workload_activity.sh``       | P53's final netlist, to check the one-lane run  |
+------+--------------------------------+-------------------------------------------------+

PB5 and PB6 were run as follows, the other breakdowns alike.

::

   DESIGN=rishi_acq_l2 JOBS=2 scripts/workload_activity.sh build/l2a/3_place.v build/act_l2
   POWER_DB=build/l2a/3_place.odb POWER_ACTIVITY=build/act_l2/workload.saif \
   POWER_SCOPE=rishi_acq_l2_tb/dut POWER_OUT=build/pw_l2_place \
   openroad -threads 3 -exit scripts/power_breakdown.tcl

2 Results
=========

PB2 repeats PB1's units table exactly (28.909 mW) and adds the logic table,
whose logic cells sum to 5.854 mW against the combinational group's
5.809 mW. The 0.045 mW between them are five delay cells of the hold repair
that the breakdown puts in the clock network's unit and the tool in the
clock group. PB3 repeats PA2's 36.846 mW. PB5 ended in ``BENCH PASS`` with
``FIGURE block_cycles 45854`` after 257,436 cycles (2,115 s of simulation).
PB7 gave a SAIF and bank table byte for byte equal to PB1's, so the
one-lane run is unchanged. The groups of the four breakdowns are given in
the following table, in mW.

+----------------+---------------+---------------+---------------+---------------+
| group          | PB3, 1.2      | PB2, 1.3      | PB4, 1.3      | PB6,          |
|                | final         | final         | placed        | derivative,   |
|                |               |               |               | placed        |
+================+===============+===============+===============+===============+
| sequential     | 14.740        | 9.827         | 7.721         | 9.745         |
+----------------+---------------+---------------+---------------+---------------+
| combinational  | 5.479         | 5.809         | 5.864         | 10.298        |
+----------------+---------------+---------------+---------------+---------------+
| clock          | 8.747         | 6.344         | 0.710         | 0.699         |
+----------------+---------------+---------------+---------------+---------------+
| macro          | 7.881         | 6.928         | 6.928         | 9.267         |
+----------------+---------------+---------------+---------------+---------------+
| total          | 36.846        | 28.909        | 21.223        | 30.009        |
+----------------+---------------+---------------+---------------+---------------+
| pins annotated | 99.3%         | 99.4%         | 99.9%         | 99.9%         |
+----------------+---------------+---------------+---------------+---------------+

The draft "Rishi-ACQ power budget of rishi_acq_l2" derives the budget of
40.1 +/- 1.5 mW from PB4 and PB6, and explains the combinational group's
0.51 mW over its target from PB2 and PB3. The logic table of PB2 and PB3
gives the following change by kind, in mW.

+------------------------------------+---------+---------+---------+
| kind                               | 1.2     | 1.3     | change  |
+====================================+=========+=========+=========+
| synthesized adders and XOR cells   | 1.037   | 1.051   | +0.014  |
+------------------------------------+---------+---------+---------+
| other synthesized gates            | 2.734   | 2.793   | +0.059  |
+------------------------------------+---------+---------+---------+
| repair buffers                     | 1.629   | 1.820   | +0.191  |
+------------------------------------+---------+---------+---------+
| hold buffers                       | 0.110   | 0.184   | +0.074  |
+------------------------------------+---------+---------+---------+
| port buffers                       | 0.005   | 0.005   | 0.000   |
+------------------------------------+---------+---------+---------+
| all logic cells                    | 5.514   | 5.854   | +0.340  |
+------------------------------------+---------+---------+---------+

The lane's synthesized gates read 0.575 and 0.569 mW of internal power in
the two releases, and 1.139 and 1.290 mW of switching, while the lane's
47 named buses switch 1.160 and 1.111 mW. The derivative's engine gate
is open for 70.8% of its run (71.5% at one lane), and the write word gates
for 24.7 to 29.0% (25.9 to 30.6%).

3 Checks on bad inputs
======================

Each new check was seen to fail once, as listed in the following table.

+-----------------------------------------------+------------------------------------------------+
| input                                         | outcome                                        |
+===============================================+================================================+
| ``DESIGN=foo``                                | ``DESIGN is rishi_acq or rishi_acq_l2, not     |
|                                               | foo``, WORKLOAD ACTIVITY FAIL, exit 1          |
+-----------------------------------------------+------------------------------------------------+
| ``DESIGN=rishi_acq_l2`` with P53's netlist    | ``has no module rishi_acq_l2``, WORKLOAD       |
|                                               | ACTIVITY FAIL, exit 1                          |
+-----------------------------------------------+------------------------------------------------+
| tree script without ``POWER_DB``              | ``POWER_DB is not set``, CLOCK TREE POWER FAIL |
+-----------------------------------------------+------------------------------------------------+
| tree script on PB1's instance table, which    | ``has no class and unit columns``, CLOCK TREE  |
| predates the class and unit columns           | POWER FAIL                                     |
+-----------------------------------------------+------------------------------------------------+
| excerpt of a missing folder, and of PB1's     | ``is missing or empty``, POWER EXCERPT FAIL,   |
| folder without a logic table                  | exit 1                                         |
+-----------------------------------------------+------------------------------------------------+

4 Not done
==========

- The derivative's placed database comes from a trial placement in
  progress, and the budget should be made again on its run of record.
- The lane's rise of 0.15 mW in net switching from release 1.2 to 1.3 was
  not split between synthesis and placement.
- The derivative's bench, ``rishi_acq_l2_tb``, ran the ``workload_lanes2``
  case only, on the placed netlist. Its other cases were not run.
- In PB6, the BIST unit's logic reads 0.366 mW against 0.071 mW at one
  lane, 0.251 mW of it in repair buffers. It was not traced.
- The two-lane run reads each data bank 75,008 times against 40,192 at one
  lane, and writes it 74,752 times against 79,872. The counts were not
  checked against the schedule of the specification.
