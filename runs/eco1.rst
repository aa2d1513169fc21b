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

The round
---------

``make eco1`` (run 35) took the cones from the patched synthesis: 22 new
registers and 84 gates, read from 42 nets that release 1.2's top already
has (the synchronizers' second stages, the AHB registers' own flops, the
core reset after its test bypass), and 16 ports. Each leaf is tapped where
its buffer tree comes nearest the window. Driving ``hrdata[15:0]``'s output
buffers from the new cones left 54 cells of release 1.2 without a load, and
they went. The window was grown around the centre of the cells that the
cones read and drive until it held three times the new cells' area in fill:

::

   eco: 106 cells added, 54 removed
   eco: window 129.243 716.580 143.283 723.600, 53.8 um2 of fill for 15.9 um2 of cells

The legalizer carried 29 of the new cells across up to 12 rows to the
window's free sites (7.2 um at most), and the router's first pass left 91
violations on the touched nets, which its later passes cleared (the
messages are quoted in the tools notes).

The 16 delayed gray flops joined top chain 1 in its hclk stretch, each
right after one of six ``held_clear`` flops, and the live mark and its delay
count joined the core_clk stretch after ``block_gray`` and ``block_binary``
flops, so no chain changes clock anywhere new and no latch was added. The
synchronizer's two flops stay off the chains. Every new flop takes the
clock net of the nearest register of its clock. No repair was needed:

=====================  =======================  =======================
Figure                 Release 1.2 (run 34)     After the round
=====================  =======================  =======================
setup, SS, every mode  +135.3 ps (flow)         +135.3 ps (flow)
hold, FF               +7.5 ps (flow)           +10.6 ps (flow)
cells added, removed   -                        106, 54 (none moved or
                                                resized)
nets                   -                        107 new, 54 gone, 83
                                                rerouted
utilization            65.4%                    65.4%
run time               -                        2 min 16 s, 8 threads
=====================  =======================  =======================

The worst hold path is the same in both, ``hwdata[4]`` into
``u_cdc.clear_mask[4]``, whose arrival moved from 313.9 to 317.7 ps. The
input budget counts from the mean arrival of hclk at its registers, and the
18 new hclk flops, on leaves of the north strip, move that mean.

The round writes the views of the top (``build/eco1/views``) one corner a
session, from the functional constraints without port drivers or case
analysis, as the partition's are written. ``doc/images`` holds the window's
area with cells alone, before (``tarazona_mc_window_release12.png``) and
after (``tarazona_mc_window_eco1.png``).

Trials of the sign-off
----------------------

Parts of the ECO's sign-off were run on the round's layout with a scratch
configuration that named the patched copy and the round's files, before the
ECO's own configuration and bench patch were merged:

* equiv, rtl, structure and crossings passed, and the frozen check's
  figures were 106 cells added, 54 removed, none moved or resized, 243 nets
  rerouted.
* The frozen check failed on its except list twice. Names that match no
  change fail it, and with pins, pin order, outline and placement kept the
  new registers and the window's fill are no change. With the clock tree
  and base layers kept as well, the new registers count as new sinks and the
  window's fill as changed cells where a new fill cell is not of the same
  kind and place. 574 of the 1,889 fill cells taken from the window are such
  changes, and ``flow/eco_frozen.py`` lists exactly those. The check then
  passed, 7 of 7 items.
* parasitics failed: 52 nets of the new registers had no or partial
  parasitics. The registers had been created with bare brackets in their
  names, which the DEF and SPEF then read as bus bits, while the database
  escapes the brackets of every register that synthesis named. The cone
  extraction now escapes them too, and the round is otherwise unchanged
  (the same cells, places and wires).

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

Release run 1.3
---------------

Run 36 is ``make signoff`` in a clean checkout of commit ``c137748`` on 8
threads, 75 minutes in all. It built release 1.2's two levels to GDS again,
and the ECO round wrote the same DEF as run 35 (the same file, byte for
byte), so ``make eco1-frozen`` left the committed list unchanged.

::

   final                  pass     714 s
   eco1                   pass     137 s
   eco1-frozen            pass      20 s
   signoff-tmc_partition  pass     693 s
   signoff-eco1           pass    2344 s
   eco1-flat-timing       pass     116 s
   eco1-layout-check      pass      17 s
   eco1-clock-check       pass      13 s
   eco1-ir-pins           FAIL      23 s
   eco1-power-counts      pass       2 s
   eco1-scan-shift        pass     385 s
   eco1-four-state        pass       5 s
   eco1-mbist-netlist     pass       7 s
   eco1-testability       pass      10 s

The partition signed off as in release 1.2 (SIGNOFF PASS, 28 checks). The
ECO's top read ``SIGNOFF OPEN tarazona_mc (not signed off): 29 passed; open:
ir``, with the frozen comparison at 7 of 7 items and its goals met:

::

   PASS  frozen       7 of 7 items passed, 369 s
   OPEN  ir           0 of 2 items passed, 1886 s
   goals: cells_added 106 (at most 200), cells_removed 54 (at most 100),
          cells_moved 0 (at most 0), nets_rerouted 243 (at most 400)

==================================  ======================  ======================
Figure                              Release 1.2 (run 34)    Release 1.3 (run 36)
==================================  ======================  ======================
top setup, SS, sign-off             +140.2 ps               +140.2 ps
top hold, sign-off                  +8.0 ps                 +8.7 ps
flat setup, SS                      +135.3 ps               +135.3 ps
flat hold, FF                       +8.1 ps                 +8.8 ps
top power, sign-off's count         509.6 mW                509.6 mW
top power, specification's count    283.7 mW                283.7 mW
synthesized cells of the top        8,545                   8,589
placed cells of the top             33,330                  33,382 (106 added, 54
                                                            removed)
wire length                         824,387 um              825,448 um
top chains                          1,942 and 1,942         1,942 and 1,962
coverage, lines and branches        99.6%, 94.8%            99.6%, 94.9%
mutants caught, all and control     93.3%, 90%              96.7%, 90%
drop at the partitions' pins (VDD)  1.59%                   1.58%
drop at the top's own cells (VDD)   not read                1.88% (over 1.6%)
==================================  ======================  ======================

The margins of release 1.2 are kept. Hold rose by 0.7 ps at the sign-off
and flat, on the same hclk input paths as in the flow's timing, whose budget
counts from the mean hclk arrival that the new flops move. The supply-drop
check's new reach to the top's own cells is the one project check that
fails; its cause lies in release 1.2's grid (see the record of the top's IR
drop), and it stands in ``signoff/pending``.

Not run in the release run: the ECO's mutants over its changed lines and
its metastability run (both in CI or on demand, see the record "ECO 1
bench"), and gate-level runs of the metastability test.

The release bars then ran on the same build at commit ``832542f``, which
changes records only: the partition read ``SIGNOFF PASS tmc_partition: 29
passed``, and the ECO's top ``SIGNOFF FAIL tarazona_mc (not signed off): 30
passed; failed: ir``, since the bars allow no open row (44 minutes for
both). ``make handoff-release`` wrote ``doc/release/MANIFEST.txt``: 30
files, the ECO's top with its new LEF and Liberty views and the unchanged
partition, from a clean tree.
