.. ============================================================================
.. 2026-12-26_eco_hold.rst  Hold margin in the ECO stage, run P69
.. ============================================================================

===========================================
Hold margin in the ECO stage, run P69
===========================================

1 Starting point
================

Trial P65 ran the derivative's hold stage with the SRAM aim's lower hold
floor on a copy of P59's antenna database (run record "SRAM clock aim
below zero hold, run P65"). Its third round ended with hold at
+0.0002 ns on the ``data_b0`` bank's ``A_DIN[14]`` and +0.0003 ns on the
scan input of ``u_engine.bank_write[1]``, at the fast corner on the
stage's extraction. The hold repair aims at 0.03 ns on its estimate, and
the new routes of the round took that margin. Sign-off read P59's hold
within 0.0002 ns of its hold stage, so such a block can fail sign-off's
hold check by a fraction of a picosecond.

The setup and electrical ECO stage on that database (``make eco-setup``
at commit ``988fac0``) repaired setup from -0.225 to +0.077 ns with six
buffers and the seven pins over a sign-off limit with four buffers
(``A_DIN[2]`` of ``data_a1``, the ``read_data[17]`` register's output,
``A_DIN[52]`` of ``data_b0`` and one repeater input), but it does not
repair hold, and hold stayed at +0.000 ns.

2 Change
========

Where hold at the fast or typical corner stands below 0.01 ns after the
setup and electrical moves, the stage runs the hold repair once more, to
0.04 ns on the hold stage's short-net wire models, and the new buffers are
legalized and routed with the other changed cells. A block passes through
unchanged only when it also holds the 0.01 ns. The one-lane block's hold
stage ends at +0.031 ns (P58, P67), so it still passes through.

3 Result
========

P69 ran the changed stage on P65's hold database on 3 threads. The
following table compares it with the stage at ``988fac0`` on the same
database, on the stage's extraction after its route.

+--------------------------------------+-----------------+-----------------+
| figure                               | ``988fac0``     | P69             |
+======================================+=================+=================+
| setup WNS, slow                      | +0.077 ns       | +0.073 ns       |
+--------------------------------------+-----------------+-----------------+
| hold WNS, fast                       | +0.000 ns       | +0.038 ns       |
+--------------------------------------+-----------------+-----------------+
| hold WNS, slow                       | +0.058 ns       | +0.060 ns       |
+--------------------------------------+-----------------+-----------------+
| pins over a sign-off limit           | 0               | 0               |
+--------------------------------------+-----------------+-----------------+
| moves (setup, limits, hold buffers)  | 6, 4, 0         | 6, 4, 29        |
+--------------------------------------+-----------------+-----------------+
| cells changed, nets routed again     | 16, 36          | 81, 182         |
+--------------------------------------+-----------------+-----------------+
| antenna nets found, left             | 1, 0            | 2, 0            |
+--------------------------------------+-----------------+-----------------+
| router markers                       | 0               | 0               |
+--------------------------------------+-----------------+-----------------+

The 29 hold buffers read +0.040 ns on the estimate and +0.038 ns after
their route.

4 Not checked
=============

P69 was not taken through the finish stage or sign-off. The change came
after commit ``988fac0``, whose clean runs P67 and P68 therefore do not
hold it.
