.. ============================================================================
.. 2026-12-23_channels.rst  Pin channel overflow and its fixes
.. ============================================================================

=======================================
Pin channel overflow of Rishi-ACQ
=======================================

1 Cause
=======

The trial global route of run P5 overflowed by 25,060, almost all of it in
the macro column. The router's own summary was the following.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          133419         85520           64.10%             0 /  4 / 5599
   Metal3          425205        250849           58.99%            11 /  0 / 12347
   Metal4          323342        106558           32.96%             0 /  7 / 2558
   Metal5          414284        126260           30.48%             9 /  0 / 4556
   Total          1296250        569187           43.91%            20 / 11 / 25060

The route guides of P5 were cut at x = 700 um, 96 um inside the column's east
edge. The pair B channel held about 534 horizontal guides there against about
420 tracks that the router offers on Metal3 and Metal5, and the net names gave
three causes.

1. Every macro took 64 mask nets of its own from the BIST multiplexer.
2. The four channels were one placement region, so the placer put the read
   registers of a bank in whichever channel lay nearest their loads. The
   capture bank's read registers stood in the pair B channel beside the
   engine, and their ``A_DOUT`` nets crossed two channels. The reference and
   spectrum registers stood in the pair A channel.
3. The read registers have no reset, so each has a tie cell on ``RESET_B``.
   These ties were not fenced, and 63 of their nets entered the pair B
   channel from its mouth.

2 Fixes
=======

The three causes were fixed one after the other, each in its own run.

- P6: both banks of a face-to-face pair share one mask bus, the four data
  banks one mask register, and an APB reference write waits while the
  spectrum is written (specification section 3.5, review row A2). Each
  channel is an exclusive region of its own, and a bank's read registers and
  ties are fenced into their own pair's channel.
- P7: the ties on the read registers' ``RESET_B`` join their registers'
  channel. The scan ports of chains 0 to 6 were found unconstrained, because
  a ``-regexp`` bus pattern matched nothing, and are now named in the SDC.
- P8: each read register is placed in one of the two rows nearest its
  macro's pin edge, centred on its ``A_DOUT`` pin, and the accumulate loop
  (891 gates and its registers) is placed in the south channel beside the
  hypothesis bank's pins, as the specification's floorplan section asks.
  With the registers left to the placer, the clock-tree trial saw ``A_DOUT``
  loads of up to 0.18 pF against the 0.064 pF limit. The clock tree of P8
  (insertion 1.76 ns to 2.35 ns, setup -0.344 ns, hold +0.037 ns) was then
  routed, and the global route stopped with an overflow of 732 (GRT-0116),
  most of it at the south channel's mouth and over the east end of the
  hypothesis bank, on the capture and hypothesis read data, the sample
  stream and the loop's clock leaves. The loop's gates take tracks that the
  channel's buses need.
- P9: as P8, with the accumulate loop at the south channel's mouth again.

The figures of the runs are given in the following table. Timing is at
placement with ideal clocks, slow corner for setup and fast for hold.

+--------------------------+----------+--------+--------+--------+
| figure                   | P5       | P6     | P7     | P8     |
+==========================+==========+========+========+========+
| trial route overflow     | 25,060   | 547    | 15     | 117    |
+--------------------------+----------+--------+--------+--------+
| of it over the macros    | 17,968   | 165    | 6      | 24     |
+--------------------------+----------+--------+--------+--------+
| of it in the channels    | 6,957    | 382    | 9      | 93     |
+--------------------------+----------+--------+--------+--------+
| route wire length, mm    | 5,008    | 3,867  |        |        |
+--------------------------+----------+--------+--------+--------+
| setup WNS, ns            | -0.031   | -0.276 | -0.019 | -0.271 |
+--------------------------+----------+--------+--------+--------+
| setup TNS, ns            | -0.136   | -0.280 | -0.040 | -1.653 |
+--------------------------+----------+--------+--------+--------+
| hold WNS, ns             | -0.174   | -0.174 | -0.173 | -0.162 |
+--------------------------+----------+--------+--------+--------+
| cell area, um2           | 568,080  | 557,449| 557,342| 562,678|
+--------------------------+----------+--------+--------+--------+

The RTL change also removed 428 logic cells (30,410 to 29,982 at the first
synthesis), so the outline shrank to 1,678.56 um x 1,398.60 um and the
channels to 104.92 um. The remaining overflow of P8 lies at the mouth of the
south channel (x = 700 um to 800 um), where the loop's magnitude inputs and
the channel's buses meet. The worst placed paths of P6 and P8 are the lane's
multiply from ``multiply_stage[1]`` to the products, which repair moves by
a few tenths from run to run.

3 Not done
==========

Timing after the trial route reads 2 to 3 ns worse than at placement in P6
to P8. Some of it is real (the read registers' outputs run up to 800 um to
the engine), and some is not: the enable nets of the macros read slews of
78 ns from an 800 um route, which the delay calculator in a fresh session
gives as 0.34 ns. These are judged again after the clock tree, with repair
on global-route parasitics.
