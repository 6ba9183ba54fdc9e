.. ============================================================================
.. 2026-12-26_sram_hold_floor.rst  SRAM clock aim below zero hold, run P65
.. ============================================================================

=======================================================
SRAM clock aim below zero hold, run P65
=======================================================

1 Starting point
================

The derivative's run of record P59 ended with a ``clk`` skew of 0.444 ns
against the 0.35 ns target. The earliest sink was the ``data_b1`` bank's
SRAM clock pin at 1.841 ns, 0.304 ns before the mean, while every other
sink stood between 1.973 and 2.285 ns. The hold stage's balance aims each
SRAM clock pin at 0.15 to 0.19 ns before the register mean, by the size of
its own buffer and by ``sg13g2_buf_1`` delay buffers in series, but it
refused every step that took hold at the fast corner on the macro's inputs
below zero. ``data_b1``'s inputs had 0.03 ns of hold, with 10 of their 139
endpoints below 0.10 ns, so its pin stayed 0.27 to 0.32 ns early in all
three rounds ("no size comes nearer the aim").

2 Change
========

Where the floor of zero leaves a pin more than 0.19 ns before the mean,
the size and the series buffer are tried again with a floor of -0.12 ns,
because the hold repair that follows the balance in the same round mends
the macro's inputs. The one-lane block never reaches the second try: in
P58 every pin came within the aim on the first. P65 ran the hold stage of
commit ``5ad4fc8`` on 3 threads on a copy of P59's antenna database.

3 Result
========

In the first round the aim brought all eight SRAM clock pins to 0.13 to
0.18 ns before the mean (``data_b1`` from 0.518 ns), with hold on their
inputs between -0.076 and -0.022 ns, and the hold repair's estimate then
read +0.030 ns or more at every macro. The following table compares the
rounds with P59's, on each round's extraction after its new routes (hold
is the lower of the fast and typical corners).

+-------+-----------------------------+-----------------------------+
| round | P59: setup / hold / skew    | P65: setup / hold / skew    |
+=======+=============================+=============================+
| 1     | -0.317 / +0.004 / 0.459 ns  | -0.305 / -0.008 / 0.448 ns  |
+-------+-----------------------------+-----------------------------+
| 2     | -0.332 / -0.005 / 0.459 ns  | -0.244 / +0.025 / 0.430 ns  |
+-------+-----------------------------+-----------------------------+
| 3     | -0.308 / +0.020 / 0.444 ns  | -0.225 / +0.000 / 0.436 ns  |
+-------+-----------------------------+-----------------------------+

The SRAM pins now stand inside or near the aim, but the skew narrowed by
0.008 ns only, because the read registers of the pin channels took over
as the earliest sinks: ``data_a1``'s and ``data_a0``'s read registers at
1.864 ns after the first round, behind channel 2's read gates. In P59 the
balance's first round had stepped the channel taps ``clock_channel0``,
``2`` and ``3`` down from ``sg13g2_buf_16`` to ``sg13g2_buf_8``. In P65
they stayed at ``sg13g2_buf_16``. A probe on P65's final database shows
why. Stepping ``clock_channel2`` down alone narrows the spread from
0.436 to 0.399 ns and the window cost from 2.53 to 0.69, but it also
brings the ``data_a0`` and ``data_a1`` pins from 0.146 to 0.062 ns before
the mean. The balance refuses any step that brings an SRAM pin nearer the
mean than 0.15 ns, so the aim, taken first, now blocks the tap. The read
mids under the tap, whose step would not move the SRAM pins, rank below
the 16 candidates that each iteration tries, and none of them was tried.

Hold ended at +0.0002 ns on the data_b0 bank's ``A_DIN[14]`` and
+0.0003 ns on a scan input (fast corner, read again at four digits), so
the hold repair's margin of 0.03 ns on its estimate was spent by the new
routes.

4 Next step
===========

The aim and the tree steps must move together: a channel tap's step can
be allowed where the SRAM pins' own buffers can take back what it moves
them, by an aim that can also make a pin earlier, for example by taking
out a delay buffer. The candidate list should move on to further
candidates when every one of the first 16 is refused. Both change the
one-lane block's balance and need runs of both designs.

5 Not checked
=============

The probe measured single steps on P65's final database without routing
them. P65 ran at 3 threads and the run of record at 7, so their routes
differ.
