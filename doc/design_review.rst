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
