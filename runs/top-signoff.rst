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
so the 10% margin did not cover them. The top's margin after global route is
now 35%; the partition keeps 10%. The third run was stopped after its supply
analysis, since the layout was then built again.
