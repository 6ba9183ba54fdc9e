.. ============================================================================
.. 2026-12-26_derivative_eco.rst  Setup ECO stage of the derivative, run P63
.. ============================================================================

=================================================
Setup ECO stage of the derivative, run P63
=================================================

1 Starting point
================

P59 is the run of record of the two-lane derivative ``rishi_acq_l2``, in a
clean clone on 7 threads. After its second ECO round it read -0.492 ns of
setup at the slow corner on its extraction, on three kinds of path:

- ``u_engine.operand_index[0]`` to lane 1's ``a_imag_0[9]``, through a
  ``sg13g2_nand3_1`` that took 1.90 ns on a long net (-0.492 ns).
- The squarer of the magnitude unit, ``u_mag_accum.input_imag[11]`` to
  ``imag_high[22]``, whose last ``sg13g2_a22oi_1`` took 0.77 ns (-0.449 ns).
- The ``bist_en`` input to the clock gate enables of the four BIST pairs
  and the port gate, through one ``sg13g2_nand2_2`` that took 1.27 ns
  (-0.367 to -0.384 ns).

The hold stage repairs setup by sizing alone, without pin swaps. The
``sg13g2_nand3_1`` and ``sg13g2_a22oi_1`` have no larger size in the kit,
so sizing cannot reach the stage that sets these paths. The ECO rounds
do not buffer for setup either, and they route the whole block again.

P59's hold stage ran all three of its rounds, because setup stayed below
zero and the skew above 0.34 ns. The following table gives each round's
figures on the stage's own extraction after its new routes (hold is the
lower of the fast and typical corners).

+-------+-------------------+---------+----------+
| round | setup, slow       | hold    | clk skew |
+=======+===================+=========+==========+
| 1     | -0.317 ns         | +0.004  | 0.459 ns |
+-------+-------------------+---------+----------+
| 2     | -0.332 ns         | -0.005  | 0.459 ns |
+-------+-------------------+---------+----------+
| 3     | -0.308 ns         | +0.020  | 0.444 ns |
+-------+-------------------+---------+----------+

P59's finish stage read the same -0.308 ns (TNS -1.138 ns) on the final
database, and so did sign-off, where 8 of 12,627 endpoints missed setup
in ``func`` at the slow corner. P59's sign-off ended in SIGNOFF FAIL on
its slack, electrical and faults checks, and its own checks found the
``clk`` skew at 0.444 ns against the 0.35 ns target. Hold was met at
+0.020 ns. The hold stage had repaired the ``bist_en`` paths and the lane 1
``a_imag_0[9]`` path by sizing. The following table gives the five
endpoints that still missed after its third round. The two worst end
behind a gate that has no larger size in the kit and drives a long net
(``sg13g2_a22oi_1`` at 0.74 ns and ``sg13g2_nand3_1`` at 0.56 ns).

+-----------------------------------------------+-------------+
| endpoint                                      | slack, slow |
+===============================================+=============+
| ``u_mag_accum.imag_high[22]``                 | -0.31 ns    |
+-----------------------------------------------+-------------+
| lane 0 ``product_rr_high_3[21]``              | -0.25 ns    |
+-----------------------------------------------+-------------+
| lane 1 ``product_ir_low_3[20]``               | -0.14 ns    |
+-----------------------------------------------+-------------+
| ``u_mag_accum.imag_high[18]``                 | -0.12 ns    |
+-----------------------------------------------+-------------+
| lane 0 ``product_rr_high_3[20]``              | -0.11 ns    |
+-----------------------------------------------+-------------+

2 Setup ECO stage
=================

The stage (``make eco-setup``) runs between ``hold`` and ``finish`` for
either design. It reads the hold stage's database and the parasitics that
the hold stage extracted from it, and ends in ``5_6_setup.odb``, which the
finish stage reads. A block whose setup is met on that extraction passes
through unchanged. On P58's one-lane hold database (setup +0.067 ns) the
output was identical to the input, byte for byte.

Where setup misses, each endpoint below +0.05 ns is taken in order of
slack, and the four slowest output transitions above 0.25 ns on its worst
path are tried. The following moves are tried on each of them, one at a
time, on the extraction with placement estimates for the changed nets:

- every larger size of the driver in its family,
- an ``sg13g2_buf_4`` or ``sg13g2_buf_8`` beside the driver that takes every
  load of the net,
- an ``sg13g2_buf_4`` or ``sg13g2_buf_8`` halfway to the load on the path
  that takes that load alone.

A move is allowed where it gains at least 5 ps on its endpoint, costs
neither WNS nor TNS at the slow corner, and leaves hold at the fast and
typical corners no lower than +0.02 ns or where it stood. The best allowed
move is then made and kept only if the counts of slew and capacitance
misses do not rise, else the next best is tried. Up to four passes are made
over the endpoints. Nets that carry a port are sized only, and clock tree
cells, clock gates and macros are left alone.

Buffers go in and out through the resizer (``insert_buffer`` and
``remove_buffers``), which gives the nets that they split or join
placement estimates with the flow's long-net wire model. The first form of
the stage made them with database calls alone. The driver's net then kept
its extracted wire behind the new buffer and the buffer's net had none, so
a buffer after the squarer's last ``sg13g2_a22oi_1`` read 0.08 ns worse,
where the resizer's estimate gives 0.44 ns better. A trial buffer that
comes out again leaves its driver's net on the estimate, which is 1.3 to
1.5 times the extraction on long nets, until the next extraction.

The changed cells are then legalized with every other cell locked, except
those that a grown cell overlaps, and only the nets of changed cells, and
of the trial buffers that were taken out again, are routed. The route
reuses the hold stage's incremental global route, detailed route, marker
clearing and two antenna rounds. The stage saves its database, extracts
it in a session of its own and repeats once from that extraction if setup
or hold still misses. It stops with an error if setup ends more than 0.01 ns
below where it started, or if hold ends below zero where it was met at the
start.

The stage was first tried on copies of P59's second ECO database while
P59's antenna and hold stages ran, with that database and its extraction
in place of the hold stage's. In its first form, which made buffers by
database calls, one round took setup from -0.492 to -0.290 ns after its
route. Through the resizer, its first pass reached +0.069 ns on the
estimate with 20 moves. That trial was stopped in its antenna rounds,
which had 340 nets to repair on a database that had not been through the
antenna stage. On P58's one-lane hold database the stage passed the
database on unchanged, as above.

3 Run P63
=========

P63 ran on 7 threads on a copy of P59's build folder, taken once P59's
hold stage had ended. Every stage up to the hold stage was kept as P59 had
built it:

::

   make DESIGN=rishi_acq_l2 NUM_CORES=7 -o <P59's stage databases> finish views
   signoff run signoff/rishi_acq_l2.toml --only timing,electrical,clocks --out build/so_eco
   make DESIGN=rishi_acq_l2 NUM_CORES=7 insertion-delay-final loop-paths

The stage made seven moves in its first pass, every one a buffer after the
driver, and none was refused for hold, slew or capacitance. The following
table gives them with the endpoint's slack before and after each move on
the estimate.

+-----------------------------------------------+-------------------------+--------------------+-------------------+
| endpoint                                      | driver                  | buffer             | slack, ns         |
+===============================================+=========================+====================+===================+
| ``u_mag_accum.imag_high[22]``                 | ``sg13g2_a22oi_1``      | ``sg13g2_buf_8``   | -0.308 to +0.118  |
+-----------------------------------------------+-------------------------+--------------------+-------------------+
| lane 0 ``product_rr_high_3[21]``              | ``sg13g2_nand3_1``      | ``sg13g2_buf_4``   | -0.255 to +0.104  |
+-----------------------------------------------+-------------------------+--------------------+-------------------+
| lane 1 ``product_ir_low_3[20]``               | ``sg13g2_sdfrbpq_2``    | ``sg13g2_buf_4``   | -0.135 to +0.096  |
+-----------------------------------------------+-------------------------+--------------------+-------------------+
| ``u_mag_accum.imag_high[18]``                 | ``sg13g2_xor2_1``       | ``sg13g2_buf_8``   | -0.120 to +0.312  |
+-----------------------------------------------+-------------------------+--------------------+-------------------+
| lane 0 ``product_rr_high_3[20]``              | ``sg13g2_o21ai_1``      | ``sg13g2_buf_8``   | -0.115 to +0.283  |
+-----------------------------------------------+-------------------------+--------------------+-------------------+
| ``u_mag_accum.imag_high[20]``                 | ``sg13g2_xnor2_1``      | ``sg13g2_buf_8``   | -0.029 to +0.259  |
+-----------------------------------------------+-------------------------+--------------------+-------------------+
| ``u_front_end.i_cos_low[16]``                 | ``sg13g2_xnor2_1``      | ``sg13g2_buf_8``   | +0.004 to +0.431  |
+-----------------------------------------------+-------------------------+--------------------+-------------------+

The first route of P63 changed 15 cells and routed 35 nets again, with no
router marker and no antenna net, and its extraction read +0.055 ns of
setup. Sign-off's parasitics check then failed on two nets with partial
parasitics, the output nets of the buffers in front of ``imag_high[22]``
and ``i_cos_low[16]``. Both had been made by a trial buffer and joined by
``remove_buffers`` before the kept buffer took them over. The likely cause
is that the incremental global route did not see that join and kept the
trial's two co-located pins, so the nets got no guide to their load, but
this was not confirmed. Sign-off's timing on that database is not valid
for those two paths.

Two fixes did not help. With every pin of a changed net connected again
before the incremental global route, the stage stopped on its new check
for changed nets without a route, on the same two nets. Routed again in
an incremental route of their own, they stayed without a wire. The pins
of such a net are now moved to a new net of the same kind in that second
incremental route, and the stage stops if any changed net is still left
without a route. In the fourth run of the stage from the same hold
database, the seven moves were the same, the same two nets came out of the
first route without a wire, and their new nets were routed with no
marker. The stage ran in 10.5 minutes, finish and views in 6.5 minutes
more. The following table gives
P59 and P63 side by side. Slack, parasitics, electrical and clock figures
are sign-off's on each final database, and the skew, insertion delay and
loop figures those of ``make insertion-delay-final`` and ``make
loop-paths``.

+-------------------------------------+-------------------------+-------------------------+
| item                                | P59                     | P63                     |
+=====================================+=========================+=========================+
| setup, ``func``, slow               | -0.308 ns, 8 endpoints, | +0.055 ns               |
|                                     | TNS -1.138 ns           |                         |
+-------------------------------------+-------------------------+-------------------------+
| setup, ``shift``, slow              | +1.105 ns               | +1.105 ns               |
+-------------------------------------+-------------------------+-------------------------+
| hold, ``func``, fast                | +0.020 ns               | +0.020 ns               |
+-------------------------------------+-------------------------+-------------------------+
| hold, ``shift``, fast               | +0.026 ns               | +0.026 ns               |
+-------------------------------------+-------------------------+-------------------------+
| nets without full parasitics        | 0                       | 0                       |
+-------------------------------------+-------------------------+-------------------------+
| electrical misses (pins)            | 3                       | 3, the same pins        |
+-------------------------------------+-------------------------+-------------------------+
| sign-off clock slew, typical        | 134.97 ps               | 134.97 ps               |
+-------------------------------------+-------------------------+-------------------------+
| sign-off clock skew figure          | 0.283 ns                | 0.283 ns                |
+-------------------------------------+-------------------------+-------------------------+
| ``clk`` skew (target 0.35 ns)       | 0.444 ns, missed        | 0.444 ns, missed        |
+-------------------------------------+-------------------------+-------------------------+
| ``clk`` insertion delay             | 1.841 to 2.285 ns       | 1.841 to 2.285 ns       |
+-------------------------------------+-------------------------+-------------------------+
| accumulate loop, slow               | +0.101 ns               | +0.097 ns               |
+-------------------------------------+-------------------------+-------------------------+
| instances with fill                 | 148,620                 | 148,619                 |
+-------------------------------------+-------------------------+-------------------------+
| sign-off verdict                    | FAIL (slack, electrical | FAIL (electrical; only  |
|                                     | and faults, whole       | the timing, electrical  |
|                                     | sign-off)               | and clocks groups run)  |
+-------------------------------------+-------------------------+-------------------------+

The worst setup path of P63 is ``u_mag_accum.input_imag[11]`` to
``imag_high[16]`` at +0.055 ns, an endpoint that the stage left alone
because it stood above its margin. Each of the seven buffered endpoints
read +0.10 ns or more on the stage's extraction. Hold, the clock tree and the
electrical misses are as P59 left them. P63's sign-off ended in SIGNOFF
FAIL on the electrical group alone.

4 What was not checked
======================

The one-lane block was not run through the stage in its own flow. The
stage's pass-through was seen only on P58's hold database, so the
one-lane finish, views and sign-off with the stage in place are not run.

P63's sign-off ran the timing, electrical and clocks groups only. Lock,
design, bench, coverage, mutants, gate-level simulation, equivalence,
routing, antenna, DRC, LVS, power, IR drop and the record were not run on
its final database, so neither the new buffers nor their routes are
checked beyond the stage's own route checks and extraction.

The stage does not repair slew or capacitance. The three electrical
misses that sign-off finds are P59's own, as its hold stage left them, and
stay open: ``wire9889/A`` at 2.771 ns against 2.507 ns, the ``A_DIN[2]``
input of ``u_bank_data_a1`` at 0.805 ns against the macro's 0.5952 ns, and
``u_bank_data_b0.read_data[17]`` driving 744.9 fF against 600 fF, all at
the slow corner. The stage leaves the clock tree alone, so the skew is the
hold stage's.

A trial buffer that is taken out again leaves its driver's net on a
placement estimate until the next extraction. The estimate reads 1.3 to
1.5 times the extraction on long nets, so the stage then sees such a net
slower than it is. The endpoints are repaired to +0.05 ns on the
estimate, and the worst endpoint after the route (+0.055 ns) is one that
the stage did not touch.

Why the incremental global route leaves a net that ``remove_buffers`` has
joined without a guide was not found. The new net is a workaround that
the stage's own check guards. The stage made no repeater or sizing move on
P59's hold database, so those two moves have run only in the trials on
the second ECO database.
