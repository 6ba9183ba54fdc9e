.. ============================================================================
.. 2026-12-26_electrical_eco.rst  Electrical repair in the setup ECO, run P64
.. ============================================================================

==================================================
Electrical repair in the setup ECO stage, run P64
==================================================

1 Misses at P59
===============

P59, the derivative's run of record, failed sign-off's electrical group
on three pins, the same in ``func`` and ``shift``. The setup ECO stage of
run P63 left them as they were. The following table gives them as
sign-off read them on P63's final database.

+--------------------------------------------+-------------+-----------------------------+
| pin                                        | check       | slow / typical / fast       |
+============================================+=============+=============================+
| ``u_bank_data_a1.u_sram/A_DIN[2]``         | slew        | 0.8047 / 0.6792 / 0.5833 ns |
|                                            |             | (limit 0.5952 / 0.476 /     |
|                                            |             | 0.38 ns)                    |
+--------------------------------------------+-------------+-----------------------------+
| ``u_bank_data_b0.read_data[17]$_DFF_P_/Q`` | capacitance | 744.9 / 667 fF / met        |
|                                            |             | (limit 600 fF)              |
+--------------------------------------------+-------------+-----------------------------+
| ``wire9889/A``                             | slew        | 2.771 ns / met / met        |
|                                            |             | (limit 2.507 ns)            |
+--------------------------------------------+-------------+-----------------------------+

The ``A_DIN[2]`` pin lies on the top edge of ``u_bank_data_a1`` at
x = 37.4 um, while its driver, ``wire7062`` (``sg13g2_buf_16``), stands at
the column's east edge at x = 800 um, so the net crosses the whole macro.
The read register ``read_data[17]`` (``sg13g2_sdfrbpq_2``) sits in the
channel under ``u_bank_data_b0`` at x = 205 um and drives its net through
that crowded channel to ``wire9889`` at x = 806 um. The route's detour
raised the register's load past its 600 fF limit, and the slow output
transition reached ``wire9889/A`` at 2.771 ns.

The flow's repair did not see the ``A_DIN[2]`` miss or count the other two
as sign-off does. The flow holds the whole design to its own 1.5 ns
transition limit, which lists 45 pins on P59's hold database, while
sign-off counts only the Liberty limits and those of its own constraints.
With the flow's limit lifted, the hold database reads exactly sign-off's
three pins at the slow corner.

2 Stage change
==============

After its setup moves, the stage now lists every pin whose slew or
capacitance exceeds a Liberty or sign-off SDC limit at the slow, typical
or fast corner. It reads them from ``report_check_types`` with the flow's
design limit set out of reach, and puts the 1.5 ns limit back afterwards.
A pin counts as repaired only at 90% of its limit, because the new route
moves the parasitics of each net that the stage changes. The moves are
the following, tried in this order:

- for a slew miss at a load, an ``sg13g2_buf_4``, ``_8`` or ``_16`` at that
  load pin, placed by the pin's own box (4 um off the macro edge, in the
  channel, for a macro pin),
- every larger size of the driver,
- a buffer of the same three sizes beside the driver, which takes the
  whole net.

The first move that brings the pin under its margin is kept, or else the
move with the lowest ratio. A move is refused where setup WNS or TNS at
the slow corner falls, where hold falls below 0.02 ns or where it stood,
where another pin goes over its margin, or where the flow's own slew and
capacitance counts rise. The floors are taken where the electrical moves
start, and the kept move is timed again once it has been made a second
time. The repeater comes first because the other moves keep the long
wire. In the first trial, a buffer after ``wire7062`` cleared ``A_DIN[2]``
on its placement estimate although the same wire read 0.58 ns extracted
at the fast corner.

A block now passes through the stage unchanged only when setup is met and
no pin is over a sign-off limit. A report of these pins
(``5_6_setup_signoff_electrical.rpt``) gives them at the input and after
each round. The listing stops the stage when a corner's report has no
slew or capacitance section, lists no pin, or names another corner, and
when a full list ends inside the margin of its largest limit. Each of
these four cases was seen to stop on a report edited to match it.

3 Run P64
=========

P64 ran on 4 threads on a fresh copy of P59's build folder, with every
stage up to the hold stage kept:

::

   make DESIGN=rishi_acq_l2 NUM_CORES=4 FLOW_DIR=<copy of P59> -o <P59's stage databases> eco-setup

The setup moves were P63's seven buffers. The electrical moves were the
following five, each a repeater at the load except the capacitance
repair. The ratio is the worst over the three corners on the estimate.

+--------------------------------------------+-------------+--------+-------------------------------------+
| pin                                        | check       | ratio  | move                                |
+============================================+=============+========+=====================================+
| ``u_bank_data_a1.u_sram/A_DIN[2]``         | slew        | 1.535  | ``sg13g2_buf_4`` at the pin, after  |
|                                            |             |        | ``wire7062``                        |
+--------------------------------------------+-------------+--------+-------------------------------------+
| ``u_bank_data_b0.read_data[17]$_DFF_P_/Q`` | capacitance | 1.242  | ``sg13g2_buf_4`` beside the         |
|                                            |             |        | register                            |
+--------------------------------------------+-------------+--------+-------------------------------------+
| ``u_bank_data_b0.u_sram/A_DIN[52]``        | slew        | 0.992  | ``sg13g2_buf_4`` at the pin, after  |
|                                            |             |        | ``wire6775``                        |
+--------------------------------------------+-------------+--------+-------------------------------------+
| ``wire6161/A``                             | slew        | 0.915  | ``sg13g2_buf_4`` at the pin         |
+--------------------------------------------+-------------+--------+-------------------------------------+
| ``_67778_/A1``                             | slew        | 0.901  | ``sg13g2_buf_4`` at the pin         |
+--------------------------------------------+-------------+--------+-------------------------------------+

Every move brought its pin under the margin on the estimate with the
first candidate, an ``sg13g2_buf_4``, and none was refused. The buffer
beside ``read_data[17]`` also took ``wire9889/A`` under its margin, so that
pin needed no move of its own. The other three pins were under their
limits but over the margin when the electrical moves started: ``A_DIN[52]`` of ``u_bank_data_b0``
read 0.3768 ns against 0.38 ns at the fast corner.

The route changed 21 cells and routed 48 nets again. The two output nets
of setup buffers that P63 also found without a route came out the same
way and were made anew, as in P63. One antenna net was found and repaired
in one round, and no router marker was left. The stage ran in 26 minutes.
The following table gives P63 and P64 on each stage's own extraction
after its route (hold is the lower of the fast and typical corners, the
electrical pins are those over a sign-off limit at any corner).

+-------------------------------------+-------------------------+-------------------------+
| item                                | P63                     | P64                     |
+=====================================+=========================+=========================+
| setup WNS, slow                     | +0.055 ns               | +0.056 ns               |
+-------------------------------------+-------------------------+-------------------------+
| setup TNS, slow                     | 0                       | 0                       |
+-------------------------------------+-------------------------+-------------------------+
| hold WNS                            | +0.020 ns               | +0.020 ns               |
+-------------------------------------+-------------------------+-------------------------+
| moves (setup, electrical)           | 7, none                 | 7, 5                    |
+-------------------------------------+-------------------------+-------------------------+
| cells added or changed              | 15                      | 21                      |
+-------------------------------------+-------------------------+-------------------------+
| nets routed again                   | 35                      | 48                      |
+-------------------------------------+-------------------------+-------------------------+
| router markers left                 | 0                       | 0                       |
+-------------------------------------+-------------------------+-------------------------+
| antenna nets found / left           | 0 / 0                   | 1 / 0                   |
+-------------------------------------+-------------------------+-------------------------+
| ``A_DIN[2]`` slew                   | over at all three       | under 90% of the limit  |
|                                     | corners                 |                         |
+-------------------------------------+-------------------------+-------------------------+
| ``read_data[17]`` capacitance       | over, slow and typical  | under 90% of the limit  |
+-------------------------------------+-------------------------+-------------------------+
| ``wire9889/A`` slew                 | over, slow              | under 90% of the limit  |
+-------------------------------------+-------------------------+-------------------------+
| pins over a sign-off limit          | 3 (6 pin and corner     | 0                       |
|                                     | entries)                |                         |
+-------------------------------------+-------------------------+-------------------------+
| pins over 90% of a sign-off limit   | not read                | 0                       |
+-------------------------------------+-------------------------+-------------------------+
| pins over the flow's 1.5 ns limit   | 45                      | 39                      |
+-------------------------------------+-------------------------+-------------------------+

The worst setup path is still ``u_mag_accum.input_imag[11]`` to
``imag_high[16]``, which neither stage touched. The new values of the
repaired pins were not printed, because the stage lists only the pins
over the margin.

4 One-lane pass-through
=======================

The stage was run on a copy of P58's hold database, its extractions and
stamps, on 8 threads as P58 ran. Setup read +0.067 ns and no pin was over
a sign-off limit, so the stage passed the database on, and ``cmp`` found
``5_6_setup.odb`` identical to ``5_5_hold.odb``.

5 Not checked
=============

Finish, views and sign-off were not run on P64's database, so the three
misses are cleared on the stage's own extraction only, read with
sign-off's limits but not by sign-off itself. Routing, antenna, DRC and
LVS checks of the new cells and routes were not run beyond the stage's
own router and antenna checks.

The margin is taken on the stage's extraction. Sign-off scales the same
extraction by 1.12 and 0.88 at the slow and fast corners, as the stage
does, so the figures should agree, but this was not compared on P64.

The listing reads up to 5,000 pins a corner and check, ordered by slack,
so the test of a full list uses the largest limit that the list holds and
not the largest in the libraries. The 512 SRAM read data outputs at 64 fF
come first in the capacitance list. Each listing takes several seconds,
and each electrical trial makes one, so the electrical moves took about
six minutes of the stage's run.

In the first trial of the stage on a copy of P59, the worst setup read
-7.609 ns on a single endpoint after the repeater at ``A_DIN[52]`` had been
made a second time, and two further moves were compared against that
figure. The stage's route and extraction then read +0.056 ns, so the
netlist was sound and the figure a stale timing state. Its cause was not
found. In P64 the kept move is timed at once, before the listing, with
floors fixed where the electrical moves start, and the figure did not
recur. That trial's session also stopped after its last report, because
the stage's script was edited while it ran and OpenSTA reads a script one
line at a time.
