Release 2.0
===========

Release run 51 is ``make signoff`` in a clean checkout, with the build folder
reused by the content of its inputs, on 8 threads. Its 1.0 GHz steps ran at
commit ``ab1b533``. It was stopped when it reached the 1.2 GHz steps, because
the grade top's first sign-off (run 48) had found three port registers of the
merge outside 5% of the period, and its 1.2 GHz steps (``make signoff-g12``)
then ran at commit ``7e8b90e``, which changes only what the grade's top takes.
At ``7e8b90e`` the 1.0 GHz layouts were built again and matched release run
41's checksums (``make release-layouts``, 12 files). The grade top's
sign-off was run once more at ``eb3cfe5``, whose open list names its setup
miss, on the same layout. It read ``SIGNOFF FAIL tarazona_mc-g12: 27 passed;
failed: ir; open: slack``, because the open row for the lumped-node ir
reading named the 1.0 GHz top (``tarazona_mc``) and does not cover the
grade's run name. The grade's own ``tool:`` row was added after that run.

1.0 GHz grade
-------------

::

  final                        pass     572 s
  eco1                         pass     128 s
  eco1-frozen                  pass      22 s
  eco2                         pass     233 s
  eco2-frozen                  pass      21 s
  release-layouts              pass       1 s
  bench-enables                pass      36 s
  signoff-tmc_partition        pass     616 s
  signoff-eco2                 pass    2673 s
  eco2-flat-timing             pass     202 s
  eco2-layout-check            pass      19 s
  eco2-clock-check             pass      18 s
  eco2-ir-pins                 pass      18 s
  eco2-power-counts            pass       2 s
  eco2-scan-shift              pass     379 s
  eco2-four-state              pass       4 s
  eco2-mbist-netlist           pass       8 s
  eco2-testability             pass      12 s

  SIGNOFF PASS tmc_partition: 28 passed
  SIGNOFF OPEN tarazona_mc (not signed off): 29 passed; open: ir

Every figure is release 1.4's (run 41): partition +152.7 and +11.3 ps, ECO
2's top +140.5 and +8.7 ps, flat +135.8 and +8.8 ps, 1,943 nets rerouted.

1.2 GHz grade
-------------

::

  g12-final                    pass     516 s
  g12-signoff-tmc_partition    pass     650 s
  g12-correlation-tmc_partition pass       9 s
  g12-signoff-tarazona_mc      FAIL    2459 s
  g12-correlation-tarazona_mc  FAIL      15 s
  g12-flat-timing              pass     158 s
  g12-layout-check             pass      17 s
  g12-clock-check              pass      13 s
  g12-ir-pins                  pass      17 s
  g12-power-counts             pass       2 s
  g12-scan-shift               pass     364 s
  g12-four-state               pass       5 s
  g12-mbist-netlist            pass       8 s
  g12-testability              pass      10 s

  SIGNOFF PASS tmc_partition-g12: 28 passed
  SIGNOFF FAIL tarazona_mc-g12 (not signed off): 27 passed; failed: ir, slack
    fail setup/func/SS: -0.0074 ns (at least 0), fill_data[362] to u_spine.fill_beat_s1[362]$_DFF_P_/D;
      61 of 12786 endpoints miss, by 0.2458 ns in all

The top's clocks check now passes: the ECO delayed the clock of the merge's
``pix_valid[4]`` to ``pix_valid[6]`` registers, which the extracted layout
showed 33 ps ahead of the port registers' mean. Setup on the stream inputs
went from -2.6 ps (run 48) to -7.4 ps. The flow read those paths at +32.7 ps,
40.4 ps better than the sign-off, beyond the ECO's 30 ps aim, and its trim
of their hold chains took the flow's hold from 75 to 2 ps on some, after
which its hold repair padded them again (the sign-off gives them 31 to 65 ps
of hold at FF). The miss and the timing comparison stand open with their
causes. The supply check on the built top:

=================================  ==========  =============  ==============
Worst of each rail                 Predicted   Run 48         Release run 51
=================================  ==========  =============  ==============
pin landings, VDD (partition 0)    1.465%      1.430%         1.430%
pin landings, VSS (partition 6)    1.350%      1.320%         1.320%
with the partition's own           2.042%      2.095%         2.095%
top cells, VDD                     0.787%      0.867%         0.863%
top cells, VSS                     0.901%      0.979%         0.979%
=================================  ==========  =============  ==============

Not run: the release bars (``signoff run --release``) of either grade, and a
rebuild of the 1.2 GHz grade from an empty build folder.
