.. ============================================================================
.. 2026-12-23_placement.rst  First placements of the full RTL
.. ============================================================================

==============================
First placements of Rishi-ACQ
==============================

1 P1, first full RTL at two lanes
=================================

The first synthesis of the full RTL gave 38,607 logic cells at ``LANES`` = 2.
Global placement met the floorplan targets (53.13% at the floorplan, 1.2:1
die) and missed timing by 0.69 ns. The two worst paths were the following.

::

   3.65    3.65 v input external delay
   0.01    3.66 v bist_en (in)
   ...
   1.89    6.90 ^ place23588/X (sg13g2_buf_4)
   0.04    6.94 ^ u_bank_data_a0.u_sram/A_MEN
  -0.85    6.25   library setup time
          -0.69   slack (VIOLATED)

   0.37    0.37 v u_engine.g_lane[0].u_butterfly.multiply_stage[1]/Q
   ...
   7.23 ^ u_engine.g_lane[0].u_butterfly.product_rr_2[24]/D
          -0.49   slack (VIOLATED)

The first path held every functional macro enable low from the raw
``bist_en`` port, which put the port, an OR gate and a wire of about 1 mm in
front of the macro's enable setup of 0.85 ns. The hold now follows the copy
of ``bist_en`` registered at the port edge, which the interface document
states and the ``bist`` run checks (review item A1). The second path put the
mode multiplexer and a full 17 x 12 multiply in one stage. Each weight is now
split at bit 6, and the partial products are added in the next stage, where
the complex sum already was. The engine's own unit runs gave the same results
bit for bit before and after.

2 P2, channel fences and the first trial route
==============================================

Logic that global placement left in the pin channels was moved out and the
channels were fenced for the read registers, the bank tie cells and their
repeaters. The trial global route then overflowed by 43,876, and the worst
path started at the single ``bist_active`` register, which drove about 1,100
multiplexer selects through a chain of 14 ``sg13g2_buf_1`` (-3.37 ns). Each
bank now has its own select register.

3 P3, after the RTL fixes
=========================

With the split multiplies and the per-bank selects, placed WNS improved to
-1.198 ns and TNS to -83.6 ns. With the global-route adjustment of Metal3 left
at 0.15 (0.5 gave about 40,000 overflow), the trial route overflowed by
18,225: 13,282 over the macros, 4,810 in the channels and 133 in the logic
region. The cause is the bank nets. Each data pair carries about 410 nets,
because every macro receives 64 separate ``A_BM`` nets from the BIST
multiplexer, which the plan's count of about 140 nets a macro left out. Nets
that span channels (``clk`` before the tree, ``scan_en``, read data to the
``bist_dout`` multiplexer) cross the macros, where only Metal5 runs and only
east to west. This is left open (``trial_route_overflow`` in
signoff/pending).

4 P4, one lane
==============

At one lane the synthesis gives 30,445 logic cells at the floorplan, within
2% of the planned 31,000, so ``LANES`` was set to 1 (specification section 9).
The die shrinks to 1,682.88 um x 1,402.38 um and the channels to 105.86 um.
Placed WNS is -1.054 ns and TNS -9.88 ns. The worst path is still a bank
select, now ``u_bist.bank_select[1]``, driving the 138 multiplexers of one
bank through a chain of 12 ``sg13g2_buf_1`` that placement buffering left,
and timing repair has not been run yet. The trial route overflowed by 25,308
(18,104 over the macros, 7,062 in the channels, 142 in the logic region),
more than at two lanes, because the channels lost 15 um of height while the
bank nets stayed the same. Setup after the trial route reads -5.85 ns.

The next fixes follow from this. The bit masks of the banks that only write
whole words can be tied at the macro, and the BIST multiplexer of the masks
can be reduced or moved so that fewer distinct nets enter each channel, and
the channels can be made taller within the fixed utilization only by a
change of the plan's column.

5 P5, placement repair
======================

Timing-driven global placement keeps the repeaters of its virtual repair,
and those made the chains of ``sg13g2_buf_1`` on the bank selects. The place
stage now removes every buffer after global placement (no clock tree exists
yet), then buffers the ports, repairs the nets and runs ``repair_timing`` with
a 0.05 ns margin.

+----------------------+----------+----------+
| figure               | P4       | P5       |
+======================+==========+==========+
| setup WNS, slow      | -1.054   | -0.031   |
+----------------------+----------+----------+
| setup TNS, slow      | -9.88    | -0.136   |
+----------------------+----------+----------+
| hold WNS, fast       | -0.172   | -0.174   |
+----------------------+----------+----------+
| cell area, um2       | 592,037  | 568,080  |
+----------------------+----------+----------+
| utilization          | 58.40%   | 57.36%   |
+----------------------+----------+----------+
| trial route overflow | 25,308   | 25,060   |
+----------------------+----------+----------+

Placed timing is now within the step's target of -0.37 ns. The worst path
runs in the engine's control, from ``u_engine.gather_count[2]`` through about
20 levels to ``u_engine.offset[5]`` (6.76 ns of arrival). Hold misses by
0.174 ns before the clock tree and hold repair. After the trial route setup
reads -2.90 ns, because the overflowed routes detour. The overflow is the open
item of section 4.

The farthest clock sink of P5 (a lane register in the engine) lies 1,977 um
of Manhattan distance from the ``clk`` pin, and the mean sink 1,023 um. Design
review item R10 counted 2.69 ns of insertion for 2,540 um with buffer segments
every 200 um, a clock gate and two leaf levels. Scaled by distance, the same
count gives about 2.1 ns for 1,977 um, against the cap of 2.7 ns. This is an
estimate from distances alone, with no tree built.

6 Not done
==========

No scan stitching, clock tree, detailed routing or GDS has been run, so nothing here is a sign-off figure. 
