Runs
====

Setup figures are at SS in func (mbist reads the same), hold at FF, both
with ideal clocks before clock tree synthesis and propagated clocks after
it. Area is the utilization of the core by cells, taps and macros. DRC is the
router's own marker count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - partition
     - synthesis
     - -38.7 (estimate)
     - -537
     -
     -
     -
     - 14,221 cells
     - first-synthesis
   * - 2
     - top
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 6,169 cells
     - first-synthesis
   * - 3
     - partition
     - placement
     - -125.3
     - -459.7
     - -32.1
     -
     -
     - 51.6%
     - scan-out-budget
   * - 4
     - top
     - placement
     - -122.8
     - -2697.3
     - -7.3
     -
     -
     - 66.1%
     - scan-out-budget
   * - 5
     - partition
     - global route
     - +63.0 (placement +62.0)
     - 0
     - -31.0
     - 0
     -
     - 52.0%
     - scan-out-budget
   * - 6
     - top
     - placement
     - -149.3
     - -2126.4
     - -6.5
     -
     -
     - 66.1%
     - block-start-path
   * - 7
     - top
     - global route
     - -171.9 (placement +53.4)
     - -26373.5
     - -6.6
     - 0
     -
     - 66.1%
     - block-start-path
   * - 8
     - top
     - global route
     - +112.6 (placement -991.4)
     - 0
     - -6.1
     - 0
     -
     - 63.7%
     - spine-copies
   * - 9
     - partition
     - detailed route
     - +54.5
     - 0
     - +6.3
     - 0
     - 0
     - 54.7%
     - partition-route
   * - 10
     - partition
     - sign-off
     - +58.6 (sign-off +140.3)
     - 0
     - +3.8 (sign-off +9.9)
     - 0
     - 0
     - 56.4%
     - partition-signoff
   * - 11
     - top
     - clock tree
     - -321.9
     - -6618.3
     - -8.5
     -
     -
     - 64.2%
     - top-clock-tree
   * - 12
     - top
     - global route after the tree
     - -365.6
     - -28978.2
     - -11.2
     - 0
     -
     -
     - top-clock-tree
   * - 13
     - top
     - global route, core reset registered, coupling in the timing aim
     - -159.0
     - -146274.8
     - +0.7
     - 0
     -
     -
     - top-route
   * - 14
     - top
     - detailed route, timed by the tables
     - +82.0
     - 0
     - +3.2
     - 0
     - 0
     - 64.4%
     - top-route
   * - 15
     - top
     - fill, GDS (tables with a share of 1)
     - +93.8 (flat +65.9)
     - 0
     - +9.7 (flat +9.6)
     - 0
     - 0
     - 64.7%
     - top-signoff
   * - 16
     - partition
     - sign-off, after the assertion guard and the route's slew margin
     - +61.1 (sign-off +141.3)
     - 0
     - +3.8 (sign-off +10.1)
     - 0
     - 0
     - 56.3%
     - top-signoff
   * - 17
     - top
     - fill, GDS, with 2 um M8 and M9 straps
     - +98.0 (flat +76.0)
     - 0
     - +3.9 (flat +4.3)
     - 0
     - 0
     - 64.2%
     - top-signoff
   * - 18
     - top
     - fill, GDS, scan_en stages within 40 um
     - +95.1 (flat +58.0)
     - 0
     - +4.7 (flat +4.7)
     - 0
     - 0
     - 64.5%
     - top-signoff
   * - 19
     - top
     - sign-off
     - +72.6
     - 0
     - +5.1
     - 0
     - 0
     - 64.5%
     - top-signoff
   * - 20
     - partition
     - GDS, 25 ps input budget, outline from measured content, ECO round
     - +50.7
     - 0
     - +7.2
     - 0
     - 0
     - 52.3%
     - closure
   * - 21
     - partition
     - sign-off
     - +152.7
     - 0
     - +11.3
     - 0
     - 0
     - 52.3%
     - closure
   * - 22
     - top
     - GDS at the new partition outline
     - +145.6 (flat +116.3)
     - 0
     - +9.6 (flat +9.1)
     - 0
     - 0
     - 66.3%
     - closure
   * - 23
     - top
     - sign-off (electrical fails, ir open)
     - +125.4
     - 0
     - +9.0
     - 0
     - 0
     - 66.3%
     - closure
   * - 24
     - top
     - GDS, 2 um M7 to M9 straps, checkerboard bumps, ECO slew repair
     - +87.7
     - 0
     - +10.1
     - 0
     - 0
     - -
     - top-ir
   * - 25
     - top
     - GDS, partition 0 off the south edge
     - +143.8
     - 0
     - +9.1
     - 0
     - 0
     - 65.5%
     - top-ir
   * - 26
     - both
     - release: make signoff in a clean checkout
     - +143.1 top (flat +127.1)
     - 0
     - +6.6 top (flat +8.5)
     - 0
     - 0
     - 65.5%
     - closure
   * - 27
     - top
     - detailed route, 0.544 um M7 straps at a 3.6 um pitch (not committed)
     - -
     - -
     - -
     - 0
     - 117,467
     - -
     - top-ir
   * - 28
     - top
     - GDS, M7 in bands of three 608 nm straps
     - +100.9
     - 0
     - +9.6
     - 0
     - 0
     - 65.7%
     - top-ir
   * - 29
     - top
     - GDS, bands of four straps
     - +120.5
     - 0
     - +7.0
     - 0
     - 0
     - 65.8%
     - top-ir
   * - 30
     - top
     - GDS, bands of five straps
     - +51.3
     - 0
     - +7.5
     - 0
     - 0
     - 65.6%
     - top-ir
   * - 31
     - both
     - release 1.1: make signoff in a clean checkout
     - +38.8 top (flat +47.2)
     - 0
     - +8.0 top (flat +8.1)
     - 0
     - 0
     - 65.6%
     - closure
   * - 32
     - top
     - ir check of run 31's layout again, signoff 1.6d
     -
     -
     -
     -
     -
     -
     - top-ir
   * - 33
     - top
     - ECO round with surplus hold buffers removed, routed database of b05ac34
     - +135.3
     - 0
     - +7.5
     - 0
     - 0
     - 65.4%
     - closure
   * - 34
     - both
     - release 1.2: make signoff in a clean checkout
     - +140.2 top (flat +135.3)
     - 0
     - +8.0 top (flat +8.1)
     - 0
     - 0
     - 65.4%
     - closure
   * - 35
     - top
     - ECO 1 round on release 1.2's final top (make eco1), flow timing
     - +135.3
     - 0
     - +10.6
     - 0
     - 0
     - 65.4%
     - eco1
   * - 36
     - both
     - release 1.3: make signoff in a clean checkout, ECO 1 on the top
     - +140.2 top (flat +135.3)
     - 0
     - +8.7 top (flat +8.8)
     - 0
     - 0
     - 65.4%
     - eco1
   * - 37
     - top
     - ECO 2 round on release 1.3's final top (make eco2), flow timing
     - +135.5
     - 0
     - +8.2
     - 0
     - 0
     - 65.4%
     - eco2
   * - 38
     - top
     - ECO 2's sign-off on the development build (make signoff-eco2)
     - +140.0 top (flat +135.5)
     - 0
     - +8.7 top (flat +8.8)
     - 0
     - 0
     - 65.4%
     - eco2
   * - 39
     - partition
     - sign-off again with the enable model in the bench, development build
     - +152.7
     - 0
     - +11.3
     - 0
     - 0
     - 52.3%
     - eco2
   * - 40
     - top
     - ECO 2 round again: nets in the way from the rule check, the rest
       first, moved neighbours laid again (make eco2), flow timing
     - +135.8
     - 0
     - +8.2
     - 0
     - 0
     - 65.4%
     - eco2
   * - 41
     - both
     - release 1.4: make signoff in a clean checkout, ECO 2 on the top,
       then the release bars of both levels
     - +152.7 partition, +140.5 top (flat +135.8)
     - 0
     - +11.3 partition, +8.7 top (flat +8.8)
     - 0
     - 0
     - 65.4%
     - eco2
   * - 42
     - partition
     - release 1.4's routed partition timed by the flow with the 1.2 GHz
       grade's settings against its sign-off (make correlation-release)
     - +148.9 flow against +152.7 sign-off
     - 0
     - +11.2 flow against +11.3 sign-off
     - 0
     - 0
     - 52.3%
     - correlation
   * - 43
     - partition
     - 1.2 GHz grade at 833 ps, first build to GDS, sign-off
     - +29.6 flow, +34.7 sign-off
     - 0
     - +8.2 flow, +8.1 sign-off
     - 0
     - 0
     - 51.0%
     - g12-closure
   * - 44
     - partition
     - the same with the outline margin at 1.16 for 52%: the matte store's
       clock led its registers by 32.3 ps, the stage failed
     - +25.2 (tree)
     - 0
     - +7.5 (tree)
     - 0
     - 0
     - 49.2% placed
     - g12-closure
   * - 45
     - top
     - 1.2 GHz grade on release 1.4's grid, to GDS at 4 and 8 threads, flat
       timing
     - +21.9 (flat +20.1)
     - 0
     - +4.3 (flat +4.3)
     - 0
     - 0
     - 66.0%
     - g12-closure
   * - 46
     - top
     - 1.2 GHz grade with a 55 ps tree target: core_clk padded to 1.02 ns,
       stopped after the tree
     - -568.9 (tree)
     - -2,919
     - +3.3 (tree)
     - 0
     - -
     - -
     - g12-closure
   * - 47
     - top
     - 1.2 GHz grade with its own grid (M7 bands of six over the partitions,
       denser landings and V8, edge straps), to GDS, flat timing
     - +26.0 (flat +5.5)
     - 0
     - +6.7 (flat +6.7)
     - 0
     - 0
     - 66.0%
     - g12-closure
   * - 48
     - top
     - 1.2 GHz grade, first layout with its own grid: whole sign-off on the
       development build; power and ir again with the workload's name fixed
     - -2.6 (84 stream inputs; flat +5.5)
     - -80.8
     - +6.7 flat
     - 0
     - 0
     - 66.0%
     - g12-closure
   * - 49
     - top
     - 1.2 GHz grade, setup aim of 30 ps from placement on and every hold
       chain trimmed by early delay: the ECO's hold repair ran out of its
       share; flat timing of the layout before it
     - -14.1 flat
     - -1,169 flat
     - -5.6 flat
     - 0
     - 0
     - 66.0%
     - g12-closure
   * - 50
     - top
     - 1.2 GHz grade, 30 ps aim in the ECO alone and the stream inputs'
       chains trimmed by early delay, flat timing
     - +32.1 flow, +9.7 flat
     - 0
     - +7.1 flat
     - 0
     - 0
     - 66.0%
     - g12-closure
   * - 51
     - both
     - release 2.0: make signoff in a clean checkout, the 1.0 GHz steps at
       ab1b533 and the 1.2 GHz steps at 7e8b90e
     - 1.0 GHz as run 41; 1.2 GHz partition +34.7, top -7.4 (flat +11.0)
     - -245.8 (1.2 GHz top)
     - 1.2 GHz partition +8.1, top +8.8 (flat +6.5)
     - 0
     - 0
     - 51.0% partition, 66.0% top
     - release-2.0
   * - 52
     - top
     - 1.2 GHz grade, port budgets read again on timed wires at every stage
       (7070f2b), sign-off and flat timing
     - +62.2 flow, +52.2 sign-off, +29.6 flat
     - 0
     - +8.7 sign-off, +7.5 flat; core_clk skew 123.8 (limit 83)
     - 0
     - 0
     - 66.0%
     - g12-closure
   * - 53
     - top
     - 1.2 GHz grade, budgets read again from the route stage's extraction
       on; stopped in the ECO below its 30 ps aim
     - +4.4 flow
     - 0
     - +6.7 flow
     - 0
     - 0
     -
     - g12-closure
   * - 54
     - top
     - 1.2 GHz grade, budgets read again from the route stage's global route
       on; stopped in the ECO below its 30 ps aim
     - +2.2 flow (-49.0 after the route stage)
     - 0
     - +6.0 flow
     - 0
     - 0
     -
     - g12-closure
   * - 55
     - top
     - 1.2 GHz grade, budgets as run 52, clock trunks on M4 and M5, ECO slew
       margin 5% (fb6a824), flat timing
     - +30.1 flow, +22.3 flat
     - 0
     - +7.3 flow, +2.8 flat; core_clk skew 67.4
     - 0
     - 0
     - 66.0%
     - g12-closure
   * - 56
     - top
     - 1.2 GHz grade, run 55 with the ECO aiming at 15 ps of setup and 10 ps
       of hold (and once at 14 ps); below its aim the round failed, and with
       floors at the measured gaps (13.1 and 10.0 ps) it passed (8c0690d)
     - +14.8 flow (+13.3 at the 14 ps aim)
     - 0
     - +10.9 flow
     - 0
     - 0
     - 66.0%
     - g12-closure
   * - 57
     - both
     - release 2.0: make signoff in a clean checkout of 8c0690d
     - 1.0 GHz as run 41; 1.2 GHz partition +34.7, top +7.9 (flat +1.5)
     - 0
     - 1.2 GHz partition +8.1, top +10.2 (flat +3.2)
     - 0
     - 0
     - 51.0% partition, 66.0% top
     - release-2.0
   * - 58
     - both
     - release 2.1: make signoff in a clean checkout of 339ba1b, both grades
       laid out again with MBIST select timed; the 1.0 GHz steps again at
       5dd691a
     - 1.0 GHz partition +42.8, top +148.2 (flat +36.9); 1.2 GHz partition
       +37.8, top +12.2 (flat -2.4 at 13 stream inputs)
     - 0 at sign-off (flat -14.6 at 1.2 GHz)
     - 1.0 GHz partition +7.2, top +11.2 (flat +7.5); 1.2 GHz partition
       +10.5, top +10.5 (flat +10.5)
     - 0
     - 0
     - 50.2% and 50.6% partition, 65.7% and 65.9% top
     - release-2.1
   * - 59
     - partition
     - release 1.4's partition signed off under the repaired constraints
       (e886dac), before run 58
     - -229.5 (mbist_run), flat -122.8
     - -46010
     - +11.3
     - 0
     - 0
     - 52.3%
     - mbist-select
   * - 60
     - partition
     - 1.0 GHz, release 1.2's flow with MBIST select timed, scratch checkout,
       before run 58: stopped at the tree (matte store's clock tap 21.1 ps
       ahead of its registers, against 50 +/- 15)
     - -
     - -
     - -
     - 0
     - -
     - -
     - mbist-select
   * - 61
     - top
     - 1.2 GHz, MBIST select timed, ECO floors of 13.1 and 10.0 ps, before
       run 58: the round stopped at +11.6 ps (stream inputs) and +9.9 ps
     - +11.6 flow
     - 0
     - +9.9 flow
     - 0
     - 0
     - 65.9%
     - mbist-select
