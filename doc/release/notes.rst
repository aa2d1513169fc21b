Tarazona-MC release 1.3
=======================

Release 1.3 is built from commit ``c137748`` by ``make signoff`` in a clean
checkout (run 36 of the run table), followed by the release bars of both
levels and ``make handoff-release`` on the same build at commit ``832542f``,
which changes records only. It is
release 1.2 with ECO 1 on the top, and it is not signed off: the partition
passes its whole sign-off and its release bars, the ECO's top passes every
check of its sign-off but the static IR drop, which stays open on a
``tool:`` row, and the project's own supply-drop check, extended in this
release to the top's own cells, fails on VDD at those cells.

What changed
------------

ECO 1 fixes the block count's crossing across a core reset alone. In
release 1.2 a core reset clears every set bit of the Gray count in one
edge, so an hclk sample can be torn, and a read of BLOCKS can return a
value that the count never held (at a count of 43,690, Gray 0xFFFF, a
sample holding bit 15 alone reads 65,535). From release 1.3 a read returns
the count before the reset or 0 while the reset crosses, and 0 once it has
crossed. IDENT's revision field reads 0x02, so that software can tell the
releases apart. hresetn alone and both resets together behave as before.
The scheme and its cycle argument are in the specification (Block count
across a core reset).

The RTL and flow of release 1.2 are frozen and rebuild its databases. The
change stands as patches in ``eco/``, and the ECO round ``make eco1`` adds
the changed registers' fan-in cones from the patched synthesis to release
1.2's final top in a window beside ``u_cdc``. No other cell moved or
changed size. The partition is unchanged.

The documents now state what each power figure counts, and the supply-drop
check reaches the top's own cells.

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
0x014   IDENT        RO      const  0x7AC0_02_08 (part 0x7AC0, revision 0x02, 8 partitions);
                                    release 1.2 reads 0x7AC0_01_08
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
top's own cells    16.8 mW             16.8 mW
whole top          509.6 mW            283.7 mW
=================  ==================  ========================

The static drop is judged at the sign-off's count, the higher one.
``make ir-pins`` reads 1.58% (VDD) and 1.40% (VSS) at the partitions' pin
landings (limit 1.6%), 2.16% with the partition's own drop (limit 2.4%),
and at the top's own cells 0.86% on VSS and 1.88% on VDD, over the limit at
13 cells (worst ``load_slew40824`` at x = 34.776 um, y = 481.410 um). At the
specification's count the pin landings of release 1.2's layout read 0.86%
and 0.76%, as information (run record on the top's IR drop). The VDD failure sits at the
east end of the spine's rails, which run 5.4 um past their last VDD M5
strap, since the strap at x = 35.022 um is laid only in the north strip and
below partition 0. Its fix needs a change of the top's floorplan, which an
ECO on release 1.2's layout does not take.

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
                                           (tt, ff), of both levels (the top's are new)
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
``signoff run --release`` of the partition  SIGNOFF PASS, 29 checks
``signoff run`` of the ECO's top            SIGNOFF OPEN, 29 checks pass (frozen comparison
(``signoff/tarazona_mc_eco1.toml``)         with release 1.2 among them), ir open (``tool:``)
``signoff run --release`` of the ECO's top  SIGNOFF FAIL, 30 checks pass, ir fails (the release
                                            bars allow no open row)
project's own checks on the ECO's top       all pass but the supply drop at the top's own
                                            cells (flat timing, layout, clock, supply drop
                                            at the partition pins, power counts, scan shift,
                                            four-state, MBIST, testability)
ECO 1's metastability run                   release 1.2 fails at 7 of 7 seeds, ECO 1 passes
                                            at 7 of 7
==========================================  ====================================================

Open items
----------

==========================  ==========================================  ==========================================
Item                        Figure                                      Reason
==========================  ==========================================  ==========================================
top static IR drop          sign-off nodes 3.99% (VDD), 2.85% (VSS)     the analysis lumps each partition at one
                            against 1.6%                                node, whose figure does not follow the
                                                                        grid (``tool:`` row). ``make ir-pins``
                                                                        stands in at the pin landings, 1.58% at
                                                                        worst against 1.6%.
drop at the top's own       1.88% (VDD, 13.1 mV) against 1.6%           the spine's VDD rails end 5.4 um past
cells (``make ir-pins``)                                                their last VDD M5 strap; a change of the
                                                                        top's floorplan is needed
==========================  ==========================================  ==========================================

Weaknesses that stand: no bench run checks a macro's enable (a partition
mutant that gives one bank idle reads survives the release bars' run); the
MBIST down elements are exercised only by the lane check; about 600 hold
buffers still pad the partition's input registers; the SRAM timing rests on
typical-only views with doubled derates, so paths through the macros are
estimates; the SRAM macros are empty cells in both GDS files. Five mutants of
ECO 1's lines are caught only by the project's metastability run, since the
sign-off's bench uses the plain synchronizer, and 15 are argued.

The figures of every target are in the README's table, from the same run.
