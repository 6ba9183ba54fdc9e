.. ============================================================================
.. integration_l2.rst  Integration notes of the two-lane derivative
.. ============================================================================

==================================================
Rishi-ACQ two-lane derivative integration notes
==================================================

1 Design
========

``rishi_acq_l2`` is the two-lane derivative of ``rishi_acq``: the same RTL
with two butterfly lanes, so a block carries up to 16 Doppler bins
(Rishi-ACQ specification, section 11). It is delivered as one hard macro in
IHP SG13G2, 1,788.48 um wide and 1,489.32 um high, with the ports, clocks,
modes, resets, registers and pin edges of ``rishi_acq``; its ID register
reads two lanes. Both macros can stand in one library, since each view
carries its own cell name. These notes give what differs from the one-lane
block's integration notes (Rishi-ACQ integration notes), whose rules on
timing views, blockages, resets, test, BIST access, SRAM tie-offs and
rebuilding apply unchanged with the derivative's file names. They describe
run P76, the derivative's run of record for release 1.5. P76 continued the
build of run P75 from its hold stage at commit ``812ce36``. The stages up
to and including the hold stage were kept from P75, because their inputs
are the same at that commit, and the setup ECO stage and every later stage
were run at ``812ce36``.

The views are listed in the following table. The abstract, the Liberty
views and the constraints are kept under ``handoff/`` and compared with
each build by sign-off, and ``make DESIGN=rishi_acq_l2 view-check`` compares
them with the routed block.

+------------------------------+---------------------------------------------+------------+
| view                         | contents                                    | kept       |
+==============================+=============================================+============+
| ``rishi_acq_l2.lef``         | outline, pins, antenna areas, obstructions  | repository |
+------------------------------+---------------------------------------------+------------+
| ``rishi_acq_l2_slow.lib``    | timing at 1.08 V, 125 C, maximum RC         | repository |
+------------------------------+---------------------------------------------+------------+
| ``rishi_acq_l2_fast.lib``    | timing at 1.32 V, -40 C, minimum RC         | repository |
+------------------------------+---------------------------------------------+------------+
| ``rishi_acq_l2_func.sdc``    | functional mode constraints                 | repository |
+------------------------------+---------------------------------------------+------------+
| ``rishi_acq_l2_shift.sdc``   | scan shift mode constraints                 | repository |
+------------------------------+---------------------------------------------+------------+
| ``6_final.gds``, ``6_final.v``, | layout, netlist and parasitics of        | build      |
| ``6_final_slow.spef``,       | ``build/flow_rishi_acq_l2/``                |            |
| ``6_final_fast.spef``        |                                             |            |
+------------------------------+---------------------------------------------+------------+

2 Pins
======

Every signal pin lies on the die edge, on the same edge as on
``rishi_acq``, at positions that follow the larger outline. The west and
south edges keep the one-lane order, and the north and east edges do not
(section 6). The
table is written by ``scripts/pin_table.py`` from the abstract and the
functional constraints, and must not be edited by hand.

.. pin table, written by scripts/pin_table.py from the abstract and the functional constraints

+--------------------+-----+-------+--------+--------------------+-------+--------------+
| pin                | dir | edge  | layer  | position (um)      | clock | budget (ns)  |
+====================+=====+=======+========+====================+=======+==============+
| s_axis_tdata[31:0] | in  | west  | Metal5 | 270.06 to 296.10   | clk   | 2.90         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| s_axis_tvalid      | in  | west  | Metal5 | 296.94             | clk   | 2.90         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_paddr[11:0]    | in  | north | Metal2 | 854.88 to 933.60   | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_prdata[31:0]   | out | north | Metal2 | 856.80 to 923.04   | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_pwdata[31:0]   | in  | north | Metal2 | 858.72 to 932.64   | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_pwrite         | in  | north | Metal2 | 875.04             | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_penable        | in  | north | Metal2 | 891.36             | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| pclk               | in  | north | Metal2 | 902.88             | pclk  | period 20.00 |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_pslverr        | out | north | Metal2 | 908.64             | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_pready         | out | north | Metal2 | 912.48             | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_psel           | in  | north | Metal2 | 917.28             | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| presetn            | in  | north | Metal2 | 922.08             | none  | asynchronous |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| report_data[63:0]  | out | east  | Metal3 | 716.94 to 771.54   | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| report_valid       | out | east  | Metal3 | 732.90             | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| report_ready       | in  | east  | Metal3 | 766.50             | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| report_last        | out | east  | Metal3 | 772.38             | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| bist_addr[7:0]     | in  | south | Metal2 | 816.48 to 823.20   | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| bist_bm[63:0]      | in  | south | Metal2 | 824.16 to 884.64   | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| bist_din[63:0]     | in  | south | Metal2 | 885.60 to 946.08   | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| bist_dout[63:0]    | out | south | Metal2 | 947.04 to 1007.52  | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| scan_out[6:0]      | out | south | Metal2 | 1008.48 to 1022.88 | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| bist_wen           | in  | south | Metal2 | 1009.44            | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| scan_out[7]        | out | south | Metal2 | 1011.36            | pclk  | 10.00        |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| bist_sel[2:0]      | in  | south | Metal2 | 1012.32 to 1019.04 | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| bist_men           | in  | south | Metal2 | 1013.28            | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| irq                | out | south | Metal2 | 1015.20            | pclk  | 10.00        |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| test_mode          | in  | south | Metal2 | 1016.16            | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| bist_ren           | in  | south | Metal2 | 1021.92            | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| scan_en            | in  | south | Metal2 | 1023.84            | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| bist_en            | in  | south | Metal2 | 1024.80            | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| scan_in[6:0]       | in  | south | Metal2 | 1025.76 to 1031.52 | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| scan_in[7]         | in  | south | Metal2 | 1032.48            | pclk  | 10.00        |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| clk                | in  | south | Metal2 | 1286.40            | clk   | period 7.30  |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| rst_n              | in  | south | Metal2 | 1288.32            | none  | asynchronous |
+--------------------+-----+-------+--------+--------------------+-------+--------------+

.. end of pin table

3 Timing views
==============

3.1 Liberty views
-----------------

The Liberty views are built, derated and used as the one-lane block's
(Rishi-ACQ integration notes, section 3.1), each in a session that loads
its own corner only.

3.2 Check against the routed block
----------------------------------

``make DESIGN=rishi_acq_l2 view-check`` compares the worst setup and hold
slack of every interface through the Liberty views with that of the routed
block, within 10 ps. The following table gives the block's figures (run
P76). P76's views matched every one of them within 0.1 ps, and every
interface meets its budget at both corners.

+------------------------+--------------+-------------+--------------+-------------+
| interface              | setup slow   | hold slow   | setup fast   | hold fast   |
|                        | (ns)         | (ns)        | (ns)         | (ns)        |
+========================+==============+=============+==============+=============+
| sample stream in       | 1.898        | 0.485       | 3.275        | 0.146       |
+------------------------+--------------+-------------+--------------+-------------+
| report ready in        | 0.726        | 0.476       | 2.349        | 0.175       |
+------------------------+--------------+-------------+--------------+-------------+
| report out             | 1.999        | 0.697       | 2.971        | 0.201       |
+------------------------+--------------+-------------+--------------+-------------+
| APB in                 | 6.886        | 0.343       | 9.277        | 0.102       |
+------------------------+--------------+-------------+--------------+-------------+
| APB out                | 9.965        | 0.454       | 10.480       | 0.157       |
+------------------------+--------------+-------------+--------------+-------------+
| ``irq``                | 7.797        | 1.640       | 8.978        | 0.657       |
+------------------------+--------------+-------------+--------------+-------------+
| BIST in                | 0.300        | 0.141       | 2.169        | 0.065       |
+------------------------+--------------+-------------+--------------+-------------+
| BIST out               | 2.024        | 0.514       | 3.000        | 0.113       |
+------------------------+--------------+-------------+--------------+-------------+
| scan in, ``clk``       | 1.773        | 0.609       | 2.786        | 0.200       |
+------------------------+--------------+-------------+--------------+-------------+
| scan out, ``clk``      | 0.860        | 0.843       | 2.338        | 0.272       |
+------------------------+--------------+-------------+--------------+-------------+
| scan in, ``pclk``      | 8.416        | 0.901       | 9.186        | 0.386       |
+------------------------+--------------+-------------+--------------+-------------+
| scan out, ``pclk``     | 7.959        | 1.480       | 9.050        | 0.578       |
+------------------------+--------------+-------------+--------------+-------------+

3.3 Constraints
---------------

Each port budget is tied to one reference register whose clock arrival
lies nearest the registers' mean at the corner, as the sign-off flow
defines it. The following table gives that register at each corner alone
(run P76).

+-------+--------+----------------------------------------------------------+----------------+
| clock | corner | reference register (functional mode)                     | early to late  |
|       |        |                                                          | (ns)           |
+=======+========+==========================================================+================+
| clk   | slow   | ``u_bank_data_a1.read_data[41]``                         | 1.902 to 2.102 |
+-------+--------+----------------------------------------------------------+----------------+
| clk   | fast   | ``u_peak.tag_address[2][0]``                             | 0.841 to 0.929 |
+-------+--------+----------------------------------------------------------+----------------+
| pclk  | slow   | ``u_apb.access_write_data[30]``                          | 0.819 to 0.905 |
+-------+--------+----------------------------------------------------------+----------------+
| pclk  | fast   | ``u_apb.access_write_data[13]``                          | 0.365 to 0.404 |
+-------+--------+----------------------------------------------------------+----------------+

The SDC files name one register for both corners, picked with both
corners loaded. Its arrivals, each timed with one corner loaded on P76's
final database and parasitics, are given in the following table. On
``clk`` it lies 1.2 to 1.3 ps before sign-off's pick at the slow corner and
1.1 to 1.2 ps after it at the fast corner. On ``pclk`` it lies 1.0 to
1.1 ps before sign-off's pick at the slow corner and 0.9 to 1.0 ps after it
at the fast corner. The pick with both corners loaded takes the register
whose larger distance from the two corners' means is smallest. The budgets
of the SDC files therefore count from an arrival within 1.3 ps of the one
that sign-off times.

+-------+--------+----------------------------------------------------------+----------------+
| clock | corner | reference register of the SDC files                      | early to late  |
|       |        |                                                          | (ns)           |
+=======+========+==========================================================+================+
| clk   | slow   | ``u_sequencer.config_error``                             | 1.900 to 2.100 |
+-------+--------+----------------------------------------------------------+----------------+
| clk   | fast   | ``u_sequencer.config_error``                             | 0.842 to 0.930 |
+-------+--------+----------------------------------------------------------+----------------+
| pclk  | slow   | ``u_apb.access_write_data[25]``                          | 0.818 to 0.904 |
+-------+--------+----------------------------------------------------------+----------------+
| pclk  | fast   | ``u_apb.access_write_data[25]``                          | 0.366 to 0.405 |
+-------+--------+----------------------------------------------------------+----------------+

4 Clock contract
================

``clk`` enters at the south edge on Metal2, 1,286.40 um from the west
corner, below the centre of the logic region where its tree's hub stands,
and ``pclk`` at the north edge on Metal2. The neighbouring blocks assume an
insertion delay of at most 2.7 ns from the ``clk`` pin to every flop and
SRAM clock pin. As built (run P76, slow corner, extracted, with the 5%
late derate), ``clk`` reaches its 5,588 sinks between 1.921 and 2.289 ns
with a mean of 2.102 ns, and the SRAM clock pins between 1.921 and
1.965 ns. ``pclk`` reaches its 101 sinks between 0.882 and 0.950 ns. The
Liberty views carry the registers' latency as clock tree paths, without
derate.

5 Power
=======

The supply pins are TopMetal1 straps, 4.00 um wide and 75.60 um apart for
each net, which run north to south over the core. ``VDD`` has 23 straps, the
first at x = 60.92 um, and ``VSS`` 24, the first at x = 23.12 um. TopMetal2
is left to the chip, which must join every strap from it. The block draws
42.93 mW on its own workload run (16 bins), and its static drop is 0.090%
(1.076 mV on ``VSS``) at most, with ideal supplies on its TopMetal1 pins
(run P76). Drops add, so the chip's grid may lose at most 2.91% up to these
pins, to keep the specification's 3% on each rail.

6 Differences and open items
============================

The pins stand on the same edges as ``rishi_acq``'s, and the west and
south edges (sample stream, ``clk``, ``rst_n``, test and BIST) hold them in
the same order, but the pin placer orders the APB pins on the north edge
and the report pins on the east edge by the cells that they connect to,
so their order differs from the one-lane block's (section 2 against the
one-lane notes' section 2). A chip that holds both macros must route each
to its own pin order.

Run P76 passes sign-off (SIGNOFF PASS) with its views in the repository,
with no failing check. Setup has 0.038 ns to spare at the slow corner and
hold 0.026 ns at the fast corner. The block's own insertion delay check
still fails on the ``clk`` skew, which is 0.368 ns against the block's
target of 0.35 ns (section 4). Three attempts at the hold stage's clock
balance have not closed it, so that target stays open. Every interface
meets its budget, so the neighbours' budgets hold. The 42.93 mW of
section 5 lie over the power budget of the Rishi-ACQ specification,
section 11.6 (40.1 +/- 1.5 mW). P76 is the derivative's run of record for
release 1.5, and the views in ``handoff/`` were written in it.
