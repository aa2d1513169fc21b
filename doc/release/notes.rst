Tarazona-MC release notes
=========================

Release 2.1
-----------

Release 2.1 lays both grades out again with MBIST select timed at the core
period. Every earlier release held MBIST select (the partitions'
``mbist_run``) by case analysis in func and mbist, as a static signal,
although it rises when a run starts and falls when it ends or a core reset
aborts it, while core_clk runs at speed. Its 467 endpoints a partition were
timed only in shift, at 10 ns. Release 1.4's partition misses them by
229.5 ps at SS under the repaired constraints, so the 1.0 GHz grade is no
longer release 1.4: it is laid out like the 1.2 GHz grade, at 1.000 ns.
Release 2.1's figures come from release run 58 (run record "Release 2.1"),
``make signoff`` in a clean checkout of commit ``339ba1b``, with the 1.0 GHz
grade's steps run again at commit ``5dd691a``. Both partitions sign off (SIGNOFF PASS). Both tops read SIGNOFF OPEN on the static IR drop at the sign-off's lumped nodes alone, a ``tool:`` row, while ``make ir-pins`` stands in and passes. The 1.2 GHz grade's flat timing misses setup by 2.4 ps on 13 stream inputs, and the comparison of the flow's timing with the 1.2 GHz top's sign-off stays open on register endpoints.

What changed
~~~~~~~~~~~~

* The func and mbist constraints of both levels time MBIST select at the
  core period. Capture still holds it at 0, which its patterns load. The
  specification's Clocks and modes, the interface's partition ports and the
  integration notes' Test conditions say so.
* The 1.0 GHz grade (``make GRADE=g10``, ``build/g10``) is built from ECO 1's
  patched copy with the 1.2 GHz grade's flow settings and supply grid, and
  its own clock limits, and signed off with configurations of its own
  (``tmc_partition-g10``, ``tarazona_mc-g10``). Release 1.4's layouts still
  rebuild with ``make release14``.
* ``make select-timing`` reports the paths through MBIST select on both
  levels' final databases, and flat timing through every partition's pin;
  both fail where func or mbist leaves them untimed.
* The ECO round reads each mode's case analysis by running its constraints,
  and the 1.2 GHz top's round holds setup paths from input ports to the
  7.0 ps that release run 57 measured as the flow's most optimistic gap on
  them.
* The specification, interface and integration notes close nine smaller
  gaps: side beats with an unused index, what sets STATUS.pending, the lags
  of ERROR and BLOCKS counted from named edges, the time for a
  configuration write or a reset's values to be in force, STARTs and
  contents after a core reset alone, the TAP reset with tck stopped, bounds
  written in core periods, and the outline and pin figures of the built
  layout.
* CI's flow lane builds the 1.0 GHz grade. The clock check's bad case and
  the testability check were corrected for the grades (run record
  "Release 2.1").

Grades
~~~~~~

=====================================  =======================  ==========================
Figure (release run 58)                1.0 GHz grade            1.2 GHz grade
=====================================  =======================  ==========================
core_clk                               1.000 ns                 0.833 ns
throughput, top bench                  4.00 Gpix/s              4.796 Gpix/s
partition setup / hold (sign-off)      +42.8 / +7.2 ps          +37.8 / +10.5 ps
top setup / hold (sign-off)            +148.2 / +11.2 ps        +12.2 / +10.5 ps
flat setup / hold, every mode          +36.9 / +7.5 ps          -2.4 / +10.5 ps (open)
MBIST select, flat setup / hold at FF  +249.0 / +85.5 ps        +147.4 / +46.8 ps
partition die                          12,202 um2               12,375 um2
top die                                157,235 um2              158,174 um2
SLVT, partition / top                  2.9% / 2.3%              9.8% / 9.6%
drop at the worst pin landing          1.304%                   1.429%
drop at the worst top cell             0.843%                   0.945%
partition's own drop                   0.577%                   0.665%
power, sign-off's / specification's    506.4 / 280.4 mW         566.3 / 338.2 mW
=====================================  =======================  ==========================

Verdicts
~~~~~~~~

==============================================  ====================================================
Run                                             Verdict
==============================================  ====================================================
1.0 GHz partition (release run 58)              SIGNOFF PASS, 28 checks
1.0 GHz top (make signoff-g10 at ``5dd691a``)   SIGNOFF OPEN, 28 checks pass, ir open (``tool:``)
1.2 GHz partition (release run 58)              SIGNOFF PASS, 28 checks
1.2 GHz top (release run 58)                    SIGNOFF OPEN, 28 checks pass, ir open (``tool:``)
                                                bench 4.796 Gpix/s
paths through MBIST select                      timed in func and mbist at both levels and in flat
                                                timing, and met in both grades
flow timing against the sign-off, 1.2 GHz       partition within -5.3 to +1.3 ps on registers;
                                                the top's comparison fails on registers (open)
project's own checks, 1.0 GHz top               all pass (flat timing, layout, clock, supply drop,
                                                power counts, scan shift, four-state, MBIST at
                                                1.0 ns, testability)
project's own checks, 1.2 GHz top               all pass but flat timing (-2.4 ps, open): layout,
                                                clock, supply drop, power counts, scan shift,
                                                four-state, MBIST at 833 ps, testability
release 1.4's layouts (``make release14``)      rebuilt at ``a3e7dfc`` to run 41's bytes (12 files)
==============================================  ====================================================

The release bars (``signoff run --release``) were not run in this release.
``doc/release/MANIFEST.txt`` lists the 60 files of both grades' hand-off,
each with its grade (``make handoff-release`` on the release run's build, in
a clean tree of commit ``1ea325d``). Gathered a second time from the same
commit, every file came out with the same checksum.

Open items
~~~~~~~~~~

====================================  ==========================================  ==========================================
Item                                  Figure                                      Cause
====================================  ==========================================  ==========================================
top static IR drop, both grades       sign-off nodes 3.64% / 2.04% (1.0 GHz),     the analysis lumps each partition at one
                                      4.06% / 2.17% (1.2 GHz) against 1.6%        node (``tool:``); ``make ir-pins`` stands
                                                                                  in and passes for both
flat timing, 1.2 GHz                  -2.4 ps of setup at 13 stream inputs        flat timing counts the input budget from
                                      (the top's own sign-off +12.2 ps)           the mean of every register, the
                                                                                  partitions' included; the inputs' hold
                                                                                  leaves no room for less delay
flow timing against the 1.2 GHz top   spine stage-2 registers -28.4 and +8.6 ps   not traced
                                      against 8 ps
====================================  ==========================================  ==========================================

Weaknesses that stand, besides release 2.0's below: the 1.0 GHz grade's
flow timing is not compared with its sign-off; the MBIST netlist
simulations run without delays; release 1.4's layouts, still rebuilt by
``make release14``, miss MBIST select under the present constraints.

Release 2.0
-----------

Release 2.0 adds the 1.2 GHz grade of Tarazona-MC, core_clk at 833 ps for
7680 x 4320 at 144 Hz (4.80 Gpix/s against 4.78), as a second implementation
of both levels from release 1.4's sources. The 1.0 GHz grade is release 1.4
unchanged: its DEFs, netlists and SPEF files rebuild to the bytes of release
run 41. Release 2.0's figures come from release run 57 (run record "Release
2.0"): ``make signoff`` in a clean checkout of commit ``8c0690d``. Neither
grade is signed off as a whole. Both partitions sign off (SIGNOFF PASS).
Both tops read SIGNOFF OPEN on the static IR drop at the sign-off's lumped
nodes alone, a ``tool:`` row, while ``make ir-pins`` stands in and passes.
The comparison of the flow's timing with the 1.2 GHz top's sign-off stays
open on register endpoints.

What changed
~~~~~~~~~~~~

* The 1.2 GHz grade (``make GRADE=g12``, ``build/g12``): both levels from the
  floorplan at 833 ps, with the constraints' period and the partition's port
  budget (450 ps) from the grade, every crossing bound at one core_clk
  period, sign-off configurations of their own (``tmc_partition-g12``,
  ``tarazona_mc-g12``) and the goals ``bench_gpix_per_s`` of 4.78 and a period
  of 0.833 ns.
* The flow's timing of the grade reads the layout as the sign-off does. On
  release 1.4's partition it had read about 100 ps pessimistic, from the
  router's crosstalk term, a share over the tables, a stack term and its
  timing of a gate's joined inputs (correlation record). The repair margins
  are no smaller than the most optimistic gaps measured.
* The grade's top lays its own supply grid: M7 bands of six straps over the
  partitions, denser landings and V8 arrays, and the strap rule at the
  column edges, so the worst pin landing reads about 1.4% at 68.5 mW a
  partition where release 1.4's grid would read 1.77%.
* The grade's top trims the stream inputs' hold chains by each buffer's early
  delay and delays the clock of port registers that the routed tree leaves
  early (closure record).
* The grade's top reads its port budgets again whenever the wires'
  parasitics change, so that the reference register at the mean clock
  arrival is picked on timed wires, as the sign-off picks it. Picked before
  any parasitics, it lay 28.6 ps before the mean at SS, and the flow read the
  stream inputs 40.4 ps better than the sign-off (release run 51's miss of
  7.4 ps).
* The grade top's clock trunks are routed on M4 and M5, the layers of the
  tree's wire estimate. On M6 and M7 one trunk ran 328 um round the spine's
  stream wiring and put half of core_clk's registers 55 ps late.
* The grade top's ECO aims at 15 ps of setup and 10 ps of hold, no less than
  the flow's most optimistic gaps measured against the sign-off, fails only
  below those gaps, and repairs slew and capacitance at a 5% margin.
* ``make signoff`` builds and signs off both grades, checks release 1.4's
  layouts against run 41's checksums, and compares the flow's timing with
  each grade's sign-off. The GDS files carry a fixed date in their headers
  and the MBIST logs no start time, so every file of the manifest rebuilds
  to the byte. The hand-off holds both grades, and the manifest names each
  file's grade. MBIST of the final netlists runs at the grade's period. CI
  gains a lane with the grade's flow through global route.
* The specification's supply section now says that the 1.0 GHz grid's M7
  bands hold three straps, not five, since the grid generator drops the
  second and fourth; 59% of the spine's M7 is left to signals.

Grades
~~~~~~

=====================================  =======================  ==========================
Figure (release run 57)                1.0 GHz grade            1.2 GHz grade
=====================================  =======================  ==========================
core_clk                               1.000 ns                 0.833 ns
throughput, top bench                  4.00 Gpix/s              4.796 Gpix/s
partition setup / hold (sign-off)      +152.7 / +11.3 ps        +34.7 / +8.1 ps
top setup / hold (sign-off)            +140.5 / +8.7 ps         +7.9 / +10.2 ps
flat setup / hold, every mode          +135.8 / +8.8 ps         +1.5 / +3.2 ps
partition die                          12,210 um2               12,367 um2
top die                                157,314 um2              158,097 um2
SLVT, partition / top                  5.0% / 4.4%              6.6% / 14.1%
drop at the worst pin landing          1.583%                   1.430%
drop at the worst top cell             0.895%                   1.040%
partition's own drop                   0.577%                   0.665%
=====================================  =======================  ==========================

Power at both counts
~~~~~~~~~~~~~~~~~~~~

The sign-off's count adds the locked 3.0 and 1.5 mW to each macro's Liberty
power and judges the drop. The specification's count, handed to the chip,
replaces the macros' Liberty power by 3.0 and 1.5 mW at 1.0 GHz and by 3.6
and 1.8 mW at 1.2 GHz (``checks/power_counts.txt``,
``checks/power_counts_g12.txt``). Figures at TT on the top bench's
workload.

=================  ================  ================  ================  ================
Level              1.0 GHz sign-off  1.0 GHz spec.     1.2 GHz sign-off  1.2 GHz spec.
=================  ================  ================  ================  ================
each partition     61.6 mW           33.4 mW           68.5 mW           39.9 mW
top's own cells    16.9 mW           16.9 mW           20.5 mW           20.5 mW
whole top          509.6 mW          283.7 mW          568.2 mW          339.9 mW
=================  ================  ================  ================  ================

Verdicts
~~~~~~~~

==============================================  ====================================================
Run (release run 57, commit ``8c0690d``)        Verdict
==============================================  ====================================================
1.0 GHz partition                               SIGNOFF PASS, 28 checks
1.0 GHz top (ECO 2)                             SIGNOFF OPEN, 29 checks pass, ir open (``tool:``)
1.0 GHz layouts against run 41                  DEFs, netlists and SPEF files equal
1.2 GHz partition                               SIGNOFF PASS, 28 checks
1.2 GHz top                                     SIGNOFF OPEN, 28 checks pass, ir open (``tool:``)
                                                bench 4.796 Gpix/s
flow timing against the sign-off                partition within -5.0 to +0.8 ps on registers;
                                                the top's comparison fails on registers (open)
project's own checks, both grades' tops         all pass (flat timing, layout, clock, supply drop,
                                                power counts, scan shift, four-state, MBIST at the
                                                grade's period, testability)
1.2 GHz grade from an empty build folder        both levels' DEFs, netlists, SPEF and GDS files
                                                and the partition's views equal the release
                                                run's (12 files)
==============================================  ====================================================

The release bars (``signoff run --release``) passed on both partitions
(SIGNOFF PASS, 29 checks each). They were not run on the tops, whose open
``tool:`` row the bars do not allow, as release run 36 showed for the
1.0 GHz top.
``doc/release/MANIFEST.txt`` lists the 60 files of both grades' hand-off,
each with its grade (``make handoff-release`` on release run 57's build, in a
clean tree of commit ``21293e0``). Gathered a second time from the same
commit, every file came out with the same checksum, the MBIST logs
included, since they no longer carry a start time.

Open items
~~~~~~~~~~

====================================  ==========================================  ==========================================
Item                                  Figure                                      Cause
====================================  ==========================================  ==========================================
top static IR drop, both grades       sign-off nodes 3.99% / 2.85% (1.0 GHz),     the analysis lumps each partition at one
                                      4.07% / 2.17% (1.2 GHz) against 1.6%        node (``tool:``); ``make ir-pins`` stands
                                                                                  in and passes for both
flow timing against the 1.2 GHz top   spine stage-2 registers -25.2 to +12.3 ps   not traced; the stream inputs, 40.4 ps
                                      against 8 ps; a bounded crossing 222.2 ps   optimistic in release run 51, now read
                                      optimistic                                  within -8.9 to +7.0 ps
====================================  ==========================================  ==========================================

Release run 51 (the 1.0 GHz steps at ``ab1b533``, the 1.2 GHz steps at
``7e8b90e``) had left the 1.2 GHz top 7.4 ps short of setup on 61 stream
inputs. The cause was the flow's pick of the port budgets' reference
register before the wires had parasitics (closure record, attempt 4).

Weaknesses that stand, besides release 1.4's below: the grade top's port
registers would be balanced in the ECO by one clock delay buffer each,
judged by the flow's extracted timing rather than the sign-off's (none was
needed in release run 57); the flow picks one reference register for both
corners where the sign-off picks one for each, which the ECO's 10 ps hold
aim covers; flat timing met the pixel outputs by 1.5 ps; the grade's supply
prediction took release 1.4's partition current map; the 1.0 GHz grade's
timing flow keeps its 100 ps pessimism, since its layouts must not change.

Release 1.4
-----------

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
~~~~~~~~~~~~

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
~~~~~~~~~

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
~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~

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
