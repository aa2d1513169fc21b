1.2 GHz grade: first placement and closure
==========================================

Both levels were built again at 833 ps from the floorplan on
(``make GRADE=g12``), with the flow timed as the sign-off reads the layout
(correlation record) and repair margins of 10 ps of setup and 6 ps of hold.
The partition synthesizes to 14,730 cells, against 14,212 at 1.0 GHz, and
the top to 8,602 of its own.

Partition
---------

The partition closed on its first build. Its outline comes from the same
margin over the scan-mapped area as at 1.0 GHz, 155.79 x 79.38 um
(12,367 um2 against 12,600), and the routed partition fills 51.0% of its
core. A second build with the margin lowered from 1.18 to 1.16 for 52% failed
the macro clock check: the matte store's tap came from a deeper tree net and
led its registers by 32.3 ps against 50 +/- 15 ps. The first outline stands.

===================  ==========  ==========  ==========  ==========
Stage (flow, ps)     Setup SS    Hold SS     Hold FF     Failing
===================  ==========  ==========  ==========  ==========
global route         +46.5       -4.1        -8.4        33 (hold)
clock tree           +18.4       +16.9       +7.6        0
detailed route       +29.6       +18.1       +8.2        0
final                +29.6       +18.1       +8.2        0
sign-off             +34.7       (func)      +8.1        0
===================  ==========  ==========  ==========  ==========

It holds 2,131 hold buffers against 3,543 at 1.0 GHz, since hold is no
longer read with the crosstalk term. SLVT is 6.2% of its cells.

Top
---

The first top was built on release 1.4's grid, to judge timing before the
grade's grid was ready. After the clock tree the worst paths ran from the
spine to the merge across the die (``u_spine.g_copy[2].reset_s2_n`` to
``u_merge.g_copy[2].reset_n``, a scan path from ``fill_beat`` to the merge)
through INVx1 rebuffers that drove 30 fF and slewed at 480 ps, -332 ps with
53 endpoints failing. The route stage's design repair, which bounds slew,
took them to +5.5 ps and the ECO stage to +21.9 ps. A tree target of 55 ps,
for a skew limit of 10% of the period, padded core_clk to about 1.02 ns of
latency at the spine, and the same paths read -569 ps after the tree, so the
target stays 75 ps. On the grade's grid the built tree then spreads core_clk
over 71.6 ps at SS, within the grade's limit of 83 ps (10% of the period).

With the grade's grid (M7 bands of six straps over the partitions):

===================  ==========  ==========  ==========  ==========
Stage (flow, ps)     Setup SS    Hold SS     Hold FF     Failing
===================  ==========  ==========  ==========  ==========
global route         +43.3       -6.4        -6.3        599 (hold)
clock tree           -393.9      +13.2       -2.0        7
detailed route       -7.1        +30.9       +4.7        11
ECO                  +26.0       +32.8       +6.7        0
flat timing          +5.5        +27.0       +6.7        0
===================  ==========  ==========  ==========  ==========

Flat timing reads 20.5 ps below the top's flow. Its worst paths are the
stream inputs, from ``fill_data`` and ``side_data`` into the spine's first
registers, each through six hold buffers (225 ps at SS)::

  450.0 1101.7 v input external delay
   32.8 1137.8 v input34302/Y (BUFx2_ASAP7_75t_R)
   40.1 1177.9 v hold38032/Y (BUFx4_ASAP7_75t_R)
   ...
   32.1 1363.1 v hold53080/Y (BUFx2_ASAP7_75t_R)
        1363.3   data arrival time
          5.5   slack (MET)

The flow reads these input paths about 20 ps better, because it gives credit
for the clock path that the reference register and the capturing one share,
which the sign-off does not (correlation record). The hold buffers are there
because the ports' minimum input delay is 0 from the mean arrival at the
spine's first registers, so every register clocked after that mean needs
delay on its input for hold (the spread of those arrivals was not measured).

Layout pictures: ``doc/images/tmc_partition_g12_route.png`` and
``doc/images/tarazona_mc_g12_route.png``.

The top's first sign-off (run 48) read -2.6 ps of setup on 84 of these
stream inputs (``side_data[46]`` into ``u_spine.side_body_s1[46]``) and
passed every other timing check. The comparison of both timers on the top
(``make g12-correlation-tarazona_mc``) shows the flow reading these paths
28.6 ps better than the sign-off, because it credits the clock path that the
port's reference register and the capturing one share, while at FF the
sign-off gives them 35 ps of hold to spare. The hold chains were laid at the
route stage on global-route estimates, and the ECO's trim, which prices each
buffer by its delay at SS, kept them.

=======================================================  ==========  ==========  ==============
Attempt on the stream inputs                             Flat setup  Flat hold   Sign-off setup
=======================================================  ==========  ==========  ==============
1: repair aims of 10 ps throughout                       +5.5        +6.7        -2.6 (run 48)
2: 30 ps from placement on, every hold chain trimmed by  -14.1       -5.6        not run
early delay (5,991 buffers; the ECO's hold repair then
ran out of its share)
3: 10 ps to the route, 30 ps in the ECO, the stream      +9.7        +7.1        not run
inputs' chains alone trimmed by early delay
3 with the port registers' clocks balanced in the ECO    +11.0       +6.5        -7.4 (run 51)
=======================================================  ==========  ==========  ==============

The third stands in the grade's setup file, with the port registers'
clock balance that the first sign-off asked for (run 48 found three of the
merge's registers up to 45.3 ps ahead of the port registers' mean, against
41.7 ps). Its sign-off in release run 51 read -7.4 ps on 61 stream inputs:
the flow read them 40.4 ps better than the sign-off, beyond the ECO's 30 ps
aim, and where the trim took a chain's flow hold below its floor the ECO's
hold repair padded it again. The best figure stays attempt 1's -2.6 ps, and
the miss is listed open with its cause.

Not done
--------

The cause of the hold chains is the top's clock tree: at FF the spine's
first registers are clocked about 50 ps after the register at the mean
arrival that the ports' budgets count from, since the tree pads the top's
own registers with up to 12 levels of buffers to meet the partitions'
insertion delay. Balancing those registers against the mean would free the
chains and about 200 ps of setup on the stream inputs; it was not tried.
