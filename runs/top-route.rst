Top route
=========

Top level, 2026-12-23, on the views of the routed partition. The record of
the first clock tree (top-clock-tree) named three causes of its setup miss.
Each was removed before this run, and the top was then routed in detail.

Causes and fixes
----------------

The synchronized core reset drove about 200 synchronous-reset registers over
the whole die in one cycle. Its worst path, to a merge copy beside
partitions 6 and 7, ran through 20 buffers and missed setup by 130 ps after
the tree:

::

   u_test_ctrl.u_core_reset_sync.stage2$_DFF_PN0_/CLK  727.8
   ...
   u_merge.g_copy[3].stat_error_q[7]$_DFF_P_/D         1760.5
   data required time                                  1630.9
   slack (VIOLATED)                                    -129.7

The reset now travels with the data that it clears. The spine's distribution
copies take stage 1's reset register, each merge copy a register fed by the
reset of its pair of partitions, and the merge's output stage a register of
its own. The enable of the merge's pixel clock gate, which came from the
copies 270 um away and missed by 122 ps because the gate is clocked about
250 ps ahead of its registers, is now a register beside the gate fed by the
partitions' valids. The release cycle at the pins is unchanged, and both top
benches pass.

``scan_in`` feeds only scan inputs of flops, which ``scan_en`` deselects in
func, capture and mbist. Those modes now keep only the hold check of these
ports, and ``scan_in[33]``, whose chain starts with the hclk registers,
counts from hclk. The 366 ps miss on it, and the 10 ps conflict between setup
and hold on the partitions' scan inputs, are gone.

With these two fixes the tree met setup (+3.7 ps), but global routing read
the spine's paths far worse. Repair after global route started from
-431.7 ps on 5,820 endpoints and stopped at -159.0 ps on 3,508, after 7,124
hold buffers and 5,790 repair buffers:

::

   u_spine.g_copy[2].side_beat[77]$_DFF_P_/CLK   919.6
   rebuffer7464/Y (BUFx3_ASAP7_75t_SL)   139.1  1355.2
   g_partition[4].u_partition/side_data[77]   184.2  1539.4
   slack (VIOLATED)   -159.0

The place-and-route tool's timing aim adds the coupling between neighbouring
wires on top of the tables, and the west column that carries the spine's
copies to the partitions' pins is the most crowded part of the die (its
congestion map peaks beside each copy). Sign-off times the extracted layout
by the tables alone, so the top now leaves that term out (``wire_coupling``
in its setup). The partition keeps it and stays as signed off.

Results
-------

==========================  ====================  ====================
Top, func (SS), hold (FF)   Coupling in the aim   Tables alone
==========================  ====================  ====================
setup after the tree        +3.7 ps               +13.7 ps
hold after the tree         -11.4 ps              +1.9 ps
setup at global route       -159.0 ps (3,508)     +78.7 ps
hold at global route        +0.7 ps               +11.1 ps
hold buffers, tree + route  5,708 + 7,124         3,746 + 3,156
setup after detail route    not routed            +82.0 ps
hold after detail route     not routed            +3.2 ps
router markers, antennas    not routed            0, 0
utilization                 not routed            64.4%
==========================  ====================  ====================

Every mode reads the same setup and hold at the routed top (func, mbist and
capture +82.0 ps, shift +504.8 ps; hold +3.2 ps at FF in each). SLVT is 2.1%
of the top's cells. The detailed route of the top took under five minutes
on 8 threads.
