.. ============================================================================
.. plan.rst  Rishi-ACQ block specification
.. ============================================================================

==========================
Rishi-ACQ specification
==========================

1 Design
========

Rishi-ACQ is the Doppler-resolved acquisition engine of the terminal baseband.
It is one flat macro, ``rishi_acq``, in IHP SG13G2, closed at 137 MHz (7.30 ns)
at the slow corner (1.08 V, 125 C) with 5% OCV and hold met at the fast corner.
It holds about 31,000 standard cells and eight
``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros.

For each dwell, firmware writes a delay-Doppler window. The front end mixes
every sample with the dwell's fine-Doppler NCO and stores it, rounded to 8-bit
I/Q, in the capture bank. After each 1,024-sample block the engine runs the
forward transform into the spectrum bank. For each Doppler bin of the window it
multiplies the spectrum by the reference spectrum rotated by that bin, runs the
inverse transform pruned to the window's 64 delays, and the
magnitude-accumulate unit adds the squared magnitudes into the hypothesis bank.
After the dwell's last block the peak detector finds the strongest hypothesis
and its four neighbours, sums the window, re-centres the next window and
sends a two-beat report on the report link.

Ports, registers and the outcome of every request that can meet another are
given in the interface document (Rishi-ACQ interface, sections 2 to 5). This
document gives the function, the arithmetic, the memories, the cycle budget,
the clocks and resets, the floorplan and the clock tree.

The sizing parameter is ``LANES`` (1 or 2), the number of butterfly lanes. A
block carries at most ``8 * LANES`` Doppler bins. The block is built with one
lane, which comes nearest the planned size (section 9). The two-lane
derivative ``rishi_acq_l2``, with 16 bins a block, is given in section 11.

2 Data path arithmetic
======================

Every step below is exact integer arithmetic. The reference model
(``model/rishi_model.py``) implements it, and the RTL matches the model bit for
bit. ``>>`` is an arithmetic shift (floor division by a power of two),
``sat8`` clamps to [-128, 127], ``sat16`` to [-32768, 32767] and ``usat16`` to
[0, 65535].

2.1 Sine table
--------------

One quarter-wave table serves the NCO and the twiddles.

    T[i] = floor(2047 * sin(pi * i / 512) + 0.5),  i = 0 .. 256

For a 10-bit angle ``e`` (0 to 1023), with ``q = e[9:8]`` and ``r = e[7:0]``:

    SIN[e] = T[r], T[256 - r], -T[r], -T[256 - r]   for q = 0, 1, 2, 3
    COS[e] = SIN[(e + 256) mod 1024]

``T[0] = 0``, ``T[128] = 1447`` and ``T[256] = 2047``. The table is generated
by ``model/gen_tables.py`` into ``rtl/rishi_sine_table.sv``.

2.2 Front end
-------------

A sample carries I in ``s_axis_tdata[11:0]`` and Q in ``s_axis_tdata[27:16]``,
both two's complement. The other bits are ignored. A sample is taken in every
cycle in which ``s_axis_tvalid`` is high while the front end is capturing.

The NCO phase ``phase`` is 24 bits. It is 0 for the first sample of a dwell
and advances by ``NCO_STEP`` (24 bits, modulo 2^24) after every sample. With
``e = phase[23:14]``, ``c = COS[e]`` and ``s = SIN[e]``, the mixer removes the
Doppler and rounds:

    yi = I * c + Q * s
    yq = Q * c - I * s
    I8 = sat8((yi + 16384) >> 15)
    Q8 = sat8((yq + 16384) >> 15)

I = 2047 at phase 0 gives 128 before saturation and 127 after it. I = Q = 2047
at 45 degrees (e = 128) gives 181 and 0, stored as 127 and 0.

Sample ``n`` of a block (0 to 1023) is stored in capture word ``n >> 2``, field
``n & 3``. A field is 16 bits, ``{Q8, I8}``, at bits ``16*field + 15`` down to
``16*field``. A word is written once, after its fourth sample.

2.3 Butterfly
-------------

Both transforms use the same constant-geometry radix-2 decimation-in-frequency
stage, ten times. Stage ``s`` (1 to 10) reads the 1,024 positions ``x`` of the
previous stage and writes ``x'``. Butterfly ``j`` (0 to 511) reads ``a = x[j]``
and ``b = x[j + 512]`` and writes ``x'[2j]`` and ``x'[2j + 1]``:

    u          = a + b
    v          = a - b
    x'[2j]     = sat16((u + 1) >> 1)                      (each of re, im)
    t          = v * w                                    (complex, exact)
    x'[2j + 1] = sat16((t + 2048) >> 12)                  (each of re, im)

The twiddle is ``w = COS[e] - i*SIN[e]`` in the forward transform and
``w = COS[e] + i*SIN[e]`` in the inverse, with
``e = j & ~(2^(s-1) - 1)`` (``j`` with its low ``s - 1`` bits cleared).
Stage 10 therefore always has ``e = 0``.

After ten stages, position ``p`` holds frequency (or, in the inverse, delay)
``bitrev10(p)``. Each stage divides by two, so the forward result is the DFT
divided by 1,024, and the inverse result is the unnormalised inverse DFT
divided by 1,024.

2.4 Forward transform and spectrum conversion
---------------------------------------------

The forward transform starts from the capture block, left-aligned:
``x[n] = (I8[n] << 8) + i*(Q8[n] << 8)``. The 16-bit result ``X`` of stage 10
is converted to 8 bits, keeping bits 11 to 4 with rounding and saturation:

    S = sat8((X + 8) >> 4)                                (each of re, im)

A noise-free flat-spectrum block of amplitude 127 gives ``|X|`` of about 1,016
and ``|S|`` of about 64, so the 8-bit spectrum keeps about six bits of
resolution for signals 20 dB weaker.

2.5 Multiply pass
-----------------

For Doppler bin ``b`` of the window (0 to ``NBINS - 1``), the rotation is
``d = DOPPLER_START + b``, with ``DOPPLER_START`` signed 8-bit. A window must
end at or below +127 (interface section 3.2), so ``d`` lies in -128 to 127.
Each product uses the reference rotated by ``d`` whole bins:

    q    = (k - d) mod 1024
    P[k] = sat16(Sr*Rr + Si*Ri) + i*sat16(Si*Rr - Sr*Ri)     with R = R[q], S = S[k]

``P`` is the first input of the inverse transform, position ``k`` = bin ``k``.

2.6 Pruned inverse transform
----------------------------

The window's delays are ``n = (DELAY_START + t) mod 1024`` for offsets
``t = 0 .. 63``. Only the butterfly outputs that lead to those 64 delays are
computed. They are bit-exact equal to the same outputs of the full inverse
transform, so the model computes the full inverse. The schedule is in
section 4.4.

2.7 Magnitude and accumulation
------------------------------

For the inverse output ``y`` at offset ``t``:

    m = usat16((yr^2 + yi^2) >> MAG_SHIFT)
    H[b][t] = m                        in the first block of a dwell
    H[b][t] = usat16(H[b][t] + m)      in every later block

``MAG_SHIFT`` (0 to 31, reset value 16) selects the 16 bits kept of the 31-bit
squared magnitude. With 16, a full-scale correlation peak of 8,064 gives 992,
and a peak below 256 gives 0. A lower shift keeps weaker peaks at the cost of
earlier saturation.

2.8 Peak, neighbours and re-centring
------------------------------------

After the last block of a dwell, the hypotheses are scanned in bin order, and
by offset within each bin. The peak is the first hypothesis whose value is
strictly greater than every earlier one (bin 0, offset 0 if all are equal).
Its neighbours are the hypotheses at offsets ``t - 1`` (early) and ``t + 1``
(late) in its bin, and at bins ``b - 1`` (lower) and ``b + 1`` (upper) at its
offset. A neighbour outside the window reads 0.

The report gives the peak's absolute Doppler bin ``DOPPLER_START + b``
exactly, as a signed byte, and its absolute delay
``(DELAY_START + t) mod 1024``. With ``CTRL.RECENTER`` set, the window register
is then rewritten so that the next window holds the peak and ends at or
below +127:

    DELAY_START   = (DELAY_START + t - 32) mod 1024
    DOPPLER_START = min(max(DOPPLER_START + b - (NBINS >> 1), -128), 128 - NBINS)

Re-centring uses the ``NBINS`` of the dwell just reported.

The report format is in the interface document (section 3.3).

The scan also sums the window. The four values of every word that the scan
reads are reduced to a sum word and a carry word in the cycle in which the
pairs are compared, added in the next cycle, and added into a 26-bit
accumulator in the cycle in which the word's maximum meets the peak. The
accumulator is cleared in the scan's first cycle:

    WINDOW_SUM = sum of H[b][t] over b < NBINS and t < 64

The neighbour reads are not added. The report registers and ``WINDOW_SUM``
are loaded together (interface section 3.2). The largest sum, 16 x 64 x
65,535 = 67,107,840, is below 2^26, and below 2^25 with one lane, so the
sum never wraps.

3 Memories
==========

3.1 Banks
---------

The eight banks are listed in the following table. Each is one
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (256 words of 64 bits, one port, bit mask)
behind the wrapper ``rishi_sram``, whose read data goes straight into a
register. A read address presented in cycle ``c`` is sampled at the edge that
ends ``c``, and the registered word is available in cycle ``c + 2``.

+--------------+------------------------+-----------------+-------------------+
| bank         | contents               | written by      | read by           |
+==============+========================+=================+===================+
| capture      | block, 4 samples/word  | front end       | engine stage 1    |
+--------------+------------------------+-----------------+-------------------+
| data_a0, a1  | 1,024 positions, 16-bit| engine          | engine            |
| data_b0, b1  | I/Q, 2 per word        |                 |                   |
+--------------+------------------------+-----------------+-------------------+
| spectrum     | S, 4 bins per word     | engine stage 10 | multiply pass     |
+--------------+------------------------+-----------------+-------------------+
| reference    | R, 4 bins per word     | APB             | multiply pass     |
+--------------+------------------------+-----------------+-------------------+
| hypothesis   | H, 4 offsets per word  | accumulate      | accumulate, peak, |
|              |                        |                 | APB               |
+--------------+------------------------+-----------------+-------------------+

3.2 Word layouts
----------------

Spectrum and reference words hold four bins. Word ``a`` holds bins ``2a``,
``2a + 1``, ``2a + 512`` and ``2a + 513`` in fields 0 to 3, each ``{Q8, I8}``
at bits ``16*field + 15`` down to ``16*field``.

A data pair (A or B) holds the 1,024 positions of one stage. Positions ``m``
and ``m + 512`` (``m`` = 0 to 511) share one word: ``m`` in bits 31 to 0 and
``m + 512`` in bits 63 to 32, each ``{Q16, I16}``. The word is in bank
``m[0] xor m[8]`` of the pair (0 for ``*0``, 1 for ``*1``) at address
``m[8:1]``.

Hypothesis word ``16*b + (t >> 2)`` holds offsets ``t`` to ``t + 3`` of bin
``b`` (``t`` a multiple of 4), offset ``t + f`` in bits ``16*f + 15`` down to
``16*f``. Words are addressed by offset from the window start, so every word
holds four delays of the window whatever its alignment, and 16 bins use
exactly 256 words.

3.3 One access per bank per cycle
---------------------------------

With two lanes a cycle runs butterflies ``j`` and ``j + 256`` (``j`` < 256).
They read words ``m = j`` and ``m = j + 256``, in banks ``j[0]`` and
``not j[0]``. They write positions ``2j``, ``2j + 1``, ``2j + 512`` and
``2j + 513``, which are words ``m = 2j`` and ``m = 2j + 1``, in banks
``j[7]`` and ``not j[7]``. So every full stage reads one word from each bank
of its source pair and writes one word to each bank of its destination pair in
every cycle. With one lane a cycle runs butterfly ``j`` alone, reads one word
and writes the two halves of words ``2j`` and ``2j + 1`` (by bit mask) in
different banks.

The pruned stages (section 4.4) keep the pairing of ``j`` with ``j + 256``.
Both butterflies need the same output half, so a cycle writes one word. Stage
10 reads one word a cycle.

Stage 1 of the forward transform reads capture words ``g``, ``g + 64``,
``g + 128`` and ``g + 192`` (``g`` = 0 to 63) in four cycles, which hold the
inputs of butterflies ``4g + i`` and ``4g + i + 256`` for ``i`` = 0 to 3. Stage
10 writes spectrum word ``rev8(j)`` (``j`` = 0 to 255), which receives bins
``2 rev8(j)``, ``2 rev8(j) + 1``, and the same plus 512, from butterflies ``j``
and ``j + 256``. The multiply pass computes ``P[k]`` and ``P[k + 512]`` in one
cycle (``k`` = 0 to 511), reads spectrum word ``k >> 1`` and reference word
``((k - d) mod 512) >> 1``, and writes data word ``m = k``. The reference word
holds ``R[q]`` and ``R[q xor 512]``, in the field given by ``q[0]``, low half
if ``q[9]`` is 0.

Pair use by pass: forward stage ``s`` writes A for odd ``s`` and B for even
``s`` and reads the other pair. Stage 1 reads the capture bank instead, and
stage 10 reads A and writes the spectrum. The multiply pass writes A.
Inverse stage ``s`` reads A for odd ``s`` and B for even ``s``, and writes the
other pair. Inverse stage 10 reads B and feeds the accumulate unit.

A stage starts its reads only after the previous stage's last write, so no
read meets a write of the previous stage.

3.4 Capture bank between blocks
-------------------------------

The capture bank has one port. The front end writes word ``k`` of the next
block after sample ``4k + 3`` of that block. The first forward stage reads word
``k`` within ``4 (k mod 64) + (k >> 6) + 16`` cycles of the last write of the
block, plus one cycle for every front end write that it meets. These are the
read times of two lanes. With one lane the stage reads at half the rate, and
its last read comes 511 cycles after the block's last write. With samples at
least 8 cycles apart, word ``k`` is rewritten no earlier than ``32 (k + 1)``
cycles after the block's last write, so at either lane count the engine reads
the old block. When a front end
write and an engine read fall in one cycle, the write is done and the read
waits one cycle.

3.5 Write masks
---------------

The two banks of a face-to-face pair share one 64-bit mask bus, because only
one mask is needed in any cycle. With one lane every data bank written in a
cycle takes the same half of its word (bits 31 to 0 or 63 to 32), so the four
data banks share one mask register, which resets to 0 and holds the mask of
the last data write. The capture and hypothesis banks write whole words. With
one lane the spectrum bank writes fields 0 and 2 or fields 1 and 3 of a word
(butterflies ``j`` and ``j + 256`` in different cycles), and with two lanes
whole words. The reference bank writes whole words. An APB reference write
therefore waits, at either lane count, in every cycle in which the engine
writes the spectrum bank, and the north pair's bus carries the spectrum mask
in those cycles and all ones in the others. In BIST the pair's bus carries
``bist_bm`` through the multiplexer at the channel mouth, and only the
selected bank of the pair is enabled.

The nets that leave a pin channel eastwards are counted in the following
table, for one pair.

+----------------------------------------+--------+
| nets                                   | count  |
+========================================+========+
| address, 2 x 8                         | 16     |
+----------------------------------------+--------+
| write data, 2 x 64                     | 128    |
+----------------------------------------+--------+
| write mask, shared                     | 64     |
+----------------------------------------+--------+
| enable, write and read enable, 2 x 3   | 6      |
+----------------------------------------+--------+
| registered read data, 2 x 64           | 128    |
+----------------------------------------+--------+
| total                                  | 342    |
+----------------------------------------+--------+

The registers in a channel add about 20 nets: at least 16 clock leaves of at
most eight registers, the two macro clocks, and the scan and reset nets. A
channel of 104.92 um (106.81 um in run P15) holds 249 tracks on each of
Metal3 and Metal5 at the 0.42 um pitch, and no power strap runs in a channel (the Metal5 straps lie
over the macros), so the pair's 362 nets take 73% of the 498 tracks. With a
mask bus for each bank the count was 426 (86%), and the trial global route
overflowed.

4 Processing
============

4.1 Dwells and blocks
---------------------

Setting ``CTRL.ENABLE`` starts acquisition. The first valid sample after that
starts a dwell. A dwell is ``BLOCKS`` blocks of 1,024 samples, and dwells follow
each other with no gap until ``CTRL.ENABLE`` is cleared or a block overruns.
The sequencer counts dwells on the peak detector's report event, in any
state, so a report made in the cycle in which the clearing of
``CTRL.ENABLE`` or an overrun reaches the core is counted too. The count
(``STATUS[14:8]``) is cleared in the cycle of an ``ENABLE`` rise, and a
report event in that cycle is not counted.

Each block uses its own dwell's settings throughout. The front end latches
``NCO_STEP`` and ``BLOCKS`` at the first sample of a dwell. The engine latches
``DELAY_START``, ``DOPPLER_START``, ``NBINS`` and ``MAG_SHIFT`` when it starts
the dwell's first block, and keeps them until that dwell's report is made.
Re-centring after dwell ``N`` therefore sets the window of dwell ``N + 1``,
whose first block starts processing after dwell ``N``'s report.

4.2 Order of work for a block
-----------------------------

The engine starts a block within 16 cycles of its last capture write. It runs
the forward transform, then for each bin the multiply pass, the inverse stages
1 to 9 and stage 10 into the accumulate unit. Bins are processed in
ascending order. After the last bin of the dwell's last block, the peak
detector scans the hypothesis bank, sums the window, builds the report and
re-centres the window.

4.3 Cycle budget
----------------

A full stage is 512 butterflies. About ten cycles of pipeline drain are
allowed after every pass. The following table gives the cycles of one block
with 16 bins at two lanes.

+--------------------------------------------------+---------+
| step                                             | cycles  |
+==================================================+=========+
| forward transform, 10 stages                     | 2,660   |
+--------------------------------------------------+---------+
| multiply pass, each bin                          | 522     |
+--------------------------------------------------+---------+
| inverse, each bin: 6 full stages (1,596), 3      | 2,148   |
| pruned (478), stage 10 at one delay a cycle (74) |         |
+--------------------------------------------------+---------+
| 16 bins                                          | 42,720  |
+--------------------------------------------------+---------+
| peak search and report                           | 300     |
+--------------------------------------------------+---------+
| total                                            | 45,680  |
+--------------------------------------------------+---------+

The goal is below 53,000 cycles. With one lane, every pass but stage 10 takes
twice as long. The following table gives the cycles of one block with 8 bins
at one lane, the configuration that is built.

+--------------------------------------------------+---------+
| step                                             | cycles  |
+==================================================+=========+
| forward transform, 10 stages                     | 5,235   |
+--------------------------------------------------+---------+
| each bin: multiply pass, 9 inverse stages and    | 5,177   |
| stage 10                                         |         |
+--------------------------------------------------+---------+
| 8 bins                                           | 41,416  |
+--------------------------------------------------+---------+
| peak search and report                           | 272     |
+--------------------------------------------------+---------+
| total                                            | 46,923  |
+--------------------------------------------------+---------+

The forward and per-bin figures are those of the engine's own cycle count,
and the testbench measures the whole block (``block_cycles``). At 1.92 Msps a block
arrives in 73,066 cycles, so processing ends before the next block does.

4.4 Pruning schedule
--------------------

At stage ``s`` the low ``s`` bits of a position hold the low ``s`` bits of its
delay, reversed. A butterfly ``j`` of stage ``s`` is needed when
``rev(j[s-2:0])`` (its low ``s - 1`` bits reversed) equals
``(n mod 2^(s-1))`` for some window delay ``n``, and only the output half
``2j + e`` with ``e`` equal to bit ``s - 1`` of that delay is used. The
following table gives the work of each inverse stage.

+--------+----------------------------+--------------------+-------------+
| stage  | butterflies needed         | outputs written    | cycles (2L) |
+========+============================+====================+=============+
| 1 to 6 | 512                        | 1,024              | 256         |
+--------+----------------------------+--------------------+-------------+
| 7      | 512                        | 512                | 256         |
+--------+----------------------------+--------------------+-------------+
| 8      | 256                        | 256                | 128         |
+--------+----------------------------+--------------------+-------------+
| 9      | 128                        | 128                | 64          |
+--------+----------------------------+--------------------+-------------+
| 10     | 64                         | 64 (to accumulate) | 64          |
+--------+----------------------------+--------------------+-------------+

For stages 7 to 9, the engine steps through window offsets ``t`` = 0 to 63
and, for each, through the ``2^(9-s)`` values of ``j[7:s-1]``. The needed
pair is ``j`` and ``j + 256`` with ``j[s-2:0] = rev(n mod 2^(s-1))``. Stage 10
runs butterfly ``j = rev9(n mod 512)`` for ``t`` = 0 to 63 in order and keeps
output half ``n[9]``, so offsets reach the accumulate unit in order, one a
cycle.

4.5 Accumulate loop
-------------------

The accumulate loop is one cycle. Offsets ``t`` to ``t + 3`` of a word reach
the loop in cycles ``c`` to ``c + 3``. The word's read is issued at edge
``c - 1`` and registered at edge ``c``. In each of the four cycles the
registered read word (first offset) or the loop's own result from the previous
cycle (the bypass, offsets 2 to 4) passes through four 16-bit saturating
adds, one per field, to the hypothesis bank's data inputs. The result is also
registered as the next cycle's bypass. Only the fourth result is written, at
edge ``c + 4``, five cycles after the read was issued. In the first block of a
dwell the registered read word is replaced by zero. The bank sees one read and
one write per word, on different cycles.

The read select is registered a cycle ahead in eight copies, one for each byte
of the word, and each copy drives the eight select gates of its byte. With its
scan output that is nine loads, one over the kit's fanout limit, so repair
puts one buffer after each copy (run P21). The bypass register is cleared as the first offset of
a word enters the loop, so it needs no select. This replaces a read select and
a bypass select that each drove all 64 bits through a buffer tree, because the
worst setup path of run P19 ran from the bypass select to the hypothesis
bank's ``A_DIN[15]`` with -0.139 ns of slack at the slow corner.

5 Clocks, resets and crossings
==============================

5.1 Clocks
----------

``clk`` (7.30 ns) clocks everything but the APB side of the register file,
which runs on ``pclk`` (20.0 ns). The two are asynchronous. In shift mode both
run at 40 ns.

5.2 Crossings
-------------

Only the signals in the following table cross between the domains.

+----------------------+------------+-------------------------------------+
| crossing             | direction  | scheme                              |
+======================+============+=====================================+
| access request       | pclk->clk  | four-phase request, data held       |
| access acknowledge   | clk->pclk  | four-phase acknowledge, data held   |
| event request        | clk->pclk  | four-phase request, mask held       |
| event acknowledge    | pclk->clk  | four-phase acknowledge              |
| core up              | clk->pclk  | two-flop synchronizer               |
| APB up               | pclk->clk  | two-flop synchronizer               |
+----------------------+------------+-------------------------------------+

The access channel carries every APB access to a core register or bank
(address, write data and direction to ``clk``, read data and error back). The
request's held address and data registers have no reset, so a reset of the
sending side never changes them while the receiver may sample them. The event
channel carries the mask of events (report made, error) to the interrupt
logic.

5.3 Resets
----------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-flop synchronizer in their own domain. Each domain resets only its own
registers. The other domain learns of the reset through the up flags:

* ``core_up`` is cleared by ``rst_n`` and set when the core is out of reset
  and the synchronized access request is low. While the pclk side sees it low,
  a core access completes at once with ``apb_pslverr``, and a waiting access
  is completed with ``apb_pslverr`` and its request dropped. A fall of
  ``core_up`` seen by the pclk side sets ``IRQ_STATUS.CORE_DOWN`` (interface
  section 3.2).
* ``apb_up`` is cleared by ``presetn`` and set when the APB side is out of
  reset and the synchronized acknowledge is low. While the clk side sees it
  low, it takes no request and clears its acknowledge.

Four-phase handshakes return to idle from any reset of either side, so a
reset of one domain alone never makes the other see a false request or event.
A request that is in flight when ``presetn`` asserts is either performed by
the core or not at all.

Each reset must be asserted for at least 100 ns, which covers two edges of the
other domain's synchronizer (40 ns of ``pclk``) plus the reset synchronizers.
With ``test_mode`` high, each reset port reaches its registers directly.

6 Floorplan
===========

6.1 Outline
-----------

The die is a 1.2:1 landscape rectangle. Its core, inside a uniform margin,
holds the synthesized cells and the macros at 53% utilization. The outline is
measured at the first synthesis and fixed at RTL freeze (section 9). From
then on the floorplan takes the frozen core of 371 rows of 3,515 sites as a
fixed figure, so a later netlist change moves the utilization and never the
outline.

6.2 Macro column
----------------

Each macro is 784.48 um x 118.78 um with all pins on one long edge. The
macros stand in one column against the west core edge in four face-to-face
pairs, north to south ``reference``/``spectrum``, ``data_a0``/``data_a1``,
``data_b0``/``data_b1`` and ``capture``/``hypothesis``. The upper macro of a
pair is placed R0 and the lower one MX, so the two pin edges face each other
across one pin channel. Back-to-back pairs stand at least 2 um apart, because
the macros' Metal2 stubs end 0.025 um inside the back edge. The BIST ports
reach the macros through multiplexers at the channel mouths, and the macros'
own BIST pins are tied off. Each pair registers its own copy of ``bist_din``
and ``bist_bm`` at the port edge, behind a clock gate of its own, so that no
register drives all eight banks and no gated tree spans the column.

Each channel is an exclusive placement region that holds only its own pair's
read registers, the tie cells of its macros' BIST pins and the repeaters on
their nets. Each read register stands in one of the two rows nearest its macro's pin edge,
centred on its ``A_DOUT`` pin. Every other cell stands east of the column, so
the nets of section 3.5 are the only ones in a channel besides the clock,
scan and reset nets of its registers.

6.3 Logic region
----------------

The logic region east of the column is one placement region with no fences,
and the placer arranges the units by their connections. The plan first put
the butterfly lane and the twiddle table against the column between the
pair A and pair B channels, and the accumulate loop inside the south
channel beside the hypothesis pins. There the loop's gates took the
channel's tracks, and the global route after the clock tree overflowed by
732 (runs P8 and P9), so no unit is held to a place. The accumulate loop
closes where it stands (section 4.5).

The following table gives where each unit's named cells stand in run P22,
as the median and the middle 80% of their positions, with x from the die's
west edge and y from its south edge. The column's east edge is at x = 796 um.

+-------------------------+-------+------------------+------------------+------------------------------+
| unit                    | cells | x (um)           | y (um)           | place                        |
+=========================+=======+==================+==================+==============================+
| BIST access             | 4,645 | 881 (826-1,050)  | 578 (155-1,111)  | along the column's east edge |
+-------------------------+-------+------------------+------------------+------------------------------+
| engine control          | 1,632 | 1,121 (957-1,531)| 507 (382-964)    | centre                       |
+-------------------------+-------+------------------+------------------+------------------------------+
| butterfly lane          | 1,508 | 1,311            | 1,074            | north-east                   |
|                         |       | (1,058-1,479)    | (926-1,308)      |                              |
+-------------------------+-------+------------------+------------------+------------------------------+
| front end               | 684   | 1,270 (998-1,413)| 223 (83-438)     | south                        |
+-------------------------+-------+------------------+------------------+------------------------------+
| magnitude-accumulate    | 550   | 1,392 (953-1,621)| 737 (170-922)    | east of centre               |
+-------------------------+-------+------------------+------------------+------------------------------+
| peak detector           | 579   | 1,331            | 609 (525-688)    | centre, east                 |
|                         |       | (1,131-1,536)    |                  |                              |
+-------------------------+-------+------------------+------------------+------------------------------+
| sequencer               | 85    | 1,301            | 714 (593-771)    | centre                       |
|                         |       | (1,204-1,404)    |                  |                              |
+-------------------------+-------+------------------+------------------+------------------------------+
| core registers          | 325   | 1,120 (937-1,265)| 794 (631-1,202)  | centre                       |
+-------------------------+-------+------------------+------------------+------------------------------+
| APB register file       | 153   | 934 (880-971)    | 1,259            | north, by the column         |
|                         |       |                  | (1,119-1,361)    |                              |
+-------------------------+-------+------------------+------------------+------------------------------+

Cells that synthesis named after no unit are left out of the table.

7 Clock tree
============

7.1 Structure
-------------

``clk`` has 4,664 sinks: 4,656 flops and the eight SRAM clock pins. Of the
flops, 512 are the bank read registers in the four pin channels, which sit
below 128 read gates, one for each four bits of a bank's register. 192 are
ungated registers east of the column and 3,952 sit below 27 clock gates at
the hub (tree stage of run P53). The tree is built by the project's own script from the sink map.
Every path from the port to a register has the same number of cells, where
a read gate counts for a leaf buffer and the hub's level buffer together.
The tree is given level by level in the following table.

+---------------+------------------------+--------------------------------------------+----------+
| level         | cell                   | place                                      | fanout   |
+===============+========================+============================================+==========+
| entry         | ``sg13g2_buf_16``      | at the port                                | 1        |
+---------------+------------------------+--------------------------------------------+----------+
| trunk (2)     | ``sg13g2_buf_16``      | every 234 um north of the port             | 1        |
+---------------+------------------------+--------------------------------------------+----------+
| hub (4)       | ``sg13g2_buf_16``      | hub, the centre of the logic region        | up to 8  |
+---------------+------------------------+--------------------------------------------+----------+
| gate          | ``sg13g2_slgcp_1``, or | beside the hub; none for the column        | 1        |
|               | ``sg13g2_buf_2`` for   | branch                                     |          |
|               | the logic region's     |                                            |          |
|               | ungated branch         |                                            |          |
+---------------+------------------------+--------------------------------------------+----------+
| root          | ``sg13g2_buf_16``      | one row below its gate or level buffer     | up to 4  |
+---------------+------------------------+--------------------------------------------+----------+
| quadrant      | ``sg13g2_buf_16``      | centre of a quadrant of the logic region,  | up to 4  |
|               |                        | or a spine point of the column branch      |          |
+---------------+------------------------+--------------------------------------------+----------+
| tap           | ``sg13g2_buf_8``, or   | centre of a tap cell, a sixteenth of the   | up to 8  |
|               | ``sg13g2_buf_16`` in a | logic region (225 x 350 um), or the centre |          |
|               | channel                | of a pin channel                           |          |
+---------------+------------------------+--------------------------------------------+----------+
| mid           | ``sg13g2_buf_8``       | centroid of its leaves or read gates       | up to 8  |
+---------------+------------------------+--------------------------------------------+----------+
| leaf          | ``sg13g2_buf_4``, or a | centroid of its sinks                      | up to 8, |
|               | read gate in a channel |                                            | 4 for a  |
|               |                        |                                            | gate     |
+---------------+------------------------+--------------------------------------------+----------+
| SRAM clock    | ``sg13g2_buf_8``       | beside the SRAM clock pin, in place of a   | 1        |
|               |                        | mid and a leaf                             |          |
+---------------+------------------------+--------------------------------------------+----------+

The port stands on the south edge below the hub, so the trunk runs straight
north for 701 um. At the column's edge, where the plan first put it, the
trunk was about 400 um longer, which costs one repeater and about 0.17 ns of
every insertion delay at the slow corner. Each clock gate stands beside the
hub and heads a tree of its own, and so do the ungated registers of the logic
region. Every such tree runs the same H from its root to the quadrant
centres and on to the centres of the tap cells that hold its sinks, so every
sink sees the same wire from the hub to its tap. Below each tap the sinks of
one tree are cut across the longer side into as few leaves of up to eight as
their count allows, each cut in proportion to the leaves on either side, and
the leaves likewise into groups of up to eight under a mid buffer. Cut at the
median, leaves held six sinks on average in run P43.

The column branch serves the SRAM clock pins and the read registers. Its
root hangs straight on a hub driver, since a read gate takes about as long
as a leaf buffer and the level buffer together. The root drives two spine
points 20 um east of the column, each midway between two pin channels, and
each spine point drives the taps of its two channels. A channel tap stands
at the channel's centre beside its two SRAM clock pins. It drives four mids
over the channel's 32 read gates, and each SRAM clock pin takes a buffer of
its own straight from the tap, one level above the registers.

Three other shapes were tried at the tree stage (runs P37 to P42). A gate
over a byte straight onto its eight registers gave them about 0.16 ns of
slew at the typical corner, over sign-off's 150 ps (design review P1). A
byte gate with a leaf buffer below it put the read registers 0.2 ns after
the mean. Read gates under taps of their own beside an SRAM clock tap, or
on a spine point of each channel, left the SRAM clock pins level with the
read registers at the fast corner or only 0.1 ns before the mean, and hold
repair on the macros' data inputs then took up to 1,579 delay cells, 2.2 ns
of them in the accumulate loop.

The trunk and the column spine use the default wire width. A rule of twice
the width and twice the spacing on Metal4 and Metal5 for those six nets was
tried from the tree stage on (run P28). The tree stage's balance reads the
global route's estimate, which does not see the rule, so on the first ECO
round's extraction the column branch arrived up to 0.5 ns before the rest
(the ``data_a0`` clock pin at 1.405 ns) and setup read -0.231 ns. The
second ECO round then stopped in the detailed router (DRT-0206,
checkConnectivity, pins not visited on ``clock_trunk1_net`` and
``clock_column_south_net``). The default width stands in, with the second
balance of section 7.3.

``pclk`` has 101 sinks near the north edge and takes the tree builder's
tree as it stands.

7.2 Targets
-----------

Insertion delay is at most 2.55 ns at the slow corner on extracted
parasitics to every flop and SRAM clock pin, which keeps 0.15 ns under the
specification's 2.7 ns for the ECO and for the difference between estimated
and extracted wires. The skew, the latest sink less the earliest, is at most
0.35 ns. The SRAM clock pins lie inside that window one level above the
registers, 0.15 to 0.17 ns before their mean at the slow corner (run P30),
because the macro's input hold times (0.93 ns on ``A_DIN`` at the slow
corner and 0.36 ns at the fast one) exceed a flop's clock-to-output. The
read data registers gain the same, and the accumulate loop's write port
loses it. The constraints carry the 5% late derate, so the arrivals checked
against 2.55 ns are derated ones.

The following table gives the stage delays at the slow corner on placement
estimates, from the tree stage of the trial on run P19's stitched netlist.

+---------------------------------------+----------------+
| stage                                 | delay (ns)     |
+=======================================+================+
| port and entry buffer                 | 0.16           |
+---------------------------------------+----------------+
| two trunk repeaters                   | 0.34           |
+---------------------------------------+----------------+
| hub driver                            | 0.12           |
+---------------------------------------+----------------+
| clock gate (level buffer)             | 0.25 to 0.32   |
+---------------------------------------+----------------+
| root                                  | 0.22 to 0.27   |
+---------------------------------------+----------------+
| quadrant, with 581 um of wire to it   | 0.29 to 0.48   |
+---------------------------------------+----------------+
| tap, mid and leaf                     | 0.45 to 0.65   |
+---------------------------------------+----------------+
| total                                 | 1.95 to 2.40   |
+---------------------------------------+----------------+

Before balancing the sinks spread over 0.52 ns, from three causes: the load
on each root, which serves one to four quadrants, the wires and loads below
each tap, with one to eight leaves and one to eight sinks a leaf, and the
gate against the level buffer of the ungated trees. The skew limit counts
0.10 ns for leaves, 0.08 ns for mids, 0.08 ns for taps and quadrants, 0.05 ns
for the gate level and 0.04 ns for the change to extracted wires.

7.3 Balance
-----------

Once the tree is placed, legalized and globally routed, buffer sizes balance
it on the global route's parasitics. Balanced on placement estimates to
0.314 ns, the tree read 0.557 ns extracted in run P21, with trees 0.24 ns
apart that the estimates had put level. The estimate takes the wire
capacitance of Metal4 and Metal5, the clock layers, from a fit of the
extracted capacitance of run P49's 968 routed clock nets against their
routed length by layer: 1.82e-4 pF/um on Metal4 and 1.92e-4 pF/um on
Metal5 at the slow corner, where the platform's values are 1.66e-4 and
0.86e-4, scaled by 0.88/1.12 at the fast corner as sign-off scales the
extraction. On the platform's values the tree balanced to 0.26 ns read
0.65 ns extracted in P49, its longest roots up to 0.4 ns later than
estimated. From the roots down, level by level, a buffer whose sinks arrive
on average more than 20 ps before the mean of all ``clk`` sinks as first
built steps down one size, and one whose sinks arrive that much later steps
up one size. A level's steps stand only if they leave the spread no wider.
Three passes are made, and the block is legalized again after them. Roots
and quadrant buffers, which drive 800 to 2,100 um of routed wire, keep at
least ``sg13g2_buf_8``; at ``sg13g2_buf_4`` they read 0.64 to 0.68 ns of
slew extracted in P49. Leaves keep at least ``sg13g2_buf_2``, and a step
down is taken back where the buffer's own net then shows more than
0.18 ns of slew at a register clock pin at the slow corner (about 0.14 ns
at the typical corner) or 0.30 ns at a clock cell input. Aimed at the
arrival that 90% of the sinks reach instead of the mean, the balance made
the tree about 0.25 ns later and left a leaf at ``sg13g2_buf_2`` with
234.7 ps of slew at its registers (P49). The SRAM clock buffers aim at
0.2 ns before the mean, since unaimed they ended 0.23 to 0.34 ns early in
run P21.

The global route's estimate still differs from the extraction. The column
spine's buffer, sized down on that estimate, took 0.54 ns extracted, and the
tree read 0.498 ns of skew at sign-off (run P26). A balance on each ECO
round's extraction did not hold either, because the round's new routes undid
it (0.306 to 0.487 ns in run P23). The tree is therefore balanced a second
time in the hold stage, on the antenna stage's extraction, after the last
route of the clock nets. Each step resizes one buffer, by one size except
over an SRAM clock pin. Steps are compared first by the spread of the
``clk`` sinks, the latest less the earliest, at a resolution of 1 ps, so
that no step widens it. Of the steps that keep the spread, the one that most
lowers the squared distance of the register clock pins before a window of
0.28 ns ending at the latest sink is taken. The latest sinks are the read
registers behind the read gates, whose mid buffers are at ``sg13g2_buf_16``
already, so the rest of the tree is brought up to them. A window placed
where it left the least outside took those registers for outliers, and the
stage ended at 0.379 ns in release 1.3 (run P53). A larger buffer must fit
in its row beside its neighbours, because only new cells are legalized in
that stage. A step is refused where a register or SRAM clock pin on the
buffer's nets would exceed 0.135 ns at the typical corner (sign-off allows
150 ps), where a clock cell input would exceed 0.30 ns there, or where setup
at the slow corner would fall below 0.15 ns, or below the setup that the
balance starts from where that is lower. The stage repairs setup by sizing
and pin swaps before the balance, and a buffer whose register or SRAM clock
pins exceed 0.135 ns steps up first where it fits. In P49 the setup repair
came after the balance, which then found setup at -0.434 ns and refused
every step.

The SRAM clock pins are aimed at 0.15 to 0.19 ns before the mean of the
register clock pins, and they count in the window cost only where they
stand more than 0.33 ns before the latest sink. Each SRAM clock pin has a
buffer of its own, which may take any size, since its delay does not follow its size:
``sg13g2_buf_4`` is the slowest, and a larger buffer loads the channel tap.
Where no size reaches the aim, an ``sg13g2_buf_1`` is placed in series
beside the buffer. A size or a series buffer is refused where hold at the
fast corner on the macro's inputs would fall below zero, and no later step
may bring an SRAM clock pin nearer the register mean than 0.15 ns. Where
that hold floor leaves a pin more than 0.19 ns before the mean, the size
and the series buffer are tried again with a floor of -0.12 ns, because
the hold repair after the balance mends the macro's inputs. In the
derivative's run P59 the ``data_b1`` bank's pin stayed 0.32 ns before the
mean with 0.03 ns of hold at its inputs and set the skew of 0.444 ns. The aim
is taken before the steps and again after them, and a second pass of steps
follows, because the steps move the register mean.
Only the resized buffers' nets are routed again, with the hold buffers.
The stage runs in rounds of setup repair, balance, hold repair and new
routes, each on the last one's extraction, until setup and hold are met
and the skew is within 0.34 ns, or three rounds have run: in the trial
after run P51 the first round's new routes took setup from +0.064 to
-0.086 ns and the skew from 0.346 to 0.372 ns. The setup repair sizes
cells only: pin swaps gained up to 0.137 ns on the estimate and lost it
once the swapped nets were routed. Where setup still fails after the
balance, the worst path's capture leaf steps down one size, or its launch
leaf up one size, while that raises setup without taking hold below zero
or a clock pin past the slew limit. In release 1.3 (run P53) four such
steps took a lane product path from -0.034 to +0.078 ns, and it read
+0.065 ns at sign-off. In
run P29 the balance took 19 steps on 17 buffers, from 0.498 to 0.304 ns on
the antenna stage's extraction, and the tree read 0.315 ns after the new
routes.

A setup ECO stage follows on the hold stage's extraction and leaves the
clock tree alone. It repairs the last setup paths one move at a time, by
sizing, a buffer beside a weak driver or a repeater halfway to the load.
It then repairs every pin whose slew or capacitance exceeds a sign-off
limit, that is a limit of the Liberty files or of the sign-off constraints
at the slow, typical or fast corner. The flow's own transition limit of
1.5 ns on the design is lifted while those pins are read. Such a pin is
repaired to 90% of its limit, because the new route moves the parasitics
of every net that the stage changes. A slew miss at a load first gets a
repeater at that load, placed by the pin's own location, and a pin on a
macro edge puts the repeater 4 um off that edge in the channel. The
driver's larger sizes and a buffer beside the driver that takes the whole
net are tried next, and for a miss at a driver's output these are the only
moves. A move is kept where the pin's ratio to its limit falls, no other
pin goes over 90% of its limit, and setup WNS and TNS and hold keep the
floors of the setup moves. Where hold at the fast or typical corner then
stands below 0.01 ns, the stage repairs hold to 0.04 ns on the hold
stage's short-net wire models, because the hold stage's own margin of
0.03 ns can be spent by its last round's new routes (+0.0002 ns in run
P65). A block that meets setup, holds 0.01 ns of hold and meets every
sign-off limit passes through the stage unchanged.

7.4 Clock gates
---------------

Clock gates sit at the first level below the hub, one for each unit or
register group, and the read gates at the mid level of the pin channels.
Each gate is closed while its unit or group is idle. The unit gates in the
``clk`` domain are open while that domain is held in reset. A gate over
registers that load on a condition of their own (the fill and gather
words, the write words and the read registers) opens only with that load,
also in reset, since those registers either have an asynchronous reset or
need none.

8 Test
======

Every flop is a scan flop. Chains 0 to 6 are in the ``clk`` domain and chain 7
in the ``pclk`` domain. Clock gates are ``sg13g2_slgcp_1`` behind
``rishi_clock_gate``, with the scan enable on SCE. In shift mode
(``scan_en`` = 1, ``test_mode`` = 1) every chain shifts in its own domain and
the macros are disabled.

9 Status
========

The following table gives the size at the first synthesis of the full RTL
(ORFS synthesis, slow corner). Logic cells are counted without buffers and
ties, and the cell area includes the buffers that synthesis leaves.

+---------+-------------+------------------+----------------------------+
| LANES   | logic cells | cell area (um2)  | bins a block               |
+=========+=============+==================+============================+
| 1       | 30,410      | 507,252          | 8                          |
+---------+-------------+------------------+----------------------------+
| 2       | 38,607      | 628,538          | 16                         |
+---------+-------------+------------------+----------------------------+

One lane comes within 2% of the planned 31,000 cells and two lanes are 25%
over it, so ``LANES`` is set to 1. The shared mask buses of section 3.5 later
removed 428 cells, the lane's split sum and weight stages added some 450,
and each bank pair's copy of the BIST write data and mask added 384 flops in
all. Synthesis of the frozen RTL gives 31,835 logic cells. Section 11.1 gives
both configurations at today's RTL, 31,306 logic cells at one lane and
39,439 at two.

The RTL is frozen, and the outline below is fixed with it. It is derived
from the frozen one-lane netlist (run P18). From the freeze on, an RTL change
needs a reason from a report, a review or a failing test. The accumulate loop
has changed since, for run P19's worst setup path (section 4.5), and the
window sum of section 2.8 was added for release 1.2.

The frozen netlist has 505,795 um2 of standard cells once the synthesis
buffers are removed, and the macros take 745,444 um2. At 53% the core needs
2.361 mm2, which the floorplan rounds to the row and site grid as given in the
following table.

+-----------------------------+----------------------+
| item (um unless stated)     | value                |
+=============================+======================+
| die                         | 1,710.24 x 1,425.06  |
+-----------------------------+----------------------+
| die area                    | 2,437,195 um2        |
+-----------------------------+----------------------+
| core                        | 1,687.20 x 1,402.38  |
+-----------------------------+----------------------+
| margin, west and east       | 11.52                |
+-----------------------------+----------------------+
| margin, south and north     | 11.34                |
+-----------------------------+----------------------+
| utilization at floorplan    | 52.88%               |
+-----------------------------+----------------------+
| pin channel height          | 111.53               |
+-----------------------------+----------------------+
| back-to-back macro gap      | 2.00                 |
+-----------------------------+----------------------+

Each channel height is the core height less eight macro heights and three
gaps, shared by four channels: (1,402.38 - 8 x 118.78 - 3 x 2) / 4 = 111.53
um.

10 Power
========

Power is measured by sign-off on the bench's ``workload`` run, over the
whole run, at the typical corner with extracted parasitics. The run sends
4,096 samples 48 cycles apart as two dwells of two blocks at eight bins, so
the engine works on 187,000 of its 261,000 ``clk`` cycles. The target is at
most 31.0 mW, at least 15% below release 1.2.

10.1 Budget at release 1.2
--------------------------

The following table gives sign-off's groups on release 1.2's final database
(run P36). Internal power is 27.53 mW of the total and switching power 9.07
mW.

+------------------------+-----------+--------------------------------------------------+
| group                  | mW        | main contributors                                |
+========================+===========+==================================================+
| clock network          | 8.67      | 1,017 buffers, 14 gates, the wire of 16 trees    |
+------------------------+-----------+--------------------------------------------------+
| sequential             | 14.57     | 4,749 flops; a clocked flop takes about 43 fJ a  |
|                        |           | cycle with its data still                        |
+------------------------+-----------+--------------------------------------------------+
| combinational          | 5.48      | lane, magnitude and peak logic, repair buffers   |
+------------------------+-----------+--------------------------------------------------+
| SRAM macros            | 7.89      | data banks 6.68, reference 1.07                  |
+------------------------+-----------+--------------------------------------------------+
| total                  | 36.61     |                                                  |
+------------------------+-----------+--------------------------------------------------+

Three groups of registers were clocked far more often than they load. The
512 bank read registers stood on the ungated column branch and took every
``clk`` edge (2.89 mW), although a bank is read in at most 15% of the
cycles. The 512 capture fill and gather registers load in the first forward
stage alone, a few hundred cycles a block, but ran on the engine's gate
(1.74 mW). The butterfly lane's 757 registers ran on the same gate while the
lane idles between passes. The macros' power follows the duty of each
enable pin, and the reference bank's write enable stayed high between
accesses for 87% of the run, which alone gave that bank 0.95 mW.

10.2 Measures
-------------

The measures of release 1.3 are given in the following table with the
estimate of each from the figures above. A gate at the hub heads a tree of
its own (section 7.1), whose upper levels toggle only while it is open, so
a gate pays for its tree only in proportion to its duty.

+--------------------------------------+----------------------------------------------+----------+
| measure                              | change                                       | estimate |
+======================================+==============================================+==========+
| SRAM enables                         | write and read enables at the macro pins     | -1.0 mW  |
|                                      | only together with the chip select           |          |
+--------------------------------------+----------------------------------------------+----------+
| read registers                       | one gate for each byte of each bank's read   | -3.3 mW  |
|                                      | register, enabled by a register of the read  |          |
|                                      | request, at the leaf level of its channel    |          |
+--------------------------------------+----------------------------------------------+----------+
| fill and gather words                | a gate for each fill slot and for the gather | -2.2 mW  |
|                                      | word, enabled by its load                    |          |
+--------------------------------------+----------------------------------------------+----------+
| write words                          | a gate for each data bank's write word       | -0.35 mW |
+--------------------------------------+----------------------------------------------+----------+
| APB response                         | a gate over the held response register, open | -0.2 mW  |
|                                      | when an access or a hypothesis read ends     |          |
+--------------------------------------+----------------------------------------------+----------+
| clock leaves                         | leaves and mids cut into as few groups as    | -0.7 mW  |
|                                      | eight loads allow (six sinks a leaf on       |          |
|                                      | average before)                              |          |
+--------------------------------------+----------------------------------------------+----------+

Every new gate's enable carries the engine's own enable, as if the gate sat
below it, so each register loads in exactly the cycles it did before. The
read register is the exception: it now holds its word instead of taking the
macro's unchanged output again, and the macro's output changes only on a
read. Clock gates are open while ``scan_en`` is high.

A gate over the butterfly lane, open while an operand is in flight, was
tried and left out. On the workload run it was open in 185,016 of the
engine's 186,641 cycles, so it would have saved about 0.03 mW against the
cost of a tree of its own (design review P3).

10.3 Targets by group
---------------------

The following table gives the target of each group, from section 10.1 less
the estimates of section 10.2.

+------------------------+-----------+-----------+
| group                  | 1.2 (mW)  | 1.3 (mW)  |
+========================+===========+===========+
| clock network          | 8.67      | 7.4       |
+------------------------+-----------+-----------+
| sequential             | 14.57     | 10.3      |
+------------------------+-----------+-----------+
| combinational          | 5.48      | 5.3       |
+------------------------+-----------+-----------+
| SRAM macros            | 7.89      | 6.9       |
+------------------------+-----------+-----------+
| total                  | 36.61     | 29.9      |
+------------------------+-----------+-----------+

10.4 Results
------------

The following table gives sign-off's groups on the workload run for
release 1.2 and for the runs that reached sign-off since, in mW. P43 holds
the measures of section 10.2 up to the write words, with leaves cut at the
median and the tree stage's balance aimed at the mean. P49 adds the APB
response gate, the spectrum, stream and report beat gates, leaves packed
to eight and the balance aimed at the arrival that 90% of the sinks reach.
P53, release 1.3, has P49's measures with the balance of section 7.3, and
P58, release 1.4's one-lane block, the hold stage's balance of that
section as it stands now.

+------------------------+-----------+-----------+-----------+-----------+-----------+
| group                  | 1.2 (P36) | P43       | P49       | 1.3 (P53) | 1.4 (P58) |
+========================+===========+===========+===========+===========+===========+
| clock network          | 8.671     | 8.205     | 5.500     | 6.289     | 6.398     |
+------------------------+-----------+-----------+-----------+-----------+-----------+
| sequential             | 14.566    | 10.558    | 9.814     | 9.842     | 9.842     |
+------------------------+-----------+-----------+-----------+-----------+-----------+
| combinational          | 5.479     | 5.784     | 5.811     | 5.809     | 5.808     |
+------------------------+-----------+-----------+-----------+-----------+-----------+
| SRAM macros            | 7.892     | 6.939     | 6.940     | 6.939     | 6.939     |
+------------------------+-----------+-----------+-----------+-----------+-----------+
| total                  | 36.608    | 31.485    | 28.064    | 28.879    | 28.987    |
+------------------------+-----------+-----------+-----------+-----------+-----------+

Release 1.3 meets the limit of 31.0 mW with 2.1 mW to spare, 21.1% below
release 1.2, and 1.0 mW below the target of section 10.3. Its clock
network is 0.79 mW above P49's, whose balance had left roots, quadrants
and leaves smaller at the cost of 234.7 ps of clock slew at six register
clock pins and 2.585 ns of insertion delay; with the roots and quadrant
buffers at ``sg13g2_buf_8`` or more and the leaves sized to the mean,
P53 meets both. Against section 10.3, the clock network and the
sequential group are below their targets, the SRAM macros 0.04 mW over
theirs and the combinational group 0.51 mW over.

The combinational group is 0.51 mW over its target of section 10.3. Of
that, 0.18 mW is the saving that the target took from release 1.2's
figure, and 0.33 mW is a rise over release 1.2's 5.48 mW. Both releases
were split by ``scripts/power_breakdown.tcl`` on their final databases with
their own workload activity, and their logic cells rose from 5.514 to
5.854 mW. The resizer's repair buffers account for 0.19 mW of the rise,
the hold buffers, twice as many as before (892 against 446), for 0.07 mW
and the synthesized logic for 0.07 mW. By unit, the lane gained 0.25 mW.
Its synthesized gates switch 0.15 mW more at unchanged internal power, and
its repair buffers draw 0.09 mW more. The new clock gates took about 1,100
cells of load enables out of the engine's control and 0.12 mW with them,
but its repair buffers rose 0.10 mW. The bank inputs gained 0.06 mW, most
of it in hold buffers, and the gated read registers' nets took 0.05 mW of
new repair buffers. The lane's named buses switch 0.05 mW less than in
release 1.2, so its rise lies on the unnamed nets inside its adders, and
whether synthesis or placement made them heavier was not separated.

11 Two-lane derivative
======================

The two-lane derivative, ``rishi_acq_l2``, is the same RTL with ``LANES`` =
2, so a block carries up to 16 Doppler bins. Its ports, clocks, modes,
resets and registers are those of ``rishi_acq``, and the ID register reads
two lanes. Its top level is a copy of ``rishi_acq``'s under its own module
name, generated by ``scripts/gen_l2_top.sh`` and checked against the source
in continuous integration, so that both macros can stand in one library and
both netlists carry the same instance names. It has its own outline,
floorplan, clock tree, sign-off configuration and hand-off views. The
one-lane block stays the product of record.

11.1 Size
---------

The following table gives both configurations at today's RTL, measured at
the floorplan once the synthesis buffers are removed, against the first
synthesis of section 9.

+---------+--------------------------+-----------------------------+-------------------------+
| LANES   | logic cells, section 9   | logic cells, today's RTL    | standard cells (um2)    |
+=========+==========================+=============================+=========================+
| 1       | 30,410                   | 31,306                      | 507,783                 |
+---------+--------------------------+-----------------------------+-------------------------+
| 2       | 38,607                   | 39,439                      | 626,832                 |
+---------+--------------------------+-----------------------------+-------------------------+

The derivative is 2.2% over the estimate of section 9 and 26% over the
one-lane block. The second lane adds its butterfly, its twiddle port and
its share of the bank multiplexers. The sign-off limit is 80,000 cells.

11.2 Outline and pins
---------------------

The outline follows the rule of section 6.1 on the derivative's first
netlist: the 626,832 um2 of standard cells and the 745,444 um2 of macros at
53% need 2.589 mm2 of core, rounded to the row and site grid as given in
the following table.

+-----------------------------+----------------------+
| item (um unless stated)     | value                |
+=============================+======================+
| die                         | 1,788.48 x 1,489.32  |
+-----------------------------+----------------------+
| die area                    | 2,663,619 um2        |
+-----------------------------+----------------------+
| core                        | 1,765.44 x 1,466.64  |
+-----------------------------+----------------------+
| core grid                   | 388 rows of 3,678    |
|                             | sites                |
+-----------------------------+----------------------+
| margins                     | as in section 6.1    |
+-----------------------------+----------------------+
| utilization at floorplan    | 53.00%               |
+-----------------------------+----------------------+
| pin channel height          | 127.60               |
+-----------------------------+----------------------+

The die is 1.201:1. The outline is held by a goal on the die area in the
derivative's sign-off configuration. The pins follow the rules of
``rishi_acq`` on the same edges: the sample stream on Metal5 on the west
edge over the capture bank, the report link on the east edge, APB and
``pclk`` on the north edge, and ``clk`` with ``rst_n`` on the south edge
below the centre of the logic region (x = 1,286.40 um). The west and south
edges hold their pins in the one-lane order. The pin placer orders the
north and east edges by the cells that each pin connects to, so their
order differs from the one-lane block's. Placed in the one-lane order,
the derivative's global route read -2.588 ns of setup against -0.716 ns
(run P66), and the order stays open.

11.3 Floorplan
--------------

The macro column stays as in section 6.2, with the same order and pin
channels. Every pass of section 3.3 reads one pair and writes the other,
and with two lanes each full stage reads one word from each bank of its
source pair and writes one to each bank of its destination pair in every
cycle, so both lanes use both data pair channels in every cycle, and no
other macro order brings the two pair channels closer together. The
channels are 127.60 um high, 16.07 um more than the one-lane block's, and
hold the same read registers and ties.

The two lanes stand east of the strip of bank multiplexers and BIST access
cells along the column, stacked about the point midway between the pair A
and pair B channels (y = 745 um). Left to the placer in trial run P55, the
lanes filled the north of the logic region, lane 0 in a strip about 850 um
long against the north edge, and a product path of lane 0 ran 370 um out
and back (-2.16 ns at the tree stage). For global placement only, each lane's
cells are given a square guide of its own at the placer's density (about
450 um a side), 200 um east of the column. The guides are removed before
repair and legalization, so no cell is held to a place later in the flow.

The following table gives the length of the bank buses from each channel's
mouth to the centre of each lane, in Manhattan distance, for P55 with the
lanes left to the placer and for the guides' centres.

+-------------------+---------------------+---------------------+
| bus               | lanes left to the   | guides (um)         |
|                   | placer (um)         |                     |
+===================+=====================+=====================+
| lane 0 to pair A  | 647                 | 469                 |
+-------------------+---------------------+---------------------+
| lane 0 to pair B  | 1,014               | 836                 |
+-------------------+---------------------+---------------------+
| lane 1 to pair A  | 474                 | 835                 |
+-------------------+---------------------+---------------------+
| lane 1 to pair B  | 815                 | 468                 |
+-------------------+---------------------+---------------------+

A bus of 800 um carries about 0.23 pF of wire with the flow's slow-corner
signal wire model and needs one or two repeaters, which repair places. The
accumulate loop keeps its place of section 4.5 beside the hypothesis bank's
channel, and its paths are reported by start group on the routed block.

11.4 Clock tree
---------------

The tree is built by the same script and has the levels of section 7.1.
``clk`` has 5,588 sinks: 5,580 flops and the eight SRAM clock pins. Of the
flops, 512 are the bank read registers below 128 read gates, 192 are
ungated registers of the logic region, and 4,876 sit below 27 clock gates
at the hub, 1,879 of them below the engine's gate, which heads both lanes.
The tap cells are a sixteenth of the larger logic region, 248 x 367 um
against 225 x 350 um. The engine's tree put 639 sinks into one tap cell,
more than the 512 that a tap reaches through eight mids of eight leaves of
eight sinks, so a tap cell with more sinks takes one tap for each part of
them, a row apart on the same wire from its quadrant. The clock port stands
below the centre of the logic region, and the trunk to the hub keeps its two
repeaters.

On the first trial's tree stage, before the hold stage's balance, the
insertion delay at the slow corner on placement estimates was 1.916 to
2.441 ns (mean 2.211 ns), against 1.926 to 2.316 ns for release 1.3 at the
same stage. The larger outline adds about 0.08 ns to the mean, mostly in
the roots and quadrants, and leaves 0.11 ns to the 2.55 ns target at the
latest sink before the balance. The targets of section 7.2 apply
unchanged: 2.55 ns at every sink and 0.35 ns of skew.

11.5 Power grid
---------------

The grid of ``rishi_acq`` is used as it stands: Metal1 rails under the rows,
TopMetal1 straps 4 um wide at a pitch of 75.6 um, and the Metal5 straps
over the macros. The larger outline gives 23 TopMetal1 straps of VDD and 24
of VSS, against 22 and 23. Release 1.3 dropped 1.02 mV (0.085%) at 28.9 mW, so even twice
that power and the longer straps leave the drop far below 3%.

11.6 Power budget
-----------------

The derivative's power is measured as the one-lane block's is (section
10), by sign-off at the typical corner with extracted parasitics, over the whole of the bench's ``workload_lanes2`` run. That run
sends 4,096 samples 46 cycles apart as two dwells of two blocks at 16 bins.
The budget was set before layout from the placement of trial run P55 and
the activity of the same run on its placed netlist. Each group's placement
estimate is carried to sign-off by the ratio that release 1.3 showed
between the two, and the clock network, which a placed database does not
yet hold, is built up from release 1.3's trees. The budget is given in the
following table, in mW.

+------------------------+-----------+------------------------+-----------+-------------+
| group                  | placement | factor from release    | budget    | uncertainty |
|                        | estimate  | 1.3                    |           |             |
+========================+===========+========================+===========+=============+
| clock network          | 0.70      | built up, table below  | 8.36      | +/- 1.0     |
+------------------------+-----------+------------------------+-----------+-------------+
| sequential             | 9.75      | 1.275                  | 12.42     | +/- 0.6     |
+------------------------+-----------+------------------------+-----------+-------------+
| combinational          | 10.30     | 0.977, unit by unit    | 10.06     | +/- 0.8     |
+------------------------+-----------+------------------------+-----------+-------------+
| SRAM macros            | 9.27      | 1.002                  | 9.28      | +/- 0.1     |
+------------------------+-----------+------------------------+-----------+-------------+
| total                  | 30.01     |                        | 40.1      | +/- 1.5     |
+------------------------+-----------+------------------------+-----------+-------------+

The derivative thus needs about 11.3 mW more than release 1.3's 28.88 mW,
39% more for twice the lanes and bins. The two lanes take 7.8 mW of logic
and 5.7 mW of registers in the placement estimate, against 3.9 and 4.0 mW
for release 1.3's one lane. The data banks are read 75,008 times each over
the run instead of 40,192, which gives most of the SRAM macros' rise of
2.3 mW. The
engine's clock gate, open for 70.8% of the run, now heads 1,879 registers
instead of 1,114, and its tree alone grows by 1.9 mW.

The placement estimate reads the placed database with the flow's signal
and clock wire models at the typical corner. Before the tree exists, a
clock gate drives its registers on one net with a slew beyond the cell
tables, so the registers' internal power rests on the tool's
extrapolation, and the sequential group is scaled by release 1.3's
9.842 / 7.721 = 1.275. Run PB9 on the derivative's final database showed
that this understates its registers by 3.7 mW (release notes of release
1.4, section 3).
The combinational group is scaled unit by unit, because release 1.3's
estimate overstated the lane by 5% and understated the bank inputs and
the engine's control by 5 to 7%, where the final database holds the hold
repair's buffers. The SRAM macros' power follows their accesses and does
not depend on the wires.

The clock network is built up from release 1.3's tree in the following
table, in mW. Each tree below the hub draws power only while its gate is
open, in proportion to its sinks. Release 1.3's power per sink clocked
every cycle is applied to the derivative's sinks and gate duties tree by
tree. The entry, trunk, gate level, column branch and ``pclk`` trees do
not depend on the registers, and their wire grows with the outline by
4.5% in each direction.

+------------------------------------+---------+---------+-----------+-----------+
| part                               | sinks   | sinks   | 1.3 (mW)  | derivative|
|                                    | 1.3     | deriv.  |           | (mW)      |
+====================================+=========+=========+===========+===========+
| engine's tree (gate open 71.5%,    | 1,114   | 1,879   | 2.807     | 4.688     |
| 70.8% in the derivative)           |         |         |           |           |
+------------------------------------+---------+---------+-----------+-----------+
| ungated tree of the logic region   | 192     | 192     | 1.193     | 1.193     |
+------------------------------------+---------+---------+-----------+-----------+
| four write word trees              | 128     | 256     | 0.176     | 0.335     |
+------------------------------------+---------+---------+-----------+-----------+
| 22 other gated trees               | 2,710   | 2,741   | 0.117     | 0.129     |
+------------------------------------+---------+---------+-----------+-----------+
| entry, trunk, hub, 156 gates,      |         |         | 2.052     | 2.086     |
| column branch and its read mids,   |         |         |           |           |
| SRAM clock buffers, ``pclk``       |         |         |           |           |
+------------------------------------+---------+---------+-----------+-----------+
| breakdown total                    |         |         | 6.344     | 8.431     |
+------------------------------------+---------+---------+-----------+-----------+
| sign-off (x 6.289 / 6.344)         |         |         | 6.289     | 8.36      |
+------------------------------------+---------+---------+-----------+-----------+

The engine's tree drew 3.52 uW for every sink clocked in every cycle, and
the ungated tree, whose 192 registers are spread east of the column, 6.2 uW.
Only the wires of the fixed part are scaled with the outline (0.76 mW of
its 2.05 mW), because its cells and the 156 gates are the same.

The uncertainties are judged from what the factors assume. The SRAM
macros' estimate depends on the accesses alone, and release 1.3's estimate
lay within 0.2% of sign-off. The sequential factor holds as long as the
derivative's leaves give its registers release 1.3's clock slew, which the
same tree rules should give, and 5% is allowed. For the combinational
group, one factor for the whole group gives 10.20 mW against 10.06 mW unit
by unit, and the final repair and hold buffers of a larger design are not
known before layout (release 1.3's hold buffers drew 0.18 mW). The engine's
tree nearly doubles its sinks, and release 1.3's larger trees drew 3.3 to
5.2 uW a sink, so 15% is allowed on the trees. Taken together the total is
40.1 +/- 1.5 mW, and 42.6 mW if every group ends at its high side. The
activity comes from a run without cell delays, as sign-off's does, so
glitch power is left out of both. The sign-off limits set no power bound
for the derivative, and its releases report sign-off's figure against
this budget.

11.7 Cycle budget
-----------------

Section 4.3 gives 45,680 cycles for a block of 16 bins at two lanes. The
derivative's bench measures 45,854 cycles on its workload run (16 bins,
two dwells of two blocks, ``FIGURE block_cycles``), 174 cycles over the
estimate and 7,146 below the 53,000-cycle limit. At 1.92 Msps a block
arrives in 73,066 cycles, so processing ends before the next block does.
