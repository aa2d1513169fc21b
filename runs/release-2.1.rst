Release 2.1
===========

Release run 58 is ``make signoff`` in a clean checkout of commit
``339ba1b``, with the build folder reused by the content of its inputs, on 8
threads. Both grades were laid out in it or just before it from the same
commit's inputs, with MBIST select timed at the core period (run record
"MBIST select at the core period"). It took 2 h 21 min (8,467 s), and ended with 9 of its 29 steps failed::

  bench-enables                pass      42 s
  g10-final                    pass     905 s
  g10-signoff-tmc_partition    pass     557 s
  g10-signoff-tarazona_mc      FAIL    2174 s
  g10-select-timing            pass      49 s
  g10-flat-timing              pass     154 s
  g10-layout-check             pass      19 s
  g10-clock-check              pass      13 s
  g10-ir-pins                  FAIL       1 s
  g10-power-counts             FAIL       1 s
  g10-scan-shift               pass     376 s
  g10-four-state               pass       5 s
  g10-mbist-netlist            pass       7 s
  g10-testability              FAIL      10 s
  g12-final                    pass       1 s
  g12-signoff-tmc_partition    pass     627 s
  g12-correlation-tmc_partition pass       8 s
  g12-signoff-tarazona_mc      pass    2663 s
  g12-correlation-tarazona_mc  FAIL      51 s
  g12-select-timing            pass      59 s
  g12-flat-timing              FAIL     198 s
  g12-layout-check             pass      24 s
  g12-clock-check              pass      19 s
  g12-ir-pins                  pass      26 s
  g12-power-counts             pass       3 s
  g12-scan-shift               pass     450 s
  g12-four-state               pass       5 s
  g12-mbist-netlist            pass       9 s
  g12-testability              FAIL      11 s

::

  SIGNOFF PASS tmc_partition-g10: 28 passed
  SIGNOFF FAIL tarazona_mc-g10 (not signed off): 27 passed; failed: power; open: ir
  SIGNOFF PASS tmc_partition-g12: 28 passed
  SIGNOFF OPEN tarazona_mc-g12 (not signed off): 28 passed; open: ir

Five of the failed steps failed on faults of the project's own files, not
of the layouts. The 1.0 GHz top's sign-off named its workload run
``test=workload,period_ns=1.0`` where the grade's design description writes
``period_ns=1``, so its power and ir checks could not run (``ERROR power``),
and ``make ir-pins`` and ``make power-counts``, which read that run's power
files, failed with them. The testability check refused branches of the
partitions' scan enable trees, ``net193`` and ``net196`` at 1.0 GHz and
``net159`` to ``net161`` at 1.2 GHz, each of which feeds only the matte
store's word registers, whose data inputs come from its outputs. Such a
branch is held in both modes, and the chain test covers it by shifting
through every scan flop that it feeds, so the check now accepts it. The
configuration was corrected at ``8935378`` and the check at ``5dd691a``.
The other two failed steps are open items: the comparison of the flow's
timing with the 1.2 GHz top's sign-off, and the 1.2 GHz grade's flat
timing, 2.4 ps short of setup on 13 stream inputs.

``make signoff-g10`` then ran again in the same checkout moved on to
``5dd691a``, and ``make g12-testability`` after it passed::

  bench-enables                pass      41 s
  g10-final                    pass       0 s
  g10-signoff-tmc_partition    pass     591 s
  g10-signoff-tarazona_mc      pass    2674 s
  g10-select-timing            pass      50 s
  g10-flat-timing              pass     162 s
  g10-layout-check             pass      18 s
  g10-clock-check              pass      14 s
  g10-ir-pins                  pass      23 s
  g10-power-counts             pass       2 s
  g10-scan-shift               pass     406 s
  g10-four-state               pass       5 s
  g10-mbist-netlist            pass       9 s
  g10-testability              pass      10 s

  SIGNOFF PASS tmc_partition-g10: 28 passed
  SIGNOFF OPEN tarazona_mc-g10 (not signed off): 28 passed; open: ir

CI at ``15debfd``, the first with the 1.0 GHz grade in its flow lane, failed
``g10-clock-check-bad``: the clock check sources the setup under check and
then the clock script, which reads the grade's settings again and put the
grade's skew limit of 50 ps over the bad case's 1 ps, so the check passed a
skew of 43.2 ps. The check now reads the setup under check once more after
the clock script (``ea6d40e``). CI then passed at ``5dd691a`` in a clean clone with an empty home folder, 31 steps in 962 s.

Before the release run, ``make release14`` rebuilt release 1.4's layouts at
commit ``a3e7dfc`` (release 1.2's levels with MBIST select held, ECO 1 and
ECO 2) and matched release run 41's checksums, 12 files.

Results
-------

============================================  ======================  ======================
Figure                                        1.0 GHz grade           1.2 GHz grade
============================================  ======================  ======================
partition setup / hold, sign-off              +42.8 / +7.2 ps         +37.8 / +10.5 ps
top setup / hold, sign-off                    +148.2 / +11.2 ps       +12.2 / +10.5 ps
flat setup / hold at FF                       +36.9 / +7.5 ps         -2.4 / +10.5 ps
MBIST select, flat setup / hold at FF         +249.0 / +85.5 ps       +147.4 / +46.8 ps
bench throughput                              4.00 Gpix/s             4.796 Gpix/s
partition cells, synthesized / placed         14,049 / 16,888         14,872 / 18,411
SLVT, partition / top                         2.9% / 2.3%             9.8% / 9.6%
core_clk skew at SS, partition / top          43.2 / 96.2 ps          24.4 / 68.4 ps
port skew at SS (limit)                       32.1 ps (50)            31.7 ps (41.7)
power, sign-off's count, whole top            506.4 mW                566.3 mW
drop at the worst pin landing, top cell       1.304%, 0.843%          1.429%, 0.945%
sign-off's lumped node (``tool:``)            3.64% / 2.04%           4.06% / 2.17%
============================================  ======================  ======================

The 1.2 GHz top's ECO round held its stream inputs at +11.6 ps in the flow
(run record "MBIST select at the core period"); the sign-off reads the top
at +12.2 ps and flat timing the same inputs at -2.4 ps, with the budget
counted from the mean of every register. Release run 57's layout had met
flat timing by 1.5 ps on the pixel outputs. The comparison of the flow with
the 1.2 GHz top's sign-off fails on two spine registers (-28.4 and +8.6 ps
against 8 ps) and on the path into ``u_spine.mbist_run_s1`` in shift
(22.9 ps optimistic at 10 ns), and its stream inputs agree within -0.9 to
+3.8 ps. The pictures in ``doc/images/`` (``*_g10_route.png``,
``*_g12_route.png``) are drawn from these layouts. The hand-off was gathered on the
same build in a clean tree of ``1ea325d`` (``make handoff-release``, 60
files) and gathered again: every file came out with the same checksum.

Not done
--------

* The release bars (``signoff run --release``) were not run.
* The 1.2 GHz grade's flat timing and its flow-to-sign-off comparison stay
  open (``signoff/pending``). A change of a hold buffer's threshold on each
  of the 13 stream inputs was considered and not tried.
* The 1.2 GHz grade was not rebuilt from an empty build folder at this
  commit, as release 2.0's was.
