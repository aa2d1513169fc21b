Closure of both levels
======================

Both levels, 2026-12-23. The first full pass left the partition at 56.3%
utilization against 52% and the top failing its static IR drop. This record
covers the partition's outline and input budget, the new ECO stage, the top
rebuilt around the new partition, the whole sign-off runs of both, and the
release run from a clean checkout (runs 20 to 26). The layouts were built at commit ``9badffd``. The
partition's sign-off configuration gained its port budgets at ``c42b966``,
which changes no layout.

Partition utilization
---------------------

The routed partition held 4,882 hold buffers (397 um2, 6.4% of its cell,
tap and macro area). Tracing each buffer chain to its end showed where they
sat:

=====================================================  ===========  ============
Ends of the hold buffer chains (run 16)                Buffers      Endpoints
=====================================================  ===========  ============
input registers, D (``west_fill_pixels`` and others)   about 1,750  about 560
scan shift, SI of the next flop on a chain             about 1,400  about 1,350
other flop to flop paths                               about 1,730
=====================================================  ===========  ============

The input registers were padded because the partition's minimum input
delay was 0 from the mean clock arrival, while the fill registers sit behind
a clock gate and a deeper branch 25 ps later than that mean. The top, as
built, launches every such input from a register of a spine copy, whose
clock to QN and the inverter after it put the data well after the mean (the
derivation is in the specification, Port budgets). The inputs that the spine
launches now have a minimum input delay of 25 ps, and the test pins keep 0.

Placement aimed at a density of 62%, while the cells fill about 34% of the
free rows, so the placer packed the logic into the west and north and left
the east rows with fill alone. That is the hatched region of the earlier
picture: the picture draws every instance, and rows of fill cells with no
wire over them show as grey hatching. Placement now aims at 45%.

The outline is sized from the scan-mapped cell area with a margin of 1.18,
the ratio of routed to scan-mapped cell area that the removed padding was
expected to leave. The routed partition came out at 1.21.

=========================  ======================  ======================
Partition                  Run 16 (``01e73d3``)    Run 20 (``9badffd``)
=========================  ======================  ======================
die                        150.6 x 76.7 um         154.87 x 78.84 um
utilization                56.3%                   52.3%
hold buffers               4,882 (397 um2)         3,542 (292 um2)
cells, taps and macros     6,232.9 um2             6,126.1 um2
densest region / whole     not measured            43.8% / 34.3%
flow setup, hold (FF)      +61.1, +3.8 ps          +50.7, +7.2 ps
=========================  ======================  ======================

About 600 hold buffers still pad the input registers. The partition's own
timing at FF shows 13.6 ps of hold slack on ``west_fill_pixels[432]`` with
one buffer in the path, so the padding now comes from the repair during the
clock tree stage, which worked on placement estimates with the flow's 6 ps
margin, and not from the budget. They were left in place.

ECO stage
---------

``flow/eco.tcl`` now runs on each level's routed database ahead of fill. It
extracts the wires, times all four modes at SS and FF, and repairs only if a
scene misses the level's ECO margins (setup 0 at both, hold 6 ps in the
partition for what flat timing takes from it, 3 ps at the top) or a slew,
capacitance or fanout limit. Both levels met every margin on their routed
databases, so the round made no change at either level and the reports say
``no change``:

=========  ==================  ==================  ========
Level      setup, SS           hold, FF            limits
=========  ==================  ==================  ========
partition  +50.7 ps            +7.2 ps             none
top        +145.6 ps           +9.6 ps             none
=========  ==================  ==================  ========

The repair path of the stage (incremental global route, repair, detailed
placement, routing of the changed nets, extraction) has not run on these
databases, since nothing called for it.

Top at the new partition outline
--------------------------------

The top's floorplan follows the partition's abstract. The partitions stand
86.4 um apart (ten pin grids), which leaves channels of 7.56 um, and the die
is 217.08 x 716.04 um (155,437 um2 against the goal of 163,000 um2).

Flat timing of the routed top with every partition copy (``make
flat-timing``):

=======================  ======================  ======================
Flat timing              Run 18 (``01e73d3``)    Run 22 (``9badffd``)
=======================  ======================  ======================
setup, SS, func          +58.0 ps                +116.3 ps
setup, SS, shift         +585.1 ps               +614.5 ps
hold, FF, every mode     +4.7 ps                 +9.1 ps
hold into a partition    not measured            +33.4 ps
hold out of a partition  not measured            +72.7 ps
=======================  ======================  ======================

The worst boundary paths are the same in func, shift, capture and mbist:
``u_spine.g_copy[2].fill_beat[432]`` into partition 4's
``west_fill_pixels[432]`` and partition 1's ``pix_data`` into
``u_merge.g_copy[0].pix_data_q[49]``.

First sign-off of the rebuilt levels
------------------------------------

The partition passed its whole sign-off at once (run 21). The partition's
sign-off configuration first failed its own port budget check, since it
still asked for a minimum input delay of 0 at every input. It now states the
budgets of the specification (25 ps for the spine inputs, 0 for the test
pins), and the partition passes with setup +152.7 ps and hold +11.3 ps.

The top's whole sign-off (run 23) failed ``electrical`` and stayed open on
``ir``::

   FAIL  electrical   21 of 25 items passed
         fail slew/func/SS: 58 pins over; worst rebuffer203/A 0.444 ns (at most 0.32)

The pins lie on the scan_en and test_mode trees and the MBIST select nets.
The timer gives a net held by case analysis no slew, so neither the route
stage nor the ECO round had seen them. The ECO round now checks and repairs
limits with every case analysis of the level's modes lifted, and sets it
again for timing. On the next build it added 140 buffers and resized 22
cells at the top, and ``electrical`` passed (``--only electrical``).

Supply grid
-----------

``runs/top-ir.rst`` traces the top's drop to M8, which carried each
partition's current, mostly drawn under its macro row, up to 50 um sideways.
The top's grid above M6 became alternating 2 um straps on M7, M8 and M9 with
the bumps in a checkerboard of the rails (run 24), and partition 0 was
moved one pin grid off the south edge with the bump rows starting 10 um from
the core's edge (run 25). The drop at every partition's pin landings then
met 1.6% (``make ir-pins``).

Release run
-----------

``make signoff`` in a clean checkout of commit ``695977f`` (run 26) rebuilt
both levels to GDS and ran every sign-off and check in 66 minutes on 8
threads:

::

   final                  pass     653 s
   signoff-tmc_partition  pass     614 s
   signoff-tarazona_mc    FAIL    2248 s
   flat-timing            pass      44 s
   layout-check           pass      13 s
   clock-check            pass       7 s
   ir-pins                pass       6 s
   scan-shift             pass     358 s
   four-state             pass       4 s
   mbist-netlist          pass       7 s
   testability            pass      10 s

The top's sign-off failed one check that had passed before::

   FAIL  drc          3 of 4 items passed
         fail rule/M7.W.2: 40 of 'Max. horizontal width of M7 : 640nm' at (35.48, 361.53) ...
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.6097 % (at most 1.6), 18.3 mV at g_partition[0].u_partition
         fail drop/VSS: 4.0074 % (at most 1.6), 28.1 mV at g_partition[3].u_partition

The 2 um M7 straps of run 24 break the kit's 640 nm width limit on M7, which
neither the router nor pdngen checks. The deck sampled 317 of the die's
1,584 windows, so the 40 markers are a part of the whole. The straps must go
back to 0.544 um, at a pitch fine enough to keep the M7 width per rail that
the drop needs. That change has not been built or judged, and it stands in
``signoff/pending`` with the ir row.

========================  ====================  ==================
Figure                    Run 19 (first pass)   Run 26 (release)
========================  ====================  ==================
partition utilization     56.3%                 52.3%
partition setup, hold     +141.3, +10.1 ps      +152.7, +11.3 ps
top setup, hold           +72.6, +5.1 ps        +143.1, +6.6 ps
flat setup, hold          +58.0, +4.7 ps        +127.1, +8.5 ps
top core_clk skew, SS     79.9 ps               99.4 ps
pin drop, worst rail      not measured          1.51%
sign-off nodes            2.88%, 4.83%          2.61%, 4.01%
top power                 513.9 mW              509.6 mW
========================  ====================  ==================

Hold at the top and in flat timing stays above the first pass (+6.6 and
+8.5 ps against +5.1 and +4.7). The top's core_clk skew rose to 99.4 ps
against its limit of 100 ps and its insertion to 732 ps. The cause has not
been traced, and the 2 um M7 straps, which take about 38% of M7 over the
partitions, are the likely one. That margin is now the thinnest of the top. Not run: the
sign-off's ``--release`` bars on the top, which cannot pass with the items
above open.

Cells without a load, and repairs by kind
-----------------------------------------

The testability run had found a tie cell with four buffers that drove
nothing in the partition. The RTL ties each scan output low, synthesis
buffers the tie cell, and once the chain stitching drives the port, the tie
cell and its buffers lose their loads. The ECO round now removes every
buffer, inverter or tie cell without a load, with its wires, and its driver
too once that is left without a load. On the partition's routed database it
removed ``_25334_`` (TIELOx1) and ``_25336_`` to ``_25339_`` (BUFx2) and
changed nothing else (setup +50.7 ps, hold +7.2 ps, 52.3%, as before). At
the top it removes the four such cells of the top's two scan outputs.

Removing them at the stitching instead moved the partition's placement: the
tree's hold repair then added 3,990 buffers against 3,123, and the ECO
round, called by one slew miss, ran the hold repair as well. Its 6 ps
margin padded 2,604 endpoints that met hold with 382 buffers, which left the
partition at 53.2%. That layout was not kept. Each repair of the round now
runs only for its own kind of miss.

Release run 1.1
---------------

``make signoff`` in a clean checkout of commit ``b05ac34`` (run 31) rebuilt
both levels with the M7 bands of five straps and the ECO round above, and
ran every sign-off and check in 75 minutes on 8 threads:

::

   final                  pass     734 s
   signoff-tmc_partition  pass     655 s
   signoff-tarazona_mc    pass    2488 s
   flat-timing            pass     131 s
   layout-check           pass      19 s
   clock-check            pass      20 s
   ir-pins                pass      11 s
   scan-shift             pass     435 s
   four-state             pass       6 s
   mbist-netlist          pass      11 s
   testability            pass      15 s

The partition read SIGNOFF PASS (28 checks) and the top SIGNOFF OPEN, with
28 checks passed and the ir check open on its ``tool:`` row alone. On the
same build, ``signoff run --release`` gave SIGNOFF PASS with 29 checks for
the partition and SIGNOFF FAIL for the top, 29 checks passed and ir failed,
since the release bars allow no open row::

   PASS  drc          3 of 3 items passed, 1884 s
         note: the deck ran on 322 of the die's 1606 windows; --seed draws others
   OPEN  ir           0 of 2 items passed, 1759 s
         fail drop/VDD: 3.9877 % (at most 1.6), 27.9 mV at g_partition[0].u_partition
         fail drop/VSS: 2.8491 % (at most 1.6), 19.9 mV at g_partition[3].u_partition
   PASS  levels       1 of 1 items passed, 0 s

``make ir-pins`` on the same layout::

   VDD  g_partition[0].u_partition      588    0.27    4.84   11.15   1.593   2.169
   VSS  g_partition[0].u_partition      602    0.23    4.50    9.87   1.410   1.963
   16 block rails, 0 faults

========================  ==================  ==================
Figure                    Run 26 (1.0)        Run 31 (1.1)
========================  ==================  ==================
partition utilization     52.3%               52.3%
partition setup, hold     +152.7, +11.3 ps    +152.7, +11.3 ps
top setup, hold           +143.1, +6.6 ps     +38.8, +8.0 ps
flat setup, hold          +127.1, +8.5 ps     +47.2, +8.1 ps
flat boundary hold, FF    +33.4 in, +67.3     +40.5 in, +62.7
                          out                 out
top core_clk skew, SS     99.4 ps             68.1 ps
top core_clk insertion    732.3 ps            604.9 ps
M7.W.2 markers            40                  0
pin drop, worst rail      1.51%               1.59%
sign-off nodes            2.61%, 4.01%        3.99%, 2.85%
top SLVT share            1.3%                4.0%
top power                 509.6 mW            510.3 mW
========================  ==================  ==================

The skew and insertion figures are those of ``make clock-check``. The
sign-off's own core_clk skew at the top is 86.9 ps. Its setup slack fell to
+38.8 ps, and the worst paths are stream inputs at the spine, such as
``fill_data[342]``, through 11 hold buffers that the tree and route stages'
repairs put on the input. On the final layout that path meets hold at FF
by 104.1 ps (``fill_data[10]`` by a similar figure), so most of those
buffers answer a hold miss that the final layout no longer has. Why the
tree stage saw that miss, through its placement estimate of the wires or
the register that the port budget refers to, has not been traced. Removing
surplus hold buffers on the routed database where hold keeps its margin is
the next step. Hold at the top is +8.0 ps at FF against +6.6 ps.

::

   Startpoint: fill_data[342] (input port clocked by core_clk)
   Endpoint: u_spine.fill_beat_s1[342]$_DFF_P_
                         0.00  296.58 v input external delay
                        16.61  449.21 v hold45966/Y (BUFx4_ASAP7_75t_R)
                               449.24   data arrival time
                         1.87  331.76 ^ u_spine.fill_beat_s1[342]$_DFF_P_/CLK
                               345.18   data required time
                               104.07   slack (MET)


Surplus hold buffers at the top
-------------------------------

The top's final layout of run 31 held 9,055 buffers of the hold repair:
3,815 from the tree stage and 5,231 from the route stage. Traced to the
ends of their chains, 4,717 sat on 487 ``fill_data`` inputs at
``u_spine.fill_beat_s1``, 1,003 on 103 ``side_data`` inputs, and most of
the rest on the merge's pixel registers and the scan inputs of the spine
copies. On the extracted layout the stream inputs met hold at FF by about
100 ps with ten or eleven buffers each, where four would do, and these
chains were the top's worst setup paths.

At the route stage the setup repair on the global routes started from
-99.2 ps on 92 endpoints, sized 6,372 cells and removed 3,659 buffers, and
the hold repair after it found 753 endpoints below its margin (worst
-61.5 ps) and inserted 5,231 buffers (the log lines are quoted in
``tools/README.rst``, Repair at the route stage).

The hold repair judged those inputs on the global routes, whose clock
latency reads longer than the extracted one (mean core_clk latency at FF
375.3 ps against 320.4 ps, and 651.4 ps against 575.6 ps at SS). The
minimum input delay counts from the early arrival at the register that
stands for the mean, and the capture from the late arrival at the input
register, and the 5% derates widen that gap with the latency. For
``fill_data[342]`` with the tree stage's five buffers, the global routes
put the two 67.7 ps apart and read -8.7 ps of hold, while the extracted
layout puts them 35.2 ps apart.

The ECO round now removes the surplus on the extracted layout. Each chain
of buffers that the hold repair named, one load each, gives up buffers from
its head while the hold slack at its load, timed again after each removal,
stays 15 ps above the buffer's delay at the slow corner. A first version
judged every chain at once with the fast corner's delays. It removed 6,034
buffers and left 37 to 92 endpoints a scene below the margin (-57.7 ps at
SS, -34.9 ps at FF), because chains in series on one path each spent the
same slack and a buffer's delay at SS is about twice that at FF. The round's
hold repair then put back 1,387. That layout was not kept.

On the top's routed database of ``b05ac34`` (run 33) the round removed
3,955 buffers from 1,027 chains, routed clean (125 markers after the first
pass, none after the second), and needed no repair after:

==========================  ===================  ===================
Top, flow's extracted view  before the ECO       after the ECO
==========================  ===================  ===================
setup, SS                   +51.3 ps             +135.3 ps
hold, FF                    +7.5 ps              +7.5 ps
hold, SS                    +35.0 ps             +35.0 ps
hold buffers                9,055                5,100
utilization                 65.6%                65.4%
==========================  ===================  ===================

The worst hold paths are elsewhere and keep their figures. The partition
keeps its hold buffers, since its setup margin is ample.

Release run 1.2
---------------

``make signoff`` in a clean checkout of commit ``b74f502`` (run 34) rebuilt
both levels with that ECO round and ran every sign-off and check in 65
minutes on 8 threads:

::

   final                  pass     685 s
   signoff-tmc_partition  pass     516 s
   signoff-tarazona_mc    pass    2138 s
   flat-timing            pass     110 s
   layout-check           pass      17 s
   clock-check            pass      13 s
   ir-pins                pass       9 s
   scan-shift             pass     377 s
   four-state             pass       6 s
   mbist-netlist          pass      10 s
   testability            pass      15 s

The partition's layout and figures are those of run 31, since its flow did
not change. The top's round removed the same 3,955 buffers as run 33. The
partition read SIGNOFF PASS (28 checks) and the top SIGNOFF OPEN, with 28
checks passed and the ir check open on its ``tool:`` row alone, at the same
node figures (3.9877% on VDD, 2.849% on VSS). ``make ir-pins`` read the
same drop at the pins as in run 31, since the partitions' currents and the
grid are unchanged, and the top's own via stacks at 1.406%. On the same
build, ``signoff run --release`` gave SIGNOFF PASS with 29 checks for the
partition and SIGNOFF FAIL for the top, 29 checks passed and ir failed,
since the release bars allow no open row.

==========================  ==================  ==================
Figure                      Run 31 (1.1)        Run 34 (1.2)
==========================  ==================  ==================
top setup, SS               +38.8 ps            +140.2 ps
top hold                    +8.0 ps             +8.0 ps
flat setup, SS              +47.2 ps            +135.3 ps
flat hold, FF               +8.1 ps             +8.1 ps
flat boundary hold, FF      +40.5 in, +62.7     +40.5 in, +43.3
                            out                 out
top cell area               3,863.6 um2         3,565.5 um2
top utilization             65.6%               65.4%
top SLVT share              4.0%                4.4%
top power                   510.3 mW            509.6 mW
top wire length             827,303 um          824,387 um
==========================  ==================  ==================

The SLVT share rose because the count of cells fell, with the same 1,476
SLVT cells. The worst hold path out of a partition is now
``u_merge.g_copy[0].pix_data_q[53]`` from partition 1, at +43.3 ps, whose
chain kept the 15 ps margin plus what its wires gave back. Setup now binds
on the spine's distribution from its input registers to the copy at the
fourth quarter of the column: ``u_spine.fill_beat_s1[60]`` to
``u_spine.g_copy[3].fill_beat[60]`` at the top's sign-off (+140.2 ps), and
``u_spine.side_body_s1[7]`` to ``u_spine.g_copy[3].side_beat[7]`` in flat
timing (+135.3 ps).
