.. ============================================================================
.. 2026-12-26_group_balance.rst  Clock balance by sibling groups, run P73
.. ============================================================================

==============================================
Clock balance by sibling groups, run P73
==============================================

1 Starting point
================

The derivative's ``clk`` skew stood at 0.438 ns against the target of
0.35 ns in P70, after two attempts at the hold stage's balance: the SRAM
clock aim of release 1.4 (P59, 0.444 ns) and the aim's lower hold floor
(P65, 0.436 ns on its third round). On P70's hold database
(``make insertion-delay-final`` order, extracted parasitics), 140 sinks
arrive before 1.92 ns. All of them are channel read registers behind the
read gates of ``clock_channel2_read_mid0`` to ``_mid3``, which are
``sg13g2_buf_16``, and they arrive from 1.866 ns. The next sinks are the
SRAM clock pins at 1.94 to 1.96 ns, and the bulk of the tree lies from
1.98 to 2.30 ns. The latest sinks are the ``data_a1`` write data
registers under ``clock_tree13_t02_mid0_leaf2`` and the BIST read
registers, at 2.296 to 2.305 ns.

A probe on that database stepped each read mid buffer alone. One mid to
``sg13g2_buf_4`` moved its own 32 registers about 0.15 ns later. It also
unloaded the channel tap, and the tap then brought the other three mids'
registers earlier, so the earliest sink moved from 1.866 to 1.859 ns and
the spread grew. The balance takes a step only where the spread narrows,
or stays and the window cost falls, so it never took these steps. With
all four mids of ``clock_channel2`` at ``sg13g2_buf_4`` together, the
spread went from 0.439 to 0.401 ns and the window cost from 2.68 to 0.44.

2 Change
========

Buffers driven by one net, other than SRAM clock buffers, form a group.
A group is a move of its own: every buffer in it steps one size in the
same direction. Groups are ranked by the same squared distance outside
the window as single buffers, and the eight best are tried beside the
16 best single buffers in each step. A step is still judged on the spread
first and the window cost second, with the same slew, room, SRAM aim and
setup floor rules. The change is commit ``23a17be`` on the branch
``skew-group``. It was not merged.

3 Result
========

Balance alone, first round, on the antenna stages' extractions on
2 threads (the baseline is the flow of commit ``45521b2``), is shown in
the following table.

+-----------------------------+----------------------+----------------------+
| database                    | ``45521b2``          | groups (``23a17be``) |
+=============================+======================+======================+
| derivative (P68's antenna)  | 0.452 ns, 29 buffers | 0.364 ns, 105        |
|                             | resized              | buffers resized      |
+-----------------------------+----------------------+----------------------+
| one-lane (P67's antenna)    | 0.323 ns, 34 buffers | 0.341 ns, 41 buffers |
|                             | resized              | resized              |
+-----------------------------+----------------------+----------------------+

On the one-lane block the group moves lower the window cost earlier, and
the balance ends at a different state. The spread is then set by the
``data_a0`` bank's SRAM clock pin, 0.204 ns before the register mean,
where no buffer size comes nearer the aim. A second form took group moves
only in a third pass after the two passes of single steps (``1cec4f5`` on
the same branch). It gave 0.323 ns on the one-lane block, equal to
``45521b2``, but with 41 buffers resized instead of 34. On the derivative
it gave 0.360 ns. Neither form leaves the one-lane block's hold stage
unchanged.

P73 ran the hold stage of ``23a17be`` on a copy of P68's antenna database
on 4 threads. It then ran that commit's ECO stage, finish stage and slow
view, all outside ``make``. The following table gives the hold stage's
rounds, with figures on each round's extraction after its route.

+-------+-----------------+-----------------+---------------+---------------+
| round | setup, slow (ns)| hold (ns)       | skew balanced | skew routed   |
|       |                 |                 | (ns)          | (ns)          |
+=======+=================+=================+===============+===============+
| 1     | -0.337          | -0.010          | 0.364         | 0.338         |
+-------+-----------------+-----------------+---------------+---------------+
| 2     | -0.258          | +0.012          | 0.335         | 0.380         |
+-------+-----------------+-----------------+---------------+---------------+
| 3     | -0.189          | +0.031          | 0.351         | 0.371         |
+-------+-----------------+-----------------+---------------+---------------+

P68's rounds ended at skews of 0.448, 0.430 and 0.439 ns. The ECO stage
repaired setup to +0.059 ns with 7 moves and 4 electrical moves. Hold
stayed at +0.031 ns after its route, so the stage's hold repair did not
run.

``make insertion-delay-final``'s script on P73's final database (its
slow extraction written by the views' slow step) reads ``clk`` from 1.945
to 2.316 ns over 5,588 sinks. The skew is **0.371 ns**, which still
misses 0.35 ns, and it is 0.067 ns below P70's 0.438 ns. The earliest sink
is now the ``data_b0`` bank's SRAM clock pin, at 1.945 ns, 0.213 ns
before the mean of all clk sinks (2.158 ns). The other seven SRAM pins
lie from 1.974 to 2.011 ns. In the third round the aim left that pin
0.197 ns before the register mean ("no size comes nearer the aim"),
because its delay buffers' sizes step past the aim's middle.
In each round the new routes of the resized buffers' nets moved the skew
by 0.020 to 0.045 ns from the balance's figure.

4 Standing
==========

This is the third attempt at the derivative's skew, after P59 (SRAM aim)
and P65 (hold floor). The target stays missed. The best figure is
0.371 ns (P73, not a run of record), and the release's figure is
0.438 ns (P72). There are two causes. The ``data_b0`` SRAM clock pin
cannot be brought into the aim with the delay buffer sizes, and the new
routes after each balance move the skew by up to 0.045 ns. A further
attempt would aim that pin with a finer delay, for example a
``sg13g2_dlygate4sd1_1`` cell or a repeater placed at a distance. It would also
balance on the new routes rather than before them. Any such change also
moves the one-lane block's balance, so it needs runs of both designs.

5 Not checked
=============

P73 was not signed off. Its setup and hold figures are the stages' own,
on their extractions. P73 ran on 4 threads, and the hold stage's result
depends on the thread count. The one-lane block was run with the group
moves only through the first round's balance, without routing, so the
effect on its final skew (0.336 ns in P58, P67 and P71) is not known.
