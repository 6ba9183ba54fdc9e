.. ============================================================================
.. integration.rst  Rishi-ACQ hand-off views and integration rules
.. ============================================================================

==============================
Rishi-ACQ integration notes
==============================

1 Design
========

``rishi_acq`` is delivered as one hard macro in IHP SG13G2, 1,710.24 um wide
and 1,425.06 um high, with its signal pins on all four edges and its supply
pins on TopMetal1. It runs ``clk`` at 7.30 ns and ``pclk`` at 20.0 ns, and
both at 40 ns in scan shift. These notes and the views in ``handoff/``
describe release 1.5 of the one-lane block (28.93 mW on the workload run).
It holds the read-only register ``WINDOW_SUM`` (Rishi-ACQ interface, section
3.2) with release 1.2's pins, pin order and outline, and passes sign-off and
every check of its own (section 11). Its run of record is P74. The two-lane
derivative ``rishi_acq_l2`` has integration notes of its own (Rishi-ACQ
two-lane derivative integration notes).

The views are built from the final database by ``make views`` (section 10)
and are listed in the following table. The abstract, the Liberty views and
the constraints are kept in the repository under ``handoff/``, and
``make view-check`` compares them with the routed block. The GDS, the
netlist and the parasitics are built only, and the build writes their sizes
and checksums to a manifest.

+---------------------------+---------------------------------------------+------------+
| view                      | contents                                    | kept       |
+===========================+=============================================+============+
| ``rishi_acq.lef``         | outline, pins, antenna areas, obstructions  | repository |
+---------------------------+---------------------------------------------+------------+
| ``rishi_acq_slow.lib``    | timing at 1.08 V, 125 C, maximum RC         | repository |
+---------------------------+---------------------------------------------+------------+
| ``rishi_acq_fast.lib``    | timing at 1.32 V, -40 C, minimum RC         | repository |
+---------------------------+---------------------------------------------+------------+
| ``rishi_acq_func.sdc``    | functional mode constraints                 | repository |
+---------------------------+---------------------------------------------+------------+
| ``rishi_acq_shift.sdc``   | scan shift mode constraints                 | repository |
+---------------------------+---------------------------------------------+------------+
| ``6_final.gds``           | layout with fill cells                      | build      |
+---------------------------+---------------------------------------------+------------+
| ``6_final.v``             | netlist without fill, tap or diode cells    | build      |
+---------------------------+---------------------------------------------+------------+
| ``6_final_slow.spef``,    | extracted parasitics, capacitance scaled by | build      |
| ``6_final_fast.spef``     | 1.12 (slow) and 0.88 (fast)                 |            |
+---------------------------+---------------------------------------------+------------+

2 Pins
======

Every signal pin lies on the die edge. The following table groups them by
bus. Positions are the pin centres along the edge, from the south-west
corner, and the budgets are those of the functional mode, counted from the
mean clock arrival at the block's registers (Rishi-ACQ interface, section 2).
The table is written by ``scripts/pin_table.py`` from the abstract and the
functional constraints, and must not be edited by hand.

.. pin table, written by scripts/pin_table.py from the abstract and the functional constraints

+--------------------+-----+-------+--------+--------------------+-------+--------------+
| pin                | dir | edge  | layer  | position (um)      | clock | budget (ns)  |
+====================+=====+=======+========+====================+=======+==============+
| s_axis_tdata[31:0] | in  | west  | Metal5 | 253.68 to 279.72   | clk   | 2.90         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| s_axis_tvalid      | in  | west  | Metal5 | 280.56             | clk   | 2.90         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_pwdata[31:0]   | in  | north | Metal2 | 816.48 to 894.24   | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_prdata[31:0]   | out | north | Metal2 | 818.40 to 884.64   | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_paddr[11:0]    | in  | north | Metal2 | 819.36 to 895.20   | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| pclk               | in  | north | Metal2 | 835.68             | pclk  | period 20.00 |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_pready         | out | north | Metal2 | 844.32             | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_penable        | in  | north | Metal2 | 863.52             | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_psel           | in  | north | Metal2 | 871.20             | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_pwrite         | in  | north | Metal2 | 876.00             | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| apb_pslverr        | out | north | Metal2 | 885.60             | pclk  | 9.00         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| presetn            | in  | north | Metal2 | 886.56             | none  | asynchronous |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| report_last        | out | east  | Metal3 | 692.58             | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| report_data[63:0]  | out | east  | Metal3 | 693.42 to 748.02   | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| report_valid       | out | east  | Metal3 | 695.94             | clk   | 3.65         |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| report_ready       | in  | east  | Metal3 | 735.42             | clk   | 3.65         |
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
| clk                | in  | south | Metal2 | 1247.52            | clk   | period 7.30  |
+--------------------+-----+-------+--------+--------------------+-------+--------------+
| rst_n              | in  | south | Metal2 | 1249.44            | none  | asynchronous |
+--------------------+-----+-------+--------+--------------------+-------+--------------+

.. end of pin table

Eight sample bits (``s_axis_tdata[15:12]`` and ``s_axis_tdata[31:28]``) reach
no cell and carry no antenna area. The sample pins are on Metal5 because
they cross the macro column, over which Metal5 is the only signal layer.

3 Timing views
==============

3.1 Liberty views
-----------------

Each Liberty view holds the block as one cell with scalar setup and hold
values at its inputs, clock-to-output tables at its outputs and the clock
tree latency of ``clk`` and ``pclk``. Each is written in a session that
loads its own corner only, because with both corners loaded the fast view
takes the slow clock-to-output.

The values hold for the port environment of the constraints, in which an
``sg13g2_buf_4`` drives every input, 10 fF loads every output, and cell and
net delays are derated by 0.95 (early) and 1.05 (late). Setup and hold
values already contain the block's own derate and count from the pin, so the
chip's driver delay into the pin's capacitance comes on top of them. The
clock-to-output tables carry no derate and must be derated by the chip like
its own cells. The recovery values of ``rst_n`` and ``presetn`` are the
timing model's, without derate, because these ports are bounded by a maximum
delay and not by a register check.

3.2 Check against the routed block
----------------------------------

The view check (section 10) places each Liberty view in a wrapper with the
port budgets and compares the worst setup and hold slack of every interface
with that of the routed block, timed from the final database and its
parasitics with one corner loaded. Any difference over 10 ps fails. The
following table gives the block's figures (run P74). The views matched
every one of them within 0.1 ps. A slow view written from run P19's database
before antenna repair and fill differed by up to 133 ps from that block and
failed.

+------------------------+--------------+-------------+--------------+-------------+
| interface              | setup slow   | hold slow   | setup fast   | hold fast   |
|                        | (ns)         | (ns)        | (ns)         | (ns)        |
+========================+==============+=============+==============+=============+
| sample stream in       | 2.070        | 0.578       | 3.404        | 0.150       |
+------------------------+--------------+-------------+--------------+-------------+
| report ready in        | 0.506        | 0.584       | 2.289        | 0.215       |
+------------------------+--------------+-------------+--------------+-------------+
| report out             | 2.796        | 0.381       | 3.207        | 0.086       |
+------------------------+--------------+-------------+--------------+-------------+
| APB in                 | 7.153        | 0.390       | 9.374        | 0.108       |
+------------------------+--------------+-------------+--------------+-------------+
| APB out                | 9.973        | 0.474       | 10.488       | 0.160       |
+------------------------+--------------+-------------+--------------+-------------+
| ``irq``                | 8.281        | 1.247       | 9.194        | 0.474       |
+------------------------+--------------+-------------+--------------+-------------+
| BIST in                | 0.930        | 0.373       | 2.392        | 0.150       |
+------------------------+--------------+-------------+--------------+-------------+
| BIST out               | 1.900        | 0.525       | 2.906        | 0.155       |
+------------------------+--------------+-------------+--------------+-------------+
| scan in, ``clk``       | 1.697        | 0.592       | 2.740        | 0.191       |
+------------------------+--------------+-------------+--------------+-------------+
| scan out, ``clk``      | 1.660        | 0.754       | 2.751        | 0.220       |
+------------------------+--------------+-------------+--------------+-------------+
| scan in, ``pclk``      | 8.667        | 0.681       | 9.339        | 0.250       |
+------------------------+--------------+-------------+--------------+-------------+
| scan out, ``pclk``     | 8.137        | 1.345       | 9.122        | 0.521       |
+------------------------+--------------+-------------+--------------+-------------+

3.3 Constraints
---------------

Each mode's SDC is the block's constraints written out whole, with the
shared environment inlined. Each port budget is tied to one reference
register whose clock arrival lies nearest the registers' mean at the
corner, as the sign-off flow defines it. The following table gives that
register and its arrival (run P74). A chip that budgets its own paths to the
block adds it to the budgets of section 2.

+-------+--------+----------------------------------------------------------+----------------+
| clock | corner | reference register (functional mode)                     | early to late  |
|       |        |                                                          | (ns)           |
+=======+========+==========================================================+================+
| clk   | slow   | ``u_bist.g_pair[1].u_pair/port_din[41]``                 | 1.744 to 1.928 |
+-------+--------+----------------------------------------------------------+----------------+
| clk   | fast   | ``u_engine.spectrum_write_data[47]``                     | 0.776 to 0.858 |
+-------+--------+----------------------------------------------------------+----------------+
| pclk  | slow   | ``u_apb.apb_prdata[23]``                                 | 0.738 to 0.816 |
+-------+--------+----------------------------------------------------------+----------------+
| pclk  | fast   | ``u_apb.apb_prdata[23]``                                 | 0.329 to 0.364 |
+-------+--------+----------------------------------------------------------+----------------+

The SDC files themselves name one register for both corners, the one picked
with both corners loaded: ``u_core_regs.reference_data_high[21]`` on
``clk`` and ``u_apb.apb_prdata[23]`` on ``pclk``. Their arrivals, each
timed with one corner loaded on P74's final database and parasitics, are
given in the following table.

+-------+--------+----------------------------------------------------------+----------------+
| clock | corner | reference register of the SDC files                      | early to late  |
|       |        |                                                          | (ns)           |
+=======+========+==========================================================+================+
| clk   | slow   | ``u_core_regs.reference_data_high[21]``                  | 1.742 to 1.925 |
+-------+--------+----------------------------------------------------------+----------------+
| clk   | fast   | ``u_core_regs.reference_data_high[21]``                  | 0.781 to 0.863 |
+-------+--------+----------------------------------------------------------+----------------+
| pclk  | slow   | ``u_apb.apb_prdata[23]``                                 | 0.738 to 0.816 |
+-------+--------+----------------------------------------------------------+----------------+
| pclk  | fast   | ``u_apb.apb_prdata[23]``                                 | 0.329 to 0.364 |
+-------+--------+----------------------------------------------------------+----------------+

On ``clk`` the SDC's register lies 2.7 to 3.1 ps before the one that
sign-off picks at the slow corner alone, and 4.7 to 5.2 ps after the one
that it picks at the fast corner. On ``pclk`` it is sign-off's pick at
both corners.

4 Clock contract
================

``clk`` enters at the south edge on Metal2, 1,247.52 um from the west corner,
below the centre of the logic region where its tree's hub stands, and
``pclk`` at the north edge on Metal2. The neighbouring blocks assume an
insertion delay of at most 2.7 ns from the ``clk`` pin to every flop and
SRAM clock pin. As built (run P74, slow corner, extracted, with the 5% late
derate), ``clk`` reaches its 4,664 sinks between 1.749 and 2.093 ns with a
mean of 1.928 ns, and the SRAM clock pins between 1.749 and 1.798 ns.
``pclk`` reaches its 101 sinks between 0.826 and 0.889 ns.

The Liberty views carry the registers' latency as clock tree paths, without
derate, which the chip's clock tree can balance against. The slow view gives
``clk`` and ``pclk`` latencies of the same build (rising edge, run P74).

5 Power
=======

The block's supply pins are its TopMetal1 straps, 4.00 um wide and
75.60 um apart for each net, which run north to south over the core from
y = 10.71 um to y = 1,414.35 um. ``VDD`` has 22 straps, the first at
x = 60.92 um, and ``VSS`` 23, the first at x = 23.12 um. TopMetal2 is left
to the chip, which must join every strap from it. The SRAMs are fed inside
the block over Metal5 straps.

The block's own static drop is 0.145% (1.74 mV) on ``VDD`` and 0.078%
(0.93 mV) on ``VSS`` at 28.9 mW, with ideal supplies on its TopMetal1 pins
(run P74). Drops add, so the chip's grid may lose at most 2.85% (34.26 mV
of 1.2 V) up to these pins, to keep the specification's 3% on each rail.

6 Blockages and keep-outs
=========================

The abstract obstructs Metal1 to Metal5 over the whole outline, because the
block routes on every one of them, with the pins inside that obstruction at
the edge. TopMetal1 is free apart from the supply straps, and TopMetal2 is
free. The chip must reach each pin on the pin's own layer from outside the
outline. Each signal pin carries the gate area of the cells on its net and
the diffusion area of its drivers and antenna diodes, taken from the kit's
cell abstracts, so that the chip's router can protect the wires it brings
to the pin. The outline has no halo of its own. The core lies 11.52 um
inside the east and west edges and 11.34 um inside the north and south
edges.

7 Resets
========

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a two-flop synchronizer in
its own domain, and either may be asserted alone or with the other, in any
order (Rishi-ACQ specification, section 5.3). Each must be held for at
least 100 ns, which covers two edges of the other domain's synchronizer and
the reset synchronizers, so both clocks must run during a reset. Samples are ignored
while ``rst_n`` is asserted and in the two cycles after its release, and an
APB access that starts right after ``presetn`` is released waits until the
APB side is out of reset (Rishi-ACQ interface, sections 2.1 and 3.1).
``rst_n`` leaves the contents of every bank undefined, so firmware loads the
reference bank again after a core reset (Rishi-ACQ interface, section 5).
With ``test_mode`` high, each reset port reaches its registers directly.

8 Test
======

8.1 Scan
--------

Every flop is a scan flop. The chains are listed in the following table,
from the chain report of run P74. The block has 4,757 flops, eight more
than release 1.2: the read request registers of the eight banks' read
gates. In shift mode
(``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 40 ns (25 MHz), every
chain shifts in its own domain, and the macros are disabled. Every scan port
has a budget of 10 ns of the shift period on the clock of its chain. In the
functional mode ``scan_en`` and ``test_mode`` must be held low.

+---------+---------+--------+------------------------------+
| chain   | domain  | flops  | ports                        |
+=========+=========+========+==============================+
| 0 to 6  | ``clk`` | 666,   | ``scan_in[n]``,              |
|         |         | 665    |                              |
|         |         |        | ``scan_out[n]``              |
+---------+---------+--------+------------------------------+
| 7       | ``pclk``| 101    | ``scan_in[7]``,              |
|         |         |        | ``scan_out[7]``              |
+---------+---------+--------+------------------------------+

Chain 0 holds 666 flops and chains 1 to 6 hold 665 each. The 4,757 flops
thus take 666 shift cycles to load. The scan flush passes on the final
netlist (run P74).

8.2 SRAM BIST access
--------------------

With ``bist_en`` high, the ``bist_*`` ports drive the functional pins of the
macro that ``bist_sel`` selects. The ports are registered at one ``clk``
edge, the macro is accessed at the next, and its read word appears on
``bist_dout`` three edges after the first (Rishi-ACQ interface, section 4).
Outside the window after a BIST read, ``bist_dout`` is not specified, so
the chip's BIST controller samples it only in that window. The BIST ports have a budget of 3.65 ns on ``clk`` and
are used only while acquisition is disabled.

9 SRAM tie-offs
===============

Each of the eight SRAMs has ``A_DLY`` tied high, as the macro's datasheet
requires. Its own BIST pins (``A_BIST_CLK``, ``A_BIST_EN``,
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN`` and ``A_BIST_BM``) are tied low, because BIST reaches the
macros through the functional pins (section 8.2).

10 Rebuilding the views
=======================

The views are rebuilt from the RTL with the following steps, run in the
repository's top folder.

1. ``make views`` runs every flow stage whose inputs have changed, from
   synthesis to the final database in ``build/flow_rishi_acq/``, and then
   the views. Each view step runs in its own session (parasitics and
   Liberty of each corner, the abstract with the check of the GDS fill and
   the manifest, then the SDC of each mode), and the views go to
   ``build/flow_rishi_acq/handoff/``.
2. The built abstract, Liberty views and SDC files are copied to
   ``handoff/``, and ``scripts/pin_table.py`` renews the table of
   section 2.
3. ``make view-check`` compares the views in ``handoff/`` with the routed
   block, and ``HANDOFF=folder`` checks another copy. ``make signoff`` runs
   the same check after sign-off, together with the block's own checks.

The committed views are release 1.5's, written in run P74, and sign-off's
``rebuilt`` check compares each of them with the build (5 of 5 equal in
P74's ``--release`` run). Release 1.2's views are rebuilt with
``make signoff`` on a clean checkout of commit ``3764b49``.

A second build from the same database gives byte-identical Liberty, SDC and
parasitics files, so the manifest's checksums change only with the layout.

11 Open items
=============

Release 1.5's one-lane block (run P74) passes every sign-off check with its
views in the repository, with ``--record`` and with ``--release``, and every
check of the block's own. The clock skew, the latest ``clk`` sink less the
earliest, is 0.344 ns against the block's target of 0.35 ns, with the SRAM
clock pins 0.130 to 0.179 ns before the register mean for the macros' input
hold times. Insertion delay (2.093 ns at most against 2.7 ns) and sign-off's
port skew (0.115 ns from the mean at most) pass, so the neighbours' budgets
hold.
The comparison with the RTL is made with ``scan_en`` low only.

Three control mutants of the sign-off draw survive, and one of them changes
a port. It changes ``bist_dout`` only in cycles without a BIST read after
the engine is stopped, outside the window after a BIST read in which the
Rishi-ACQ interface (section 4) specifies ``bist_dout``. It therefore has no test from the interface and
cannot be proved equal at the ports (testbench notes, section 5.1).

A layout change moves the Liberty views and the clock figures, so the views
must be rebuilt and checked after every layout change. The GDS carries the
fill cells only. Metal density was not checked, and density fill is left to
the chip.
