.. ============================================================================
.. 2026-12-24_closure.rst  Runs P16 to P19, closing on sign-off's parasitics
.. ============================================================================

==================================================
Closure runs of Rishi-ACQ
==================================================

1 What P15 left
===============

P15's sign-off missed setup by 2.29 ns and hold by 0.25 ns. Reading its
reports against the flow's own gave three causes that had nothing to do with
the logic.

- Sign-off extracts with the kit's nominal rules and then sets the
  capacitance unit to 1.12 pF at the slow corner and 0.88 pF at the fast one.
  The flow read the nominal extraction at both corners, so it saw setup too
  good and the fast corner's hold too good. The flow's SPEFs, its wire models
  and the hand-off views now take the same factors.
- After ``read_spef`` the resizer had no estimate source, so every net that
  repair created counted pin loads only (EST-0027). A hold buffer so placed
  on the BIST write data drove 0.50 pF at a 2.6 ns slew, and it made the
  worst path of the run. Nets that repair changes now get placement
  estimates (``est::set_parasitics_src placement``), while untouched nets keep
  their extracted parasitics.
- The ECO repaired once and then routed every signal net again, which left
  125 slew and 41 capacitance misses. It now runs twice, the second round
  (``eco2``) on the first round's new route.

Two RTL changes came from the same reports. The BIST write data and mask
were one register for all eight banks, so each bank pair now registers its
own copy at its channel mouth. The pairs' registers first shared one clock
gate, and that gated tree of 526 sinks over the whole column moved every
tree's balance point 0.35 ns later (P16), so each pair has its own gate
since P17.

2 P16, sign-off's parasitics and a second ECO round
===================================================

P16 (commit ``890af1f``) was the first run with the corner factors, the
estimate source, the two ECO rounds, the SRAM clock trim (section 5) and
the move of stray registers off branch nets at the tree stage (17 moved).

::

   eco   before: setup -0.587 ns, TNS -5.180 ns, hold -0.477 ns
   eco   after:  setup -0.462 ns, hold -0.132 ns, SRAM clock buffers out 10
   eco2  after:  setup -0.407 ns, hold -0.031 ns

Sign-off read -0.316 ns of setup (8 endpoints) and -0.101 ns of hold
(16 endpoints), against -2.292 and -0.253 ns in P15. The clock pin slew of
the channel read registers passed. The accumulate loop had two hold buffers
from the tree stage on it, 1.46 ns together, and the ECO now takes out hold
buffers that stand on failing setup paths before it repairs. The mutant and
RTL checks could not read the RTL, because the sign-off design description
did not list the new pair module, and ten scan ports had no port buffer.
A row 2 um from the reference bank's pin edge left 1.565 um of PWell
between NWells (NW.b1), as in P14. The clock tree ended at 3.10 ns, with 406
sinks over 2.7 ns.

3 P17, a clock gate for each pair
=================================

P17 (commit ``8cf6ede``, ECO from ``7bc8b50``) gave each pair's copies
their own clock gate.

+--------------------------------+----------------+----------------+
| tree stage, slow, estimates    | P16            | P17            |
+================================+================+================+
| ``clk`` insertion              | 2.272-2.932 ns | 1.890-2.631 ns |
+--------------------------------+----------------+----------------+
| SRAM clock pins                | 2.500-2.856 ns | 2.238-2.432 ns |
+--------------------------------+----------------+----------------+
| clock gate inputs              | 0.567-2.139 ns | 0.459-1.846 ns |
+--------------------------------+----------------+----------------+

Sign-off read -0.441 ns of setup on 2 endpoints (a lane multiply) and
-0.038 ns of hold, and the final block's insertion delay was 1.865 to
2.778 ns, with 47 read registers of the south channel over 2.7 ns. The
register tree trim had removed nothing, because it looked the tree's sinks
up by names in a form that the database does not use. Run again on P17's
final database with that fixed and a floor of 1.70 ns, it removed one delay
buffer at the register tree's root and left no sink over 2.7 ns.

4 P18, the last pre-route fixes
===============================

P18 (commit ``4ffafe8``) rebuilt the block from an empty folder with a buffer
at every scan port, rows kept 2.5 um from the macros' pin and back edges,
repair margins in the ECO (20% slew and capacitance, 0.1 ns setup and
0.1 ns hold) and a fanout check in the clock trims (one leaf had reached
nine loads).

::

   eco   before: setup -0.572 ns, TNS -2.977 ns, hold -0.313 ns
   eco   after:  setup -0.294 ns, hold -0.059 ns
   eco2  after:  setup -0.102 ns, hold -0.039 ns, hold buffers out 5

   SIGNOFF FAIL rishi_acq (not signed off): 25 passed; failed: clocks; open: slack, electrical
   fail setup/func/slow_1p08V_125C: -0.11585 ns, u_engine.g_lane[0].u_butterfly.difference_imag_2[2]$_DFF_P_/Q
        to u_engine.g_lane[0].u_butterfly.product_ir_low_3[20]$_DFF_P_/D; 1 of 10405 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.055449 ns, u_engine.bank_write[0]$_DFF_PN0_/Q
        to u_bank_data_a0.u_sram/A_WEN; 8 of 10397 endpoints miss, by 0.1873 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bank_spectrum.u_sram/A_DIN[50] 0.6396 ns (at most 0.5952)
   FAIL  clk insertion delay   4547 sinks, 2.139 to 2.878 ns, 102 over 2.70 ns

DRC, LVS, routing, antennas, mutants and the RTL checks passed, and the
clocks item failed only on its stale open row. Its tree came out later than
P17's (2.124 to 2.973 ns at the tree stage) from the same settings, after the
floorplan's row change moved the placement.

5 P19, the clock trims on extracted parasitics
==============================================

P19 (commit ``ae522d0``) started from P18's routed database (``5_2_route``)
with the register tree trim fixed, its floor at 1.70 ns, and late registers
moved to an earlier leaf. Two trims run in each ECO round. The SRAM trim
removes delay buffers whose sinks are all SRAM clock pins later than the
registers' mean, and the register trim those above register trees with
sinks over 2.62 ns where none would fall under the floor.

::

   SRAM clock target 2.366 ns, delay buffers removed: delaybuf_43_clk delaybuf_42_clk delaybuf_36_clk delaybuf_35_clk
   register clock trim: 38 sinks over 2.62 ns remain, delay buffers removed: delaybuf_60_clk
   registers over 2.62 ns moved to an earlier leaf: 0
   eco   after:  setup -0.252 ns, hold -0.048 ns
   eco2  after:  setup -0.150 ns, hold +0.010 ns, hold buffers out 8

   SIGNOFF FAIL rishi_acq (not signed off): 24 passed; failed: antenna, clocks; open: slack, electrical
   fail setup/func/slow_1p08V_125C: -0.1392 ns, u_mag_accum.select_bypass$_DFF_PN0_/Q
        to u_bank_hypothesis.u_sram/A_DIN[15]; 2 of 10405 endpoints miss, by 0.2711 ns in all
   fail hold/func/fast_1p32V_m40C: -0.15158 ns, u_engine.capture_address[3]$_DFFE_PN0P_/Q
        to u_bank_capture.u_sram/A_ADDR[3]; 14 of 10397 endpoints miss, by 0.5416 ns in all
   fail nets: 3 nets break an antenna rule: net27275 on Metal2 at
        u_bist.g_pair[2].u_pair/port_bm[1]$_DFF_P_/D (ratio 335.84, at most 200.00), ...
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bank_data_a1.u_sram/A_CLK 0.6149 ns (at most 0.5952)
   FAIL  clk insertion delay   4547 sinks, 1.913 to 2.814 ns, 1 over 2.70 ns

The clock now ends at 2.81 ns, and only on the hypothesis bank's pin, which
the trims leave late on purpose. The cost shows in hold at the capture bank,
whose clock pin stayed at 2.511 ns, 0.18 ns after the registers' mean, while
the register tree moved 0.1 ns earlier (its branch was not traced), and in
the slew at two
SRAM clock pins, whose leaf now drives the wire that a removed buffer drove.
The accumulate loop's worst setup path starts at the bypass select register,
which the loop report's groups leave out. The antenna stage left three nets
after three rounds, all on pair 2's mask copies.

+---------------------------+--------------+-------------+-------------+-------------+
| sign-off figure           | P15          | P16         | P18         | P19         |
+===========================+==============+=============+=============+=============+
| setup, func, slow         | -2.292 ns    | -0.316 ns   | -0.116 ns   | -0.139 ns   |
+---------------------------+--------------+-------------+-------------+-------------+
| hold, func, fast          | -0.253 ns    | -0.101 ns   | -0.055 ns   | -0.152 ns   |
+---------------------------+--------------+-------------+-------------+-------------+
| setup, shift, slow        | -0.258 ns    | +0.224 ns   | +0.906 ns   | +0.459 ns   |
+---------------------------+--------------+-------------+-------------+-------------+
| hold, shift, fast         | -0.084 ns    | -0.010 ns   | +0.049 ns   | +0.063 ns   |
+---------------------------+--------------+-------------+-------------+-------------+
| clk insertion (own)       | 1.985-2.920  | 2.034-3.100 | 2.139-2.878 | 1.913-2.814 |
+---------------------------+--------------+-------------+-------------+-------------+
| sinks over 2.7 ns         | 4            | 406         | 102         | 1           |
+---------------------------+--------------+-------------+-------------+-------------+
| slew pins over (slow)     | 125          | 3           | 2           | 2           |
+---------------------------+--------------+-------------+-------------+-------------+
| DRC markers               | 0            | 1           | 0           | 0           |
+---------------------------+--------------+-------------+-------------+-------------+
| antenna nets              | 0            | 0           | 0           | 3           |
+---------------------------+--------------+-------------+-------------+-------------+
| power, workload           | 40.6 mW      | 41.4 mW     | 40.8 mW     | 40.6 mW     |
+---------------------------+--------------+-------------+-------------+-------------+

P17 is left out of the table because it is P18's RTL with an older
floorplan: -0.441 ns of setup, -0.038 ns of hold, 47 sinks over 2.7 ns.

6 Not checked
=============

The flow's timing after its second ECO round read 0.05 to 0.16 ns better
for hold than sign-off on the same routed block in P16, P18 and P19. The
antenna diodes and fill come after that round, and the diodes on clock
nets are the likely cause, but the difference was not traced net by net.
The clock trims were tried on P17's final database and then run once in
P19. P16 to P18 were run in separate worktrees, with P16's and P17's ECO
stages taken from later commits than their earlier stages.
