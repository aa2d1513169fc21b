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

Project checks on ECO 2's databases
-----------------------------------

Each check ran on this build's ECO 2 databases (``make eco2-CHECK``, 4
threads, beside ECO 2's sign-off). The partition's parts read the partition
as released.

=====================  ======  ======  ==================================================
Check                  Result  Time    Figures
=====================  ======  ======  ==================================================
flat timing            pass    161 s   setup +135.5 ps (release 1.3 +135.3), hold +8.8 ps
                                       at FF (+8.8), every mode, every loaded net annotated
clock                  pass    27 s    top core_clk 604.9 and 68.1 ps at SS (as 1.3)
layout                 pass    21 s    5 of 5 measures
scan shift             pass    447 s   34 chains through the chain definition traced
                                       from ECO 2's netlist (top chains 1,942 and 1,962)
four-state             pass    5 s     control outputs known 700 core cycles after reset
MBIST netlist          pass    11 s    7 runs, 33 planted faults
testability            pass    19 s    as release 1.3
=====================  ======  ======  ==================================================

The supply check's bad cases (``make ir-pins-bad``) are still refused on ECO
2's DEF, and a what-if input naming an undefined via stops the check
("via NOSUCHVIA is not defined in the DEF").

The partitions' core_clk pin arrivals (eight pins, from the clock check)
moved by 0.2 ps at most:

===========  ==========================  ==========================
Corner       Release 1.3 min/max/mean    ECO 2 min/max/mean
===========  ==========================  ==========================
SS           290.7 / 334.4 / 317.9 ps    290.8 / 334.4 / 318.0 ps
FF           172.0 / 195.0 / 183.8 ps    172.1 / 195.2 / 183.9 ps
===========  ==========================  ==========================

Sign-off of ECO 2's top (run 38)
--------------------------------

``make signoff-eco2`` on this build (8 threads, 35 min, beside CI and the
checks above), from ECO 1's patched copy and synthesis and ECO 2's database,
after the partition's sign-off of release 1.3. The ``--record`` figures
were not committed to ``runs/signoff.csv``, which keeps release 1.3's
release run.

::

   OPEN  ir           0 of 2 items passed, 1905 s
           fail drop/VDD: 3.9877 % (at most 1.6), 27.9 mV at g_partition[0].u_partition (113.562, 47.634)
           fail drop/VSS: 2.849 % (at most 1.6), 19.9 mV at g_partition[3].u_partition (113.562, 306.45)
   PASS  frozen       13 of 13 items passed, 378 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 5861 (at most 2006)
   SIGNOFF FAIL tarazona_mc (not signed off): 28 passed; failed: goals; open: ir

==================================  ====================  ====================
Figure                              Release 1.3 (run 36)  ECO 2 (run 38)
==================================  ====================  ====================
setup, every mode, SS               +140.2 ps             +140.0 ps
hold, every mode, FF                +8.7 ps               +8.7 ps
port skew                           -                     35.4 ps
power, sign-off's count             509.6 mW              509.6 mW
cells added, removed, moved         106, 54, 0            0, 0, 0
nets rerouted (sign-off's count)    243                   5,861 (bound 2,006)
drop at the lumped nodes            3.99% / 2.85%         3.99% / 2.85%
drop at the top's cells (ir-pins)   1.875% / 0.863%       0.894% / 0.865%
drop at the pin landings            1.583% / 1.399%       1.583% / 1.399%
coverage, lines and branches        99.6% / 94.9%         99.6% / 94.9%
mutants, all and control            96.7% / 90%           96.7% / 90%
==================================  ====================  ====================

The frozen comparison passes with netlist, pins, pin order, outline,
placement, clock tree and base layers kept and no exception, and with the
layers that the round left alone (V0, V7, M8, V8, M9 and V9, generated by
``make eco2-frozen``). The ir row is the top's ``tool:`` row of release 1.3:
the lumped nodes do not move with the strap. The goal on rerouted nets fails
by almost three times, for the reason given under "The round", and stands in
``signoff/pending``. The next attempt keeps the router's repair to the 1,336
nets in the way, with their wires removed and routed again on incremental
global routes, so that their neighbours stay. With the sign-off's own power
the project's supply check reads 0.894% (VDD) and 0.865% (VSS) at the top's
cells and passes (``make eco2-ir-pins``), and the power counts give 509.6 mW
at the sign-off's count and 283.7 mW at the specification's
(``make eco2-power-counts``).

Not run
-------

No release run of release 1.4 was made: ``make signoff`` in a clean
checkout, with the partition's sign-off on the bench that now carries the
enable model, and the ``--release`` bars of both levels, are still to come.
The partition's whole sign-off was run again on that bench on this build
(run 39, 8 threads, 10 min): SIGNOFF PASS, 29 checks, design 14 of 14,
bench 15 of 15, mutants 96.7% and 100% in control, setup +152.7 ps and hold
+11.3 ps as in release 1.3. Its mutant 18 was set aside there by the
ordinary run's rule, since the enable check's probes then stood outside the
sign-off's bench. The macro models now record their pins for the check, and
the sign-off's mutant run catches mutant 18 (run record "Bench: macro
enables").
