.. ============================================================================
.. design_review.rst  Review findings and their cover
.. ============================================================================

=========================
Rishi-ACQ design review
=========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets, the clock and
power plans, and the design's own hazards. A second reading of the plan and
the requirements added cases S1 to S4. Each finding below was settled in the
specification before the RTL was written, except A1 to A3, which followed
placement runs and were reviewed the same way: A1 changed the BIST hold rule,
A2 the write masks and the channel fences, and A3 records a case that the
review of A2 raised. The last column names the test run
(``+test=`` of the top-level testbench) or the flow run that covers it.

The findings are listed in the following table.

+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| id  | failing case                       | sev. | fix                               | covered by                  |
+=====+====================================+======+===================================+=============================+
| R1  | A 117 um pin channel has about 280 | high | BIST ports drive the functional   | trial global route of the   |
|     | tracks on each of Metal3 and       |      | pins through multiplexers at the  | placed design, overflow in  |
|     | Metal5, but the pair A mouth needed|      | channel mouths, the macros' BIST  | the channels, congestion    |
|     | about 420 nets with the macros'    |      | pins are tied off, about 285 nets | map in runs/                |
|     | BIST pins routed out.              |      | remain a channel.                 |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| R2  | Four writes and one read per       | high | The last inverse stage runs one   | ``accumulate``, routed loop |
|     | hypothesis word on a single-port   |      | delay a cycle, the word is read   | path report                 |
|     | bank, or a bypass that never       |      | once, the bypass serves offsets 2 |                             |
|     | matches.                           |      | to 4 and only the fourth result is|                             |
|     |                                    |      | written (specification 4.5).      |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| R3  | A reset of one domain alone makes  | high | Four-phase handshakes, each       | ``resets``                  |
|     | the other see a false toggle, load |      | domain's reset state crosses as a |                             |
|     | reset-valued settings or hang an   |      | synchronized up flag, completion  |                             |
|     | APB access.                        |      | with ``apb_pslverr``              |                             |
|     |                                    |      | (specification 5.3).              |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| R4  | Back-to-back macros leave Metal2   | high | At least 2 um between             | ``make macro-gap-drc``,     |
|     | stubs 0.05 um apart against a      |      | back-to-back macros.              | DRC of the first GDS        |
|     | 0.21 um rule.                      |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| R5  | The banks are on ``clk`` but       | med. | One access channel carries every  | ``registers``, ``resets``   |
|     | firmware loads the reference and   |      | core register and bank access.    |                             |
|     | reads hypotheses on ``pclk``.      |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| R6  | Direct bank windows fill the 4 KB  | med. | Both banks are reached through    | ``registers``               |
|     | APB map.                           |      | address and data registers.       |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| R7  | I = 2,047 at phase 0 rounds to 128 | med. | The mixer output is rounded and   | ``saturate``                |
|     | and wraps to -128.                 |      | then saturated.                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| R8  | ``rst_n`` between two report beats | med. | Every beat carries its index in   | ``resets``                  |
|     | leaves an orphan first beat.       |      | bit 63.                           |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| R9  | An access next to a change of the  | med. | The macros' ``A_BIST_EN`` is tied | ``bist``                    |
|     | macro's ``A_BIST_EN`` breaks its   |      | low, a registered ``bist_en``     |                             |
|     | rule, unseen by timing.            |      | switches the multiplexers and     |                             |
|     |                                    |      | functional enables are held low.  |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| R10 | The farthest sink is about 2,540 um| med. | ``clk`` enters just east of the   | insertion delay script from |
|     | from a central clock entry, 2.69 ns|      | macro column, trunk buffer spacing| the first placement on      |
|     | of insertion against 2.7 ns.       |      | set from Metal4 and Metal5.       |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| R11 | The cycle budget counted too few   | med. | Restated at about 45,700 cycles a | ``workload``                |
|     | pipeline drains.                   |      | block (specification 4.3).        | (``block_cycles``)          |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| S1  | With the top bits of each product  | high | Capture samples are left-aligned, | ``model/test_model.py``     |
|     | kept, a clean peak of 254 squares  |      | the spectrum keeps bits 11 to 4,  | weak-signal check,          |
|     | to 0 and is never recovered.       |      | products keep 16 bits, and        | ``saturate``                |
|     |                                    |      | ``MAG_SHIFT`` selects the squared |                             |
|     |                                    |      | magnitude's bits.                 |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| S2  | A 64-delay window that starts      | high | The hypothesis bank is addressed  | ``accumulate`` (all four    |
|     | inside a word touches 17 words a   |      | by offset from the window start.  | alignments), ``wrap``       |
|     | bin, 272 for 16 bins.              |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| S3  | An asynchronous clear of the other | high | Each domain resets only its own   | ``resets``                  |
|     | domain's handshake registers       |      | registers and sees the other's    |                             |
|     | upsets its live logic, and a core  |      | reset through a synchronized up   |                             |
|     | in reset cannot acknowledge.       |      | flag.                             |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| S4  | Back-to-back dwells need two sets  | med. | NCO and block count are latched at| ``workload``, ``wrap``,     |
|     | of settings, with no defined       |      | a dwell's first sample, the window| ``nco_change``              |
|     | switching point.                   |      | when its first block starts       |                             |
|     |                                    |      | processing.                       |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| A1  | Holding the functional enables on  | med. | The functional enables and the    | ``bist``, placed timing     |
|     | the raw ``bist_en`` port puts the  |      | multiplexers both follow the copy |                             |
|     | port, an OR and a 1 mm wire before |      | of ``bist_en`` registered at the  |                             |
|     | the macros' enable setup of 0.85   |      | port edge, with one select        |                             |
|     | ns: -0.69 ns at placement.         |      | register for each bank.           |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| A2  | Every macro took 64 mask nets of   | high | Both banks of a pair share one    | trial global route of run   |
|     | its own from the BIST multiplexer  |      | mask bus, the four data banks one | P7, ``registers``, ``bist`` |
|     | and the placer put read registers  |      | mask register, an APB reference   |                             |
|     | in other pairs' channels: about 426|      | write waits while the spectrum is |                             |
|     | nets a channel, and the trial route|      | written, and each channel is a    |                             |
|     | overflowed by 25,060 (run P5).     |      | region of its own pair.           |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| A3  | ``presetn`` while a reference write| med. | The core drops a waiting bank     | ``resets`` (not yet with a  |
|     | waits behind the spectrum writes   |      | access when it sees the APB side  | write held by the spectrum) |
|     | could let its late acknowledge     |      | go down, and the access takes its |                             |
|     | answer the next APB access.        |      | data into core registers when it  |                             |
|     |                                    |      | is taken; stated in the interface.|                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+

2 Clock tree
============

The designed ``clk`` tree of the specification's clock tree section changed
the architecture, so it was reviewed before it was built into a full run,
from the requirements, the specification and the tree's script alone. The
review built a block from the specification's figures and ran the script
on it. Its findings are listed in the following table.

+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| id  | failing case                       | sev. | fix                               | covered by                  |
+=====+====================================+======+===================================+=============================+
| C1  | The channel buffers are not in     | high | None needed in the script: the    | tree stage of run P21,      |
|     | their channel's exclusive group,   |      | tree stage joins every buffer in  | ``check_placement``         |
|     | so 16 of 23 a channel cannot be    |      | a channel to its group and moves  |                             |
|     | legalized, and SRAM leaves stand   |      | one over a macro into the channel |                             |
|     | half over the macro.               |      | before legalizing.                |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C2  | The balance swaps buffers to larger| med. | The tree stage legalizes again    | tree stage of run P21,      |
|     | sizes after legalization, 119      |      | after the balance, as the         | ``check_placement``         |
|     | overlaps.                          |      | specification now says.           |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C3  | SRAM clock pins at the registers'  | med. | Each SRAM clock pin takes a buffer| hold repair counts of the   |
|     | depth fail hold on every macro     |      | from its channel tap, one level   | tree stage (880 endpoints   |
|     | input: A_DIN hold 0.93 ns slow and |      | above the registers, about 0.2 ns | to 719), sign-off hold of   |
|     | 0.36 ns fast against 0.32 and      |      | before their mean and inside the  | run P21                     |
|     | 0.14 ns clock-to-output.           |      | skew window.                      |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C4  | The 2.55 ns target ignores the 5%  | med. | None: the constraints carry the   | ``make insertion-delay``    |
|     | late derate, 2.678 ns derated.     |      | derate, so the check measures     |                             |
|     |                                    |      | derated arrivals against 2.55 ns. |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C5  | A tap cell with over 512 sinks of  | low  | The script stops on a tap with    | tree stage                  |
|     | one tree needs nine mid buffers.   |      | more than eight mid buffers.      |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C6  | The stage table does not add up.   | low  | The table is taken from one run.  | specification 7.2           |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C7  | Counts are printed, not checked; a | low  | The script stops on SRAM clock    | tree stage                  |
|     | gated register west of the logic   |      | pins other than eight and on a    |                             |
|     | region would be clamped into a tap |      | gated register west of the logic  |                             |
|     | cell; roots stacked 4 um apart     |      | region. The roots' offsets stay,  |                             |
|     | differ in wire to their quadrants. |      | inside the skew budget's tap and  |                             |
|     |                                    |      | quadrant share.                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+

A later change, which balanced the tree again on each ECO round's
extraction and put two buffers before each SRAM clock pin, got the same
kind of review while its trial ran. Its nine findings, and why the change
was left out after its trial run (P23), are in the run record "Last fixes
and release 1.0 of Rishi-ACQ", section 2. The tree as built is the one
reviewed above.

Two of those nine findings, S4 and S8, apply to the released flow as well.
Both were checked by query on release 1.1's final database (run P30, whose
netlist and parasitics have the checksums of the release notes) with
``make review-queries``. It times the block one corner a session, as
sign-off does, and takes the stage that added each hold buffer from the
stage databases beside the final one. The two findings keep the run
record's numbers and are listed in the following table.

+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| id  | failing case                       | sev. | fix                               | covered by                  |
+=====+====================================+======+===================================+=============================+
| S4  | Hold buffers from the tree stage   | med. | None needed in release 1.1. Of    | ``make review-queries`` on  |
|     | lie on the accumulate loop's setup |      | its 1,252 hold buffers, all delay | release 1.1's final         |
|     | paths. After the first ECO round   |      | cells, 257 lie on loop paths (210 | database (run P30), slow    |
|     | of P23, 33 of the 64 worst setup   |      | from the tree stage, 31 and 16    | corner                      |
|     | paths to the hypothesis bank's     |      | from the two ECO rounds, none     |                             |
|     | A_DIN passed one (A_DIN[60] at     |      | from the hold stage), and 4 of    |                             |
|     | +0.139 ns).                        |      | the 64 worst A_DIN paths pass     |                             |
|     |                                    |      | one, all from the tree stage. The |                             |
|     |                                    |      | worst loop path through one is    |                             |
|     |                                    |      | +0.491 ns (A_DIN[62]), 0.197 ns   |                             |
|     |                                    |      | above the loop's worst of +0.294  |                             |
|     |                                    |      | ns, which passes none.            |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| S8  | The port budgets' reference        | low  | Not made. Read before the         | ``make review-queries`` on  |
|     | register is picked when the        |      | parasitics at the slow corner,    | release 1.1's final         |
|     | constraints are read. The ECO      |      | the clk budgets take              | database (run P30), slow    |
|     | rounds read them before any        |      | u_engine.fill_word[12], 0.102 ns  | and fast corners, one       |
|     | parasitics, so the register can    |      | before the mean, and read after   | corner a session            |
|     | lie away from the mean of the      |      | them u_engine.gather_word[238],   |                             |
|     | extracted arrivals (12 ps in P23). |      | on the mean. The clk port slacks  |                             |
|     |                                    |      | then move by up to 0.107 ns       |                             |
|     |                                    |      | (bist_en setup +0.314 ns before,  |                             |
|     |                                    |      | +0.208 ns after). At the fast     |                             |
|     |                                    |      | corner they move by 0.008 ns at   |                             |
|     |                                    |      | most, and the pclk port slacks by |                             |
|     |                                    |      | 0.004 ns at most.                 |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+

In the output, the rows marked ``after`` (constraints read after the
parasitics) follow sign-off's order and give release 1.1's figures. The ECO rounds
load both corners at once, so the register that they pick is not exactly
either corner's, and that case was not queried. The hold stage reads the
parasitics first but keeps the register that it picked before its clock
balance. The extraction that it picked it from is overwritten by the
stage's own, so that choice was not checked either. The output of the run
is kept in ``runs/review_queries_1.1.txt``.

The queries stop with a non-zero exit when an input is missing, a session
fails or a query finds nothing. Given a misspelt database path
(``REVIEW_ODB=build/p30/flow_rishi_acq/6_fnal.odb``) they stopped at once
with ``FAIL  build/p30/flow_rishi_acq/6_fnal.odb is missing``. With
``REVIEW_HOLD_PATTERN='^hold_\d+$'``, which no cell name matches, the first
stage session stopped with ``FAIL  no hold cell in
build/p30/flow_rishi_acq/4_cts.odb``.

3 Accumulate loop select
========================

The change to the accumulate loop's select (specification 4.5) was reviewed
in the same way, from the requirements, the specification and the changed
RTL. The review ran the old and the new unit side by side for about 1.59
million cycles, with resets inside words, gate closures, first blocks and
saturated fields, and found them equal on every output in every cycle. Its
one finding is listed in the following table.

+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| id  | failing case                       | sev. | fix                               | covered by                  |
+=====+====================================+======+===================================+=============================+
| L1  | Each read select copy drives eight | med. | Not made: repair puts a           | loop path report of run     |
|     | gates and the scan input of the    |      | ``sg13g2_buf_1`` after each copy, | P21, +0.227 ns at the slow  |
|     | next flop, nine loads against the  |      | and the loop still closes. Sixteen| corner                      |
|     | kit's limit of 8, so a buffer comes|      | copies of five loads each would   |                             |
|     | back between select and adds.      |      | remove the buffer. The            |                             |
|     |                                    |      | specification now states the nine |                             |
|     |                                    |      | loads.                            |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+

4 Window sum register
=====================

The change that adds ``WINDOW_SUM`` in release 1.2 was reviewed before its
RTL patch was written, from the requirements, the specification and the
change alone (register, RTL cone and ECO method). The review worked the
cases on paper, cycle by cycle where it mattered. Its findings are listed in
the following table. C7 changed the RTL cone, and C6, C9, C14 to C16, C18
and C28 changed the ECO script or the interface. The RTL change is now part
of the sources, and its bench checks run in the sign-off bench and in
``make lanes2``. The covers that name the ECO (its configuration, bench
faults, database and checks) were run for release 1.2 and left the tree
with it.

+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| id  | failing case                       | sev. | fix                               | covered by                  |
+=====+====================================+======+===================================+=============================+
| C2  | With one lane the sum stays below  | low  | None: the change asks for 26 bits | mutant run of the ECO       |
|     | 2^25, so a mutant of bit 25 cannot |      | at every lane count. The two-lane | configuration (no new       |
|     | be killed by the one-lane bench.   |      | run needs bit 25.                 | survivor), ``make lanes2``  |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C4  | An abort that leaves an earlier    | med. | Holds: an abort clears every read | ``backpressure`` (abort in  |
|     | read tag set adds a stale word to  |      | tag and ``pair_valid``, so no word| the search), ``resets``     |
|     | the next dwell's sum.              |      | survives into the next scan.      |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C5  | With two lanes and 16 bins the scan| med. | Holds: the clear needs state SCAN,| ``make lanes2``             |
|     | address wraps to 0 while words are |      | which the scan leaves at its last | (``window_sum`` at 16 bins) |
|     | in flight, clearing the sum.       |      | address.                          |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C6  | An OR term at the read data input  | med. | The term is qualified by the      | equivalence check of the    |
|     | that is not tied to the take of    |      | access's take, as the read decode | ECO, ``backpressure`` (load |
|     | the access changes a held response.|      | is.                               | cycle check)                |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C7  | The APB side decodes the core map  | med. | 0x11C joins the APB side's core   | ``resets`` (first cycle     |
|     | itself and answers 0x11C at once   |      | decode. The ECO takes over the    | after ``rst_n``), fault     |
|     | with ``apb_pslverr``; the planned  |      | next state of the four transfer   | ``local`` of the ECO bench, |
|     | cone left that decode out.         |      | registers and the request clock   | equivalence check           |
|     |                                    |      | gate's enable for it.             |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C8  | ID is unchanged, so firmware       | med. | None: the change keeps every other| none                        |
|     | cannot tell release 1.2 from 1.1   |      | register as it is. The release    |                             |
|     | without a read of 0x11C.           |      | notes name the change.            |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C9  | A report that lands between the    | low  | The interface gives the rule:     | ``registers``               |
|     | five reads of a report and its sum |      | ``STATUS[14:8]`` read before and  |                             |
|     | pairs two dwells unnoticed.        |      | after the five reads.             |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C13 | The adder inputs load the bank's   | med. | Each input joins the net of its   | loop path report on the ECO |
|     | read registers, which start the    |      | signal with room that is nearest  | database                    |
|     | accumulate loop.                   |      | the pair stage.                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C14 | Reset, clock, scan enable and data | med. | Every new pin joins a net under   | sign-off ``electrical`` on  |
|     | pins on existing nets break the    |      | the kit's limit of eight, and new | the ECO database            |
|     | kit's fanout limit of eight.       |      | buffers take the rest.            |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C15 | A reset taken from the synchronizer| med. | The new flops take the reset net  | scan flush of the ECO       |
|     | output resets the new flops in     |      | of ``report_beat0``, after the    | database                    |
|     | shift and breaks the chains.       |      | test mode multiplexer.            |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C16 | A new clock leaf that skips a level| med. | New leaves stand beside released  | insertion delay and skew    |
|     | arrives early against 35 ps of     |      | leaves under their parent, or     | check on the ECO database   |
|     | skew margin.                       |      | under a new branch beside a       |                             |
|     |                                    |      | released one, so every sink keeps |                             |
|     |                                    |      | its count of buffers.             |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C18 | 86 flops on the nearest chain make | low  | The new flops are spread over the | floorplan and scan check on |
|     | it 13% longer than the others.     |      | seven ``clk`` chains, which stay  | the ECO database            |
|     |                                    |      | within one flop.                  |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C19 | Fill removal and clock buffer      | low  | Holds: the frozen check counts no | sign-off ``frozen`` of the  |
|     | resizing fail a plain comparison   |      | fill cell (an exception for them  | ECO (run P31)               |
|     | of the released placement.         |      | matched no change in P31) and     |                             |
|     |                                    |      | allows resizing. Its start is     |                             |
|     |                                    |      | release 1.1's database, rebuilt to|                             |
|     |                                    |      | P30's checksums.                  |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C20 | The equivalence check needs scan   | low  | Scan is held off by the           | sign-off ``equiv`` of the   |
|     | held off and matching register     |      | configuration's inserted scan, the| ECO                         |
|     | names.                             |      | new flops take the names of the   |                             |
|     |                                    |      | patched synthesis, and the read   |                             |
|     |                                    |      | decode's default is 0.            |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C21 | The model has no window sum to     | med. | The model computes it, and every  | every run that reads the    |
|     | check the register against.        |      | case holds the sum of each dwell. | report registers            |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C28 | The interface does not say that a  | low  | Added to interface section 3.1.   | ``registers``,              |
|     | write to a read-only register ends |      |                                   | ``backpressure``            |
|     | without ``apb_pslverr``.           |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| C30 | The OR gate adds one level to every| low  | None needed if the paths close.   | setup report of the ECO run |
|     | path into the read data register.  |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+

In release 1.2's run (P35) the covers on the ECO database gave the
following. The loop paths keep +0.218 ns at worst, and the read word group
+0.310 ns (C13). The electrical check, the scan flush and the floorplan
and scan check pass, with the seven ``clk`` chains at 664 flops each (C14,
C15, C18). The frozen and equivalence checks pass (C19, C20). The read
data path that C30 names is the worst setup path, at +0.138 ns. For C16,
the rule changed after trial P33, where three new leaves beside distant
released leaves came up to 0.35 ns late: new leaves now go under new
branch buffers whose parent and size are chosen by measured arrival
(Rishi-ACQ release 1.2, section 2). In P35 each new branch hangs on the output
net of ``clock_tree1_t21`` or ``clock_tree2_t21``, beside the released
branch buffers there, so every sink keeps its count of buffers, and the
``clk`` skew is 0.318 ns.

The other cases held: the sum's width at both lane counts (C1),
back-to-back dwells (C3), a read in the cycle of the load (C10), adder
timing at the slow corner (C11, C12), hold on the new short paths (C17),
APB hypothesis reads and engine writes during the scan (C22), neighbour
reads (C23), ``NBINS`` changes and the first dwell (C24), an all-zero window
(C25), dropped and aborted reports (C26), resets in every phase (C27) and
four-state values after reset (C29). Their tests are the bench runs of the
ECO configuration and the four-state check.

5 Release 1.3 power plan
========================

The power measures of release 1.3 (specification section 10.2) put new
clock gates below the hub and at the leaf level of the pin channels, so
they were reviewed in the same way, from the requirements, the
specification, the changed RTL and the changed tree script, before any
tree stage had run on them. Two kinds of run back the figures. Slews and
delays come from OpenROAD's timer on the kit's Liberty at each corner, for
a ``sg13g2_buf_8`` mid that drives either a ``sg13g2_buf_4`` leaf or a read
gate, each over eight ``sg13g2_sdfrbpq_1`` and a lumped wire load. Gate
duties come from the bench's workload run on the changed RTL, which passes
at 46,805 cycles a block, with a monitor of the engine's and the lane
gate's enables added for the review. No synthesis, tree stage, sign-off or
power run was made. The findings are listed in the following table.

+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| id  | failing case                       | sev. | fix                               | covered by                  |
+=====+====================================+======+===================================+=============================+
| P1  | Each read gate, a sg13g2_slgcp_1   | high | A sg13g2_buf_4 leaf below each    | sign-off slew check at the  |
|     | (the kit's only size), drives its  |      | gate, which then drives one input | typical corner after a tree |
|     | eight read registers with no leaf  |      | (0.057 ns at the registers). The  | stage, to be run            |
|     | buffer. A byte's A_DOUT pins span  |      | read mids hang on the spine net   |                             |
|     | 79 um (bits 0 to 7 at x = 10.6 to  |      | beside the channel taps (six      |                             |
|     | 89.6 um), so the leaf net carries  |      | loads), so every register keeps   |                             |
|     | at least 11 fF of wire. The clock  |      | six cells below its hub driver,   |                             |
|     | pins then see 0.16 ns of slew at   |      | and the taps keep only the SRAM   |                             |
|     | the typical corner against         |      | clock buffers, one level above    |                             |
|     | sign-off's 150 ps (0.113 ns with   |      | the registers.                    |                             |
|     | no wire, 0.193 ns at 20 fF), where |      |                                   |                             |
|     | a sg13g2_buf_4 leaf gives 0.05 to  |      |                                   |                             |
|     | 0.06 ns. Neither balance checks    |      |                                   |                             |
|     | slews below a gate, so all 512     |      |                                   |                             |
|     | read register clock pins fail the  |      |                                   |                             |
|     | slew check.                        |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| P2  | The hypothesis bank's read         | med. | P1's leaf below each gate, after  | ``make loop-paths`` and the |
|     | register starts the loop's read    |      | which the balance levels the read | insertion delay and skew    |
|     | word group, +0.310 ns at the slow  |      | registers with the other sinks as | check after the tree stage, |
|     | corner in P35. Below a gate its    |      | before.                           | to be run                   |
|     | clock pins arrive 0.12 ns later    |      |                                   |                             |
|     | than below a sg13g2_buf_4 leaf (12 |      |                                   |                             |
|     | fF of wire), and the 0.24 ns clock |      |                                   |                             |
|     | slew adds 0.06 ns of               |      |                                   |                             |
|     | clock-to-output, so Q comes 0.87   |      |                                   |                             |
|     | ns after the mid's input instead   |      |                                   |                             |
|     | of 0.69 ns. The group falls to     |      |                                   |                             |
|     | about +0.13 ns, under the 0.2 ns   |      |                                   |                             |
|     | that every group kept. Stepping    |      |                                   |                             |
|     | the read mid up to sg13g2_buf_16   |      |                                   |                             |
|     | wins back a few tens of ps at      |      |                                   |                             |
|     | most, and the same 0.12 ns moves   |      |                                   |                             |
|     | 512 sinks against a skew of 0.318  |      |                                   |                             |
|     | ns (P35) under the 0.35 ns limit.  |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| P3  | On the bench's workload run        | med. | The lanes stay on the engine's    | sign-off power on the       |
|     | (261,185 cycles) the engine's gate |      | gate, and the total target of     | workload run, with and      |
|     | is open for 186,641 cycles and the |      | section 10.3 rises by 0.9 mW to   | without the lane gate, to   |
|     | lane gate for 185,016. The lane    |      | 29.9 mW, with the lanes' share    | be run                      |
|     | gate therefore removes 1,625 edges |      | taken out of its groups.          |                             |
|     | from each of the 757 lane flops,   |      |                                   |                             |
|     | 0.03 mW at 43 fJ an edge, against  |      |                                   |                             |
|     | the estimate of 0.9 mW. The lanes' |      |                                   |                             |
|     | new tree adds a root and up to     |      |                                   |                             |
|     | four quadrant and sixteen tap      |      |                                   |                             |
|     | buffers with their wire, which     |      |                                   |                             |
|     | toggle in the same 185,016 cycles, |      |                                   |                             |
|     | so the gate can raise the clock    |      |                                   |                             |
|     | network's power. The margin of     |      |                                   |                             |
|     | section 10.3 shrinks from 2.0 mW   |      |                                   |                             |
|     | to 1.1 mW or less.                 |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| P4  | Section 7.4 keeps every clk gate   | low  | Add ~rst_n to the enables of the  | a two-state run with rst_n  |
|     | open while rst_n is asserted, so   |      | lane and write gates, as the      | low from power-up and       |
|     | that a two-state simulation that   |      | engine's gate has it. The read,   | random initial values, to   |
|     | asserts the reset from power-up    |      | fill and gather registers have no | be run                      |
|     | resets the registers through a     |      | reset and need nothing.           |                             |
|     | clock edge. The lane gate and the  |      |                                   |                             |
|     | four write word gates are closed   |      |                                   |                             |
|     | in reset, because stage_valid,     |      |                                   |                             |
|     | lane_valid and write_request reset |      |                                   |                             |
|     | low. The lanes' multiply_stage and |      |                                   |                             |
|     | the 256 write word flops, which    |      |                                   |                             |
|     | have asynchronous resets, then see |      |                                   |                             |
|     | no edge in reset and keep their    |      |                                   |                             |
|     | initial values in such a           |      |                                   |                             |
|     | simulation. Silicon is not         |      |                                   |                             |
|     | affected.                          |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| P5  | Sections 7.1, 7.2 and 7.4 still    | low  | Section 7 restated for the        | specification section 7     |
|     | give release 1.2's tree: 14 gates, |      | release 1.3 tree with P1's fix,   |                             |
|     | two hub drivers, read registers    |      | once a tree stage has run.        |                             |
|     | under mid and leaf buffers and     |      |                                   |                             |
|     | gates only at the first level      |      |                                   |                             |
|     | below the hub. Release 1.3 has 24  |      |                                   |                             |
|     | gates and two level buffers on     |      |                                   |                             |
|     | four hub drivers, and 64 read      |      |                                   |                             |
|     | gates at the leaf level of the     |      |                                   |                             |
|     | channels, for which the skew       |      |                                   |                             |
|     | budget of section 7.2 has no       |      |                                   |                             |
|     | share.                             |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+

The other cases held. Every new gate's enable carries the engine's and the
load condition of release 1.2, with the abort term for the write words, so
the fill slots, the gather word and the write words load in the same
cycles after ``rst_n``, after an abort by ``CTRL.ENABLE`` or by ``rst_n`` in
mid-pass, and at pass and dwell boundaries. The lanes are clocked in every
cycle from an operand's entry to its write, so the mode pipeline and the
twiddle, which reaches the lane's weight stage from outside it, stay
aligned when the mode changes between the forward, multiply, inverse and
last inverse passes. The macro's output changes only on a read, because
write-through needs ``A_REN`` together with ``A_WEN``, which is never
asserted. ``read_issued`` follows the enables at the macro pins, BIST
accesses and the capture bank's arbitration included, so the held read
word equals the one that was reloaded before. ``read_issued`` has no reset,
and a spurious load after a reset or a scan shift takes the same word
again. Every new gate has its SCE on ``scan_en`` and the macros are
disabled in shift, so the chains shift through the gated registers.

The hub gates see the clock 1.2 to 1.5 ns before the registers that drive
their enables (section 7.2 and P35's arrivals), which leaves more than 5 ns
for enables a few gates deep, and a read gate's enable is launched after
its own clock edge. The hub drivers, read mids, channel taps and gates
drive at most eight loads each. ``read_issued`` drives eight gate enables
and its scan output, nine loads, which repair buffers as in L1 with most of
a cycle to spare. The 26 hub loads take four drivers, and the thirteenth
root is placed at the same point as the fourth driver, which the legalizer
separates. With 0.12 ns more on the read registers the insertion delay
stays under 2.55 ns (2.164 ns at most in P35), and hold from ``A_DOUT``
to the read registers gains the same 0.12 ns.

The fixes taken for release 1.3 and the runs that cover them are given in
the following table. Runs P37 to P49 are recorded in the run record of the
release 1.3 power measures, and P50 to P54 in that of the release 1.3
clock balance. P49 failed the clock slew check (234.7 ps behind a leaf
that its balance had sized down), and P53, release 1.3, passes it.

+-----+-----------------------------------------------------+-----------------------------------------+
| id  | fix taken                                           | covered by                              |
+=====+=====================================================+=========================================+
| P1  | One gate for each four bits of a read register,     | sign-off's clock slew check at the      |
|     | straight onto its four flops as a leaf of the       | typical corner, run P53 (127.2 ps at    |
|     | channel's mids. The leaf below a byte gate that the | most, against 150 ps)                   |
|     | finding proposed was tried in P40 and put the read  |                                         |
|     | registers 0.4 ns after the SRAM clock.              |                                         |
+-----+-----------------------------------------------------+-----------------------------------------+
| P2  | As P1, with the column branch of release 1.2 and no | ``make loop-paths`` and                 |
|     | level buffer at the hub (specification 7.1)         | ``make insertion-delay-final``, run P53 |
+-----+-----------------------------------------------------+-----------------------------------------+
| P3  | The lanes stay on the engine's gate, and the lane   | sign-off power, run P53                 |
|     | gate is described as left out (specification 10.2)  |                                         |
+-----+-----------------------------------------------------+-----------------------------------------+
| P4  | Section 7.4 restated: the unit gates are open in    | sign-off's gate-level runs from random  |
|     | reset, and the gates over conditional loads open    | starts, run P53                         |
|     | only with their loads. The enables lost the reset   |                                         |
|     | term, which reached the gates 0.75 ns late (P41).   |                                         |
|     | The lane gate is gone, and the write words have     |                                         |
|     | asynchronous resets.                                |                                         |
+-----+-----------------------------------------------------+-----------------------------------------+
| P5  | Section 7 restated for the tree as built            | specification 7.1 and 7.4               |
+-----+-----------------------------------------------------+-----------------------------------------+

6 Two-lane derivative
=====================

The plan of the two-lane derivative (specification section 11) was
reviewed in the same way, from the requirements, the specification, the
RTL at ``LANES`` = 2 and the flow scripts, against two trial runs. P55
left the lanes to the placer and reached the detailed route and the first
extraction of the ECO stage. P56 placed the lanes in their guides and
reached the stitched netlist. Its tree and global route reports were still
those of P55 and were not used. Two kinds of run back the figures. Clock
arrivals, slews, slacks and cell positions come from OpenROAD's timer on
the kit's Liberty at the slow and fast corners with the functional
constraints and their 5% derate, on P55's tree stage database with the
flow's wire models, and on P55's routed database with the parasitics that
its ECO stage extracted. The script of ``make loop-paths`` was run on the
same routed database. The same queries on release 1.3's tree stage and
routed databases give the comparisons. No flow stage, bench, sign-off or
power run was made. The findings are listed in the following table.

+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| id  | failing case                       | sev. | fix                               | covered by                  |
+=====+====================================+======+===================================+=============================+
| L1  | At the first trial's tree stage    | high | The south spine is balanced to    | ``make                      |
|     | (P55) the clk sinks spread over    |      | the north one, and the channel    | insertion-delay-final`` on  |
|     | 0.525 ns, from data_a1's write     |      | taps are sized so that the read   | the derivative's run of     |
|     | word registers (1.916 ns) to the   |      | registers arrive at most 0.15 ns  | record                      |
|     | channel read registers (2.344 to   |      | after the clk mean. Section 11.4  |                             |
|     | 2.441 ns). Release 1.3 read 0.390  |      | lists the skew as open until a    |                             |
|     | ns at the same stage and ended at  |      | hold stage has run on the         |                             |
|     | 0.379 ns, over the 0.35 ns target. |      | derivative.                       |                             |
|     | The SRAM clock pins (2.014 to      |      |                                   |                             |
|     | 2.109 ns) and the read registers   |      |                                   |                             |
|     | alone span 0.427 ns, against 0.360 |      |                                   |                             |
|     | ns in release 1.3. The read        |      |                                   |                             |
|     | registers of the two south         |      |                                   |                             |
|     | channels arrive 0.06 ns after      |      |                                   |                             |
|     | those of the north channels,       |      |                                   |                             |
|     | behind clock_column_south, a       |      |                                   |                             |
|     | sg13g2_buf_8 on 0.39 pF. Section   |      |                                   |                             |
|     | 11.4 checks the insertion delay    |      |                                   |                             |
|     | only.                              |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| L2  | At two lanes every data write is a | med. | At LANES = 2 the data and         | sign-off ``timing`` on the  |
|     | whole word, so synthesis merges    |      | spectrum masks are tied to all    | derivative's run of record, |
|     | the 64 flops of data_write_mask    |      | ones in the RTL, so each pair's   | the A_BM pins by name       |
|     | into one (release 1.3 kept two).   |      | mask multiplexer reduces to       |                             |
|     | That sg13g2_sdfrbpq_1 drives the   |      | port_bm or not pair_select.       |                             |
|     | mask inputs of both data pairs     |      | Section 3.5 states it.            |                             |
|     | through two sg13g2_buf_1 fanout    |      |                                   |                             |
|     | levels, with 2.56 ns of slew on    |      |                                   |                             |
|     | 0.41 pF. On P55's routed           |      |                                   |                             |
|     | extraction the path ends at        |      |                                   |                             |
|     | data_b1's A_BM[35] with -0.444 ns  |      |                                   |                             |
|     | of setup slack at the slow corner, |      |                                   |                             |
|     | where every SRAM input of release  |      |                                   |                             |
|     | 1.3 had at least +0.563 ns at the  |      |                                   |                             |
|     | same stage. spectrum_write_mask is |      |                                   |                             |
|     | merged to one flop in the same     |      |                                   |                             |
|     | way.                               |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| L3  | port_men, port_wen, port_ren,      | med. | Each pair registers its own copy  | ``make loop-paths`` (BIST   |
|     | port_addr and bist_active are      |      | of the five BIST controls at its  | port group) and sign-off    |
|     | single flops, and each reaches the |      | channel mouth, beside its         | ``timing`` on the           |
|     | control pins of all eight macros   |      | port_din and port_bm. The copies  | derivative's run of record  |
|     | over the 1,467 um column. On P55's |      | load from the same ports in the   |                             |
|     | routed extraction port_wen reaches |      | same cycle, so the BIST timing at |                             |
|     | data_a1's A_WEN with -0.564 ns of  |      | the ports is unchanged.           |                             |
|     | setup slack at the slow corner,    |      |                                   |                             |
|     | through a sg13g2_inv_1 on 0.48 pF  |      |                                   |                             |
|     | with 2.86 ns of slew. bist_active  |      |                                   |                             |
|     | reaches the hypothesis bank's      |      |                                   |                             |
|     | A_MEN with +0.008 ns, through a    |      |                                   |                             |
|     | sg13g2_buf_1 on 0.31 pF, in the    |      |                                   |                             |
|     | loop report's BIST port group      |      |                                   |                             |
|     | (+0.776 ns in release 1.3's final  |      |                                   |                             |
|     | database).                         |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| L4  | The BIST read select takes all 512 | med. | Each pair selects between its two | max slew report of the      |
|     | registered read bits, from         |      | banks at its channel mouth in the | global route stage and      |
|     | channels 1,100 um apart, into 64   |      | pair's module, so 256 read nets   | sign-off ``electrical`` on  |
|     | bist_dout registers. In P55 the    |      | run along the column instead of   | the derivative's run of     |
|     | last stage of bit 17's select (a   |      | 512 and the four-way select       | record                      |
|     | sg13g2_a22oi_1 at x = 877, y = 737 |      | stands beside the bist_dout       |                             |
|     | um) drives 315 um of wire to its   |      | registers. The global route stage |                             |
|     | register at y = 484 um. The trial  |      | must leave no slew above 1.5 ns.  |                             |
|     | global route left 5.51 ns of slew  |      |                                   |                             |
|     | on bit 27's _72713_/Y after its    |      |                                   |                             |
|     | repair, and the first ECO          |      |                                   |                             |
|     | extraction 4.45 ns at              |      |                                   |                             |
|     | bist_dout[17]/D, against the 1.5   |      |                                   |                             |
|     | ns limit. Release 1.3 had 3.57 ns  |      |                                   |                             |
|     | at most there before its ECO.      |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| L5  | ``make insertion-delay`` on a tree | low  | The check takes the fitted clock  | ``make insertion-delay`` on |
|     | stage database reads the           |      | wire values when it is given no   | the derivative's tree       |
|     | platform's wire values, 0.86e-4    |      | parasitics, and prints which      | stage, equal to the stage's |
|     | pF/um on Metal5. On P55's          |      | model it used.                    | report within 10 ps         |
|     | 4_cts.odb it passes with 1.685 to  |      |                                   |                             |
|     | 2.021 ns and 0.336 ns of skew,     |      |                                   |                             |
|     | while the tree stage's own report, |      |                                   |                             |
|     | on the fitted values of section    |      |                                   |                             |
|     | 7.3, reads 1.916 to 2.441 ns and   |      |                                   |                             |
|     | 0.525 ns.                          |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+
| L6  | Two figures of section 11 disagree | low  | Both figures are corrected in     | specification sections 11.3 |
|     | with the trial. An 800 um bus      |      | sections 11.3 and 11.5.           | and 11.5                    |
|     | carries 0.227 pF at the flow's     |      |                                   |                             |
|     | slow-corner signal wire model      |      |                                   |                             |
|     | (2.834e-4 pF/um), not 0.15 pF,     |      |                                   |                             |
|     | which is the fitted clock layer    |      |                                   |                             |
|     | value. P55's power grid report     |      |                                   |                             |
|     | gives 23 TopMetal1 straps of VDD   |      |                                   |                             |
|     | and 24 of VSS, against 22 and 23   |      |                                   |                             |
|     | in release 1.3, not 24 of each     |      |                                   |                             |
|     | against 23.                        |      |                                   |                             |
+-----+------------------------------------+------+-----------------------------------+-----------------------------+

The other cases held. A channel of 127.60 um holds 303 tracks on each of
Metal3 and Metal5 at the 0.42 um pitch, and a second lane adds no net to a
channel, so a pair's 362 nets take 60% of its 606 tracks. P56's trial
global route has no overflow in the channels and five single-net overflows
at the column's east edge (x = 792 to 799 um), against three in the
channels in P55. At the two-lane read rate the first forward stage reads
capture word 0 in cycle 16 after the block's last write and word 255 in
cycle 271, while the front end rewrites them no earlier than cycles 32
and 8,192. Its first write comes no earlier than cycle 32, and each write
delays the reads after it by one cycle only. On P55's routed extraction the
accumulate loop's read word group keeps +0.531 ns and the bypass group
+1.338 ns at the slow corner.

The engine's tree split its fullest tap cell into two taps of 320 and 319
sinks (``clock_tree10_t120`` and ``t121``), so their quadrant drives five
taps. Their sinks arrive at 2.225 to 2.277 ns, inside the engine tree's
2.127 to 2.288 ns. P55 and P56 stitch 798 and six times 797 flops on
``clk`` and 101 on ``pclk``, within the one flop that the floorplan check
allows. The worst hold slack at a macro input on P55's routed extraction
is -0.321 ns at the fast corner (``A_DIN[3]`` of ``data_a0``), against
-0.358 ns for release 1.3 at the same stage, which its hold stage
repaired. The register copies of L3 stand beside ``port_din`` and take
their hold buffers in the same way. Static IR drop scales with power, and
40.1 mW is 1.39 times release 1.3's 28.9 mW at 1.02 mV. The lanes' 13.5 mW
of the placement estimate in two guides of 450 um a side is about twice
the block's mean density, which still leaves the drop far below 3%. The
size, outline, channel height and insertion delays of section 11 agree
with P55's floorplan and tree stage reports.

The bench was not run for this review. Timing in shift mode, the power
budget of section 11.6 and P56's tree and route were not checked.

The fixes taken for release 1.4 and the runs that cover them are given in
the following table. P71 and P72 are the runs of record of the one-lane
block and the derivative (release notes of release 1.4). P58 and P59 were
those of the release's first issue.

+-----+-----------------------------------------------------+-----------------------------------------+
| id  | fix taken                                           | covered by                              |
+=====+=====================================================+=========================================+
| L1  | The hold stage's balance judges a step by the skew  | ``make insertion-delay-final``: 0.336   |
|     | first and aims the SRAM clock pins at 0.15 to 0.19  | ns in P58 and P67, passing; 0.444 ns in |
|     | ns before the register mean (specification 7.3,     | P59 with ``data_b1``'s SRAM clock pin   |
|     | runs P60 to P62), and after release 1.4 the aim may | 0.304 ns before the mean, and 0.438 ns  |
|     | take the macros' input hold below zero (run P65).   | in P70 and 0.435 ns in P72 with the     |
|     | The channel taps and the south spine were not       | channel read registers earliest, and    |
|     | changed. Group steps of sibling buffers were tried  | 0.371 ns in trial P73; open after three |
|     | in P73 and not merged.                              | attempts. Release 1.5: 0.344 ns in P74, |
|     |                                                     | passing, and 0.368 ns in P76, open      |
+-----+-----------------------------------------------------+-----------------------------------------+
| L2  | No RTL change. The merged mask flop's net is        | sign-off ``slack`` and ``electrical``   |
|     | buffered by the repair rounds.                      | of P59: no mask input among the failing |
|     |                                                     | paths or pins                           |
+-----+-----------------------------------------------------+-----------------------------------------+
| L3  | No RTL change. The repair rounds buffer the BIST    | sign-off ``slack`` of P59: no BIST      |
|     | controls; the bank select to ``data_b0`` read       | control among the 8 failing endpoints   |
|     | -1.532 ns after P59's first round and was repaired  |                                         |
|     | by its second.                                      |                                         |
+-----+-----------------------------------------------------+-----------------------------------------+
| L4  | No RTL change; the repair rounds buffer the select  | sign-off ``electrical`` of P59: missed  |
|     | nets, and after release 1.4 the ECO stage repairs   | on ``data_b0``'s ``read_data[17]`` net  |
|     | every pin over a sign-off limit (run P64), here by  | out of its channel (744.9 fF against    |
|     | a buffer beside the read register.                  | 600 fF); passing in P70 and P72; closed |
+-----+-----------------------------------------------------+-----------------------------------------+
| L5  | Without an extraction the check now takes the       | ``make insertion-delay`` on P59's       |
|     | stages' fitted wire models and names them in its    | ``4_cts.odb``: mean 2.268 ns and        |
|     | report. The checks of record read the final         | maximum 2.438 ns equal to the tree      |
|     | extraction, as before.                              | stage's report, minimum 2.040 against   |
|     |                                                     | 2.027 ns and ``pclk`` minimum 0.937     |
|     |                                                     | against 0.921 ns; closed                |
+-----+-----------------------------------------------------+-----------------------------------------+
| L6  | Both figures corrected in sections 11.3 and 11.5.   | specification 11.3 and 11.5             |
+-----+-----------------------------------------------------+-----------------------------------------+
