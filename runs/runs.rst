.. ============================================================================
.. runs.rst  Table of implementation runs
.. ============================================================================

=====================
Rishi-ACQ run table
=====================

1 Runs
======

Every deciding run of the flow is listed in the following table. Timing is at
the slow corner with 5% OCV and 0.2 ns setup uncertainty, with placement
parasitics and ideal clocks, and hold at the fast corner. Overflow is the
trial global route's total (GRT-0096).

+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| run  | LANES | stage  | change         | WNS ns  | TNS ns   | hold ns | overflow | cell um2   |
+======+=======+========+================+=========+==========+=========+==========+============+
| P1   | 2     | place  | first full RTL | -0.687  | -8.53    | -0.170  | not run  | 700,658    |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P2   | 2     | place, | channel fences,| -3.367  | -196.9   | -0.198  | 43,876   | not kept   |
|      |       | trial  | trial route    |         |          |         |          |            |
|      |       | route  |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P3   | 2     | place, | split lane     | -1.198  | -83.6    | -0.174  | 18,225   | 741,284    |
|      |       | trial  | multiplies,    |         |          |         |          |            |
|      |       | route  | registered BIST|         |          |         |          |            |
|      |       |        | hold           |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P4   | 1     | place, | one lane       | -1.054  | -9.88    | -0.172  | 25,308   | 592,037    |
|      |       | trial  |                |         |          |         |          |            |
|      |       | route  |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P5   | 1     | place, | placement      | -0.031  | -0.14    | -0.174  | 25,060   | 568,080    |
|      |       | trial  | buffers        |         |          |         |          |            |
|      |       | route  | removed,       |         |          |         |          |            |
|      |       |        | repair_timing  |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P6   | 1     | place, | shared mask    | -0.276  | -0.28    | -0.174  | 547      | 557,449    |
|      |       | trial  | buses, one     |         |          |         |          |            |
|      |       | route  | region a       |         |          |         |          |            |
|      |       |        | channel        |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P7   | 1     | place, | read register  | -0.019  | -0.04    | -0.173  | 15       | 557,342    |
|      |       | trial  | reset ties     |         |          |         |          |            |
|      |       | route  | fenced         |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P8   | 1     | clock  | read registers | -0.344  | -0.80    | +0.037  | 732      | not kept   |
|      |       | tree,  | at their pins, |         |          |         | (GRT-0116|            |
|      |       | global | loop in the    |         |          |         | stopped) |            |
|      |       | route  | south channel  |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P9   | 1     | clock  | loop at the    | -0.390  | -9.02    | +0.036  | 0        | 566,164    |
|      |       | tree,  | channel mouth, |         |          |         |          | (placed)   |
|      |       | global | no BufferMove  |         |          |         |          |            |
|      |       | route  | in repair      |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P10  | 1     | routed,| full rebuild,  | -2.177  | -247.4   | -0.841  | 0        | not kept   |
|      |       | antenna| detailed route,|         |          |         |          |            |
|      |       | rounds | antennas       |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P11  | 1     | ECO,   | repair on      | -2.254  | -36.7    | -0.302  | 0        | not kept   |
|      |       | routed | extracted      |         |          |         |          |            |
|      |       | again  | parasitics,    |         |          |         |          |            |
|      |       |        | whole new route|         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P12  | 1     | clock  | wire models    | -1.050  | -40.0    | +0.039  | not run  | 609,940    |
|      |       | tree   | x1.46, 1.0 ns  |         |          |         |          | (placed)   |
|      |       |        | transitions,   |         |          |         |          |            |
|      |       |        | clock entry    |         |          |         |          |            |
|      |       |        | buffer         |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P13  | 1     | clock  | lane stage-3   | -1.675  | -60.1    | +0.038  | 79       | 613,440    |
|      |       | tree,  | sum split,     |         |          |         | (GRT-0116|            |
|      |       | global | 1.0 ns limit   |         |          |         | stopped) |            |
|      |       | route  |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P14  | 1     | final, | 1.5 ns limit,  | -1.121  | -52.6    | -0.244  | 2        | 650,263    |
|      |       | whole  | ECO with a new |         |          |         |          | (final)    |
|      |       | sign-  | route, antenna |         |          |         |          |            |
|      |       | off    | rounds         |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P15  | 1     | final, | weight stage,  | -2.292  | -37.3    | -0.253  | 34       | 667,188    |
|      |       | whole  | ECO keeps the  |         |          |         |          | (final)    |
|      |       | sign-  | clock wires    |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P16  | 1     | final, | pair copies of | -0.316  | -0.90    | -0.101  | 0        | 704,210    |
|      |       | whole  | BIST data,     |         |          |         |          | (final)    |
|      |       | sign-  | sign-off's RC  |         |          |         |          |            |
|      |       | off    | corners, two   |         |          |         |          |            |
|      |       |        | ECO rounds     |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P17  | 1     | final, | a clock gate   | -0.441  | -0.67    | -0.038  | 0        | 700,199    |
|      |       | whole  | for each pair  |         |          |         |          | (final)    |
|      |       | sign-  |                |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P18  | 1     | final, | scan port      | -0.116  | -0.12    | -0.055  | 0        | 714,034    |
|      |       | whole  | buffers, row   |         |          |         |          | (final)    |
|      |       | sign-  | halo, repair   |         |          |         |          |            |
|      |       | off    | margins        |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P19  | 1     | final, | register tree  | -0.139  | -0.27    | -0.152  | 0        | 715,168    |
|      |       | whole  | trim, from     |         |          |         |          | (final)    |
|      |       | sign-  | P18's route    |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P20  | 1     | tree,  | designed tree, | -0.354  | -0.62    | -0.019  | 0        | not kept   |
|      |       | global | trial on P19's | (grt)   | (grt)    | (grt)   |          |            |
|      |       | route  | netlist        |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P21  | 1     | final, | designed tree, | +0.178  | 0        | +0.031  | 0        | 691,118    |
|      |       | whole  | loop select    |         |          |         |          | (final)    |
|      |       | sign-  | copies         |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P22  | 1     | final, | balance on the | +0.218  | 0        | +0.031  | 0        | 691,194    |
|      |       | whole  | global route,  |         |          |         |          | (final)    |
|      |       | sign-  | hold stage     |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P23  | 1     | final, | balance on each| +0.038  | 0        | +0.038  | 0        | not        |
|      |       | timing | ECO round's    |         |          |         |          | measured   |
|      |       | groups | extraction     |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P24  | 1     | eco2,  | SRAM input     | -0.090  | -0.090   | +0.044  | 0        | not        |
|      |       | stopped| drivers in the |         |          |         |          | measured   |
|      |       |        | ECO            |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P25  | 1     | final, | SRAM input     | +0.218  | 0        | +0.031  | 0        | not        |
|      |       | timing | driver in the  |         |          |         |          | measured   |
|      |       | groups | hold stage     |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P26  | 1     | final, | release 1.0,   | +0.218  | 0        | +0.031  | 0        | 691,199    |
|      |       | whole  | slew pin in the|         |          |         |          | (final)    |
|      |       | sign-  | hold stage     |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P27  | 1     | final, | clock balance  | +0.208  | 0        | +0.048  | 0        | not        |
|      |       | timing | in the hold    |         |          |         |          | measured   |
|      |       | groups | stage          |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P28  | 1     | eco2,  | trunk wire     | -0.231  | -0.540   | +0.043  | 0        | not        |
|      |       | stopped| rule           |         |          |         |          | measured   |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P29  | 1     | views  | P27 at 8       | +0.207  | 0        | +0.048  | 0        | not        |
|      |       |        | threads        |         |          |         |          | measured   |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P30  | 1     | final, | release 1.1    | +0.208  | 0        | +0.048  | 0        | 691,114    |
|      |       | whole  |                |         |          |         |          | (final)    |
|      |       | sign-  |                |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P31  | 1     | final, | window sum ECO | -2.150  | -27.40   | +0.035  | 0        | 704,760    |
|      |       | whole  | on P30         |         |          |         |          | (final)    |
|      |       | sign-  |                |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P32  | 1     | hold,  | ECO array near | -1.095  | not      | not     | 0        | not        |
|      |       | stopped| its clock      |         | measured | measured|          | measured   |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P33  | 1     | final, | ECO logic      | +0.069  | 0        | +0.031  | 0        | 705,392    |
|      |       | whole  | mapped for     |         |          |         |          | (final)    |
|      |       | sign-  | delay          |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P34  | 1     | final, | ECO clock      | +0.124  | 0        | +0.032  | 0        | 705,363    |
|      |       | whole  | branches by    |         |          |         |          | (final)    |
|      |       | sign-  | measurement    |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P35  | 1     | final, | release 1.2    | +0.138  | 0        | +0.039  | 0        | 705,484    |
|      |       | whole  |                |         |          |         |          | (final)    |
|      |       | sign-  |                |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P36  | 1     | final, | release 1.2 in | +0.138  | 0        | +0.039  | 0        | 705,484    |
|      |       | whole  | one command    |         |          |         |          | (final)    |
|      |       | sign-  |                |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P37  | 1     | clock  | one read gate  | -2.004  | not kept | not kept| not kept | not kept   |
|      |       | tree   | a bank         |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P38  | 1     | clock  | byte read      | -1.610  | -11.9    | +0.048  | not kept | not kept   |
|      |       | tree   | gates as       |         |          |         |          |            |
|      |       |        | leaves         |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P39  | 1     | clock  | byte gates at  | -1.582  | -52.2    | +0.049  | not kept | not kept   |
|      |       | tree   | the mid level  |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P40  | 1     | clock  | leaf below     | -1.052  | -60.4    | -0.075  | not kept | not kept   |
|      |       | tree   | each byte      |         |          |         |          |            |
|      |       |        | gate, lane     |         |          |         |          |            |
|      |       |        | gate out       |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P41  | 1     | clock  | four-bit read  | -0.889  | -20.2    | +0.050  | not kept | not kept   |
|      |       | tree   | gates          |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P42  | 1     | clock  | SRAM buffers   | -1.844  | -71.6    | +0.049  | not kept | not kept   |
|      |       | tree   | on spine       |         |          |         |          |            |
|      |       |        | points         |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P43  | 1     | final, | read gates as  | -0.857  | -1.72    | +0.058  | 0        | 703,690    |
|      |       | whole  | leaves of the  |         |          |         |          | (final)    |
|      |       | sign-  | channel mids   |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P44  | 1     | hold   | wrapped        | +0.012  | 0        | +0.038  | 0        | not kept   |
|      |       |        | operators      | (eco2)  |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P45  | 1     | clock  | balance aimed  | not     | not kept | not     | not kept | not kept   |
|      |       | tree   | at the 90th    | kept    |          | kept    |          |            |
|      |       |        | percentile     |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P46  | 1     | clock  | balance steps  | not     | not kept | not     | not kept | not kept   |
|      |       | tree   | kept only if   | kept    |          | kept    |          |            |
|      |       |        | the spread     |         |          |         |          |            |
|      |       |        | does not widen |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P47  | 1     | place  | wrapped        | -10.490 | -1688    | -0.152  | 23,729   | 670,179    |
|      |       |        | operators out  |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P48  | 1     | place  | ABC clock      | -10.490 | -1688    | -0.152  | 23,729   | not kept   |
|      |       |        | target 6.3 ns  |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P49  | 1     | final, | placement at   | +0.103  | 0        | +0.040  | 0        | see record |
|      |       | whole  | 15% overflow,  |         |          |         |          |            |
|      |       | sign-  | third setup    |         |          |         |          |            |
|      |       | off    | repair         |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P50  | 1     | cts    | clock wire C   | -0.792  | -10.17   | +0.042  | not run  | not kept   |
|      |       |        | fitted, mean   |         |          |         |          |            |
|      |       |        | aim, root floor|         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P51  | 1     | cts    | roots beside   | -0.857  | -10.49   | +0.049  | not run  | not kept   |
|      |       |        | their gates    |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P52  | 1     | hold   | P51 on, hold   | -0.086  | -0.135   | +0.037  | 0        | not kept   |
|      |       |        | stage forms a  |         |          |         |          |            |
|      |       |        | to e           |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P53  | 1     | final, | release 1.3    | +0.065  | 0        | +0.042  | 0        | 701,467    |
|      |       | whole  |                |         |          |         |          |            |
|      |       | sign-  |                |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P54  | 1     | final  | SRAM clocks    | +0.088  | 0        | +0.012  | 0        | not kept   |
|      |       |        | aimed 0.12 ns  |         |          |         |          |            |
|      |       |        | early (trial)  |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P55  | 2     | grt    | derivative,    | -2.349  | -47.39   | -0.264  | 4        | 785,630    |
|      |       |        | lanes left to  |         |          |         |          | (placed)   |
|      |       |        | the placer     |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P56  | 2     | grt    | lane guides    | -0.716  | -7.84    | -0.019  | 0        | 792,027    |
|      |       |        |                |         |          |         |          | (placed)   |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P57  | 2     | place  | guides above   | -1.388  | -47.14   | -0.197  | 15       | 791,341    |
|      |       |        | the capture    |         |          |         |          |            |
|      |       |        | bank           |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P58  | 1     | final, | release 1.4,   | +0.067  | 0        | +0.031  | 0        | 701,739    |
|      |       | whole  | one lane       |         |          |         |          |            |
|      |       | sign-  |                |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P59  | 2     | final, | release 1.4,   | -0.308  | -1.138   | +0.020  | 0        | see release|
|      |       | whole  | derivative     |         |          |         |          | notes      |
|      |       | sign-  |                |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P60  | 1     | final  | hold stage     | +0.082  | 0        | +0.022  | 0        | not kept   |
|      |       |        | spread first,  |         |          |         |          |            |
|      |       |        | SRAM aim       |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P61  | 1     | final  | window at the  | +0.071  | 0        | +0.042  | 0        | not kept   |
|      |       |        | latest sink,   |         |          |         |          |            |
|      |       |        | aim again      |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P62  | 1     | final  | SRAM pins in   | +0.067  | 0        | +0.031  | 0        | not kept   |
|      |       |        | the window     |         |          |         |          |            |
|      |       |        | cost           |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P63  | 2     | final  | setup ECO      | +0.055  | 0        | +0.020  | not run  | not kept   |
|      |       |        | stage on P59's |         |          |         |          |            |
|      |       |        | hold database  |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P64  | 2     | setup  | electrical     | +0.056  | 0        | +0.020  | not run  | not kept   |
|      |       | ECO    | repair in the  |         |          |         |          |            |
|      |       |        | setup ECO      |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P65  | 2     | hold   | SRAM aim with  | -0.225  | -0.759   | +0.000  | not run  | not kept   |
|      |       |        | a hold floor of|         |          |         |          |            |
|      |       |        | -0.12 ns       |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P66  | 2     | grt    | one-lane pin   | -2.588  | -12.03   | -0.056  | 0        | not kept   |
|      |       |        | order          |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P67  | 1     | final, | ``988fac0``,   | +0.067  | 0        | +0.031  | 0        | 701,739    |
|      |       | whole  | one lane       |         |          |         |          |            |
|      |       | sign-  |                |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P68  | 2     | setup  | ``988fac0``,   | +0.078  | 0        | -0.001  | 0        | stopped    |
|      |       | ECO    | derivative,    |         |          |         |          |            |
|      |       |        | clean run      |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P69  | 2     | setup  | hold margin in | +0.073  | 0        | +0.038  | not run  | not kept   |
|      |       | ECO    | the ECO stage, |         |          |         |          |            |
|      |       |        | on P65         |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P70  | 2     | final, | ECO stage of   | +0.076  | 0        | +0.040  | 0        | 859,750    |
|      |       | whole  | ``da8a191`` on |         |          |         |          |            |
|      |       | sign-  | P68's hold     |         |          |         |          |            |
|      |       | off    | database       |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P71  | 1     | final, | ``45521b2``,   | +0.067  | 0        | +0.031  | 0        | 701,739    |
|      |       | whole  | one lane,      |         |          |         |          |            |
|      |       | sign-  | release 1.4    |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P72  | 2     | final, | ``45521b2``,   | +0.073  | 0        | +0.038  | 0        | 859,755    |
|      |       | whole  | derivative,    |         |          |         |          |            |
|      |       | sign-  | release 1.4    |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P73  | 2     | setup  | sibling group  | +0.059  | 0        | +0.031  | not run  | not kept   |
|      |       | ECO    | steps in the   |         |          |         |          |            |
|      |       |        | balance, on    |         |          |         |          |            |
|      |       |        | P68            |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P74  | 1     | final, | ``33288d6``,   | +0.100  | 0        | +0.030  | 0        | 698,230    |
|      |       | whole  | repaired RTL,  |         |          |         |          |            |
|      |       | sign-  | release 1.5    |         |          |         |          |            |
|      |       | off    |                |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P75  | 2     | hold   | ``33288d6``,   | -0.392  | not kept | +0.026  | not run  | not kept   |
|      |       |        | repaired RTL;  |         |          |         |          |            |
|      |       |        | setup ECO      |         |          |         |          |            |
|      |       |        | stage stopped  |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P76  | 2     | final, | ``812ce36``,   | +0.038  | 0        | +0.026  | 0        | 860,624    |
|      |       | whole  | ECO rounds in  |         |          |         |          |            |
|      |       | sign-  | sessions, on   |         |          |         |          |            |
|      |       | off    | P75's build    |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+
| P77  | 1     | final, | ``812ce36``,   | +0.100  | 0        | +0.030  | 0        | 698,230    |
|      |       | whole  | ECO rounds in  |         |          |         |          |            |
|      |       | sign-  | sessions, on   |         |          |         |          |            |
|      |       | off    | P74's build    |         |          |         |          |            |
+------+-------+--------+----------------+---------+----------+---------+----------+------------+

The records of P37 to P49 are in ``2026-12-25_power_release.rst``. The
figures of P37 to P42 and P45 to P46 are those of their tree stage on
placement estimates, P44's those of its second repair round on extracted
parasitics, and P43's and P49's sign-off's on the final database.
The records of P50 to P54 are in ``2026-12-26_clock_balance.rst``. P50's
and P51's figures are those of their tree stage on placement estimates,
P52's those of form b of its hold stage on the stage's extraction,
P53's sign-off's on the final database, and P54's those of its finish
stage, without sign-off. P53, in a clean clone whose build
folder started empty, is release 1.3 and the run of record; its release
notes are "Rishi-ACQ release 1.3" (``release_1.3.rst``), and its layout
and clock tree are ``route.png`` and ``clock_tree.png``. PB1, the power
breakdown of P53's final database, is recorded in the release notes,
section 2.
P58 and P59, in clean clones of commit ``5ab85e2`` whose build folders
started empty, are release 1.4's runs of record of the one-lane block and
the derivative, with sign-off's figures on their final databases; they are
recorded in the release notes "Rishi-ACQ release 1.4"
(``release_1.4.rst``), and their layouts and clock trees are
``route.png``, ``clock_tree.png``, ``route_l2.png`` and
``clock_tree_l2.png``.
The records of P55 to P57, the derivative's first runs, are in
``2026-12-26_derivative.rst``. P55's and P56's figures are those of their
global route stage (cell area as placed), and P57's those of its
placement stage with its trial route. P60 to P62 are trials 1 to 3 of
"Clock skew in the hold stage, trials after run P53"
(``2026-12-26_clock_skew.rst``), each a hold stage on a copy of P53's
antenna database, with sign-off's timing figures on its final database;
their clock skew was 0.386, 0.348 and 0.336 ns.
P63 ran the setup ECO stage, finish and views on a copy of P59's build
folder after P59's hold stage, and its figures are sign-off's timing
group on its final database. P59 read -0.308 ns of setup there. The
record is "Setup ECO stage of the derivative, run P63".
P65 ran the hold stage with the SRAM aim's lower hold floor on a copy of
P59's antenna database, and its figures are those of the stage's third
round on its own extraction ("SRAM clock aim below zero hold, run P65").
P66 placed the derivative with its pins in the one-lane order, and its
figures are those of its global route stage ("Derivative pins in the
one-lane order, run P66").
P67 and P68 ran ``make signoff`` from empty build folders in clean clones
of commit ``988fac0``. P67's figures are sign-off's on its final database,
equal to P58's. P68 stopped in its setup ECO stage, and its figures are
that stage's on its own extraction. P69 ran the ECO stage with its hold
margin on P65's hold database, and P70 ran the ECO stage of ``da8a191``,
finish, views and sign-off on a copy of P68's build folder up to its hold
stage, with sign-off's figures on its final database. Their records are
"Hold margin in the ECO stage, run P69" and "Clean runs of both designs,
runs P67, P68 and P70".
P71 and P72 ran ``make signoff`` from empty build folders in clean clones
of commit ``45521b2``, side by side, and are release 1.4's runs of record,
with sign-off's figures on their final databases (run record "Release
runs of both designs, runs P71 and P72"). P73 ran the hold stage with
the balance's group steps (branch ``skew-group``), the ECO stage, finish
and the slow view on a copy of P68's antenna database, and its figures
are the ECO stage's on its own extraction ("Clock balance by sibling
groups, run P73").
P74 and P75 ran ``make signoff`` from empty build folders in clean clones
of commit ``33288d6``, side by side. P74 is release 1.5's run of record of
the one-lane block, with sign-off's figures on its final database. P75's
figures are those of its hold stage's third round on the stage's own
extraction, because its setup ECO stage stopped with signal 11 in the
detailed router, also when started again (run record "Release 1.5
repairs and runs P74 and P75").
P76 and P77 ran ``make signoff`` in clean clones of commit ``812ce36``,
whose setup ECO stage runs each round in a session of its own, on copies
of P75's and P74's build folders, so that only the setup ECO stage and
the stages after it were built again. Their figures are sign-off's on
their final databases. P77's database is P74's, byte for byte. They are
release 1.5's runs of record (run record "Setup ECO rounds in sessions
of their own, runs P76 and P77").

The records of P1 to P5 are in ``2026-12-23_placement.rst`` and those of P5
to P9 in ``2026-12-23_channels.rst``, P10 in ``2026-12-23_routing.rst``, and
P11 to P14 in ``2026-12-24_eco.rst``. P11's timing is extracted after its
new route, and its antenna stage stopped (DRT-1010). P14's figures are
sign-off's on the final database (slow-corner setup of ``func``, its TNS
summed over the missing endpoints, and fast-corner hold), with 1 DRC marker.
P15's are of the same kind, with no DRC marker. P16 to P19 are recorded in
``2026-12-24_closure.rst``, with sign-off's figures of the same kind and the
overflow of the tree stage's global route. P20 to P22 are recorded in
``2026-12-24_clock_tree.rst``. P20's figures are those of its global route
stage, and P21's and P22's are sign-off's, from empty build folders at
commits ``6665143`` and ``367c19f``. P23 to P26 are recorded in
``2026-12-24_release.rst``. P23's and P25's figures are sign-off's timing
groups on their final databases, and P24's are those of its second ECO
round, where it was stopped. P26, from an empty build folder at commit
``2e408ab``, is release 1.0 and the run of record; its release notes are
``release_1.0.rst``, its layout is ``route.png`` and its clock tree
``clock_tree.png`` until release 1.1. P27 to P30 are recorded in
``2026-12-25_balance.rst``. P27's figures are sign-off's timing groups on its
final database, P28's are those of its first ECO round (its second stopped
in the router), and P29's are the finish stage's own. P30, from an empty
build folder at commit ``7a880d5``, is release 1.1 and the run of record;
its release notes are ``release_1.1.rst``, and its layout and clock tree
were ``route.png`` and ``clock_tree.png`` until release 1.2. P31 and P32, the first trials of the window
sum ECO on a copy of P30's build, are recorded in
``2026-12-25_window_sum_eco.rst``; P31's figures are those of its sign-off
run of the ECO configuration, and P32's are the
hold stage's on the antenna stage's extraction. P33 to P35 are recorded in
"Window sum ECO, closure and release 1.2", with the ECO configuration's
sign-off figures on each final database. P33 and P34 ran on copies of P30's
build. P35, in a clean clone whose build folder started empty, is release
1.2 and the run of record; its release notes are "Rishi-ACQ release 1.2",
its layout and clock tree were ``route.png`` and ``clock_tree.png`` until
release 1.3. P36 repeats it in one ``make -j2 signoff`` from an empty build folder on a
clean checkout of the release commit, with the same verdicts and the same
netlist and SPEF checksums.
``signoff.csv`` holds the figures that P35's sign-off runs recorded, for
the released design (equal to P30's) and for the ECO.
P10's timing is extracted from the routed block before the ECO, and it has
6 router markers left after the antenna rounds. The layout picture of P5 is
``place.png``. From P8 on, the timing columns are after the clock tree
(propagated clocks, placement parasitics) and the overflow is that of the
global route after the tree.

2 Releases
==========

A release is named by its commit. The repository carries no tags, so a
release is checked out by its commit, which ``git log`` shows in any clone.
Its run of record is ``make signoff`` from an empty build folder on a clean
checkout of that commit, followed by ``signoff run --release`` on the same
build. The releases are listed in the following table.

+---------+-------------+---------------+------------------------------------------+------------------------------+
| release | commit      | run of record | verdict                                  | release notes                |
+=========+=============+===============+==========================================+==============================+
| 1.0     | ``2e408ab`` | P26           | SIGNOFF PASS (31 passed, and 32 with     | Rishi-ACQ release 1.0        |
|         |             |               | ``--release``). Not signed off, because  | (``release_1.0.rst``)        |
|         |             |               | the block's own insertion delay check    |                              |
|         |             |               | fails on the ``clk`` skew (0.498 ns      |                              |
|         |             |               | against 0.35 ns).                        |                              |
+---------+-------------+---------------+------------------------------------------+------------------------------+
| 1.1     | ``7a880d5`` | P30           | SIGNOFF PASS (31 passed, and 32 with     | Rishi-ACQ release 1.1        |
|         |             |               | ``--release``), and every own check      | (``release_1.1.rst``)        |
|         |             |               | passes. Signed off.                      |                              |
+---------+-------------+---------------+------------------------------------------+------------------------------+
| 1.2     | ``3764b49`` | P35           | SIGNOFF PASS of the ECO configuration    | Rishi-ACQ release 1.2        |
|         |             |               | (32 passed, and 33 with ``--release``),  | (``release_1.2.rst``)        |
|         |             |               | and every own check                      |                              |
|         |             |               | passes on the ECO's database. Signed     |                              |
|         |             |               | off.                                     |                              |
+---------+-------------+---------------+------------------------------------------+------------------------------+
| 1.3     | ``c0bec2e`` | P53           | SIGNOFF PASS (30 passed, and 32 with     | Rishi-ACQ release 1.3        |
|         |             |               | ``--release``), 28.88 mW. Every own      | (``release_1.3.rst``)        |
|         |             |               | check passes but the ``clk`` skew        |                              |
|         |             |               | (0.379 ns against 0.35 ns), which stays  |                              |
|         |             |               | open.                                    |                              |
+---------+-------------+---------------+------------------------------------------+------------------------------+
| 1.4,    | ``f634916`` | P58, P59      | One-lane block: SIGNOFF PASS (30 passed, | Rishi-ACQ release 1.4        |
| first   |             |               | and 32 with ``--release``), 28.99 mW,    | (``release_1.4.rst``)        |
| issue   |             |               | and every own check passes, with the     |                              |
|         |             |               | ``clk`` skew at 0.336 ns. Signed off.    |                              |
|         |             |               | Derivative: SIGNOFF FAIL (27 passed);    |                              |
|         |             |               | setup -0.308 ns, three electrical limits,|                              |
|         |             |               | the skew (0.444 ns) and the power budget |                              |
|         |             |               | (43.51 mW) missed. Not signed off.       |                              |
+---------+-------------+---------------+------------------------------------------+------------------------------+
| 1.4     | ``f7b1b2d`` | P71, P72      | One-lane block: SIGNOFF PASS (31 passed, | Rishi-ACQ release 1.4        |
|         |             |               | and 32 with ``--release``), 28.99 mW,    | (``release_1.4.rst``)        |
|         |             |               | every own check passes, skew 0.336 ns.   |                              |
|         |             |               | Signed off. Derivative: SIGNOFF PASS     |                              |
|         |             |               | (31 passed, and 32 with ``--release``),  |                              |
|         |             |               | setup +0.073 ns, hold +0.038 ns. Every   |                              |
|         |             |               | own check passes but the ``clk`` skew    |                              |
|         |             |               | (0.435 ns); the power budget (43.54 mW)  |                              |
|         |             |               | and the pin order are missed. These      |                              |
|         |             |               | three stay open in ``tb/pending``.       |                              |
+---------+-------------+---------------+------------------------------------------+------------------------------+
| 1.5,    | ``8e579b6`` | P74           | One-lane block: SIGNOFF PASS (31 passed, | Rishi-ACQ release 1.5        |
| first   |             |               | and 32 with ``--release``), 28.93 mW,    | (``release_1.5.rst``)        |
| issue   |             |               | every own check passes, skew 0.344 ns.   |                              |
|         |             |               | Signed off. Derivative: not laid out;    |                              |
|         |             |               | its run P75 stopped in the setup ECO     |                              |
|         |             |               | stage.                                   |                              |
+---------+-------------+---------------+------------------------------------------+------------------------------+

Release 1.5's one-lane block is rebuilt with ``make signoff`` on a clean
checkout of ``33288d6``, whose flow inputs equal those of the release
commit (203 minutes on 7 threads in P74, beside P75 on 8 threads).
Release 1.4 is rebuilt with ``make signoff`` and ``make
DESIGN=rishi_acq_l2 signoff`` on a clean checkout of ``45521b2``, whose
flow inputs equal those of the release commit (132 minutes for the
one-lane block on 8 threads in P71 and 238 minutes for the derivative on
7 threads in P72, side by side on a shared machine). The derivative's
hold stage can differ by a few picoseconds between runs (run record
"Release runs of both designs, runs P71 and P72", section 5). Its first
issue is rebuilt likewise at ``5ab85e2``.
Release 1.3 is rebuilt with ``make signoff`` on a clean checkout of
``c0bec2e`` (107 minutes on 8 threads in P53). Release 1.2 is rebuilt with ``make signoff`` on a clean checkout of
``3764b49``. At that commit it builds release 1.1's design (to P30's
checksums) and signs it off, then runs the ECO's stages on its final
database and signs off the ECO with the block's own checks.
Release 1.1 is rebuilt with ``make signoff`` on a clean checkout of
``7a880d5``, and release 1.0 likewise at ``2e408ab``. Later commits hold
the window sum in their sources and rebuild none of these releases.
