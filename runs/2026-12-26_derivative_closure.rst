.. ============================================================================
.. 2026-12-26_derivative_closure.rst  Clean runs P67 and P68, and run P70
.. ============================================================================

=====================================================
Clean runs of both designs, runs P67, P68 and P70
=====================================================

1 Runs
======

Release 1.4's derivative (run P59) missed setup, three electrical limits
and the clock skew target. Two flow changes were made for it at commit
``988fac0``, and neither changes the one-lane block:

- The setup ECO stage (``make eco-setup``) also repairs every pin over a
  sign-off slew or capacitance limit to 90% of that limit (run P64).
- The hold stage's SRAM clock aim tries again with a hold floor of
  -0.12 ns where the floor of zero leaves an SRAM clock pin more than
  0.19 ns before the register mean (run P65).

Both designs were then built with ``make signoff`` from empty build
folders in clean clones of ``988fac0``, side by side, each from start to
end with no file changed: P67 for the one-lane block on 8 threads and P68
for the derivative on 7 threads. The verdicts are given in the following
table.

+-----------------------------------+----------------------------------------------+
| run                               | verdict                                      |
+===================================+==============================================+
| P67, ``signoff run --record``     | SIGNOFF PASS, 31 passed; not applicable:     |
| (in ``make signoff``)             | frozen, levels, record                       |
+-----------------------------------+----------------------------------------------+
| P67, ``signoff run --release`` on | SIGNOFF PASS, 32 passed; not applicable:     |
| its build at ``988fac0``          | frozen, levels; rebuilt 5 of 5               |
+-----------------------------------+----------------------------------------------+
| P67, own checks (in ``make        | every check passes                           |
| signoff``)                        |                                              |
+-----------------------------------+----------------------------------------------+
| P68, ``make signoff``             | stopped in the setup ECO stage, no final     |
|                                   | database, sign-off not run                   |
+-----------------------------------+----------------------------------------------+
| P70, ``signoff run --record``     | SIGNOFF PASS, 31 passed; not applicable:     |
|                                   | frozen, levels, record                       |
+-----------------------------------+----------------------------------------------+
| P70, ``signoff run --release`` at | SIGNOFF PASS, 32 passed; not applicable:     |
| ``094d59d`` (its views committed) | frozen, levels; rebuilt 5 of 5               |
+-----------------------------------+----------------------------------------------+
| P70, own checks                   | floorplan and scan, scan flush, loop paths,  |
|                                   | view check, four-state check and two-lane    |
|                                   | run pass; insertion delay passes and the     |
|                                   | ``clk`` skew fails (0.438 ns)                |
+-----------------------------------+----------------------------------------------+

2 One-lane block, P67
=====================

P67 reproduces release 1.4's P58 bit for bit. Every stage database up to
the hold stage, the final database, the netlist and both parasitics files
have P58's checksums, and the hand-off views equal the committed ones. The
setup ECO stage passed the hold stage's database through unchanged
(setup +0.067 ns, hold +0.031 ns, no pin over a sign-off limit). Sign-off
read P58's figures: setup +0.067 ns and hold +0.031 ns, ``clk`` skew
0.336 ns, power 28.99 mW, static drop 0.087%. The run took 121 minutes.

3 Derivative, P68
=================

P68's stages up to the antenna stage reproduce P59 bit for bit. Its hold
stage ran the new SRAM aim and ended its rounds as given in the following
table, against P59's (hold is the lower of the fast and typical corners,
on each round's extraction after its new routes).

+-------+-----------------------------+-----------------------------+
| round | P59: setup / hold / skew    | P68: setup / hold / skew    |
+=======+=============================+=============================+
| 1     | -0.317 / +0.004 / 0.459 ns  | -0.305 / -0.008 / 0.448 ns  |
+-------+-----------------------------+-----------------------------+
| 2     | -0.332 / -0.005 / 0.459 ns  | -0.244 / +0.025 / 0.430 ns  |
+-------+-----------------------------+-----------------------------+
| 3     | -0.308 / +0.020 / 0.444 ns  | -0.223 / -0.001 / 0.439 ns  |
+-------+-----------------------------+-----------------------------+

The first two rounds equal trial P65's, which ran the same stage on 3
threads; the third differs by a few picoseconds (P65: -0.225 ns,
+0.0002 ns, 0.436 ns). The setup ECO stage then repaired setup from
-0.223 to +0.078 ns with six buffers, on the magnitude unit's squarer, two
lane 0 and one lane 1 product registers and a front end register, and the
seven pins over a sign-off limit with four buffers: repeaters at
``data_a1``'s ``A_DIN[2]`` (1.57 times its slew limit), ``data_b0``'s
``A_DIN[52]`` and one repeater input, and a buffer beside the
``read_data[17]`` register of ``data_b0`` (1.24 times its capacitance
limit). After its route no pin stood over 90% of a sign-off limit, with no
router marker and no antenna net. But hold stayed at -0.001 ns at the fast
corner, which that stage does not repair. A second round found no move,
and the stage's guard stopped the flow, because hold read a fraction of a
picosecond below the hold stage's -0.001 ns ("hold went from -0.001 to
-0.001 ns"). P68 therefore has no final database and no sign-off.

4 Derivative, P70
=================

The hold margin of run P69 (commit ``da8a191``) repairs hold below
0.01 ns in the same ECO stage. Between ``988fac0`` and ``da8a191`` only
the ECO stage changes among the derivative's flow inputs (and the
insertion delay check, which no stage reads), so a clean run of
``da8a191`` on 7 threads builds P68's databases up to the hold stage. P70
ran the ECO stage of ``da8a191``, finish and views on 7 threads on a copy
of P68's build folder up to its hold stage. The stage's moves were P68's
ten, then 30 hold buffers (hold +0.040 ns on the estimate), and after the
route setup read +0.076 ns and hold +0.040 ns. The views of P70 were
committed, and sign-off and the own checks ran on its build at that
commit.

Sign-off passed every check of the derivative's configuration on P70's
final database. The following table compares its figures with P59's, at
the slow corner with extracted parasitics and 5% OCV unless noted.

+------------------------------------+----------------------------------+----------------------------------+
| figure                             | P59 (release 1.4)                | P70                              |
+====================================+==================================+==================================+
| setup WNS ``func``                 | -0.308 / +1.394 / +2.040 ns      | +0.076 / +1.372 / +2.011 ns      |
|                                    | (slow/typ/fast), 8 endpoints     | (slow/typ/fast), TNS 0           |
|                                    | over                             |                                  |
+------------------------------------+----------------------------------+----------------------------------+
| setup WNS ``shift``, slow          | +1.105 ns                        | +1.127 ns                        |
+------------------------------------+----------------------------------+----------------------------------+
| hold WNS ``func``                  | +0.020 / +0.050 / +0.099 ns      | +0.040 / +0.066 / +0.058 ns      |
|                                    | (fast/typ/slow)                  | (fast/typ/slow)                  |
+------------------------------------+----------------------------------+----------------------------------+
| pins over a slew or capacitance    | 3                                | 0 (worst: ``data_b0``            |
| limit                              |                                  | ``A_DIN[35]`` 0.526 ns of        |
|                                    |                                  | 0.5952 ns)                       |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` insertion delay            | 1.841 to 2.285 ns                | 1.867 to 2.305 ns, mean 2.130 ns |
+------------------------------------+----------------------------------+----------------------------------+
| SRAM clock pins                    | 1.841 to 2.040 ns                | 1.952 to 2.025 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` skew (target 0.35 ns)      | 0.444 ns                         | 0.438 ns                         |
+------------------------------------+----------------------------------+----------------------------------+
| accumulate loop, worst path        | +0.101 ns                        | +0.135 ns                        |
+------------------------------------+----------------------------------+----------------------------------+
| power, workload, typical corner    | 43.51 mW (clock network 8.28,    | 43.54 mW (clock network 8.32,    |
|                                    | sequential 16.16, combinational  | sequential 16.14, combinational  |
|                                    | 9.78, SRAM macros 9.29)          | 9.79, SRAM macros 9.29)          |
+------------------------------------+----------------------------------+----------------------------------+
| static IR drop                     | 0.080% (0.97 mV)                 | 0.080% (0.96 mV)                 |
+------------------------------------+----------------------------------+----------------------------------+
| cell area, placed cells            | 857,665 um2, 54,865              | 859,750 um2, 54,993              |
+------------------------------------+----------------------------------+----------------------------------+
| DRC, LVS, router markers           | 0, clean, 0                      | 0, clean, 0                      |
+------------------------------------+----------------------------------+----------------------------------+

The skew still misses. The SRAM clock pins now stand 0.11 to 0.18 ns
before the mean, but the read registers of the pin channels became the
earliest sinks, since the aim, taken before the tree's steps, keeps the
channel taps at ``sg13g2_buf_16`` (run record "SRAM clock aim below zero
hold, run P65"). Power stays 3.4 mW over the budget of specification 11.6
(40.1 +/- 1.5 mW), for the reasons given in release 1.4's notes, section 3.

5 Standing of the derivative
============================

P70 is the first build of the derivative that passes sign-off, and its
views are the committed ones. It is not a clean run of one commit: its
stages up to the hold stage are P68's, at ``988fac0``, and its ECO stage
is ``da8a191``'s. A clean run of the derivative at ``da8a191`` or later is
still needed before it can be released, and the clock skew and the
power budget remain open. That run is P72, at ``45521b2``. Its hold stage
did not repeat P68's exactly, as the statement above expected, because
the stage sizes its electrical repairs in the order of their database
handles (run record "Release runs of both designs, runs P71 and P72"). The pin order on the north and east edges also
still differs from the one-lane block's (run record "Derivative pins in
the one-lane order, run P66").

6 Not checked
=============

P68's stages up to the hold stage were not run again at ``da8a191``, so
the claim that such a run would rebuild them rests on the flow inputs
being equal and on the stages repeating at a fixed thread count, as P67
and P68 did against P58 and P59. P67's netlist and parasitics have P58's
checksums (release notes of release 1.4, section 4), and its GDS reads
``210f4708...``, since the GDS checksum differs between builds of the
same layout. P70's are given in the following table, from its manifest.

+------------------------+------------+------------------------------------------------------------------+
| file                   | bytes      | SHA-256                                                          |
+========================+============+==================================================================+
| ``6_final.gds``        | 63,749,840 | fb068be3eae4178c498dc9a7c507a17c705f8aaae0d2ea878e2131a06e21d7b4 |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final.v``          | 6,767,138  | d5ce94823041e23113b4529ad443a933a07ec6ff31cc3665f66dca633adeebcb |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final_slow.spef``  | 58,028,575 | 47fc96bbe04d73762556a21717fd1278c07819b162c72aef452909f7415ae71f |
+------------------------+------------+------------------------------------------------------------------+
| ``6_final_fast.spef``  | 58,028,575 | 5173b1eb57c19d727bb24fca7fd8f9058f974319f30395220dc4e83eb00b4698 |
+------------------------+------------+------------------------------------------------------------------+
