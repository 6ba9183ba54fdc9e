.. ============================================================================
.. 2026-12-23_routing.rst  Clock tree, routing and the first repairs
.. ============================================================================

=================================================
Clock tree and routing of Rishi-ACQ
=================================================

1 P10, clock tree and global route
==================================

Run P10 rebuilt the block from synthesis with the scan chains stitched, the
read registers beside their pins and ``scan_en`` left free in the flow. The
clock tree stage gave the following figures (``reports/cts.rpt``, slow corner
late arrivals, placement parasitics).

::

   setup WNS (slow)             -0.446 ns
   setup TNS (slow)             -1.588 ns
   hold WNS (fast)               0.038 ns
   clk insertion min             1.669 ns
   clk insertion mean            1.936 ns
   clk insertion max             2.212 ns
   SRAM clock pins min           1.905 ns
   SRAM clock pins max           2.002 ns
   clock buffers                   911
   clock buffer max fanout           8

The insertion delay is 0.49 ns inside the cap of 2.7 ns. The buffer distance
of 300 um comes from the repeater optimum on Metal4 and Metal5 (about 320 um
for ``sg13g2_buf_8``), and a tree-only trial gave 2.30 ns at 150 um and
2.02 ns at 450 um. The worst setup path is the lane's stage-3 sum, from
``product_ii_low_2`` through the five-operand 29-bit add to ``total_real_3``.

Three traps were met on the way and are now handled in the stage scripts.

- ``repair_timing`` after the tree strung up to 40 ``sg13g2_buf_1`` on one
  lane path (-1.50 ns). Setup repair now runs without BufferMove, which gave
  -0.39 ns on the same placement.
- With ``scan_en`` held at 0 by case analysis, repair left its 4,000-pin net
  unbuffered (64 ns slew in shift mode). The flow now lifts the case
  analysis and gives the port no input delay. A false path in its place left
  8,035 SCE pins unconstrained, which the place stage's check refused.
- Repair on global-route parasitics legalized new wire buffers at once and
  stopped on those over the macros (DPL-0036), and the incremental router
  crashed on the nets that repair had added (signal 11 in ``addDirtyNet``).
  Electrical repair now reads placement parasitics and the route is redone
  whole.

The global route after the tree has no overflow (GRT-0096 total 0). On
global-route parasitics the timing reads -1.438 ns setup and -1.267 ns hold,
the hold misses on the scan inputs of the channel registers, which the
clock tree stage does not see. Their hold buffers could not be legalized in
the closed channel fences, so timing is now repaired after detailed routing,
on extracted parasitics.

2 P10, detailed route
=====================

The detailed router reached 0 violations after seven passes in 12 minutes on
8 threads (292,844 vias). The antenna check then found 411 nets over the
kit's ratios, and 118 of the diodes that ``repair_antennas`` placed beside
the bank pins could not be legalized in the closed fences (DPL-0036). The
stage had not saved the routed database, so the route was run again with a
save before the antenna rounds and the fences opened for the repair.

The antenna repair is now a stage of its own (``flow/antenna.tcl``), which
lifts the channel regions for the repair and makes them again afterwards,
because the legalizer kept the diodes out of an inclusive region as well.
Three rounds took the antenna nets from 411 to 0 with 691 diodes. The router
then kept 6 Metal4 spacing markers in one place, between the ``VSS`` pin
strap at the pin edge of the spectrum bank and the signal net ``net28455``
(x = 639.26 um, y = 1,163.56 um), through the last of its 64 passes.

3 P10, timing on extracted parasitics
=====================================

The ECO stage extracts the routed block with the kit's rules (one model, so
both corners read the same parasitics). Before any repair it read the
following.

::

   before: setup -2.177 ns, TNS -247.439 ns, hold -0.841 ns

The worst setup endpoint is ``u_engine.g_lane[0].u_butterfly.b_imag_0[4]``,
an input register of the lane fed from a data bank's read register across
the macro column's mouth. ``repair_timing`` then crashed in its UnbufferMove
(signal 11 in ``estimateSlewsAfterBufferRemoval``), so the stage now repairs
without that move. These figures are about 1.7 ns worse than those of the
clock tree stage, so the placement estimate is optimistic for the long bank
nets, and the repair of the lane's inputs and the stage-3 sum is the next
work.

4 P10, the ECO stage
====================

The ECO stage lifts the channel regions, repairs setup with sizing, pin
swaps, cloning and load splitting only, then hold with a 30 ps margin, and
routes the touched nets again. On the extracted parasitics, setup repair
took the worst slack from -2.177 ns to -0.394 ns (165 cells resized, 78 pin
swaps), and hold repair took it from -0.841 ns to +0.030 ns with 332
buffers. The first attempt stopped at DPL-0036, because the hold buffers on
the channel registers' scan inputs could not enter the closed regions, which
the stage now lifts as the antenna stage does.

The incremental route of the 3,005 touched nets then stopped at the
router's first pass with DRT-1010, for example:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1678.08, 703.5)
                    end=(1662.72, 703.92), layer Metal3 on net report_data[42]

The nets named are port and bank nets whose cells were resized or moved by
the repair. The cause was not found in this run. The next attempt routes the
whole block again after the repair, which costs about 12 minutes, instead of
the incremental route. Until then there is no final database, GDS or
sign-off run, and the figures of P10 are the flow's own.

5 Not done
==========

No final database, GDS, extraction by sign-off, DRC, LVS, power or IR drop
run exists yet. The routed layout picture ``route.png`` is of the antenna
stage's database (6 router markers, timing before the ECO).
