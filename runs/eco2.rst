ECO 2
=====

Release 1.3's top fails the project's supply check at its own cells: VDD
reads 1.875% (13.12 mV) at ``load_slew40824`` (34.776, 481.410) against
1.6%, 13 cells between x = 33.0 and 34.8 um, because the spine's VDD
followpins run 5.4 um past their last M5 strap (x = 29.622 um). ECO 2 adds
the missing strap in metal alone on release 1.3's final top database
(``make eco2``). The plan is found from release 1.3's DEF by
``flow/eco2_plan.py`` (``make eco2-plan``): the VDD strap of M5 that the
grid broke off (x = 35.022 um, missing from y = 4.613 to 698.467 um), the
VSS strap beside it (x = 34.830 um), the followpins that the new strap
crosses, the grid's own stack on the last whole VDD strap (x = 29.622 um),
and the clock wires that the new metal must keep clear of.

Plan and change estimate
------------------------

The new strap is the broken one mirrored about the VSS strap: centre
x = 34.638 um, 0.120 um wide, 0.072 um from the VSS strap and 0.348 um
from the halo. A clock via of ``clknet_4_7__f_core_clk`` lies under it at
y = 481.14 to 481.23 um, so the strap stops from 481.101 to 481.265 um
(the wide-metal spacing of 0.040 um each side) and stands in two pieces.
The VDD M6 straps of the spine end at x = 32.160 um and cross the new strap
nowhere beside the partitions, so no V5 is laid. An extension of all 128 of
them over the strap was tried in the prediction (``--extend-m6``) and gained
0.002 percentage points, for 340 more nets in the way, so it was left out.

Each of the 1,284 followpins crossed gets the grid's stack (VIA23, VIA34 and
VIA45 arrays with the grid's M3 patch) but one: at y = 654.210 um an M4 wire
of ``clknet_leaf_5_core_clk`` runs on the rail's track and an M3 wire of
``clknet_6_4_0_core_clk`` passes beside it. That rail gets a jogged stack,
single-cut vias with an M3 jog to the next M4 track (y = 654.258 um) and an
M4 patch of the grid's landing size, placed where no clock wire is within
spacing.

================================  =======  ========================================
Figure                            Value    Source
================================  =======  ========================================
nets under the strap on M5        498      release 1.3's DEF, with spacing
nets under the pads on M3, M4     1,072    the same
nets in the way                   1,336    either
bound on rerouted nets            2,006    1.5 x (1,336 + the supply net)
================================  =======  ========================================

Prediction
----------

``make eco2-predict`` lays the plan over release 1.3's DEF as a what-if input
of the supply check (``--what-if``), with the power of ECO 1's sign-off
(run 36), before the round.

==================================  ==============  =============  ==============  ==============
Rail, worst point                   Release 1.3     Strap, stack   Strap, all      Built (ECO 2)
                                                    left out       stacks, jog
==================================  ==============  =============  ==============  ==============
VDD, top cells                      1.875%          1.608%         0.893%          0.893%
VDD, cells over 1.6%                13              3              0               0
VSS, top cells                      0.863%          0.863%         0.863%          0.863%
VDD, pin landings                   1.583%          1.583%         1.583%          1.583%
VDD, pin landings with partition    2.160%          2.160%         2.160%          2.160%
==================================  ==============  =============  ==============  ==============

With the one stack left out, as the plan first had it, the rail at
y = 654.210 um hangs from x = 29.622 um alone and its three cells at
x = 34.8 um read 1.608%, so the jogged stack followed. The built layout
reads exactly the prediction. The ten worst top cells of each rail
(``build/eco2/ir_pins/ir_pins.txt``):

=====  ==========================  ========  ========  =======
Rail   Cell                        x (um)    y (um)    Drop
=====  ==========================  ========  ========  =======
VDD    clkbuf_2_3_0_core_clk       32.994    481.410   0.893%
VDD    rebuffer33402               33.075    481.410   0.890%
VDD    load_slew37666              32.346    481.410   0.874%
VDD    rebuffer5727                33.723    481.410   0.867%
VDD    load_slew17325              31.995    481.410   0.864%
VDD    clkbuf_2_2_0_core_clk       33.858    481.410   0.863%
VDD    load_slew29494              31.887    481.410   0.860%
VDD    rebuffer8123                31.779    481.410   0.856%
VDD    load_slew37679              31.617    481.410   0.849%
VDD    load_slew28375              33.993    481.410   0.844%
VSS    rebuffer33473               26.784    308.880   0.863%
VSS    rebuffer1156                26.946    308.880   0.863%
VSS    rebuffer41994               26.757    308.880   0.863%
VSS    load_slew39561              27.162    308.880   0.862%
VSS    rebuffer24556               26.541    308.880   0.862%
VSS    rebuffer41899               27.216    308.880   0.861%
VSS    rebuffer41024               26.298    308.880   0.858%
VSS    load_slew37687              26.271    308.880   0.858%
VSS    rebuffer41218               27.459    308.880   0.854%
VSS    rebuffer33646               25.947    308.880   0.852%
=====  ==========================  ========  ========  =======

The worst VDD cells are now the clock buffers of one row west of the strap
(y = 481.41 um, next to the strap's break), and no other stub shows: the
merge column's and the north strip's cells lie below these. At the
specification's count (``--block-power-mw 33.4``, the top's own cells at
their sign-off power) the top's cells read 0.718% (VDD) and 0.673% (VSS),
and the worst pin landing 0.859%.

The round
---------

``flow/metal_eco.tcl`` reads release 1.3's final database, checks each
planned object against it (the net and layers, every stack on a VDD
followpin, every strap piece beside the VSS strap at the grid's spacing) and
adds 1,287 supply wires and 3,852 supply vias. The router's rule check of
the layout with the new metal then names the nets in its way: 6,042
markers, 1,409 signal nets and one clock net (``clknet_4_7__f_core_clk``,
beside the strap's break), listed in ``build/eco2/reports/eco2_in_the_way.txt``.
That is 73 nets more than the estimate, which counted shapes under the new
metal, while the rule check also names wires within spacing of it.
The clock net is held. Every other net is given to the router as a net that
goes first and gives way last, and the router's repair moves the nets in the
way. It still moved 898 neighbours, all within 20 um of the strap, so the
round reads every wire within 30 um of the new metal before the route and
lays the moved ones again as they were. Each round of that puts back every
moved neighbour, and those that the rule check then names keep the router's
wires. Nine rounds ended with 0 markers, 370 neighbours back as they were
and 528 kept as routed. The router reached 0 violations, and the rule check
of the written database reads 0.

The first two rounds of release 1.4's development stopped on 2,566
markers of "rect only" on M3, because the grid lays an M3 patch over each
stack's two M3 pads and the plan had left it out, and on one M4
minimum-area marker at the jogged stack, whose single-cut M4 pad was too
small. Both went into the plan. The rounds after them tried to keep the
reroute within the estimate's bound of 2,006 nets:

===========================================================  ============  ==========
Round                                                        Nets changed  Clock nets
===========================================================  ============  ==========
repair, every sound wire loaded, clock nets held (run 37)    5,862         6
nets in the way lose their wires, incremental global routes  7,116         8
the same, with every other net marked do-not-touch           7,116         8
nets in the way lose their wires, every other net first      2,284         10
nets in the way keep their wires, every other net first      2,312         7
the same, moved neighbours laid again (this round)           1,942         2
===========================================================  ============  ==========

The router's repair works over regions around each marker and rewrites the
nets that cross them, so wires removed ahead of the route gained nothing,
and the do-not-touch mark did not hold a signal net. Routing the other nets
first held more of them, and laying the rest again brought the count under
the bound.

No cell was added, removed, moved or resized, the fill stays, and the
netlist written is byte for byte release 1.3's (``diff`` in ``make eco2``).
The DEF comparison counts 1,942 nets whose wiring statements changed, 1,410
of them in the way and 532 others, for 3,378.4 um more wire (72,986.2 um
before, 76,364.6 um after, ``build/eco2/reports/eco2_rerouted.txt``). Two
clock nets changed, by tens of nanometres where the router rewrote their
pin access beside the new metal:

===========================  ===========  ==========
Clock net                    Before (um)  After (um)
===========================  ===========  ==========
clknet_4_7__f_core_clk       104.832      104.876
clknet_leaf_88_core_clk      34.680       34.641
===========================  ===========  ==========

The round's own timing of the four modes at SS, TT and FF, against release
1.3's final timing of the same script set:

====================  ===============  ==============
Figure                Release 1.3      ECO 2
====================  ===============  ==============
setup, func, SS       +135.3 ps        +135.8 ps
hold, func, FF        +10.6 ps         +8.2 ps
hold, shift, FF       +10.6 ps         +8.2 ps
cells changed         -                0
run time              -                about 8 min, 8 threads
====================  ===============  ==============

Sign-off of the first round (run 38)
------------------------------------

The first round's layout, with 5,862 nets rewritten, was signed off on the
development build (``make signoff-eco2``, 8 threads, 35 min). It read
``SIGNOFF FAIL`` on the goal alone (``nets_rerouted: 5861 (at most
2006)``), with ir open on its ``tool:`` row, frozen 13 of 13 and setup
+140.0 ps and hold +8.7 ps at the sign-off. That miss led to the rounds in
the table above.

Release run 1.4 (run 41)
------------------------

Run 41 is ``make signoff`` in a clean checkout of commit ``06786ab`` on 8
threads, with ``build/`` linked to the build folder that this session's
runs had filled. Every stage is found by the content of its inputs, so the
levels of release 1.2, ECO 1 and ECO 2 were taken as built and the run spent
its time on the sign-off and the checks:

::

   final                  pass       0 s
   eco1                   pass       0 s
   eco1-frozen            pass      20 s
   eco2                   pass       0 s
   eco2-frozen            pass      24 s
   bench-enables          pass      44 s
   signoff-tmc_partition  pass     673 s
   signoff-eco2           pass    2580 s
   eco2-flat-timing       pass     183 s
   eco2-layout-check      pass      24 s
   eco2-clock-check       pass      18 s
   eco2-ir-pins           pass      19 s
   eco2-power-counts      pass       3 s
   eco2-scan-shift        pass     471 s
   eco2-four-state        pass       5 s
   eco2-mbist-netlist     pass      11 s
   eco2-testability       pass      12 s

Every step passed, in 68 minutes. The scan shift passed all 34 chains
through the chain definition traced from ECO 2's netlist (top chains 1,942
and 1,962), the four-state check found every control output known 700 core
cycles after the resets, the MBIST simulation of the final netlists passed
7 runs with 33 planted faults, and the layout check passed 5 of 5 measures.

A second clean checkout of the same commit built the same targets from an
empty build folder (``make eco2``, 8 threads, 21 minutes beside run 41):
release 1.2's partition and top, ECO 1 and ECO 2. Its final DEF and netlist
of the partition, of release 1.2's top, of ECO 1 and of ECO 2, and ECO 2's
SPEF, are byte for byte those of run 41, and its round rerouted the same
1,942 nets.

The partition signed off as in release 1.3 (``SIGNOFF PASS tmc_partition:
28 passed``), now with the macro enable check in its bench and mutant 18
caught. ECO 2's top read::

   PASS  frozen       13 of 13 items passed, 372 s
   OPEN  ir           0 of 2 items passed, 1785 s
           fail drop/VDD: 3.9877 % (at most 1.6), 27.9 mV at g_partition[0].u_partition (113.562, 47.634)
           fail drop/VSS: 2.849 % (at most 1.6), 19.9 mV at g_partition[3].u_partition (113.562, 306.45)
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF OPEN tarazona_mc (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

with cells_added, cells_removed, cells_resized and cells_moved at 0 and
nets_rerouted at 1,943 (at most 2,006). The sign-off counts one net more
than the DEF comparison, since it counts both supply nets.

==================================  ====================  ====================
Figure                              Release 1.3 (run 36)  Release 1.4 (run 41)
==================================  ====================  ====================
setup, every mode, SS               +140.2 ps             +140.5 ps
hold, every mode, FF                +8.7 ps               +8.7 ps
flat setup, SS                      +135.3 ps             +135.8 ps
flat hold, FF                       +8.8 ps               +8.8 ps
port skew                           -                     35.1 ps
top core_clk insertion and skew     604.9, 68.1 ps        605.1, 68.3 ps
partitions' core_clk pins, SS       290.7 to 334.4 ps     290.7 to 334.5 ps
partitions' core_clk pins, FF       172.0 to 195.0 ps     172.0 to 195.2 ps
power, sign-off's count             509.6 mW              509.6 mW
cells added, removed, moved         106, 54, 0            0, 0, 0
nets rerouted (sign-off's count)    243                   1,943 (bound 2,006)
wire length                         825,448 um            828,812 um
drop at the lumped nodes            3.99% / 2.85%         3.99% / 2.85%
drop at the top's cells (ir-pins)   1.875% / 0.863%       0.895% / 0.864%
drop at the pin landings            1.583% / 1.399%       1.583% / 1.399%
the same with the partition's own   2.160% / 1.952%       2.160% / 1.952%
top's own M4-to-M5 vias             1.383% / 1.210%       1.383% / 1.210%
coverage, lines and branches        99.6% / 94.9%         99.6% / 94.9%
mutants, top, all and control       96.7% / 90%           96.7% / 90%
mutants, partition                  96.7% / 100%          100% / 100%
==================================  ====================  ====================

The pictures show the spine's east edge around the strap's break
(x = 31 to 37 um, y = 478 to 484 um), cells and supply metal up to M5, in
release 1.3 and after ECO 2 (``make eco2-images``). The new VDD strap stands
west of the VSS strap and stops at the break around the clock via. The
whole top is in the README's picture, which looks the same at its scale.

.. image:: ../doc/images/tarazona_mc_strap_release13.png
   :alt: spine's east edge in release 1.3, the VSS strap alone beside the halo
   :width: 300

.. image:: ../doc/images/tarazona_mc_strap_eco2.png
   :alt: the same area after ECO 2, the new VDD strap west of the VSS strap
   :width: 300

Setup at the sign-off rose by 0.3 ps and flat by 0.5 ps, and hold is
unchanged. The partitions' clock pins moved by 0.2 ps at most. With the
sign-off's power the project's supply check passes at every top cell and
pin landing. The worst top cells on VDD now sit on the rail at y = 481.410
um, at x = 31.6 to 34.0 um beside the strap's break (``clkbuf_2_3_0_core_clk``
0.895%), and on VSS at y = 308.880 um, x = 25.9 to 27.5 um (``rebuffer33473``
0.864%), so no other stub of the kind reads near the limit. The lumped
nodes of the sign-off's analysis do not move, as the ``tool:`` row of
release 1.3 says. At the specification's count the check reads 0.718%
(VDD) and 0.673% (VSS) at the top's cells and 0.859% at the worst pin
landing (``make eco2-ir-pins IR_OPTIONS="--block-power-mw 33.4"`` on the
development build, whose supply metal is the same), as information.

The release bars then ran on the same build and checkout (``--release``,
8 threads, one after the other). The partition read ``SIGNOFF PASS
tmc_partition: 29 passed``, with its mutants at 100% (30 of 30) and 100% in
control (20 of 20), mutant 18 caught by the workload run, where release 1.3's
bars had counted it a survivor. ECO 2's top read ``SIGNOFF FAIL tarazona_mc
(not signed off): 30 passed; failed: ir``, since the bars allow no open row,
with frozen 13 of 13 and goals 7 of 7 again (53 minutes for both). ``make
handoff-release`` on the same build at commit ``2ad0528``, which changes
records only, wrote ``doc/release/MANIFEST.txt``: 30 files from a clean
tree, ECO 2's top with its GDS, SPEF and views, its netlist the same as
release 1.3's, and the unchanged partition.

Not run
-------

The top's metastability run and the mutants of ECO 1's changed lines were
not run again, since neither the RTL nor the bench of the top changed. The
supply check's bad cases were last run on the first round's DEF, whose
supply metal is the same. The top bench was run only in the sign-off runs
above.
