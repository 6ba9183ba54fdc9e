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
runs PB8 and PB9. The tables are excerpted in
``runs/power_breakdown_1.4.txt``.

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
no group moved by more than 0.3 mW. The registers, logic and macros are
release 1.3's to within 0.002 mW unit by unit, and the bank accesses of the
workload run are the same. The clock network gained 0.11 mW in the hold
stage's balance of section 7.3. It placed eight buffers in series beside
the SRAM clock buffers of the data, spectrum and reference banks, where no
size reached the aim of section 7.3 (0.038 mW). It sized the three channel
buffers up to ``sg13g2_buf_16`` (0.031 mW) and the ungated tree's two
quadrant buffers up one size, which with the larger load on its root cost
0.029 mW. The hub and a few mids of the engine's tree took the rest.
