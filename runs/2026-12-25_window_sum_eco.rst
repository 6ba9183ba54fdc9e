.. ============================================================================
.. 2026-12-25_window_sum_eco.rst  Runs P31 and P32, window sum ECO trials
.. ============================================================================

==================================================
Window sum ECO on release 1.1, first trials
==================================================

1 The change
============

Release 1.2 adds the read-only register ``WINDOW_SUM`` at 0x11C, the sum of
every hypothesis of the dwell's window (specification section 2.8, interface
section 3.2). It is made as an ECO on release 1.1's final database
(Rishi-ACQ release 1.2, section 2). The released RTL and flow stay as they are, and
a rebuild of release 1.1 from an empty build folder gave P30's netlist and
parasitics again (``6_final.v`` 4d044778...1eba8, ``6_final_slow.spef``
6610e7b7..., on a clean clone at commit 5f3b646).

The change was reviewed before its patch was written (design review section
4). The review found that the APB side decodes the core addresses itself
and would have answered 0x11C with ``apb_pslverr`` (C7), so the cone also
takes over the APB transfer control's next state for that address.

The patched RTL passes the ECO configuration's source checks: bench 16 of
16, coverage, and mutants with the same three control survivors as release
1.1 and none in the new logic (``signoff run signoff/rishi_acq_eco.toml
--only lock,design,bench,coverage,mutants``). The bench patch's own faults
are all caught (``eco/run_faults.sh``).

2 Insertion, what failed on the way
===================================

Each trial ran the insertion stage on a copy of P30's build, then the
released antenna, hold, finish and view stages, at 8 threads.

1. The router, started around the new cells with the released wires left in
   place, began at 17,883 violations and was still at 15,874 in its second
   pass, when it was stopped. The released nets whose Metal1 or Metal2
   wires cross a new cell (879) are now routed again with the changed
   ones, and the route ends clean in about 12 passes.
2. A new buffer and its output net had one name, which gave the parasitics
   reader two entries for it (STA-1652) and left the net without
   parasitics. New nets now end in ``_net``.
3. The first full trial read -5.29 ns of setup at the slow corner after the
   antenna stage. The accumulator's three-operand 26-bit adder, mapped by
   ABC as a ripple adder and spread over 300 um, ran through 22 gates at
   0.5 ns slews. The read data gate for ``access_read_data[18]`` sat 400 um
   from its register (-1.50 ns).
4. Repair with buffering on placement estimates, legalized afterwards, left
   chains of up to 40 ``sg13g2_buf_1`` (-5.57 ns). A global placement of the
   new cells alone, with every released cell fixed, diverged (GPL-0305) from
   either start.
5. The RTL patch was then pipelined: the four values of a word are reduced
   to a sum and a carry word in the pair stage (two levels of carry-save
   adders), added in the word stage, and accumulated in the next. Yosys maps
   the adders as Kogge-Stone.
6. With the flops set out as a bit-sliced array and each new cell legalized
   into the free sites nearest its place, the cells stayed within about
   80 um, but around the peak detector some 65% of the sites are used in
   gaps of a few sites. The array went to the nearest square with 60% free
   sites, which lay in a bank channel, and the global router's maze stage
   ran for over 20 minutes there before it was stopped. Channels are now
   kept free of new cells.

3 P31
=====

P31 placed the array 364 um north of the peak detector, the nearest square
outside a channel with 60% free sites. The insertion added 753 cells (103
flops, 539 logic cells, 111 tree, split and repair buffers), routed 1,460
nets again (585 of them released nets across new cells) and ended with no
router violations. The hold stage's figures, on the antenna stage's
extraction, are given in the following table against release 1.1.

+------------------------------+-------------+-------------+
| figure                       | P30 (1.1)   | P31         |
+==============================+=============+=============+
| setup WNS, slow              | +0.208 ns   | -2.150 ns   |
+------------------------------+-------------+-------------+
| setup TNS, slow              | 0           | -27.40 ns   |
+------------------------------+-------------+-------------+
| hold WNS, fast, after repair | +0.048 ns   | +0.035 ns   |
+------------------------------+-------------+-------------+
| ``clk`` skew                 | 0.315 ns    | 0.827 ns    |
+------------------------------+-------------+-------------+

Two faults remain in P31. The new flops' clock comes through a new branch
buffer beside ``clock_tree1_t11``'s branches, 600 um from the array, and
arrives 0.5 ns after the released sinks (2.664 ns against 1.838 ns), so the
skew doubled and the balance refused every step (setup below its 0.15 ns
floor). The worst path starts at ``window_accumulator[2]``, whose output net
(0.355 pF, 2.2 ns slew) was spliced into scan chain 3 ahead of
``u_engine.fill_word[245]``, 700 um away, because the splice chose its link
by the distance of its first flop alone. The read path into
``access_read_data`` reads -0.44 ns, where the released path had +0.82 ns.

::

   clock balance start: 4656 sinks, 1014 buffers, skew 0.827 ns, cost 14.8733
   u_peak.window_accumulator[2] -> u_peak.window_accumulator[25]   -2.150
   u_apb.access_address[10]     -> u_core_regs.access_read_data[11] -0.442

The ECO configuration's sign-off run on P31 (``signoff run
signoff/rishi_acq_eco.toml``, 23 minutes at 6 threads) ended in SIGNOFF FAIL
with 26 checks passed. The equivalence check proved the ECO'd netlist equal
to the full synthesis of the patched RTL (6 of 6 items), and the RTL check
matched it to the patched RTL (6 of 17,652 points on random cycles). The
bench, coverage, mutants, gate-level simulation, crossings, structure,
placement, routing, antennas, grid, IR drop, DRC and LVS passed. The frozen
check found ports, pins, pin order, outline and the placement of every
released cell unchanged, and failed only on its fill exception, which
matched no change and has been dropped. Its figures and the other failures
are given in the following table.

+------------------------------+-----------------+-----------------------------+
| item                         | P31             | limit or P30                |
+==============================+=================+=============================+
| cells added                  | 762             | 1,000                       |
+------------------------------+-----------------+-----------------------------+
| cells removed, moved, resized| 0, 0, 0         | 0, 0, 50                    |
+------------------------------+-----------------+-----------------------------+
| nets rerouted                | 2,610           | 2,500 (missed)              |
+------------------------------+-----------------+-----------------------------+
| setup, func, slow            | -2.150 ns       | +0.208 ns (P30)             |
+------------------------------+-----------------+-----------------------------+
| setup, shift, slow           | -0.442 ns       | +0.816 ns (P30)             |
+------------------------------+-----------------+-----------------------------+
| hold, func, fast             | +0.035 ns       | +0.048 ns (P30)             |
+------------------------------+-----------------+-----------------------------+
| power                        | 36.66 mW        | 36.62 mW (P30)              |
+------------------------------+-----------------+-----------------------------+
| cell area                    | 704,760 um2     | 691,114 um2 (P30)           |
+------------------------------+-----------------+-----------------------------+
| logic cells                  | 32,358          | 31,845 (P30)                |
+------------------------------+-----------------+-----------------------------+
| electrical                   | slew 2.713 ns,  | 2.507 ns, 300 fF            |
|                              | 355 fF, four    |                             |
|                              | ``apb_paddr``   |                             |
|                              | pins without    |                             |
|                              | their buffer    |                             |
+------------------------------+-----------------+-----------------------------+

The block's own checks on P31's database gave the following. The scan flush
passed on all eight chains (chains 0 to 6 of 664 flops each, chain 7 of
101). The ``clk`` skew read 0.827 ns and 69 sinks were over 2.55 ns, and
the loop path report read -0.315 ns in the read word group
(``u_bank_hypothesis.read_data[51]`` to the hypothesis bank's
``A_DIN[59]``), since the new adder inputs load the read data nets, as
finding C13 of the review foresaw. The fault ``window_sum_decoded_locally``
failed the workload run rather than the resets run it was listed against,
and is now listed against the workload run, where all four planted faults are caught (``signoff run --only faults``). A port's own net no longer
takes a new pin.

4 P32
=====

P32 keeps the array within 120 um of the peak detector clock's leaves,
splices each chain at the link whose both ends are nearest the new flops,
keeps new pins off a port's own net, and counts hold delay cells as
buffers, since the APB address ports enter through
``sg13g2_dlygate4sd3_1`` (a first start of P32 stopped there). The array
went to (1,291, 411) um. The insertion added 767 cells and routed 1,523
nets again, with no router violations, and the antenna stage left no
antenna net. The figures below are the hold stage's, on the antenna stage's
extraction. P32 was stopped there, and had no sign-off run.

+------------------------------+-------------+-------------+-------------+
| figure                       | P30 (1.1)   | P31         | P32         |
+==============================+=============+=============+=============+
| setup WNS, slow              | +0.208 ns   | -2.150 ns   | -1.095 ns   |
+------------------------------+-------------+-------------+-------------+
| read path into               | +0.82 ns    | -0.442 ns   | +0.171 ns   |
| ``access_read_data``         |             |             |             |
+------------------------------+-------------+-------------+-------------+
| ``clk`` skew                 | 0.315 ns    | 0.827 ns    | 0.446 ns    |
+------------------------------+-------------+-------------+-------------+

The worst path is now inside the accumulator: from ``window_accumulator[0]``
through 21 gates to ``window_accumulator[22]`` (-1.092 ns). Yosys with the
Kogge-Stone map still gives the 26-bit add, with its enable and clear, as a
chain of ``o21ai``/``a21oi`` stages here, and every stage is short. The
skew is the new branch's, which the balance could not take on while setup
stays below its 0.15 ns floor.

5 Left for the next trials
==========================

At the end of these trials release 1.2 was not signed off. The hand-off
views in ``handoff/`` were still release 1.1's, and the released design's
configuration still claimed them. The next steps followed from the figures
above: a shallower adder for the accumulator, a balanced clock branch for
the new flops, a check of the loop paths, and then the ECO's sign-off and
release 1.2 from an empty build folder. They were taken in runs P33 to
P35, recorded in "Window sum ECO, closure and release 1.2". The adder
turned out to be a mapping fault rather than a need for a second pipeline
stage, so the RTL patch stayed as it was.
