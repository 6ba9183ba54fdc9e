.. ============================================================================
.. 2026-12-25_power_analysis.rst  Runs PA1 to PA5, workload power breakdown
.. ============================================================================

=========================================
Workload power of Rishi-ACQ release 1.2
=========================================

1 Runs
======

Release 1.2 signs off at 36.61 mW on the ``workload`` run at the typical
corner (1.20 V, 25 C). The breakdown here repeats that figure with the
project's own scripts and splits it by unit, clock gate, tree level and bus.
The same scripts run on a netlist without a clock tree, so that the figure
can be had before routing. The runs are listed in the following table. Every
run used at most 4 threads, and every output is in the build folder of the
power branch.

+------+-------------------------------------------+------------------------------------------------+
| run  | command                                   | inputs                                         |
+======+===========================================+================================================+
| PA1  | ``scripts/workload_activity.sh``          | release 1.2 final netlist (``6_final.v``)      |
+------+-------------------------------------------+------------------------------------------------+
| PA2  | ``scripts/power_breakdown.tcl``           | final database, PA1's SAIF, nominal extraction |
|      |                                           | (``6_final_report.spef``)                      |
+------+-------------------------------------------+------------------------------------------------+
| PA3  | ``scripts/power_breakdown.tcl``           | final database, PA1's SAIF, placement estimate |
+------+-------------------------------------------+------------------------------------------------+
| PA4  | ``scripts/workload_activity.sh``          | stitched netlist of the same release           |
|      |                                           | (``3_1_stitch.v``), no clock tree              |
+------+-------------------------------------------+------------------------------------------------+
| PA5  | ``scripts/power_breakdown.tcl``           | stitched database, PA4's SAIF, placement       |
|      |                                           | estimate                                       |
+------+-------------------------------------------+------------------------------------------------+

The breakdown is run as follows, with ``POWER_SPEF`` left out for a
placement estimate.

::

   POWER_DB=6_final.odb POWER_ACTIVITY=workload.saif POWER_SPEF=6_final_report.spef \
   POWER_OUT=build/power_final openroad -threads 4 -exit scripts/power_breakdown.tcl

2 Activity
==========

The activity script builds the bench (``rishi_acq_tb``, ``+test=workload``,
``+period_ns=7.3``) around the netlist with the kit's cell and SRAM models
under Verilator 5.046, and binds a small module into the bench that dumps a
SAIF of ``dut`` and counts the bank accesses. PA1 ended in ``BENCH PASS``
with ``FIGURE block_cycles 46805`` after 261,184 ``clk`` cycles (1,906.6 us),
in 1,527 s of simulation and about 7 minutes of build. Its first pass
stopped on its own bank table (``unparsed line``, a field count of 14 where
the lines have 13), and the table was made again from PA1's run log by the
corrected step of the script.

Two faults of the tool chain were found on the way, each with its fix.

- The first run stopped at the first APB access (``access to 0x00c got no
  apb_pready in 400 cycles``). Every flop was held in reset, because
  Verilator leaves the delayed reset of the models' ``$recrem`` at 0. The
  script's copy of the cell models now takes ``RESET_B`` and ``SET_B``
  straight from the pin, and it checks that no delayed reset is left.
- OpenSTA's ``read_saif`` stops on a ``/`` in an instance name (STA-0169,
  escaped or not), and the netlist has such names
  (``u_apb.u_access_gate/u_gate``). The breakdown therefore reads the SAIF
  itself and annotates each cell pin and input port with
  ``set_power_activity``. A VCD still goes through ``read_vcd``.

Verilator leaves names that begin with ``_`` out of a trace by default, so
the build uses ``--trace-underscore``. PA2 then annotated 140,873 of 141,799
pins (99.3%), against sign-off's 100% of 141,378.

3 Total against sign-off
========================

PA2 reads the same database, Liberty views and SDC as sign-off at the
typical corner. The kit's OpenRCX rules hold a single corner, which
``flow/extract.tcl`` reads as the nominal one, so the nominal extraction is
the typical one. ``6_final_report.spef`` carries a capacitance unit of
1 PF, and it differs from sign-off's typical SPEF in the date line only.
The report lines of PA2 are the following.

::

   Group                  Internal  Switching    Leakage      Total
   Sequential             1.35e-02   1.20e-03   3.34e-06   1.47e-02  40.0%
   Combinational          1.78e-03   3.69e-03   5.54e-06   5.48e-03  14.9%
   Clock                  4.59e-03   4.16e-03   7.62e-07   8.75e-03  23.7%
   Macro                  7.88e-03   0.00e+00   1.58e-06   7.88e-03  21.4%
   Total                  2.78e-02   9.06e-03   1.12e-05   3.68e-02 100.0%

The groups are compared with sign-off in the following table, in mW.

+----------------+----------+--------+---------+-----------+-----------+
| group          | sign-off | PA2    | PA2 gap | PA3       | PA3 gap   |
|                |          |        |         | estimate  |           |
+================+==========+========+=========+===========+===========+
| sequential     | 14.566   | 14.740 | +1.2%   | 14.894    | +2.3%     |
+----------------+----------+--------+---------+-----------+-----------+
| combinational  | 5.479    | 5.479  | 0.0%    | 6.070     | +10.8%    |
+----------------+----------+--------+---------+-----------+-----------+
| clock          | 8.671    | 8.747  | +0.9%   | 6.542     | -24.6%    |
+----------------+----------+--------+---------+-----------+-----------+
| macro          | 7.892    | 7.881  | -0.1%   | 7.881     | -0.1%     |
+----------------+----------+--------+---------+-----------+-----------+
| internal       | 27.528   | 27.777 | +0.9%   | 27.715    | +0.7%     |
+----------------+----------+--------+---------+-----------+-----------+
| switching      | 9.069    | 9.057  | -0.1%   | 7.660     | -15.5%    |
+----------------+----------+--------+---------+-----------+-----------+
| total          | 36.608   | 36.846 | +0.65%  | 35.386    | -3.3%     |
+----------------+----------+--------+---------+-----------+-----------+

PA2 lies 0.24 mW (0.65%) above sign-off. Instance by instance against
sign-off's instance table, the switching power is equal to within 0.1 uW class by
class (registers, logic, clock) but not in the macros, where sign-off puts 0.011 mW on the ``A_DOUT`` nets
and PA2 none. The rest of the gap is internal power, 0.174 mW in the
registers and 0.075 mW in the clock buffers. A clock buffer reads about
0.7 uW more (``clock_column_root`` 0.0223 against 0.0216 mW internal), and a
capture read register 1.2 uW less (``u_bank_capture.read_data[16]`` 0.0037
against 0.0049 mW). The cause was not isolated. Both sit on pins whose
activity differs in origin between the two runs (clock pins and the SRAM's
outputs), which the next comparison should look at first.

PA3 shows what the placement estimate does to the same activity. The clock
group loses 2.1 mW, because the estimate's clock wire model
(0.211 fF/um, the flow's slow-corner model without its 1.12) is well below
the routed and extracted clock nets. The logic gains 0.6 mW.

4 Breakdown
===========

A logic cell belongs to the unit that takes the largest share of its
output. Every load pin takes an equal share, a register or clock gate
passes it to its own unit, a macro input to ``bank inputs`` and a logic
cell on to its own loads. The first rows of PA2 are given in the following
table.

+--------------------------------+-----------+-------+-------------+----------+-------+
| unit                           | registers | cells | register mW | total mW | share |
+================================+===========+=======+=============+==========+=======+
| ``u_engine`` lane 0            | 757       | 9,197 | 5.565       | 9.020    | 24.5% |
+--------------------------------+-----------+-------+-------------+----------+-------+
| clock network                  |           | 1,084 |             | 8.747    | 23.7% |
+--------------------------------+-----------+-------+-------------+----------+-------+
| SRAM macros                    |           | 8     |             | 7.881    | 21.4% |
+--------------------------------+-----------+-------+-------------+----------+-------+
| ``u_engine`` control           | 1,025     | 4,150 | 4.075       | 4.802    | 13.0% |
+--------------------------------+-----------+-------+-------------+----------+-------+
| bank inputs                    |           | 6,595 |             | 1.002    | 2.7%  |
+--------------------------------+-----------+-------+-------------+----------+-------+
| eight bank read registers      | 512       | 611   | 2.942       | 2.942    | 8.0%  |
+--------------------------------+-----------+-------+-------------+----------+-------+
| ``u_peak``                     | 575       | 2,365 | 0.594       | 0.598    | 1.6%  |
+--------------------------------+-----------+-------+-------------+----------+-------+
| ``u_front_end``                | 446       | 6,324 | 0.307       | 0.364    | 1.0%  |
+--------------------------------+-----------+-------+-------------+----------+-------+
| ``u_engine`` twiddle           | 48        | 986   | 0.232       | 0.323    | 0.9%  |
+--------------------------------+-----------+-------+-------------+----------+-------+

The registers are grouped by the gate that clocks them in the following
table, with the share of the run in which the gate's ``GATE`` pin is high.
The other thirteen gates are open for at most 1.6% of the run and carry
0.105 mW of registers together.

+------------------------------------+-----------+-------------+-------+
| gate                               | registers | register mW | open  |
+====================================+===========+=============+=======+
| ``u_engine.u_clock_gate``          | 1,830     | 9.873       | 71.5% |
+------------------------------------+-----------+-------------+-------+
| ungated ``clk``                    | 793       | 4.523       |       |
+------------------------------------+-----------+-------------+-------+
| ``u_front_end.u_mixer_gate``       | 284       | 0.122       | 7.9%  |
+------------------------------------+-----------+-------------+-------+
| ungated ``pclk``                   | 56        | 0.118       |       |
+------------------------------------+-----------+-------------+-------+

The clock network is split by tree level in the following table. Net power
is the switching power of the nets that the level drives.

+-------------------------+-------+---------+--------+----------+
| level                   | cells | cell mW | net mW | total mW |
+=========================+=======+=========+========+==========+
| entry, trunk and hub    | 5     | 0.101   | 0.067  | 0.168    |
+-------------------------+-------+---------+--------+----------+
| gate level              | 17    | 0.038   | 0.019  | 0.057    |
+-------------------------+-------+---------+--------+----------+
| root                    | 15    | 0.030   | 0.127  | 0.157    |
+-------------------------+-------+---------+--------+----------+
| quadrant                | 40    | 0.118   | 0.200  | 0.319    |
+-------------------------+-------+---------+--------+----------+
| tap                     | 83    | 0.245   | 0.261  | 0.506    |
+-------------------------+-------+---------+--------+----------+
| mid                     | 129   | 0.743   | 0.933  | 1.676    |
+-------------------------+-------+---------+--------+----------+
| leaf                    | 742   | 2.990   | 2.219  | 5.209    |
+-------------------------+-------+---------+--------+----------+
| column and channel      | 7     | 0.128   | 0.282  | 0.411    |
+-------------------------+-------+---------+--------+----------+
| SRAM clock buffers      | 8     | 0.069   | 0.007  | 0.077    |
+-------------------------+-------+---------+--------+----------+
| ECO branch and pclk     | 34    | 0.094   | 0.038  | 0.132    |
+-------------------------+-------+---------+--------+----------+

Of the 742 leaf buffers, 689 drive five to eight sinks and 53 drive four or
fewer. The widest buses and the busiest ones are given in the following
table. A bus counts its repeater nets, and the switched capacitance is C
times transitions in an average cycle.

+------------------------------------------+------+----------+-------------+-------+
| bus                                      | bits | total pF | switched pF | mW    |
+==========================================+======+==========+=============+=======+
| ``memory_write_data`` (eight banks)      | 512  | 63.60    | 4.239       | 0.418 |
+------------------------------------------+------+----------+-------------+-------+
| butterfly ``difference_imag_2``          | 17   | 4.19     | 1.464       | 0.144 |
+------------------------------------------+------+----------+-------------+-------+
| butterfly ``difference_real_2``          | 17   | 4.13     | 1.435       | 0.142 |
+------------------------------------------+------+----------+-------------+-------+
| ``data_a0_read_data``                    | 64   | 12.30    | 0.940       | 0.093 |
+------------------------------------------+------+----------+-------------+-------+
| ``reference_read_data``                  | 64   | 21.28    | 0.669       | 0.066 |
+------------------------------------------+------+----------+-------------+-------+
| ``memory_address``                       | 64   | 12.39    | 0.606       | 0.060 |
+------------------------------------------+------+----------+-------------+-------+
| ``capture_read_data``                    | 64   | 25.26    | 0.050       | 0.005 |
+------------------------------------------+------+----------+-------------+-------+

5 Bank accesses
===============

The bound module counts, for each bank, the ``clk`` cycles with ``A_MEN``
high, as writes (``A_WEN`` high) and reads. Window 1 of PA1 holds the
processing of the first block. The accesses that the algorithm needs for
one block at one lane and 8 bins were counted from the Rishi-ACQ
specification, sections 3 and 4, taking one read per butterfly and one
masked write per output half. They are compared in the following table.

+------------+---------------+---------------+----------------+----------------+
| bank       | reads needed  | writes needed | reads, PA1     | writes, PA1    |
|            |               |               | window 1       | window 1       |
+============+===============+===============+================+================+
| capture    | 256           | 256           | 256            | 256            |
+------------+---------------+---------------+----------------+----------------+
| A pair     | 19,968        | 35,840        | 19,968         | 39,936         |
+------------+---------------+---------------+----------------+----------------+
| B pair     | 16,896        | 33,792        | 16,896         | 33,792         |
+------------+---------------+---------------+----------------+----------------+
| spectrum   | 4,096         | 512           | 8,192          | 512            |
+------------+---------------+---------------+----------------+----------------+
| reference  | 4,096         | 0             | 8,192          | 0              |
+------------+---------------+---------------+----------------+----------------+
| hypothesis | 128           | 128           | 128            | 128            |
+------------+---------------+---------------+----------------+----------------+

The forward transform, the inverse stages and the accumulate unit take
exactly the accesses that the schedule needs. The multiply pass takes twice
as many. At one lane it reads each spectrum and reference word twice for
every bin (1,024 of each a bin instead of 512) and writes the data word in
two masked halves, which adds 4,096 reads of each of the two banks and
4,096 writes of the A pair to every block. Each extra read costs the bank
its read energy, so these 8,192 reads a block are the largest access saving
in sight. Windows 2 and 3 repeat window 1 but for the hypothesis reads.
The last window adds 256 reads
of every data bank, and the hypothesis bank takes 392 reads more over the
run than the accumulate unit (the peak search and the bench's APB reads);
neither was traced further.

6 Before routing
================

PA4 ran the same bench on the stitched netlist, and PA5 the breakdown on the
stitched database (placed, no clock tree) with the placement estimate. PA4
ended in ``BENCH FAIL (3 errors)``, all three ``read of 0x11c completed with
apb_pslverr``. The stitched netlist of the release's flow folder comes from
before the window sum ECO, so it has no ``WINDOW_SUM`` register, which the
bench now reads. The rest of the workload ran to its end (261,184 cycles),
and the script refused the SAIF as it should. PA5 was run on that SAIF all
the same, so its figure comes from a failing bench run and stands only as an
estimate. It annotated 133,094 of 133,269 pins (99.9%). PA5 is compared
with PA2 in the following table, in mW.

+----------------+--------+--------+------------------------------------------+
| group          | PA5    | PA2    | difference                               |
+================+========+========+==========================================+
| sequential     | 10.409 | 14.740 | -4.331, registers clocked at an ideal    |
|                |        |        | slew                                     |
+----------------+--------+--------+------------------------------------------+
| combinational  | 5.749  | 5.479  | +0.270                                   |
+----------------+--------+--------+------------------------------------------+
| clock          | 0.258  | 8.747  | -8.489, the clock gates only, no tree    |
+----------------+--------+--------+------------------------------------------+
| macro          | 7.883  | 7.881  | +0.002                                   |
+----------------+--------+--------+------------------------------------------+
| total          | 24.298 | 36.846 | -12.548                                  |
+----------------+--------+--------+------------------------------------------+

Before the tree, the figure therefore lacks the tree's 8.7 mW and about
4.3 mW of register internal power, which depends on the clock slew at the
register. With those two taken from PA2 the estimate reads 37.3 mW, 1.3%
above PA2. In PA5 the ports drive the ``clk`` and ``pclk`` nets, and
report_power leaves the switching of port-driven nets out, so the net
switching summed by the script (6.285 mW) exceeds the tool's 5.778 mW by
0.507 mW.

7 Checks on bad inputs
======================

Each script was seen to fail once on a bad input, as listed in the
following table.

+-----------------------------------------------+----------------------------------------------------+
| input                                         | outcome                                            |
+===============================================+====================================================+
| final netlist with one ``sg13g2_nand2_1``     | ``Cannot find file containing module:              |
| renamed to ``sg13g2_nandx_1``                 | 'sg13g2_nandx_1'``, WORKLOAD ACTIVITY FAIL, exit 1 |
+-----------------------------------------------+----------------------------------------------------+
| first PA1 pass, flops held in reset           | ``BENCH FAIL (40 errors, stopped)``, WORKLOAD      |
|                                               | ACTIVITY FAIL, exit 1                              |
+-----------------------------------------------+----------------------------------------------------+
| missing activity file                         | ``POWER_ACTIVITY ... is missing or empty``, POWER  |
|                                               | BREAKDOWN FAIL, exit 1                             |
+-----------------------------------------------+----------------------------------------------------+
| PA1's SAIF read under ``rishi_acq_tb/bench``  | ``0.2% of pins annotated ..., below 95%``, POWER   |
|                                               | BREAKDOWN FAIL, exit 1                             |
+-----------------------------------------------+----------------------------------------------------+

8 What the figures point at
===========================

The lane and the engine's control draw 13.8 mW, 38% of the block. The
1,830 registers below the engine's clock gate (lane, control and twiddle)
draw 9.9 mW, and the gate is open for 71.5% of the run. Of the clock
network's 8.7 mW, 6.9 mW is in the leaf and mid levels. The SRAM macros' 7.9 mW follows their
accesses, and the data banks, at 1.43 to 1.91 mW each, take most of it. The
doubled multiply-pass reads of the spectrum and reference banks and the
ungated bank read registers are the first places to look for savings.

9 Not done
==========

- The 0.24 mW gap of PA2 to sign-off was not traced to its cause.
- PA4 failed its bench on the three ``WINDOW_SUM`` reads, because the
  stitched netlist predates the ECO. A stitched netlist of the folded RTL
  was not available and was not made.
- 926 pins stayed without activity in PA2, and they were not listed.
- The extra data bank reads of the last window were not explained.
- The activity comes from a run with zero cell delays, as sign-off's does,
  so glitch power is left out of both.
- The global-route estimate was not tried, since the breakdown offers the
  placement estimate only.
