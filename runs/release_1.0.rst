.. ============================================================================
.. release_1.0.rst  Release notes of Rishi-ACQ 1.0
.. ============================================================================

==============================
Rishi-ACQ release 1.0
==============================

1 Release
=========

Release 1.0 is commit ``2e408ab``. Its run of record
is P26: ``make signoff`` on 8 threads from an empty build folder on a clean
checkout of that commit, followed by ``signoff run signoff/rishi_acq.toml
--release`` on the same build. The run took about 112 minutes beside other
work.

The verdicts are given in the following table.

+------------------------------------------+-----------------------------------------+
| run                                      | verdict                                 |
+==========================================+=========================================+
| ``signoff run --record`` (in             | SIGNOFF PASS, 31 passed, not applicable:|
| ``make signoff``)                        | frozen, levels, record                  |
+------------------------------------------+-----------------------------------------+
| ``signoff run --release``                | SIGNOFF PASS, 32 passed, not applicable:|
|                                          | frozen, levels                          |
+------------------------------------------+-----------------------------------------+
| own checks in ``make signoff``           | floorplan and scan, scan flush, loop    |
|                                          | paths, view check and four-state check  |
|                                          | pass; insertion delay fails on the skew |
+------------------------------------------+-----------------------------------------+

The release run compared the figures with the ``runs/signoff.csv`` that
the first run recorded (record, 16 of 16). It notes that the kit's extra DRC
rules were not run, because the block has over 10,000 cells. The block is
not signed off, because the project's own insertion-delay check fails on
the skew target of the specification's clock tree section.

2 Results
=========

The main figures of P26 are given in the following table, at the slow
corner with extracted parasitics and 5% OCV unless noted.

+------------------------------------+-----------------------------------------------+
| figure                             | P26                                           |
+====================================+===============================================+
| setup WNS ``func``                 | +0.218 / +1.498 / +2.191 ns (slow/typ/fast),  |
|                                    | TNS 0                                         |
+------------------------------------+-----------------------------------------------+
| setup WNS ``shift``                | +0.817 / +3.502 / +4.968 ns, TNS 0            |
+------------------------------------+-----------------------------------------------+
| hold WNS ``func``                  | +0.031 / +0.106 / +0.184 ns (fast/typ/slow)   |
+------------------------------------+-----------------------------------------------+
| hold WNS ``shift``                 | +0.083 / +0.158 / +0.255 ns                   |
+------------------------------------+-----------------------------------------------+
| ``clk`` insertion delay            | 1.763 to 2.261 ns over 4,553 sinks            |
+------------------------------------+-----------------------------------------------+
| ``clk`` skew                       | 0.498 ns (target 0.35 ns, open)               |
+------------------------------------+-----------------------------------------------+
| SRAM clock pins                    | 1.798 to 1.964 ns                             |
+------------------------------------+-----------------------------------------------+
| ``pclk`` insertion delay           | 0.911 to 0.952 ns                             |
+------------------------------------+-----------------------------------------------+
| worst slew, SRAM input             | 0.521 ns against 0.5952 ns                    |
|                                    | (``u_bank_data_a0.u_sram/A_DIN[7]``)          |
+------------------------------------+-----------------------------------------------+
| static IR drop                     | 0.080% on VSS (0.954 mV), 0.056% on VDD       |
+------------------------------------+-----------------------------------------------+
| power, workload, typical corner    | 36.64 mW                                      |
+------------------------------------+-----------------------------------------------+
| DRC, LVS, antennas, router markers | 0, clean, 0, 0                                |
+------------------------------------+-----------------------------------------------+
| logic cells, cell area             | 31,845, 691,199 um2                           |
+------------------------------------+-----------------------------------------------+
| utilization                        | 52.93% at the floorplan, 60.7% final          |
+------------------------------------+-----------------------------------------------+
| die                                | 1,710.24 x 1,425.06 um (2,437,195 um2)        |
+------------------------------------+-----------------------------------------------+
| workload block                     | 46,805 cycles (8 bins, one lane)              |
+------------------------------------+-----------------------------------------------+

The directed test that updates one hypothesis word on consecutive cycles
(bench ``+test=accumulate``) matches the model bit for bit on the RTL and in
sign-off's gate-level run of the final netlist (gatesim, 24 of 24 items).

3 Accumulate loop paths
=======================

``make loop-paths`` reports the routed block's accumulate loop by start
group. The worst setup path of each group is given in the following table,
in ns, with the typical and fast corners for information.

+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| group                | starts | worst start                                  | worst end                              | slow  | typ   | fast  |
+======================+========+==============================================+========================================+=======+=======+=======+
| read word            | 64     | ``u_bank_hypothesis.read_data[48]``          | ``u_mag_accum.accumulate_bypass[48]``  | 0.266 | 2.898 | 4.369 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| bypass               | 64     | ``u_mag_accum.accumulate_bypass[48]``        | hypothesis bank ``A_DIN[59]``          | 0.885 | 3.360 | 4.704 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| magnitude            | 64     | ``u_mag_accum.accumulate_magnitude[49]``     | hypothesis bank ``A_DIN[59]``          | 0.708 | 3.237 | 4.620 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| select and control   | 12     | ``u_mag_accum.select_read[6]``               | hypothesis bank ``A_DIN[59]``          | 0.385 | 3.056 | 4.526 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| address              | 8      | ``u_mag_accum.hypothesis_address[6]``        | hypothesis bank ``A_ADDR[6]``          | 4.688 | 5.713 | 6.284 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| peak and APB reads   | 18     | ``u_peak.hypothesis_enable``                 | hypothesis bank ``A_MEN``              | 2.592 | 4.527 | 5.579 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| BIST port            | 142    | ``u_bist.pair_select[3]``                    | hypothesis bank ``A_BM[43]``           | 0.560 | 3.310 | 4.781 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+

The 372 start points of the loop's one-cycle cone all fall in a group, and
65 more (the held ``scan_en`` and 64 tie cells) are not timed.

4 Built views
=============

The views kept in ``handoff/`` (abstract LEF, Liberty at the slow and fast
corners, SDC of each mode) equal the ones that P26 built (sign-off's rebuilt
check, 5 of 5), and ``make view-check`` matched every interface within
0.1 ps. The views that stay in the build folder are listed in the following
table, from P26's manifest.

+------------------------+------------+------------------------------------------------------------------+
| file                   | bytes      | SHA-256                                                          |
+========================+============+==================================================================+
| ``6_final.gds``        | 50,699,460 | 987e4aee3467f234ded5fe960fba3aa1bd5e0d8cb07486680322a36f9ace07c0 |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final.v``          | 5,549,433  | 6d8a8c4dbf2ee319a601b8a67e17495cd7f9bc93f1781317bdcd87ce56a19b67 |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final_slow.spef``  | 44,337,891 | 5c780315ff6694599d4aef7d8043495939e8702d158b7bcce194b16e522c2af5 |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final_fast.spef``  | 44,337,891 | 36bbbeb0e97a0bf18d8ba4a5ab79fb729e54cdc6a48a4f6e5cc3ca7a494e9196 |
+------------------------+------------+------------------------------------------------------------------+

The netlist and SPEF checksums equal those of P25, which ran the same last
stages on P22's database. The GDS checksum differs between builds of the
same layout.

5 Open items
============

The open items of release 1.0 are listed in the following table.

+-----------------------------+----------------------------------------------------------------+
| item                        | state                                                          |
+=============================+================================================================+
| ``clk`` skew                | 0.498 ns against 0.35 ns. Three attempts: balance on placement |
|                             | estimates (P21, 0.557 ns), on the global route (P22,           |
|                             | 0.498 ns), again on each ECO round's extraction (P23,          |
|                             | 0.388 ns, not adopted because it broke sign-off's clock slew   |
|                             | limit and cost 0.18 ns of setup).                              |
+-----------------------------+----------------------------------------------------------------+
| control mutant,             | neither killed nor proved equal; it differs at the engine's    |
| ``capture_enable`` stuck    | ports, and its equality at the block's ports rests on samples  |
|                             | at least 8 cycles apart                                        |
+-----------------------------+----------------------------------------------------------------+
| trunk non-default rule      | not carried into a run                                         |
+-----------------------------+----------------------------------------------------------------+
| loop select fanout (review  | nine loads on each select copy, repair adds a buffer; listed,  |
| finding L1)                 | not changed                                                    |
+-----------------------------+----------------------------------------------------------------+

The second row was found wrong after this release. A port trace shows the
mutant at ``bist_dout``, in a word that the interface leaves unspecified (see
``release_1.1.rst``).
