Tarazona-MC release 1.2
=======================

Release 1.2 is built from commit ``b74f502`` by ``make signoff`` and ``make
handoff-release`` in a clean checkout (run 34 of the run table). It is not
signed off: the partition passes its whole sign-off and its release bars,
and the top passes every check of its sign-off but the static IR drop, which
stays open on a ``tool:`` row with the project's own check standing in and
passing.

Against release 1.1 (commit ``b05ac34``, run 31), the top's ECO round
removes the hold buffers that its extracted layout shows to be surplus,
down to 15 ps of hold slack. It removed 3,955 of 9,055, and the top's setup
slack at SS rose from +38.8 to +140.2 ps with hold unchanged. The partition
is unchanged.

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
``signoff run`` of ``tarazona_mc``          SIGNOFF OPEN, 28 checks pass, ir open (``tool:``)
``signoff run --release`` of the top        SIGNOFF FAIL, 29 checks pass, ir fails (the release
                                            bars allow no open row)
project's own checks                        all pass (flat timing, layout, clock, supply drop
                                            at the partition pins, scan shift, four-state,
                                            MBIST, testability)
==========================================  ====================================================

Open items
----------

==========================  ==========================================  ==========================================
Item                        Figure                                      Reason
==========================  ==========================================  ==========================================
top static IR drop          sign-off nodes 3.99% (VDD), 2.85% (VSS)     the analysis lumps each partition at one
                            against 1.6%                                node, whose figure does not follow the
                                                                        grid (``tool:`` row). ``make ir-pins``
                                                                        stands in and passes, 1.59% at worst
                                                                        against 1.6%, with little margin left.
==========================  ==========================================  ==========================================

The figures of every target are in the README's table, from the same run.
