.. ============================================================================
.. 2026-12-26_clock_skew.rst  Clock skew trials on run P53's antenna database
.. ============================================================================

==================================================
Clock skew in the hold stage, trials after run P53
==================================================

1 Starting point
================

Release 1.3 (run P53) missed the block's own skew target, 0.379 ns against
0.35 ns (``make insertion-delay-final``). Its final database was read by
group at the slow corner on its own extraction, and the following table
gives the groups that set the spread.

+------------------------------------------+-------+-----------------+
| sinks                                    | count | arrival, ns     |
+==========================================+=======+=================+
| spectrum and reference SRAM clock pins   | 2     | 1.754           |
+------------------------------------------+-------+-----------------+
| other SRAM clock pins                    | 6     | 1.815 to 1.845  |
+------------------------------------------+-------+-----------------+
| earliest register clock pin              | 1     | 1.834           |
+------------------------------------------+-------+-----------------+
| read registers, channels 0 and 1         | 256   | 2.062 to 2.133  |
+------------------------------------------+-------+-----------------+
| all register clock pins                  | 4,656 | mean 1.989      |
+------------------------------------------+-------+-----------------+

The read registers sit behind the read gates, below mid buffers that are
already ``sg13g2_buf_16``, and within each pin channel they arrive 0.28 to
0.32 ns after the channel's SRAM clock pins. The hold stage's balance had
no step that brought the spectrum and reference pins later, for two
reasons. It tried one size down at a time, and the buffer size of an SRAM
clock pin does not order its delay: on P53's final database the spectrum
bank's pin read 1.754 ns behind ``sg13g2_buf_16``, 1.748 behind
``sg13g2_buf_8``, 1.783 behind ``sg13g2_buf_4`` and 1.750 behind
``sg13g2_buf_2``, because a larger buffer also loads the channel tap.
Its cost was also the squared distance outside a window placed where that
distance was least, which does not follow the spread.

2 Changes
=========

The hold stage's balance (``flow/clock_balance.tcl``) was changed in two
steps, each tried from P53's antenna database with the rest of the flow
as released:

- Trial 1: steps are compared by the spread first and the window cost
  second, so that no step widens the spread, and the buffers over the
  earliest and latest sinks are always tried. The SRAM clock pins are aimed
  at 0.15 to 0.19 ns before the register mean. Their own buffers take any
  size, and an ``sg13g2_buf_1`` is placed in series where no size reaches
  the aim. A change is refused where the macro's hold at the fast corner
  would fall below zero.
- Trial 2: the window of the second cost ends at the latest sink and
  counts register clock pins only, and the aim is taken again after the
  steps, with a second pass of steps.
- Trial 3: SRAM clock pins count in the window cost where they stand more
  than 0.33 ns before the latest sink. In trial 2 four SRAM clock pins
  within 0.015 ns of each other set the earliest arrival, so no single
  step narrowed the spread.

Each trial ran ``make hold``, ``finish``, ``views`` and
``insertion-delay-final`` on four threads in its own build folder, and
``signoff run signoff/rishi_acq.toml --only timing`` on the final
database. Trials 1 to 3 are runs P60 to P62 of the run table.

3 Results
=========

The hold stage's rounds gave the following skews, as the balance measures
them at the end of each round on its own extraction, with the balance's
estimate in parentheses.

+-------+------------------+------------------+------------------+------------------+
| round | P53              | trial 1          | trial 2          | trial 3          |
+=======+==================+==================+==================+==================+
| 1     | 0.502 (0.451) ns | 0.467 (0.423) ns | 0.348 (0.323) ns | 0.348 (0.323) ns |
+-------+------------------+------------------+------------------+------------------+
| 2     | 0.379 (0.375) ns | 0.433 (0.433) ns | 0.350 (0.348) ns | 0.336 (0.330) ns |
+-------+------------------+------------------+------------------+------------------+
| 3     | 0.379 (0.379) ns | 0.386 (0.386) ns | 0.349 (0.350) ns | not run          |
+-------+------------------+------------------+------------------+------------------+

Trial 3 stopped after its second round, with setup and hold met and the
skew within 0.34 ns.

The final databases gave the following figures. Skew and insertion delay
are those of ``make insertion-delay-final``, slack and clock slew those of
sign-off's timing group.

+-----------------------------------+-----------------+-----------------+-----------------+-----------------+
| item                              | P53             | trial 1         | trial 2         | trial 3         |
+===================================+=================+=================+=================+=================+
| ``clk`` skew (target 0.35 ns)     | 0.379 ns        | 0.386 ns        | 0.348 ns        | 0.336 ns        |
+-----------------------------------+-----------------+-----------------+-----------------+-----------------+
| ``clk`` insertion delay           | 1.754 to        | 1.753 to        | 1.788 to        | 1.804 to        |
|                                   | 2.133 ns        | 2.138 ns        | 2.136 ns        | 2.140 ns        |
+-----------------------------------+-----------------+-----------------+-----------------+-----------------+
| setup, ``func``, slow             | +0.065 ns       | +0.082 ns       | +0.071 ns       | +0.067 ns       |
+-----------------------------------+-----------------+-----------------+-----------------+-----------------+
| setup, ``shift``, slow            | +0.824 ns       | +0.844 ns       | +0.822 ns       | +0.822 ns       |
+-----------------------------------+-----------------+-----------------+-----------------+-----------------+
| hold, ``func``, fast              | +0.042 ns       | +0.022 ns       | +0.042 ns       | +0.031 ns       |
+-----------------------------------+-----------------+-----------------+-----------------+-----------------+
| hold, ``shift``, fast             | +0.050 ns       | +0.022 ns       | +0.048 ns       | +0.031 ns       |
+-----------------------------------+-----------------+-----------------+-----------------+-----------------+
| sign-off timing groups            | pass            | 8 of 8 pass     | 8 of 8 pass     | 8 of 8 pass     |
+-----------------------------------+-----------------+-----------------+-----------------+-----------------+
| sign-off's clock slew figure      | not read        | 127.1 ps        | 127.3 ps        | 127.3 ps        |
+-----------------------------------+-----------------+-----------------+-----------------+-----------------+
| sign-off's skew figure            | not read        | 0.328 ns        | 0.301 ns        | 0.320 ns        |
+-----------------------------------+-----------------+-----------------+-----------------+-----------------+

Trial 1 ended its first round with the tree 0.24 ns below the channel 0
read registers (2.146 ns against a sink mean of 1.910 ns). With the
window placed where it left the least outside, those registers counted as
outliers and nothing brought the rest of the tree up to them. The aim had
been taken only at the start of the round, and the steps after it moved
the register mean, so the spectrum and reference pins ended 0.231 ns early
at 1.679 ns. In trial 2 the first pass took the early tree roots and hub
drivers one size down, and the second aim then placed the six early SRAM
clock pins between 0.165 and 0.179 ns before the mean on the estimate. Trial 2's final database reads as follows.

::

   PASS  clk insertion delay                4664 sinks, 1.788 to 2.136 ns, 0 over 2.55 ns
   PASS  clk skew                           0.348 ns, latest less earliest, against 0.35 ns
   INFO  u_bank_data_a0.u_sram/A_CLK        1.788 ns, -0.187 ns from the clk mean
   INFO  u_bank_spectrum.u_sram/A_CLK       1.803 ns, -0.172 ns from the clk mean
   INFO  u_bank_hypothesis.u_sram/A_CLK     1.842 ns, -0.133 ns from the clk mean

Trial 3 read 0.336 ns (1.804 to 2.140 ns), with the SRAM clock pins 0.125
to 0.163 ns before the mean. Eight series buffers stand in the SRAM clock
branches of trials 2 and 3: one for
each of the spectrum, reference, ``data_b0`` and ``data_b1`` banks, and
two in series for ``data_a0`` and ``data_a1``, where the second round took
the aim again on a buffer that the first had placed.

4 Open points
=============

- Trial 3, the hold stage as committed, meets the target by 14 ps, trial 2
  by 2 ps. In both the latest sinks are the hypothesis bank's read
  registers, whose buffers are all at the largest size. The hold stage cannot bring those registers earlier.
  A wider margin needs the tree stage's read branch changed (more read
  mids, or read gates beside their registers), which was not tried.
- The capture, hypothesis, ``data_b0`` and ``data_b1`` SRAM clock pins end
  0.125 to 0.135 ns before the mean in trials 2 and 3, below the aim. They started within
  0.015 ns of the mean on the antenna stage's extraction, and the aim only
  brings early pins later. Hold at those macros is met at sign-off.
- Only the timing, electrical and clocks groups of sign-off were run on
  the trials. Power, DRC, LVS, the gate-level runs and the hand-off view
  check were not, and the committed views are still those of P53.
- The balance was not run on the two-lane derivative. Its objects are
  found by query (register and macro clock pins, the macro pin's own
  buffer, free row sites for the series buffer), with no name of this
  block's trees.
