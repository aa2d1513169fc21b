ECO 1
=====

ECO 1 changes the block count that the AHB registers read across a core
reset. In the crossing unit (``u_cdc``) a live mark (``count_live``) rises
8 core cycles after a core reset ends, crosses to hclk through its own
synchronizer (``u_live_sync``), and gates the decoded count, whose gray
sample is delayed by one hclk cycle (``block_gray_late``). The AHB
registers (``u_ahb_regs``) read IDENT revision 0x02. The change is made on
release 1.2's final top database, and the partition is untouched. Its
sign-off configuration is ``signoff/tarazona_mc_eco1.toml``.

Change estimate
---------------

The estimate bounds the figures of the frozen check (cells added, removed
and moved, nets rerouted), which the configuration holds as goals. It comes
from two netlists: the fan-in of ``hrdata[15:0]`` in release 1.2's final
netlist, and the synthesis of the patched copy (``make eco1-synth``)
against release 1.2's synthesis. Sites are ASAP7 placement sites of
0.054 um.

====================================  =======  =====  ======================
Logic                                 Cells    Sites  Source
====================================  =======  =====  ======================
``hrdata[15:0]`` read logic, own      54       478    release 1.2 final
register decode shared with [31:16]   11       54     release 1.2 final
output buffers of ``hrdata[15:0]``    16       80     kept
new ``hrdata[15:0]`` read logic       49       410    patched synthesis
new flip-flops                        22       550    as scan flops (SDFHx1)
inputs of the new flip-flops          28       104    patched synthesis
====================================  =======  =====  ======================

The synthesis of the patched copy has 8,597 cells against 8,553 for
release 1.2. The inputs of the new flip-flops are the 3-bit saturating
count and 23 inverters at the flops' inverted outputs. Up to two hold
buffers (BUFx2, 5 sites) are allowed for each new flip-flop, since the
late gray sample and the synchronizer are short hclk paths and release
1.2's hold margin was trimmed to 15 ps.

Fill is counted in both directions. The top's fill is 98% two-site cells,
so a filler stands for 1.99 sites. The new cells take fill from 1,284
sites (410 + 550 + 104 + 220 for the hold buffers), and the removed read
logic and decode leave 532 sites to be filled again.

=================  ========================================  ========  =====
Figure             Estimate                                  Value     Bound
=================  ========================================  ========  =====
cells_added        99 logic, 44 hold buffers, 267 fill       410       500
cells_removed      65 logic, 645 fill                        710       800
cells_moved        unchanged cells stay locked               0         0
nets_rerouted      194 with changed pins, half again for     291       400
                   the router's neighbours
=================  ========================================  ========  =====

A bound is the estimate plus 10%, rounded up to the next hundred. The 194
nets are the outputs of the 143 new cells, the 16 bits of
``block_gray_sync`` and 6 decode nets that gain or lose loads, the core
reset, 6 clock leaf nets that take the new flip-flops, and 22 scan nets if
the new flip-flops other than the synchronizer join the chains. The detailed
router also moves wires of neighbouring nets, for which half as many again
is allowed.

Once the ECO has run, the goals are set again from its change list, and the
configuration's ``frozen.except`` gets the removed cells and the fill of
the window by name. If the change list shows that the comparison leaves
fill out, the fill rows leave the estimate.
