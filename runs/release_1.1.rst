.. ============================================================================
.. release_1.1.rst  Release notes of Rishi-ACQ 1.1
.. ============================================================================

==============================
Rishi-ACQ release 1.1
==============================

1 Release
=========

Release 1.1 is commit ``7a880d5``. It differs from
release 1.0 in one flow step: the hold stage balances the ``clk`` tree
again on the antenna stage's extraction and routes only the resized
buffers' nets (specification, section 7.3). The RTL, the constraints and
every stage before the hold stage are unchanged. Its run of record is P30:
``make signoff`` on 8 threads from an empty build folder on a clean checkout
of that commit, followed by ``signoff run signoff/rishi_acq.toml --release``
on the same build. The run took 93 minutes to the end of the block's own
checks. That time depends on the machine. A rerun of ``make signoff`` on
another machine took 111 minutes with identical results: SIGNOFF PASS with
31 passed, and the netlist and both SPEF files with the SHA-256 sums of
section 4.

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
| own checks in ``make signoff``           | floorplan and scan, scan flush,         |
|                                          | insertion delay and skew, loop paths,   |
|                                          | view check and four-state check pass    |
+------------------------------------------+-----------------------------------------+

The release run compared the figures with the ``runs/signoff.csv`` that
the first run recorded (record, 16 of 16). It notes that the kit's extra DRC
rules were not run, because the block has over 10,000 cells, and that metal
density was not checked. The block is signed off: every sign-off check and
every own check passes at the specification's targets.

2 Results
=========

The main figures of P30 are given in the following table, at the slow
corner with extracted parasitics and 5% OCV unless noted.

+------------------------------------+-----------------------------------------------+
| figure                             | P30                                           |
+====================================+===============================================+
| setup WNS ``func``                 | +0.208 / +1.492 / +2.187 ns (slow/typ/fast),  |
|                                    | TNS 0                                         |
+------------------------------------+-----------------------------------------------+
| setup WNS ``shift``                | +0.816 / +3.501 / +4.967 ns, TNS 0            |
+------------------------------------+-----------------------------------------------+
| hold WNS ``func``                  | +0.048 / +0.080 / +0.138 ns (fast/typ/slow)   |
+------------------------------------+-----------------------------------------------+
| hold WNS ``shift``                 | +0.083 / +0.143 / +0.236 ns                   |
+------------------------------------+-----------------------------------------------+
| ``clk`` insertion delay            | 1.844 to 2.159 ns over 4,553 sinks, mean      |
|                                    | 2.017 ns                                      |
+------------------------------------+-----------------------------------------------+
| ``clk`` skew                       | 0.315 ns (target 0.35 ns)                     |
+------------------------------------+-----------------------------------------------+
| SRAM clock pins                    | 1.844 to 1.871 ns                             |
+------------------------------------+-----------------------------------------------+
| ``pclk`` insertion delay           | 0.911 to 0.952 ns                             |
+------------------------------------+-----------------------------------------------+
| clock pin slew, typical corner     | 116.8 ps against 150 ps                       |
+------------------------------------+-----------------------------------------------+
| worst slew, SRAM input             | 0.521 ns against 0.5952 ns                    |
|                                    | (``u_bank_data_a0.u_sram/A_DIN[7]``)          |
+------------------------------------+-----------------------------------------------+
| static IR drop                     | 0.081% on VSS (0.975 mV), 0.057% on VDD       |
+------------------------------------+-----------------------------------------------+
| power, workload, typical corner    | 36.62 mW                                      |
+------------------------------------+-----------------------------------------------+
| DRC, LVS, antennas, router markers | 0, clean, 0, 0                                |
+------------------------------------+-----------------------------------------------+
| logic cells, cell area             | 31,845, 691,114 um2                           |
+------------------------------------+-----------------------------------------------+
| utilization                        | 52.93% at the floorplan, 60.7% final          |
+------------------------------------+-----------------------------------------------+
| die                                | 1,710.24 x 1,425.06 um (2,437,195 um2)        |
+------------------------------------+-----------------------------------------------+
| workload block                     | 46,805 cycles (8 bins, one lane)              |
+------------------------------------+-----------------------------------------------+

The directed test that updates one hypothesis word on consecutive cycles
(bench ``+test=accumulate``) matches the model bit for bit on the RTL and in
sign-off's gate-level run of the final netlist.

3 Accumulate loop paths
=======================

``make loop-paths`` reports the routed block's accumulate loop by start
group. The worst setup path of each group is given in the following table,
in ns, with the typical and fast corners for information.

+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| group                | starts | worst start                                  | worst end                              | slow  | typ   | fast  |
+======================+========+==============================================+========================================+=======+=======+=======+
| read word            | 64     | ``u_bank_hypothesis.read_data[48]``          | hypothesis bank ``A_DIN[59]``          | 0.371 | 2.962 | 4.397 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| bypass               | 64     | ``u_mag_accum.accumulate_bypass[48]``        | hypothesis bank ``A_DIN[59]``          | 0.793 | 3.322 | 4.691 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| magnitude            | 64     | ``u_mag_accum.accumulate_magnitude[49]``     | hypothesis bank ``A_DIN[59]``          | 0.616 | 3.198 | 4.606 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| select and control   | 12     | ``u_mag_accum.select_read[6]``               | hypothesis bank ``A_DIN[59]``          | 0.294 | 3.017 | 4.513 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| address              | 8      | ``u_mag_accum.hypothesis_address[6]``        | hypothesis bank ``A_ADDR[6]``          | 4.604 | 5.679 | 6.274 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| peak and APB reads   | 18     | ``u_peak.hypothesis_enable``                 | hypothesis bank ``A_MEN``              | 2.510 | 4.493 | 5.569 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+
| BIST port            | 142    | ``u_bist.pair_select[3]``                    | hypothesis bank ``A_BM[43]``           | 0.469 | 3.272 | 4.768 |
+----------------------+--------+----------------------------------------------+----------------------------------------+-------+-------+-------+

The 372 start points of the loop's one-cycle cone all fall in a group, and
65 more (the held ``scan_en`` and 64 tie cells) are not timed.

4 Built views
=============

The views kept in ``handoff/`` (abstract LEF, Liberty at the slow and fast
corners, SDC of each mode) were written by run P29 from the same flow and
equal the ones that P30 built (sign-off's rebuilt check, 5 of 5), and
``make view-check`` matched every interface within 0.1 ps. The views that
stay in the build folder are listed in the following table, from P30's
manifest.

+------------------------+------------+------------------------------------------------------------------+
| file                   | bytes      | SHA-256                                                          |
+========================+============+==================================================================+
| ``6_final.gds``        | 50,707,604 | b93da1ec053ab3a6d6c39102cec0431172ed4fbe40b95e2d1ca298d71984024e |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final.v``          | 5,549,988  | 4d04477887ddabb397acf3d760b0865ab3569e6eec3c79e9a005912e6af1eba8 |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final_slow.spef``  | 44,346,405 | 6610e7b71e0fa87aff76e8b3f19e50b0107a540bb65ec9cd8e881b1c48b57cfb |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final_fast.spef``  | 44,346,405 | 47d47b58522484044a91f5440d782137b29aea43b575c32ea8ebc678d263f572 |
+------------------------+------------+------------------------------------------------------------------+

The netlist and SPEF checksums equal those of P29. The GDS checksum differs
between builds of the same layout.

5 Open items
============

No item of the specification is open, and ``signoff/pending`` is empty. The
following items are listed for the chip team.

+-----------------------------+----------------------------------------------------------------+
| item                        | state                                                          |
+=============================+================================================================+
| control mutant,             | survives. It is not equal at the block's ports: ``make         |
| ``capture_enable`` stuck in | mutant-trace`` sees ``bist_dout`` differ after a stop inside a |
| ``capture_free``            | delayed capture group, when BIST then selects the capture bank |
|                             | without a read. It changes ``bist_dout`` only outside the      |
|                             | window after a BIST read, where the Rishi-ACQ interface        |
|                             | (section 4) leaves it unspecified, so the bench has no test    |
|                             | for it. Release 1.0's notes said its equality at the ports     |
|                             | rested on the sample spacing, which the trace disproves.       |
+-----------------------------+----------------------------------------------------------------+
| trunk wire rule             | tried (run P28) and not used: the tree stage's balance does not|
|                             | see it, and the second ECO round's router stopped on two of its|
|                             | nets (DRT-0206)                                                |
+-----------------------------+----------------------------------------------------------------+
| loop select fanout (review  | nine loads on each select copy, repair adds a buffer; listed,  |
| finding L1)                 | not changed                                                    |
+-----------------------------+----------------------------------------------------------------+
