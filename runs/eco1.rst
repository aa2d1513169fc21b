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

The frozen check's figures leave fill out: on the first round's layout it
counted 106 cells added and 54 removed, while 1,889 fill cells had left the
window and 1,586 had been laid again. Fill therefore has no row in the
estimate, and the window's fill is bounded by the frozen comparison itself,
which lists by name each fill cell whose site changed.

=================  ========================================  ========  =====
Figure             Estimate                                  Value     Bound
=================  ========================================  ========  =====
cells_added        99 logic, 44 hold buffers                 143       200
cells_removed      65 logic                                  65        100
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

The configuration's ``frozen.except`` comes from the round's own list of
cells (``make eco1-frozen``, ``signoff/tarazona_mc_eco1.frozen.toml``).

Checks on a stand-in
--------------------

Before the ECO round existed, the configuration and the project's checks
were run on a stand-in: ``build/eco1`` holding copies of release 1.2's
final top (``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``), with
the patched copy from ``make eco1-source`` and its synthesis from
``make eco1-synth``. Each check ran with 4 threads.

=========================  ======  ======  ==========================================
Step                       Result  Time    Note
=========================  ======  ======  ==========================================
function-eco1              fail    96 s    lock and design pass, every bench run reads
                                           IDENT 7ac00208 against 7ac00108
eco1-layout-check          pass    25 s    SLVT 4.4%, utilization 65.4%
eco1-clock-check           pass    23 s    core_clk skew 68.1 ps at SS
eco1-flat-timing           pass    180 s   setup +135.3 ps, hold +8.1 ps
eco1-chain-definition      pass    37 s    traced from ``build/eco1/6_final.v``
eco1-scan-shift            pass    492 s   34 chains
eco1-four-state            pass    6 s
eco1-mbist-netlist         pass    9 s     7 runs, 33 planted faults
eco1-testability           pass    12 s    the partition's netlist
ir, sign-off only          open    900 s   3.9877% (VDD), 2.849% (VSS) at the
                                           nodes, under the top's ``tool:`` row
eco1-ir-pins               pass    10 s    1.593% (VDD), 1.410% (VSS) at the pins
handoff                    pass    42 s    without the top's views, which the
                                           stand-in lacks
=========================  ======  ======  ==========================================

The figures are those of release 1.2, as the stand-in is its layout. The
bench fails only because the bench patch was not yet applied. With the
bench patch of ECO 1 added to a copy of the checkout, the lock, design and
bench checks passed in 72 s. The frozen check could not judge the stand-in,
since its start and final layouts are the same file:

::

   ERROR frozen       0 of 1 items passed, 39 s
           error run: frozen.start is the final layout itself

On a copy of the final DEF with one comment line added, the kept pins, pin
order, outline and placement passed with no change, and the four names of
the new flip-flops failed as names that match no change, as they must
before the ECO adds them. The whole sign-off of the ECO's top was not run on
the stand-in.
