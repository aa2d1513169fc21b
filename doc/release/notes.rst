Tarazona-MC release 1.0
=======================

Release 1.0 is built from commit ``695977f`` by ``make signoff`` and ``make
handoff`` in a clean checkout (run 26 of the run table). It is not signed
off: the partition passes its whole sign-off and its release bars, and the
top fails its sign-off on one design rule and stays open on its static IR
drop, as listed below.

Deliverables
------------

``make handoff`` gathers these from the final databases into
``build/handoff/``, and ``doc/release/MANIFEST.txt`` gives the size and
SHA-256 of each file of the release build. The manifest flags one
uncommitted path, ``runs/signoff.csv``, which the sign-off run itself
writes with its figures.

=========================================  ================================================
Deliverable                                Files
=========================================  ================================================
partition and top GDS                      ``LEVEL/LEVEL.gds`` (the SRAM macros are empty
                                           cells, since the kit has no layout for them)
final netlists                             ``LEVEL/LEVEL.v``
parasitics                                 ``LEVEL/LEVEL.spef``, one for every corner
constraints of every mode                  ``LEVEL/sdc/MODE.sdc`` (func, shift, capture,
                                           mbist)
partition abstract and timing views        ``tmc_partition/tmc_partition.lef``,
                                           ``tmc_partition_ss.lib`` (tt, ff)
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
``signoff run`` of ``tarazona_mc``          SIGNOFF FAIL, 27 checks pass, drc fails, ir open
``signoff run --release`` of the top        not run, since drc fails and ir is open
project's own checks                        all pass (flat timing, layout, clock, supply drop
                                            at the partition pins, scan shift, four-state,
                                            MBIST, testability)
==========================================  ====================================================

Open items
----------

==========================  ==========================================  ==========================================
Item                        Figure                                      Reason
==========================  ==========================================  ==========================================
top DRC, M7.W.2             40 markers in 317 sampled windows of        the 2 um M7 supply straps exceed the
                            1,584                                       kit's 640 nm M7 width. Narrower straps at
                                                                        a finer pitch are not built yet.
top static IR drop          sign-off nodes 2.61% (VDD), 4.01% (VSS)     the analysis lumps each partition at one
                            against 1.6%                                node that a grid change does not move
                                                                        (``tool:`` row). ``make ir-pins`` stands
                                                                        in and passes, 1.51% at worst.
top core_clk skew           99.4 ps against 100 ps at SS                passes with no margin left
==========================  ==========================================  ==========================================

The figures of every target are in the README's table, from the same run.
