Top static IR drop at the partition pins
========================================

Top level, 2026-12-23, on the layouts of the final top sign-off (run 19) and
the partition sign-off of run 16, with the figures of both runs. The top's
whole sign-off fails its static drop alone: 2.88% (20.2 mV) on VDD and 4.83%
(33.8 mV) on VSS against 1.6%, at the nodes where its analysis puts each
partition's current.

Where the analysis puts a partition's current
---------------------------------------------

The analysis gives each partition instance one node on M1 at the centroid of
its 14 M6 pin straps of the rail (111.429, 38.994 for VDD of partition 0)
and joins it to the middle of each strap. Its segment files show the whole
88.6 mA (62.04 mW at 0.7 V) entering the 14 straps at x = 111.429. On VDD
that point lies 0.29 um from the VDD M7 strap at 111.72 and is merged with
its landing, so 66.4 mA leave through the 14 landings of that one column and
only 22.2 mA spread along M6 to the next columns. On VSS the point lies 0.35
um from the VSS landing at 111.08 and 75.7 mA cross that M6 stub, which the
analysis keeps as a wire.

::

   VDD: M6,111.4290,74.0940,M7,111.7200,73.8850,6.953e-03
   VSS: M6,111.0800,73.7100,M6,111.4290,73.7100,6.445e-03

Each landing (``via6_7``, 3 x 2 cuts of V6 at 8.2 Ohm) is 1.37 Ohm, and in
this model it carries most of a strap's current, 1.6 to 7.0 mA. The node
sits 7 to 23 um from the three VDD M9 straps of the bump column at x = 126,
but 27 um from the nearest VSS strap (x = 84, in the column at x = 76), so
VSS reads 13.6 mV more than VDD on a grid drawn alike for both.

The check ``checks/ir_partition_pins.py`` rebuilds the top's grid from M5 to
M9 out of the final DEF's special wires, with the partition's pin straps
from its LEF, the layer and via resistances of the sign-off's analysis
script (M6 0.38, M7 to M9 0.401 Ohm a square, V6 and V7 8.2, V8 6.3 Ohm a
cut), cut classes from the kit's technology LEF and the same 420 bump feed
points a rail. The top's own cells draw what the analysis sends down each
M4-to-M5 via stack. With ``--lumped`` it draws each partition as the
analysis does, joined to its strap middles by 1 mOhm. It then carries the
same currents down each M9 strap of partition 0's bump rows as the analysis,
within 2.5 mA (7%), and reads the node 2.8 mV (VDD) and 2.0 mV (VSS) higher,
because the VDD stub is kept as wire and each via is one node at its centre.
The path of steepest drop from the node to a bump reads:

=====================  ===========  ===========
Lumped node, mV        VDD          VSS
=====================  ===========  ===========
M6 stub                3.1          3.0
V6 landing             9.3          7.3
M7                     0.1          8.4
V7                     0.3          0.1
M8                     7.3          15.4
V8                     1.9          1.1
M9                     1.2          0.4
node (analysis)        23.0 (20.2)  35.8 (33.8)
landings, min to max   0.8 to 21.9  0.5 to 33.7
=====================  ===========  ===========

The drop at the pin landings
----------------------------

In the real design a partition draws through all its landings, 13 columns a
rail on each of its 14 straps (182 a rail), not through one column. The
check therefore gives each landing the currents of the partition's own
M5-to-M6 vias that lie nearer to it than to any other landing on the same
strap. Those currents come from the partition's own analysis, which feeds it
at its M6 pins, and are scaled to the partition's sign-off power. They put
76.8 mA of the 88.6 mA under the macro row, which fills the western 100 um
and the lower 42 um of the partition (18.3 uA/um2, against 1.6 uA/um2 in the
rest). The straps inside the partition are not joined to each other in this
model.

======================================  ==============  ==============
Partition pins, spread, mV              VDD             VSS
======================================  ==============  ==============
worst landing, partition 0              28.9 (4.13%)    22.9 (3.27%)
worst landing, partitions 1 to 7        19.8 to 21.9    17.9 to 19.5
mean over the landings                  7.1 to 8.8      6.5 to 7.8
worst path: V6, M7, V7                  1.1, 2.6, 0.1   1.2, 1.0, 0.0
worst path: M8, V8, M9                  17.0, 1.3, 6.9  18.4, 0.3, 2.0
top's own M4-to-M5 stacks (worst)       4.3             12.8
======================================  ==============  ==============

The landings themselves and M7 take 2 to 4 mV. The drop lies in M8, which
alone carries current across the 50 um from a bump column to the middle
between two columns of the same rail, under a partition current density of
18.3 uA/um2 in the macro rows rather than the die's mean of 4.9 uA/um2 that
the estimate of the specification (Power) assumes. Partition 0 reads worse
because its macro row reaches the die's south edge, 25 um below the first
bump row, and M9 adds 7 mV there.

Runs with a changed layout
--------------------------

Copies of the final DEF were judged by the sign-off's ir check alone, with
the partition's abstract, timing view and power (62.04 mW) of its run 16
named in a copy of the configuration, since the partition was being rebuilt
meanwhile. The spread figures are the check's on the same DEF.

==================================  =============  =============  =============  =============
Run                                 Node VDD (mV)  Node VSS (mV)  Pins VDD (mV)  Pins VSS (mV)
==================================  =============  =============  =============  =============
as routed (``run_0``)               20.2           33.8           28.9           22.9
landings of 3 x 8 cuts (``run_1``)  15.8           30.3           28.0           22.0
M9 mesh (``run_2``)                 20.0           35.2           22.8           19.4
==================================  =============  =============  =============  =============

``run_1`` redefines ``via6_7`` with four times the cuts. ``run_2`` replaces
the three M9 straps under each bump column by 2 um M9 straps of both rails
at 1 um spacing over the whole die, with V8 at every crossing of its own
rail's M8, and feeds each bump on the straps of its rail under its pad.

Decision
--------

The top's grid causes the failure. Spread over the landings where a
partition really draws, the pins read 2.6% to 4.1% against 1.6%, and M8
carries most of it. The analysis's lumped node also misleads in part. It
passes most of a strap's current through one 6-cut landing (9.3 mV on VDD,
7.3 mV and a 3.0 mV M6 stub on VSS), it reads VSS 11 mV worse and VDD 9 mV
better than the worst real landing, ``run_1`` moves the nodes by 3.5 to 4.4
mV where the pins move by 0.9 mV, and ``run_2`` lowers the drop at the pin
landings by 3.5 to 6.1 mV while the nodes stay where they were or rise (20.0
and 35.2 mV). The node figure therefore can neither show the failure's size
nor judge a fix, and the check stands in for it.

No single change to the top's grid meets 1.6%. The check's model of the
routed DEF with grid changes, worst landing of partition 0 and of the
others, in mV:

==============================================================  ============  ============
Grid (model only)                                               VDD           VSS
==============================================================  ============  ============
as routed                                                       28.9, 21.9    22.9, 19.5
landings 4 x cuts                                               28.0, 20.9    22.0, 18.5
M7 straps 2 um                                                  22.7, 16.8    18.6, 14.8
M9 mesh                                                         22.8, 16.4    19.4, 16.0
M9 mesh, bumps in a checkerboard                                21.3, 12.6    18.0, 13.6
M9 mesh, checkerboard, M7 2 um, landings 4 x                    16.7, 9.5     14.7, 10.4
the same, partition 0 mirrored (macro row north)                10.2, 9.9     11.5, 11.0
==============================================================  ============  ============

Only the last line comes near the budget (1.46% and 1.64%, and 2.2% with the
partition's own drop). In the top's floorplan script it takes: M9 as
alternating 2 um straps of both rails at 1 um spacing over the core; bumps
alternating by row as well as by column, each feeding the M9 straps of its
rail under its pad; M7 straps of 2 um; M6-to-M7 landings of four times the
cuts; and partition 0 placed mirrored. The two M7 straps then cover 38% of
M7 over the partitions instead of 11%, the mirrored partition's pins may
leave the M4 and M6 tracks that the column's spacing is chosen to meet, and
the bump feed points can no longer be given as fixed offsets from each
column. On the lumped nodes the model reads 2 to 3 mV above the analysis,
and it predicted the nodes of ``run_1`` and ``run_2`` within 0.6 mV of their
change, so these figures lean pessimistic.

The check
---------

``make ir-pins`` runs the check on the routed top and fails on all 16
partition rails at the sign-off power: pins 2.82% to 4.13% on VDD and 2.55%
to 3.27% on VSS, and 3.10% to 4.70% with the partition's own 0.576% and
0.553%. At 20 mW a partition it passes, with 1.33% at worst (1.91% with the
partition's drop). ``make ir-pins-bad`` runs that passing case, then cuts
partition 3's landings to the M7 column of each rail nearest its centre (28
of 364 kept), which fails on partition 3 alone (VSS 3.13%), and then removes
them all, which stops the check. A missing input or an unparsed line of the
DEF or of a current file also fails it.

Not checked
-----------

The drop below M5 at the top's own cells is left out, and so is the current
the partition's internal grid would move between its straps when the pins
read unevenly. The spread rule takes the partition's own analysis, which
runs at the partition's workload, as the shape of its current at the top.
The top's own via stacks read 12.8 mV (1.8%) on VSS at the spine's west
edge once the partitions draw where they really do, against the sign-off's
0.99% at those cells, so the own cells may fail too. The grid changes above
were judged in the model only, not built. A new partition layout (154.9 x
78.8 um) appeared during this work and is not covered.

Grid as built
-------------

The grid was then rebuilt from the findings above, in two steps, each judged
by the sign-off's ir check alone (its own ``--out``) and by ``make ir-pins``
on the same layout (runs 24 and 25).

Run 24 (commit ``72eb647``) lays M7, M8 and M9 as alternating 2 um straps of
the two rails at 1 um spacing, M7 at a 10.8 um pitch and M8 and M9 over the
whole core, and the bumps as a checkerboard of the rails, each feeding the M9
straps of its rail under its pad. The landings grow with the M7 straps to
arrays 2 um wide. Partitions 1 to 7 then met 1.6% at their pins, and
partition 0 did not, because its macro row met the die's south edge below
the first bump row.

Run 25 (commit ``695977f``) stands partition 0 one pin grid (8.64 um) off the
south edge and starts the bump rows 10 um from the core's edge, so that a
bump row and the grid reach below partition 0's macro row. Every partition
then meets both budgets.

=========================================  ===============  ===============  ===============
Drop, worst of the eight partitions        Run 19 (before)  Run 24           Run 25
=========================================  ===============  ===============  ===============
pin landings, VDD (``make ir-pins``)       4.13%            2.18%            1.51%
pin landings, VSS                          3.27%            1.93%            1.40%
with the partition's own drop, VDD         4.70%            2.76%            2.09%
top's own via stacks, worst rail           1.82%            not read         1.34%
sign-off node, VDD                         2.88%            2.50%            2.61%
sign-off node, VSS                         4.83%            4.36%            4.01%
=========================================  ===============  ===============  ===============

The drop at the pins fell by nearly two thirds while the sign-off's node fell
by a tenth to a sixth, as the runs above predicted. The sign-off's ir check
therefore stays open with a ``tool:`` reason, and ``make ir-pins``, which
meets 1.6% at every partition's pins and 2.4% with the partition's own drop,
stands in for it. The drop below M5 at the top's own cells is still outside
the check, and the sign-off reads those cells on its own model.

Narrow M7 straps (failed)
-------------------------

The release run's DRC found the 2 um M7 straps over the kit's 640 nm limit
on M7 width (M7.W.2). Run 27 laid M7 as 0.544 um straps at a 3.6 um pitch
instead, three pairs to the 10.8 um of one 2 um pair, on the layout of
commit ``695977f`` otherwise. Global routing passed, but detailed routing
left 117,467 violations (89,007 shorts, mostly on M2 and M5 in the spine
column, 12,682 end-of-line keep-outs and 9,330 cut violations), and the flow
stopped there. The V6 and lower via stacks at three times as many M6 and M7
crossings are the likely cause, which was not traced further. The change was
not committed, and the M7.W.2 row stays in ``signoff/pending``. A next
attempt can keep the narrow straps over the partitions alone, where the top
routes little on M6 and below.

M7 in bands of narrow straps
----------------------------

Each 2 um M7 strap was then split into a band of 608 nm straps, the widest
odd multiple of the 32 nm track width under the 640 nm rule, with 88 nm gaps
between them, too narrow for a signal wire. The bands keep the 10.8 um pitch
and the 1 um spacing between the two nets. Three straps fill the 2 um of run
26 exactly, and four and five widen the band to 2.7 and 3.4 um, which leaves
41% and 28% of M7 to signals against 54%. Runs 28 to 30 differ only in the
straps a band. Each was built to GDS, judged by the sign-off's ir check on its own
``--out`` and by ``make ir-pins``. The deck ran on run 28 alone, since the
strap and gap shapes are the same in all three.

=========================================  ===============  ===============  ===============
Straps a band (band width)                 3 (2.0 um)       4 (2.7 um)       5 (3.4 um)
=========================================  ===============  ===============  ===============
run                                        28               29               30
router violations, overflow                0, 0             0, 0             0, 0
M7.W.2 markers (322 of 1,606 windows)      0                not run          not run
pin landings, VDD, worst (partition 0)     1.698%           1.684%           1.588%
pin landings, VSS, worst                   1.541%           1.529%           1.403%
with the partition's own drop, VDD         2.275%           2.261%           2.165%
top's own via stacks, worst rail           1.418%           1.415%           1.399%
setup at SS after the ECO round            +100.9 ps        +120.5 ps        +51.3 ps
=========================================  ===============  ===============  ===============

Most of the drop lies in M9 between the bumps. In run 28 the M9 nodes over
partition 0 reached 10.36 mV on VDD against 9.66 mV in run 26, and the
landings 11.89 mV against 10.60 mV, because M7 carries part of the current
along the column beside M9, and each band had lost 9% of its metal. M8 and M9 cannot close up, since the
deck asks 1 um between M8 or M9 edges longer than 1 um (M8.S.8). Five
straps a band (commit ``b05ac34``) restore the metal with room to spare and
meet 1.6% at every partition's pins, while the spine and merge columns
still route with no violation. The spine's worst setup path in run 30 is a
``fill_data`` input through 11 hold buffers of the tree and route stages' repairs,
which take about 340 ps of the path. Why this layout's input chains are
longer has not been traced.

The sign-off's node for each partition stays as it was: run 28 read 3.32%
on VDD and 3.89% on VSS. Runs 29 and 30 passed the sign-off's ir check at
0.76% and 1.17%, but their analysis drew 18 mW, the top's own cells alone.
Their partition was rebuilt after its sign-off run, on another GDS, so the
check counted no partition current and gave no error. Those two passes are
not counted, and the ``tool:`` row stands.


Retry with signoff 1.6d
-----------------------

The sign-off command was updated to version 1.6d, so its ir check was run
again on its own ``--out`` (run 32) on the layout of commit ``b05ac34``,
rebuilt from the checkout, after the partition's whole sign-off on the same
build had passed with the figures of run 31. The analysis still draws each
partition's current at one node on M1 at the centre of its M6 pin straps,
and that node read exactly what it read in run 31::

   fail drop/VDD: 3.9877 % (at most 1.6), 27.9 mV at g_partition[0].u_partition (113.562, 47.634)
   fail drop/VSS: 2.8491 % (at most 1.6), 19.9 mV at g_partition[3].u_partition (113.562, 306.45)

``ir/VDD.voltage.csv`` lists the node as ``g_partition\[0\].u_partition``
on M1 at 0.672086 V, as before. The ``tool:`` row stands, and ``make
ir-pins`` stands in.


Drop at the top's own cells
---------------------------

``make ir-pins`` now reaches the top's own cells on release 1.2's layout
(the final DEF and sign-off of run 34). Below M5 it lays the M1 and M2
followpins of each rail, which one V1 array joins along their whole length,
as one wire of both layers' conductance (M1 1.268 and M2 0.832 Ohm a square,
18 nm each). The M2-to-M5 stacks at each M5 strap of the rail have 3, 2 and
2 cuts (V2 and V3 17.2, V4 11.8 Ohm a cut). Each of the 33,330 top cells that
draw power takes its ``total_w`` from the top's sign-off power file at 0.7 V
(16.81 mW, 24.0 mA in all) at the centre of its VDD and VSS pins, in place of
the currents that the analysis put down each M4-to-M5 stack before. The
partitions draw through their landings as before. The cell figure of each
rail is judged against 1.6%.

::

   VDD: 450 feed points, 164943 resistors, 728.0 mA drawn; the top's own M4-to-M5 vias at most 9.68 mV (1.383 %), its cells at most 13.12 mV (1.875 %)
   VSS: 490 feed points, 170876 resistors, 728.0 mA drawn; the top's own M4-to-M5 vias at most 8.47 mV (1.210 %), its cells at most 6.04 mV (0.863 %)
   CHECK-FAIL VDD drop at the top's cell load_slew40824 at (34.776, 481.410) is 1.875 % (13.12 mV), over 1.6 %

==========================================  ==================  ==================
Worst of each rail, run 34's layout         Via currents of     Cells at their
                                            the analysis        places
==========================================  ==================  ==================
pin landings, VDD (partition 0)             1.593%              1.583%
pin landings, VSS (partition 0)             1.410%              1.399%
with the partition's own drop, VDD          2.169%              2.160%
top's own M4-to-M5 vias, VDD                1.406%              1.383%
top's own M4-to-M5 vias, VSS                1.260%              1.210%
top's cells, VDD                            not read            1.875% (13.12 mV)
top's cells, VSS                            not read            0.863% (6.04 mV)
run time, 2 threads                         8 s                 19 s
==========================================  ==================  ==================

The worst VDD cell is ``load_slew40824`` at (34.776, 481.410), and the worst
VSS cell ``rebuffer33473`` at (26.784, 308.880). The pin landings move by
0.01%. The VDD rails fail at 13 cells between x = 33.0 and 34.8 um, nine on
the rail at y = 481.41 um and four at y = 654.21 um. Each rail of the spine
ends at x = 35.046 um, the edge of the partitions' halo, and its last VDD M5
strap stands at x = 29.622 um, because the strap at x = 35.022 um is laid
only in the north strip and below partition 0. The VSS strap at x = 34.830
um runs the whole height, so VSS has no such stub. On the rail at y = 481.41
um the stub carries 79 uA, 54.5 uA of it into three clock buffers
(``clkbuf_2_3_0_core_clk``, ``clkbuf_2_2_0_core_clk`` and
``clkbuf_leaf_7_core_clk``, 15.8, 26.6 and 12.1 uA):

========================================  =======
Path to ``load_slew40824``, VDD            mV
========================================  =======
bumps to M5 at the stack (x = 29.622 um)  4.25
V4                                        0.51
V3 and V2                                 1.25
M1 and M2 over 5.15 um                    7.11
total                                     13.12
========================================  =======

The sign-off's analysis reads its worst top cell on VDD at the same place
(``clkbuf_leaf_7_core_clk``, 8.59 mV or 1.23%, with the partitions at their
lumped nodes). Along the stub it reads 5.1 mV where the check reads 7.1 mV.
Its current file shows the V1 links between M1 and M2 nodes 0.05 to 0.15 um
apart carrying part of the rail's current, while the check counts the metal
of M1 and M2 alone.

At the specification's count (``--block-power-mw 33.361``, the top's cells
unchanged, 22 s) the pins read 0.858% on VDD and 0.758% on VSS and the cells
1.680% and 0.673%, with seven VDD cells over 1.6%, so the stub fails at
either count.

The failure needs a change of the top's floorplan, which this release does
not take. Either a VDD M5 strap at the spine's east edge that clears the
halo, a shifted M5 offset, or the clock buffers kept off the last 5 um of
the spine's rails would serve, and none was built or judged.

``make ir-pins-bad`` now runs its control with the top's cells at half their
power (the control's cells read 0.863% at most), then the thin and removed
landings of partition 3, then ``u_test_ctrl.u_core_reset_sync.u_bypass`` at
0.5 mW, which must fail on both rails at that cell alone (4.84% and 4.79%),
and then the same cell renamed in the power file, which must stop the check.
Since the M7 bands, the thin case's two kept columns had both been VSS and
had stopped the check rather than failed it. It now keeps the nearest
column of each net, and partition 3 fails at 2.04% and 1.97%. The whole
target takes 91 s.

The check stops when the DEF and the power file list different instance
counts, a cell is missing from the DEF or placed as another master, no cell
LEF gives a master, a pin lies on no rail, or an M1 wire is not joined to M2
over its length. Another layout, such as an ECO of the top, is checked with
``IR_DEF`` and ``IR_TOP_SIGNOFF`` naming its DEF and its own sign-off run,
whose power file the cells then take (``IR_CELL_POWER``).

Not checked: the cells' own pins and internal wiring, each pin's current
spread along its length rather than at its centre, the resistance of the V1
arrays along the rails, and any dynamic drop or decap. The cells draw their
mean power on the sign-off's workload. At the specification's count the
partitions' current maps are the sign-off's, scaled, and the partition's own
drop is still that of its sign-off run.
