.. ============================================================================
.. 2026-12-27_release_1_5.rst  Release 1.5 repairs and runs P74 and P75
.. ============================================================================

=====================================================
Release 1.5 repairs and runs P74 and P75
=====================================================

1 Repairs
=========

Two defects of release 1.4's RTL showed at one lane, at two lanes and on
``rishi_acq_l2``, with every input legal.

The engine searches bin ``b`` of a window at the rotation
``DOPPLER_START + b`` in 10 bits, so a window from 126 with eight bins
was searched at +126 to +133. The peak detector formed the reported bin
and the re-centred ``DOPPLER_START`` in 8 bits, modulo 256. A peak at +133
was reported as -123, and re-centring wrote -127, so the next dwell
searched -127 to -120, 256 bins from the signal. A peak at -128 with eight
bins was re-centred to +124. The specification now requires a window to
end at or below +127 (interface section 3.2), and the peak detector holds
the re-centred ``DOPPLER_START`` to -128 .. ``128 - NBINS``, so every
rotation searched is a signed byte, the report names it exactly and the
next window holds the peak. The model does the same and refuses a window
that ends above +127. The ``wrap`` and ``wrap_lanes2`` cases are written
again from it: each starts with a window that ends at +127 and takes
re-centring to its upper limit, below it and back. The other cases
regenerate unchanged.

The sequencer counted a dwell on the peak detector's ``done`` in state
``PEAK``. A falling ``ENABLE`` or an overrun takes priority there, moves
the state to ``WAIT_BLOCK`` and aborts the peak detector through a
register, one cycle late. A report made in that cycle was therefore sent,
loaded into the report registers and ``WINDOW_SUM`` and flagged in
``IRQ_STATUS.DONE``, while ``STATUS[14:8]`` stayed 0. The count now
follows the peak detector's report event in any state, except in the
cycle of an ``ENABLE`` rise, which clears it.

The hold stage sized up the drivers of electrical misses in the order of
their database handles. These are memory addresses that differ between
runs, which is why P72 left P68's hold stage after its first route. It
now takes them in the order of their names.

The testbench gained two directed checks, at one and two lanes. The
``wrap`` run replays its case's first block with the peak moved by the
NCO to +127 in a window from ``128 - 8 * LANES`` and to -128 in a window
from -128, and checks the report, the re-centred ``WINDOW`` and the next
dwell's ``ACTIVE_WINDOW``. The ``overrun`` run times a one-bin report and
then sweeps a ``CTRL`` write that clears ``ENABLE`` cycle by cycle across
it, and checks that ``STATUS[14:8]`` and ``IRQ_STATUS.DONE`` agree with
the link after every timing. On release 1.4's RTL with the new cases both
checks fail:

::

   window from 120, peak at 127: WINDOW after re-centring reads 007b03f0, expected 007803f0
   window from -128, peak at -128: WINDOW after re-centring reads 007c03f0, expected 008003f0
   CTRL write 3 cycles ahead of the report: STATUS[14:8] reads 0, reports on the link 1

The two-lane bench fails the same way (0x77 against 0x70 and 0x78
against 0x80, and the sweep at leads of 3 to 5 cycles). Both pass on the
repaired RTL.

2 Runs
======

Commit ``33288d6`` holds the repairs. Both designs were built with ``make
signoff`` from empty build folders in clean clones of it, side by side,
each from start to end with no file changed: P74 for the one-lane block
on 7 threads and P75 for the derivative on 8 threads. The testbench
checks, the document corrections and the views came in later commits,
which change neither the RTL nor the flow. Each build's views were then
committed, and ``signoff run --record`` and ``--release`` ran on the same
build. P75 did not reach a final database (section 4). The verdicts are
given in the following table.

+-----------------------------------+----------------------------------------------+
| run                               | verdict                                      |
+===================================+==============================================+
| P74, ``signoff run --record``     | SIGNOFF FAIL, 30 passed; failed: rebuilt     |
| (in ``make signoff``)             | (the committed views were release 1.4's)     |
+-----------------------------------+----------------------------------------------+
| P74, ``signoff run --record`` on  | SIGNOFF PASS, 31 passed; not applicable:     |
| its build at ``2b253bc`` (its     | frozen, levels, record                       |
| views committed)                  |                                              |
+-----------------------------------+----------------------------------------------+
| P74, ``signoff run --release`` on | SIGNOFF PASS, 32 passed; not applicable:     |
| its build at ``2b253bc``          | frozen, levels; rebuilt 5 of 5               |
+-----------------------------------+----------------------------------------------+
| P74, ``signoff run --release`` on | SIGNOFF PASS, 32 passed; not applicable:     |
| its build at ``8e579b6``, the     | frozen, levels; rebuilt 5 of 5               |
| release commit                    |                                              |
+-----------------------------------+----------------------------------------------+
| P74, own checks (in ``make        | floorplan and scan, scan flush, insertion    |
| signoff``)                        | delay and skew (0.344 ns), loop paths,       |
|                                   | four-state check and two-lane run pass; the  |
|                                   | view check failed against release 1.4's      |
|                                   | views and passed, within 0.1 ps, against     |
|                                   | P74's at ``2b253bc``                         |
+-----------------------------------+----------------------------------------------+
| P75 (derivative)                  | stopped in the setup ECO stage, signal 11 in |
|                                   | the detailed router; no final database       |
+-----------------------------------+----------------------------------------------+

3 One-lane block, P74
=====================

The repaired RTL synthesizes to 31,470 logic cells (31,306 in release
1.4), so every stage was built again. The outline, macro column and pin
positions are unchanged (the floorplan's pins equal release 1.4's
abstract). The main stages read as follows.

::

   placement, trial route    setup -0.421 ns, overflow 9
   global route              setup -0.476 ns, TNS -2.918 ns, hold -0.048 ns, overflow 0
   ECO round 1               setup -1.027 ns before, -0.814 ns after, hold -0.014 ns
   ECO round 2               setup -0.392 ns, hold +0.052 ns
   hold stage rounds         setup +0.100 / +0.100 / +0.100 ns, hold +0.005 / +0.030 / +0.030 ns,
                             skew 0.348 / 0.342 / 0.344 ns
   setup ECO stage           2 buffers after weak drivers for 4 sign-off slew misses, timing unchanged

The last worst path before the hold stage ran from the BIST read select
through a ``sg13g2_a22oi_1`` that took 2.70 ns on a long net to
``bist_dout[59]``. The hold stage's sizing repaired it. The figures of the
final database are given in the following table against P71.

+------------------------------------+----------------------------------+----------------------------------+
| figure                             | P71 (1.4)                        | P74 (1.5)                        |
+====================================+==================================+==================================+
| setup WNS ``func``                 | +0.067 / +1.460 / +2.155 ns      | +0.100 / +1.637 / +2.289 ns      |
|                                    | (slow/typ/fast), TNS 0           | (slow/typ/fast), TNS 0           |
+------------------------------------+----------------------------------+----------------------------------+
| setup WNS ``shift``                | +0.822 / +3.491 / +4.917 ns      | +0.818 / +3.499 / +4.970 ns      |
+------------------------------------+----------------------------------+----------------------------------+
| hold WNS ``func``                  | +0.031 / +0.096 / +0.201 ns      | +0.030 / +0.119 / +0.199 ns      |
|                                    | (fast/typ/slow)                  | (fast/typ/slow)                  |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` insertion delay            | 1.804 to 2.140 ns, mean 1.972 ns | 1.749 to 2.093 ns, mean 1.928 ns |
+------------------------------------+----------------------------------+----------------------------------+
| ``clk`` skew (target 0.35 ns)      | 0.336 ns                         | 0.344 ns                         |
+------------------------------------+----------------------------------+----------------------------------+
| SRAM clock pins                    | 1.809 to 1.847 ns                | 1.749 to 1.798 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| ``pclk`` insertion delay           | 0.986 to 1.070 ns                | 0.826 to 0.889 ns                |
+------------------------------------+----------------------------------+----------------------------------+
| clock pin slew, typical corner     | 127.3 ps                         | 129.4 ps                         |
+------------------------------------+----------------------------------+----------------------------------+
| accumulate loop, worst path        | +0.120 ns                        | +0.496 ns                        |
+------------------------------------+----------------------------------+----------------------------------+
| static IR drop                     | 0.087% (1.05 mV)                 | 0.145% (1.74 mV)                 |
+------------------------------------+----------------------------------+----------------------------------+
| power, workload, typical corner    | 28.99 mW (clock network 6.40,    | 28.93 mW (clock network 6.43,    |
|                                    | sequential 9.84, combinational   | sequential 9.86, combinational   |
|                                    | 5.81, SRAM macros 6.94)          | 5.70, SRAM macros 6.94)          |
+------------------------------------+----------------------------------+----------------------------------+
| DRC, LVS, router markers           | 0, clean, 0                      | 0, clean, 0                      |
+------------------------------------+----------------------------------+----------------------------------+
| cell area, logic cells             | 701,739 um2, 31,306              | 698,230 um2, 31,470              |
+------------------------------------+----------------------------------+----------------------------------+
| scan chains                        | 666, 665 x 6 and 101             | 666, 665 x 6 and 101             |
+------------------------------------+----------------------------------+----------------------------------+
| workload block                     | 46,805 cycles                    | 46,805 cycles                    |
+------------------------------------+----------------------------------+----------------------------------+

Coverage is 99.66% of lines and 98.67% of branches, the mutants score
100% (all) and 85% (control) with the same three control survivors, the
seven planted faults are caught and the gate-level runs pass (24 of 24).
The view check matched every interface of P74's views within 0.1 ps at
both corners. ``make signoff`` took 203 minutes on 7 threads, beside
P75 on 8 threads and the testbench work.

4 Derivative, P75
=================

P75 synthesized the derivative to 39,462 logic cells (39,439 in release
1.4) and ran to the hold stage. Global route read -1.539 ns of setup
(-0.716 ns in P72), set by a ``sg13g2_nand3_1`` that took 2.91 ns on a
long net into a lane 1 butterfly input. The ECO rounds ended at -1.287
and -1.364 ns, the worst path through a ``sg13g2_nand2_1`` and a hold
buffer into ``data_a0``'s ``A_DIN[52]`` and then through weak gates into
lane 1's ``a_real_0[15]``. The hold stage's rounds ended as follows, on
the stage's own extraction.

::

   round 1   setup -0.393 ns, hold -0.002 ns, skew 0.401 ns
   round 2   setup -0.387 ns, hold +0.028 ns, skew 0.375 ns
   round 3   setup -0.392 ns, hold +0.026 ns, skew 0.369 ns

The setup ECO stage's first round buffered the squarer and three lane 1
product endpoints (14 setup moves, 4 electrical moves) and read -0.159 ns
after its route, in which 12 new nets came out without a wire and were
made anew. Its second round estimated +0.017 ns after five more buffers,
and its route then stopped with signal 11 in the detailed router's pin
access:

::

   cells added or changed: 13, nets routed again: 32
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    5# drt::FlexPA::genPatternsGC(...)

``make signoff`` was started again in P75's clone on 8 threads, and on a
copy of its build folder on 7 threads. Both made the same moves and
stopped at the same point. The derivative therefore has no layout of the
repaired RTL. Its views in ``handoff/`` remain release 1.4's from P72,
and they do not describe the repaired RTL.

5 Not done and not checked
==========================

- The derivative is not laid out at release 1.5 (section 4). The router's
  failure was not traced to a cell or net. A trial that saves the
  database before the second round's route and routes it on one thread
  was started and had not ended when this record was written.
- The view check, ``--record`` and ``--release`` of P74 ran at
  ``2b253bc``, which adds the testbench checks, the documents and P74's
  views to ``33288d6``. The flow inputs of both commits are equal.
- The hold stage's repeatability after its change was not tested by a
  second run of one design.
- The static IR drop of the one-lane block rose from 0.087% to 0.145%
  (worst point at ``clock_column_root``). It is well within 3%, and the
  cause was not looked into.
