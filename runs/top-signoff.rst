Top sign-off
============

Top level, 2026-12-23. The first whole sign-off of the top ran on the
layout of run 15 (commit ``577887c``), with the partition's own sign-off
passing on its routed database. It took 42 minutes on 6 threads.

First run
---------

Setup, hold, clocks, routing, DRC (no judged marker, 168,952 markers in 15
rules that stock blocks also break), LVS, the power grid's connectivity,
power (515 mW, of which 496 mW in the partitions), coverage and mutants
passed. Six checks failed:

::

   FAIL  crossings    15 of 18 items passed
         fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous)
         to g_partition[7].u_partition.scan_in[3] (core_clk)
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload: fails from seed1, ones: %Error: tmc_window_bank.sv:115:
         Assertion failed in ...u_g_partition[2].u_partition.g_set[0].g_bank[0].u_bank.a_read_write
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 10.743 % (at most 1.6), 75.2 mV at g_partition[5].u_partition (111.429, 470.994)
         fail drop/VSS: 14.721 % (at most 1.6), 103 mV at g_partition[3].u_partition (111.429, 297.81)
   FAIL  electrical   21 of 25 items passed
         fail slew/func/SS: 2 pins over; worst rebuffer291/A 0.3317 ns (at most 0.32)
   FAIL  levels       0 of 1 items passed
   ERROR record       0 of 1 items passed

Causes and fixes
----------------

The constraints time ``scan_in`` for hold alone outside shift, so the
crossing check took the 32 partition scan inputs for asynchronous inputs.
They are listed as crossings of scheme other in func, capture and mbist,
with the reason.

The gate-level runs start from random values and from all ones. The
partitions' registered reset then stays high for the first cycles, and the
window banks' read-write assertion fired before any reset had reached them.
The assertion now waits for a reset and stays out of synthesis. The top's 24
gate-level runs pass with it (a run of the gatesim check alone).

Both supply nets drop most at the node where the analysis puts each
partition's whole current (about 89 mA at 0.7 V), at the partition's centre.
The top's own cells, which draw little, still read up to 30 mV (4.3%) on VDD
and 41 mV (5.9%) on VSS, on the far side of the bump columns. The bumps'
current spreads along 1.6 um M9 straps and sideways on 1.6 um M8 straps, which
the specification's estimate puts at about 33 mV. Straps of 6 and 12 um were
refused by the grid generator, whose limit is 2 um on these layers. M8 now alternates 2 um straps of the two rails at the least
spacing, and three 2 um M9 straps lie under each bump column, 8 um apart
(the grid generator dropped straps of one net set 3 or 4 um apart).

Two pins of a long ``test_mode`` net ended 4% over the 320 ps slew limit at
SS. Repair after global route now keeps a 10% slew and load margin.

The levels check failed because the window bank's RTL changed after the
partition's run, and the record check because ``runs/signoff.csv`` had no
row for the top. Both are cured by running the partition again and the top
with ``--record``.

Second and third runs
---------------------

The second run, after these fixes, stopped in its supply analysis: the
grid generator had placed the M9 straps by their centre lines and dropped
two of every five, so feed points lay on no wire. With three straps a
column, centred on it, the third run passed the crossings and gate-level
runs and read:

::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.8809 % (at most 1.6), 20.2 mV at g_partition[0].u_partition (111.429, 38.994)
         fail drop/VSS: 4.8291 % (at most 1.6), 33.8 mV at g_partition[0].u_partition (111.429, 38.61)
   FAIL  electrical   21 of 25 items passed
         fail slew/func/SS: 28 pins over; worst rebuffer24462/A 0.4029 ns (at most 0.32)

The wider M8 and M9 took the worst drop at the top's own cells from 30 to
4.8 mV on VDD (0.68%) and from 41 to 6.6 mV on VSS (0.95%), within the
top's 1.6%. What remains lies at the eight nodes where the analysis puts
each partition's whole current, at its centre on M1, a layer on which the
partition has no supply pin (its pins are 14 M6 straps a rail). These nodes
read 18.5 to 20.2 mV on VDD and 31.8 to 33.8 mV on VSS, nearly the same for
every partition wherever it stands, so the figure follows the node's link to
the grid rather than the grid itself. This was not resolved, and no own
check of the drop at the partitions' pin straps was written; it stands in
``signoff/pending``.

The 28 slew misses lie on one chain of small inverters that carries
``scan_en`` down the west column, 80 um apart, and on the ``test_mode``
chain. They read up to 26% more slew extracted than on the global routes,
so the 10% margin did not cover them. A margin of 35% after global route
alone left 44 pins over, up to 478 ps, on the placement-stage stages of the
same ``scan_en`` tree, 80 um apart. The top's placement repair now keeps
every stage within 40 um of wire, and the route's margin is 35% at the top
and 10% in the partition. The third run and a fourth were stopped once their
supply analysis or electrical check had read, since the layout was then
built again.

Final run
---------

The partition was signed off again on its rebuilt layout (SIGNOFF PASS,
setup +141.3 ps, hold +10.1 ps, IR drop 0.576%, 62.0 mW). The top's whole run
on run 18's layout took 31 minutes on 8 threads and passed 28 checks:

::

   PASS  electrical   25 of 25 items passed
   PASS  slack        87 of 87 items passed
         setup/func/SS 0.072562 ns (at least 0), side_valid to u_spine.side_valid_s1$_DFF_P_/D
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.8809 % (at most 1.6), 20.2 mV at g_partition[0].u_partition (111.429, 38.994)
         fail drop/VSS: 4.8291 % (at most 1.6), 33.8 mV at g_partition[0].u_partition (111.429, 38.61)
   SIGNOFF FAIL tarazona_mc (not signed off): 28 passed; failed: ir

In the same analysis the top's own cells read at most 7.5 mV (1.07%) on VDD
and 6.9 mV (0.99%) on VSS. Flat timing of the routed top with every partition
copy gives +58.0 ps setup at SS and +4.7 ps hold at FF, in every mode.

=====================  ==============  ==============  ==============
Top sign-off           First run       Third run       Final run
=====================  ==============  ==============  ==============
setup (SS)             +137.9 ps       met             +72.6 ps
hold (FF)              +4.9 ps         met             +5.1 ps
IR drop VDD / VSS      10.7 / 14.7%    2.88 / 4.83%    2.88 / 4.83%
own cells VDD / VSS    4.3 / 5.9%      0.68 / 0.95%    1.07 / 0.99%
slew misses            2               28              0
checks failed          6               2               1 (ir)
=====================  ==============  ==============  ==============

Not done: the drop at the partitions' M6 pin straps has no check of the
project's own, and the node model was not taken further.

