.. ============================================================================
.. 2026-12-26_power_14.rst  Runs PB8 and PB9, release 1.4 power
.. ============================================================================

===================================================
Release 1.4 power breakdown, runs PB8 and PB9
===================================================

1 Runs
======

Release 1.4 has two runs of record made with ``make signoff`` at one commit
in clean clones, P58 for ``rishi_acq`` and P59 for ``rishi_acq_l2``. The
breakdowns of their final databases are listed in the following table.
Each read its run's build folder only and ran on at most 3 threads.

+------+-------------------------------------+-------------------------------------------+
| run  | commands                            | inputs                                    |
+======+=====================================+===========================================+
| PB8  | ``workload_activity.sh``,           | P58's ``6_final.v``, ``6_final.odb`` and  |
|      | ``power_breakdown.tcl``,            | ``6_final_report.spef``                   |
|      | ``clock_tree_power.tcl``            |                                           |
+------+-------------------------------------+-------------------------------------------+
| PB9  | ``DESIGN=rishi_acq_l2               | P59's ``6_final.v``, ``6_final.odb`` and  |
|      | workload_activity.sh``,             | ``6_final_report.spef``, scope            |
|      | ``power_breakdown.tcl``,            | ``rishi_acq_l2_tb/dut``                   |
|      | ``clock_tree_power.tcl``            |                                           |
+------+-------------------------------------+-------------------------------------------+

PB8 was run as follows, with ``P58`` the flow folder of P58's build
(``build/flow_rishi_acq`` in its clone). PB9 adds ``DESIGN=rishi_acq_l2``
to the first command and ``POWER_SCOPE=rishi_acq_l2_tb/dut`` to the
second, with P59's folder.

::

   JOBS=3 scripts/workload_activity.sh $P58/6_final.v build/pb8_activity
   POWER_DB=$P58/6_final.odb POWER_SPEF=$P58/6_final_report.spef \
   POWER_ACTIVITY=$PWD/build/pb8_activity/workload.saif POWER_OUT=$PWD/build/pb8 \
   openroad -threads 3 -exit scripts/power_breakdown.tcl
   POWER_DB=$P58/6_final.odb POWER_OUT=$PWD/build/pb8 \
   openroad -threads 3 -exit scripts/clock_tree_power.tcl
   scripts/power_excerpt.sh "..." 12 --design "rishi_acq, ..." build/pb8 \
       --design "rishi_acq_l2, ..." build/pb9 > runs/power_breakdown_1.4.txt

The activity path is given in full so that the excerpt cuts it to a file
name.

2 Results
=========

PB8's workload run ended in ``BENCH PASS`` with ``FIGURE block_cycles
46805`` after 261,184 cycles, and PB9's with 45,854 after 257,436 cycles.
The runs took 39 and 53 minutes, of which the simulation took 30 and 41.
PB8's bank accesses are those of release 1.3 exactly, and PB9's those of
PB5. The groups are given in the following table with release 1.3's
breakdown PB2 and sign-off's figures, in mW.

+----------------+-----------+-----------+-----------+-----------+-----------+
| group          | PB2, P53  | PB8, P58  | P58       | PB9, P59  | P59       |
|                |           |           | sign-off  |           | sign-off  |
+================+===========+===========+===========+===========+===========+
| sequential     | 9.827     | 9.827     | 9.842     | 16.119    | 16.159    |
+----------------+-----------+-----------+-----------+-----------+-----------+
| combinational  | 5.809     | 5.808     | 5.808     | 9.778     | 9.778     |
+----------------+-----------+-----------+-----------+-----------+-----------+
| clock          | 6.344     | 6.453     | 6.398     | 8.361     | 8.284     |
+----------------+-----------+-----------+-----------+-----------+-----------+
| macro          | 6.928     | 6.928     | 6.939     | 9.267     | 9.288     |
+----------------+-----------+-----------+-----------+-----------+-----------+
| total          | 28.909    | 29.015    | 28.987    | 43.525    | 43.509    |
+----------------+-----------+-----------+-----------+-----------+-----------+
| pins annotated | 99.4%     | 99.4%     |           | 99.5%     |           |
+----------------+-----------+-----------+-----------+-----------+-----------+

Sign-off's figures are ``power_mw`` and its groups in each clone's
``build/signoff/<name>/report.json``, on the same final database (the
checksums of ``6_final.odb`` agree). P58's sign-off passes and P59's
fails, on setup at the slow corner (-0.308 ns), slew and capacitance at
three pins, and one fault that no bench run caught.

PB8 differs from PB2 in the clock network alone. Its SRAM clock buffer
level has 16 cells against 8, because the hold stage's balance placed
series buffers beside six SRAM clock buffers, and the channel buffers and
the ungated tree's quadrants are one size or more larger:

::

   level                      cells    cell_mw     net_mw   total_mw
   column and channel             7      0.150      0.338      0.488    (P53 0.448)
   SRAM clock buffers            16      0.093      0.017      0.110    (P53 0.077)
   all levels                                                  6.408    (P53 6.300)

PB9's sequential group is 3.7 mW over the derivative's budget. Two check
runs on the same inputs separate the causes. In the first, the ``SCD``
pins' toggles were removed from each activity file (their ``T1`` added to
``T0`` and ``TC`` set to 0) and the breakdown repeated, which took the
sequential group from 16.119 to 14.483 mW in the derivative and from 9.827
to 8.929 mW at one lane. In the second, the breakdown read the placed
databases of P58 and P59 (``3_place.odb``, placement estimate), which gave
7.721 and 6.811 mW at one lane with and without ``SCD`` toggles, and
9.628 mW for P59 without them. The slew of the engine's gate net there
was 13.3 ns at one lane and 22.4 ns in the derivative
(``get_property ... slew_max`` after the breakdown's own setup), against
0.04 ns at a lane register's clock pin on P59's final database.

::

   sequential, mW          one lane   derivative
   placed, with SCD           7.721
   placed, without SCD        6.811        9.745 (PB6, P55)   9.628 (P59)
   final, with SCD            9.827       16.119
   final, without SCD         8.929       14.483

The lanes' logic on P59's placed database reads 3.396 and 3.401 mW, against
3.897 and 3.910 mW in PB6. The placed database of P55 could not be read
with P59's activity, nor P59's with PB5's, because fewer than 95% of the
pins were annotated (92.3% and 91.8%).

3 Checks on bad inputs
======================

The excerpt now takes several designs, each with its clock tree table.
Each new check was seen to fail once, as listed in the following table.

+-----------------------------------------------+------------------------------------------------+
| input                                         | outcome                                        |
+===============================================+================================================+
| ``--design`` with PB6's folder, which has no  | ``trees.txt is missing or empty``, POWER       |
| ``trees.txt``                                 | EXCERPT FAIL, exit 1                           |
+-----------------------------------------------+------------------------------------------------+
| ``--design B`` without a folder               | ``expected --design NAME BREAKDOWN_DIR``,      |
|                                               | POWER EXCERPT FAIL, exit 1                     |
+-----------------------------------------------+------------------------------------------------+
| a folder and two more arguments in the old    | ``unexpected arguments after the logic         |
| form                                          | folder``, POWER EXCERPT FAIL, exit 1           |
+-----------------------------------------------+------------------------------------------------+

In its old form the script writes the same excerpt of PB2's tables as
the previous version, byte for byte. Its last pipe into ``head`` had ended
it with status 141 whenever a table was longer than its rows, so ``head``
was replaced by ``awk``, and it now exits 0.

4 Not done
==========

- P59 fails sign-off on setup, so its power may change with the repair
  that closes it.
- The placement estimate's register power at clock slews beyond the
  cells' tables was not traced into the tool's extrapolation, and the
  budget of the specification's section 11.6 was not made again with a
  built tree.
- The lanes' lower logic power under the guides was not split between
  the placement and the netlist, because neither placed database can be
  read with the other's activity.
- The check runs without ``SCD`` toggles are not kept as tables of record,
  and neither the derivative's other bench cases nor glitch power were
  run.
