.. ============================================================================
.. interface.rst  Rishi-ACQ ports, registers and ordering rules
.. ============================================================================

=====================
Rishi-ACQ interface
=====================

1 Overview
==========

This document gives what is seen at the ports and registers of ``rishi_acq``,
fully enough to verify the block from. The arithmetic and the processing
order are in the Rishi-ACQ specification (sections 2 and 4).

2 Ports
=======

The ports are listed by interface in the following table. Directions are seen
from the block. Budgets are at the slow corner and count from the mean clock
arrival at the registers.

+------------------------+-----+-------+------------------------------------+
| port                   | dir | clock | function                           |
+========================+=====+=======+====================================+
| clk                    | in  |       | core clock, 7.30 ns                |
| rst_n                  | in  | async | core reset, active low             |
| s_axis_tvalid          | in  | clk   | sample valid, input 2.9 ns         |
| s_axis_tdata[31:0]     | in  | clk   | I in [11:0], Q in [27:16]          |
| report_valid           | out | clk   | report beat valid, output 3.65 ns  |
| report_data[63:0]      | out | clk   | report beat                        |
| report_last            | out | clk   | second beat of a report            |
| report_ready           | in  | clk   | receiver ready, input 3.65 ns      |
| pclk                   | in  |       | APB clock, 20.0 ns                 |
| presetn                | in  | async | APB reset, active low              |
| apb_psel, apb_penable, | in  | pclk  | APB request, input 9 ns            |
| apb_pwrite,            |     |       |                                    |
| apb_paddr[11:0],       |     |       |                                    |
| apb_pwdata[31:0]       |     |       |                                    |
| apb_prdata[31:0],      | out | pclk  | APB response, output 9 ns          |
| apb_pready,            |     |       |                                    |
| apb_pslverr            |     |       |                                    |
| irq                    | out | pclk  | interrupt, level, output 10 ns     |
| scan_en, test_mode     | in  | any   | scan shift enable, test mode       |
| scan_in[7:0]           | in  | shift | chains 0 to 6 on clk, 7 on pclk    |
| scan_out[7:0]          | out | shift | chain outputs                      |
| bist_en                | in  | clk   | BIST access, input 3.65 ns         |
| bist_sel[2:0]          | in  | clk   | macro select                       |
| bist_men, bist_wen,    | in  | clk   | macro enables                      |
| bist_ren               |     |       |                                    |
| bist_addr[7:0],        | in  | clk   | address, data and bit mask         |
| bist_din[63:0],        |     |       |                                    |
| bist_bm[63:0]          |     |       |                                    |
| bist_dout[63:0]        | out | clk   | registered read data, 3.65 ns      |
+------------------------+-----+-------+------------------------------------+

In the functional mode ``scan_en`` and ``test_mode`` are held low. Scan and
test ports are budgeted at 10 ns in and out of the 40 ns shift period, and
``irq`` at 10 ns of ``pclk``.

2.1 Sample stream
-----------------

The stream has no ready. A sample is taken in each cycle with
``s_axis_tvalid`` high while acquisition is enabled, and ignored otherwise,
while ``rst_n`` is asserted, and in the two cycles after its release. Samples
must be at least 8 cycles apart. A block needs up to 46,900 cycles with 8
bins at one lane and 45,900 with 16 bins at two lanes, so the samples of a
block must span at least that long (45.8 and 44.8 cycles a sample on
average) or the block overruns (``STATUS.OVERRUN``). An overrun stops
capture and the engine, and a dwell whose report has not been made makes
none. No sample is taken until ``CTRL.ENABLE`` is cleared and set again, and
``CTRL.ENABLE`` still reads 1.

2.2 Report link
---------------

A report is two beats, ``report_last`` low on the first and high on the second.
``report_data``, ``report_valid`` and ``report_last`` come straight from
registers. A beat is transferred in a cycle with ``report_valid`` and
``report_ready`` both high. Once raised, ``report_valid`` stays high and the
beat stays unchanged until it is transferred, except that ``rst_n`` clears the
link at once. Every beat carries its index in bit 63, so a receiver can drop a
first beat whose second never came.

3 Registers
===========

3.1 Access
----------

Registers are 32 bits, at word addresses in ``apb_paddr[11:0]``. Addresses
below 0x100 are local to ``pclk`` and complete with no wait state. Core
registers, from 0x100, cross to ``clk`` and back, so an access to them takes
about eight ``pclk`` cycles, or more while the engine holds the bank that the
access needs. A reference write also waits while the engine writes the
spectrum bank, whose mask bus it shares. With one lane the longest wait is
forward stage 10 followed by a multiply pass, about 1,600 ``clk`` cycles
(11.7 us). An access to an address not in the map, including one with
``apb_paddr[1:0]`` not zero, completes at once with ``apb_pslverr``. Writes
to read-only registers are ignored and complete without ``apb_pslverr``. A
core access while the core is in reset or not yet up completes with
``apb_pslverr``, and a write so refused has no effect apart from the banks,
which ``rst_n`` leaves undefined (section 5).

While ``presetn`` is asserted, ``apb_pready`` and ``apb_pslverr`` are low and
no access is taken. An access that starts in the first cycle after the
release waits, with ``apb_pready`` low, until the reset synchronizer has
released the APB side, and then completes normally.

3.2 Register map
----------------

The registers are listed in the following table. Fields not shown read 0.

+-------+----------------+-----+-----------------------------------------------+
| addr  | name           | acc | fields (reset value)                          |
+=======+================+=====+===============================================+
| 0x000 | ID             | RO  | [31:16] 0x5241, [11:8] LANES, [7:0] 0x01      |
| 0x004 | IRQ_STATUS     | W1C | [0] DONE, [1] ERROR, [2] CORE_DOWN (0)        |
| 0x008 | IRQ_ENABLE     | RW  | [2:0] enables (0)                             |
| 0x00C | LINK           | RO  | [0] core up, as seen by the APB side          |
| 0x100 | CTRL           | RW  | [0] ENABLE (0), [1] RECENTER (0)              |
| 0x104 | DWELL          | RW  | [7:0] BLOCKS (1), [12:8] NBINS (8*LANES),     |
|       |                |     | [20:16] MAG_SHIFT (16)                        |
| 0x108 | NCO_STEP       | RW  | [23:0] phase step a sample (0)                |
| 0x10C | WINDOW         | RW  | [9:0] DELAY_START (0), [23:16] DOPPLER_START  |
|       |                |     | (0, signed)                                   |
| 0x110 | STATUS         | RO  | [0] BUSY, [1] OVERRUN, [2] REPORT_DROP,       |
|       |                |     | [3] CONFIG_ERROR, [14:8] dwells reported      |
|       |                |     | since ENABLE was set, modulo 128              |
| 0x114 | ACTIVE_WINDOW  | RO  | window of the dwell being processed, as       |
|       |                |     | WINDOW (0)                                    |
| 0x118 | BLOCK_CYCLES   | RO  | [16:0] cycles of the longest block since      |
|       |                |     | ENABLE was set (0)                            |
| 0x11C | WINDOW_SUM     | RO  | [25:0] sum of the last reported window (0)    |
| 0x120 | REPORT0_LO     | RO  | last report, first beat, bits 31:0 (0)        |
| 0x124 | REPORT0_HI     | RO  | first beat, bits 63:32 (0)                    |
| 0x128 | REPORT1_LO     | RO  | second beat, bits 31:0 (0)                    |
| 0x12C | REPORT1_HI     | RO  | second beat, bits 63:32 (0)                   |
| 0x130 | REF_ADDR       | RW  | [7:0] reference word address (0)              |
| 0x134 | REF_DATA_LO    | RW  | bits 31:0 of the next reference word (0)      |
| 0x138 | REF_DATA_HI    | WO  | writes {value, REF_DATA_LO} to the reference  |
|       |                |     | word at REF_ADDR, then REF_ADDR + 1           |
| 0x140 | HYP_ADDR       | RW  | [7:0] hypothesis word address (0)             |
| 0x144 | HYP_DATA_LO    | RO  | reads the hypothesis word at HYP_ADDR, returns|
|       |                |     | bits 31:0 and keeps bits 63:32                |
| 0x148 | HYP_DATA_HI    | RO  | kept bits 63:32, then HYP_ADDR + 1            |
+-------+----------------+-----+-----------------------------------------------+

Acquisition starts only when ``CTRL.ENABLE`` changes from 0 to 1, which also
clears the sticky bits ``OVERRUN``, ``REPORT_DROP`` and ``CONFIG_ERROR``. A
write that leaves ``ENABLE`` at 1 neither restarts acquisition nor clears
them. ``CTRL`` reads as written, also after a configuration error. Clearing
``CTRL.ENABLE`` ends acquisition at once, and a dwell whose report has not
been made makes none.

``CTRL.ENABLE`` set with ``BLOCKS`` = 0, ``NBINS`` = 0 or ``NBINS`` above
``8 * LANES`` does not start acquisition and sets ``STATUS.CONFIG_ERROR``.
``DWELL`` must pass this check whenever ``CTRL.ENABLE`` is set, and other
values must not be written then.

A window must end at or below Doppler bin +127
(``DOPPLER_START + NBINS - 1 <= 127``) with the ``NBINS`` of the dwell that
takes it. Re-centring keeps to this with the ``NBINS`` of the dwell just
reported (specification section 2.8), so firmware that raises ``NBINS`` for
a later dwell must also write ``WINDOW`` if the window would then end above
+127.

``STATUS.BUSY`` shows acquisition running, from ``ENABLE`` being set until it
is cleared, a block overruns or the configuration check fails. The count of
dwells reported takes in every report made, also one made in the cycle in
which the clearing of ``CTRL.ENABLE`` or an overrun reaches the core.
``BLOCK_CYCLES`` counts a block from its last capture write to the end of its
last bin, or to its report for the last block of a dwell, and reads 0 until
a block ends after ``ENABLE`` is set. ``STATUS`` and the report registers are
reset by ``rst_n``.

``IRQ_STATUS.DONE`` is set for every report made, and ``ERROR`` when an
overrun or configuration error is flagged. ``CORE_DOWN`` is set when the APB
side, itself out of reset, sees the core up flag (``LINK[0]``) fall. It is
therefore clear after power-up and after a reset of both domains whose resets
overlap, but it can be set, and ``irq`` raised, between an ``rst_n`` assertion
and a later ``presetn`` assertion. ``irq`` is high while any bit of
``IRQ_STATUS`` is set with its enable.

``REF_DATA_HI`` reads 0. A dwell writes only the hypothesis words of its
``NBINS`` bins.

``WINDOW_SUM`` holds the unsigned sum of the ``NBINS`` x 64 hypothesis values
of the last reported dwell, as the peak detector scanned them (specification
section 2.8). It is loaded at the same ``clk`` edge as the report registers,
also for a report dropped from the link, and is reset to 0 by ``rst_n`` only.
It therefore reads 0 before the first report, holds the previous dwell's sum
while a dwell is processed, and keeps its value when ``CTRL.ENABLE`` is
cleared before a dwell's report. A read taken in the cycle in which the
report registers are loaded returns the previous sum, as a read of a report
register does. Its largest value, 16 x 64 x 65,535 = 67,107,840, fits in 26
bits, so the sum never saturates or wraps. With one lane bit 25 is always 0.
Releases before 1.2 do not map 0x11C and complete an access to it with
``apb_pslverr``, so firmware can tell them apart by that read.

A dwell's report and sum are read in five accesses. Firmware that reads
``STATUS`` before and after them, and finds the same count of dwells reported
in bits 14:8 both times, has read all five from one dwell.

3.3 Report format
-----------------

The two beats are laid out as in the following table.

+-------+---------+--------------------------------------------------------+
| beat  | bits    | field                                                  |
+=======+=========+========================================================+
| 0     | 63      | beat index, 0                                          |
| 0     | 62:56   | dwell number, counting from 0 after ENABLE, modulo 128 |
| 0     | 55:48   | peak Doppler bin, absolute, signed                     |
| 0     | 47:42   | 0                                                      |
| 0     | 41:32   | peak delay, absolute                                   |
| 0     | 31:16   | peak value                                             |
| 0     | 15:0    | early neighbour (offset - 1)                           |
| 1     | 63      | beat index, 1                                          |
| 1     | 62:56   | dwell number                                           |
| 1     | 55:48   | 0                                                      |
| 1     | 47:32   | late neighbour (offset + 1)                            |
| 1     | 31:16   | lower neighbour (bin - 1)                              |
| 1     | 15:0    | upper neighbour (bin + 1)                              |
+-------+---------+--------------------------------------------------------+

4 BIST access
=============

With ``bist_en`` high, the ``bist_*`` ports drive one macro's functional pins.
The ports are registered at edge ``E``, the selected macro is accessed at edge
``E + 1``, and its read word appears on ``bist_dout`` after edge ``E + 3``.
``bist_sel`` chooses the macro (0 reference, 1 spectrum, 2 data_a0,
3 data_a1, 4 data_b0, 5 data_b1, 6 capture, 7 hypothesis). Only the selected
macro follows ``bist_men``. ``bist_wen``, ``bist_ren``, ``bist_addr``,
``bist_din`` and ``bist_bm`` act as the macro's pins of the same names,
except that ``bist_ren`` is ignored while ``bist_wen`` is high, so a write
never reads and leaves ``bist_dout`` in place.
The multiplexers follow the copy of ``bist_en`` registered at the same
edge as the other ports, and every functional access is dropped while that
copy is high. A functional access in the cycle in which ``bist_en`` first
rises is therefore done, and one in the cycle after ``bist_en`` falls is
dropped. BIST is used only while acquisition is disabled. APB bank accesses
(``REF_DATA_HI``, ``HYP_DATA_LO``) are not allowed while ``bist_en`` is
high.

The word of a BIST read stays on ``bist_dout`` from edge ``E + 3`` while
``bist_en`` stays high and ``bist_sel`` selects the same macro, until the
next read of that macro. Outside that window ``bist_dout`` is not
specified. In every cycle of BIST access it shows the selected macro's
output, which holds whatever that macro last read, whether the read was
made by the engine or through BIST. After a stop, for example, a macro
selected without a read shows the last word that the engine read from it.
A BIST controller must sample ``bist_dout`` only in the window after one of
its own reads.

5 Requests that meet
====================

The outcome of each pair of requests that can meet on one address or resource
is given in the following table.

+-------------------------------------+------------------------------------------+
| case                                | outcome                                  |
+=====================================+==========================================+
| front end capture write and engine  | the write is done, the read waits one    |
| read in one cycle                   | cycle                                    |
| next block's writes against the     | the engine reads every word before it is |
| first forward stage's reads         | rewritten (specification section 3.4)    |
| a stage's reads against the         | the reads start after the last write     |
| previous stage's writes             |                                          |
| firmware WINDOW write and           | the later one wins; in one ``clk`` cycle |
| re-centring                         | the firmware write wins                  |
| APB reference write or hypothesis   | waits for a cycle in which the engine,   |
| read during processing              | accumulate unit and peak detector leave  |
|                                     | the bank free; a reference write during  |
|                                     | a multiply pass is seen by the products  |
|                                     | read after it                            |
| APB reference write and spectrum    | the reference write is done in the first |
| write by forward stage 10           | cycle without a spectrum write or an     |
|                                     | engine reference read (specification     |
|                                     | section 3.5)                             |
| ``presetn`` while a reference write | the write is dropped and never done; the |
| or hypothesis read waits            | next access starts afresh                |
| new report while the link still     | the new report is dropped from the link, |
| holds one (``report_ready`` low)    | ``STATUS.REPORT_DROP`` is set, the report|
|                                     | registers and re-centring still take it  |
| a dwell ends while a report waits   | as above; processing goes on             |
| ``rst_n`` alone                     | core registers, engine and link cleared, |
|                                     | ``report_valid`` low at once, samples    |
|                                     | ignored; the APB side completes core     |
|                                     | accesses with ``apb_pslverr`` and sets   |
|                                     | ``IRQ_STATUS.CORE_DOWN``; the contents   |
|                                     | of every bank are left undefined, so     |
|                                     | firmware loads the reference bank again  |
|                                     | after a core reset                       |
| ``presetn`` alone                   | APB registers and interrupt cleared, the |
|                                     | core keeps running; a request in flight  |
|                                     | is performed or not                      |
| both resets                         | every register cleared and the banks     |
|                                     | left undefined; the up flags return      |
|                                     | after both releases                      |
| ``IRQ_STATUS`` W1C and a new event  | the bit stays set                        |
| of the same bit in one ``pclk``     |                                          |
| cycle                               |                                          |
| core read of ``WINDOW_SUM`` or a    | the read returns the value before the    |
| report register taken in the cycle  | load; a load while the response is held  |
| in which a report is loaded         | does not change the held response        |
| ``rst_n`` between two report beats  | the second beat is never sent; the next  |
|                                     | report starts with beat 0                |
| ``bist_en`` rising or falling next  | a functional access in a cycle where the |
| to a capture write                  | registered copy of ``bist_en`` is high is|
|                                     | dropped; others are done                 |
| samples while ``rst_n`` asserted    | ignored                                  |
+-------------------------------------+------------------------------------------+
