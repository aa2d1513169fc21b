Tarazona-MC release 1.4
=======================

Release 1.4 is built from commit ``06786ab`` by ``make signoff`` in a clean
checkout (run 41 of the run table), followed by the release bars of both
levels and ``make handoff-release`` on the same build at commit
``2ad0528``, which changes records only. It is release 1.3 with ECO 2
on the top, and it is not signed off: the partition passes its whole
sign-off and its release bars, and ECO 2's top passes every check of its
sign-off, its frozen comparison with release 1.3 and its goals among them,
but the static IR drop, which stays open on a ``tool:`` row. Every step of
``make signoff`` passes, the project's supply-drop check included.

What changed
------------

ECO 2 repairs the spine's VDD rails in metal alone. In release 1.3 the
floorplan's VDD strap of M5 at x = 35.022 um was laid only in the north
strip and below partition 0, so beside every partition the spine's VDD
followpins ran 5.4 um past their last M5 strap, and the clock buffers at
the spine's east edge read 1.88% of drop against 1.6%. ECO 2 adds a VDD
strap of the grid's width (0.12 um) at x = 34.638 um, beside the VSS strap,
with the grid's M2-to-M5 stack on each of the 1,284 VDD followpins that it
crosses. The worst top cell on VDD now reads 0.90%. No cell is added,
removed, moved or resized, the fill stays, and the netlist is release
1.3's. The router moved 1,410 nets in the new metal's way and 532 others,
within the estimate's bound of 2,006, and two clock nets changed by under
0.05 um. Setup and hold keep release 1.3's margins.

The partition's bench now checks the enable of every window bank and of the
matte store at the macro pins in every cycle, against the specification's
rule (Macro enables). The project's macro models record their pins for the
check, so it runs in the sign-off's own bench, gate-level and mutant runs,
and the partition mutant that gave one bank reads of its own, which
survived the release bars of releases 1.2 and 1.3, is now caught. The RTL
is unchanged.

The specification states the strap rule for the next full build of the top
(Straps beside the partitions).

Registers
---------

======  ===========  ======  =====  ===============================================================
Offset  Name         Access  Reset  Fields
======  ===========  ======  =====  ===============================================================
0x000   CTRL         RW      0      0 enable
0x004   OUTMODE      RW      0      1:0 output mode (0 blend, 1 background, 2 foreground, 3 alpha)
0x008   ERROR        RO      0      4 sticky error bits a partition
0x00C   ERROR_CLEAR  WO      0      a 1 clears the same bit of ERROR
0x010   BLOCKS       RO      0      15:0 count of START beats received while enabled
0x014   IDENT        RO      const  0x7AC0_02_08 (part 0x7AC0, revision 0x02, 8 partitions),
                                    as in release 1.3; release 1.2 reads 0x7AC0_01_08
0x018   STATUS       RO      0      0 a configuration write not yet acknowledged
======  ===========  ======  =====  ===============================================================

Power and supply
----------------

The sign-off adds the specification's count (3.0 mW a 256 x 32 macro,
1.5 mW the 64 x 64) to each macro's Liberty power, which already holds its
access energy and leakage, so its figures count the macros twice. A chip
budget should take the workload power at the specification's count, in which
each macro's Liberty power is replaced by the count (``make power-counts``,
``checks/power_counts.txt``):

=================  ==================  ========================
Level              Sign-off's count    Specification's count
=================  ==================  ========================
each partition     61.6 mW             33.4 mW
top's own cells    16.9 mW             16.9 mW
whole top          509.6 mW            283.7 mW
=================  ==================  ========================

The static drop is judged at the sign-off's count, the higher one.
``make ir-pins`` reads 1.58% (VDD) and 1.40% (VSS) at the partitions' pin
landings (limit 1.6%), 2.16% with the partition's own drop (limit 2.4%),
and 0.90% (VDD) and 0.86% (VSS) at the top's own cells (limit 1.6%). At the
specification's count the top's cells read 0.72% and 0.67% and the worst
pin landing 0.86%, as information.

Deliverables
------------

``make handoff`` gathers these from the final databases into
``build/handoff/``, and ``doc/release/MANIFEST.txt`` gives the size and
SHA-256 of each file of the release build, and that it was built from a
clean tree. ``runs/signoff.csv``, which the sign-off run itself writes with
its figures, is left out of that test.

=========================================  ================================================
Deliverable                                Files
=========================================  ================================================
partition and top GDS                      ``LEVEL/LEVEL.gds`` (the SRAM macros are empty
                                           cells, since the kit has no layout for them)
final netlists                             ``LEVEL/LEVEL.v``
parasitics                                 ``LEVEL/LEVEL.spef``; the kit has one
                                           extraction rule file, so one SPEF of each level
                                           serves every corner
constraints of every mode                  ``LEVEL/sdc/MODE.sdc`` (func, shift, capture,
                                           mbist)
abstract and timing views                  ``LEVEL/LEVEL.lef``, ``LEVEL/LEVEL_ss.lib``
                                           (tt, ff), of both levels (the top's from ECO 2)
chain definition                           ``test/tarazona_mc_chains.txt``, traced from the
                                           final netlists, 34 chains
MBIST simulation of the final netlists     ``test/mbist_netlist/*.log``, 7 runs, 33 planted
                                           faults, every macro named by identity
=========================================  ================================================

Verdicts
--------

==========================================  ====================================================
Run                                         Verdict
==========================================  ====================================================
``signoff run`` of ``tmc_partition``        SIGNOFF PASS, 28 checks
``signoff run --release`` of the partition  SIGNOFF PASS, 29 checks, mutants 100% and 100%
``signoff run`` of ECO 2's top              SIGNOFF OPEN, 29 checks pass (frozen comparison
(``signoff/tarazona_mc_eco2.toml``)         with release 1.3 and goals among them), ir open
                                            (``tool:``)
``signoff run --release`` of ECO 2's top    SIGNOFF FAIL, 30 checks pass, ir fails (the release
                                            bars allow no open row)
project's own checks on ECO 2's top         all pass (flat timing, layout, clock, supply drop
                                            at the partition pins and the top's cells, power
                                            counts, scan shift, four-state, MBIST,
                                            testability)
``make bench-enables``                      36 runs pass on the RTL and both partition
                                            netlists; 4 planted changes refused
==========================================  ====================================================

Open items
----------

==========================  ==========================================  ==========================================
Item                        Figure                                      Reason
==========================  ==========================================  ==========================================
top static IR drop          sign-off nodes 3.99% (VDD), 2.85% (VSS)     the analysis lumps each partition at one
                            against 1.6%                                node, whose figure does not follow the
                                                                        grid (``tool:`` row). ``make ir-pins``
                                                                        stands in and passes: 1.58% at the worst
                                                                        pin landing, 0.90% at the worst top cell.
==========================  ==========================================  ==========================================

Weaknesses that stand: the MBIST down elements are exercised only by the
lane check; about 600 hold buffers still pad the partition's input
registers; the SRAM timing rests on typical-only views with doubled
derates, so paths through the macros are estimates; the SRAM macros are
empty cells in both GDS files. The enable check does not cover the banks'
addresses, the write data and mask, or the pins in scan shift and capture.
Five mutants of ECO 1's lines are caught only by the project's
metastability run, since the sign-off's bench uses the plain synchronizer,
and 15 are argued. ECO 2 held the clock nets but could not keep two of
them from a change of pin access, and its 1,943 rerouted nets are 97% of
the bound. The top's floorplan script still lays the strap as release 1.2
did, and its next full build must follow the specification's strap rule.

CI now runs in two lanes side by side and passed in 16 minutes at commit
``44d7693``, after release 1.4's run, within its aim of 20.

The figures of every target are in the README's table, from the same run.
