1.2 GHz grade: the top's supply grid
====================================

At 833 ps a partition draws about 69 mW at the sign-off's count (68.5 mW in
its sign-off), against 61.6 mW at 1.0 GHz, and the top's own cells about 1.2
times release 1.4's 16.86 mW. ``make ir-pins`` allows 1.6% at every partition
pin landing and top cell, and 2.4% with the partition's own drop.

Prediction on release 1.4's grid
--------------------------------

``make ir-pins`` on release 1.4's top (ECO 2's DEF and its sign-off's
figures), with ``IR_OPTIONS="--block-power-mw 69"`` and a copy of the power
file with every top cell at 1.2 times its power:

=================================  =============  =============
Worst of each rail                 61.6 mW        69 mW
=================================  =============  =============
pin landings, VDD (partition 0)    1.583%         1.773%
pin landings, VSS (partition 0)    1.399%         1.567%
with the partition's own, VDD      2.160%         2.350%
top cells, VDD / VSS               0.90 / 0.86%   1.04 / 1.00%
=================================  =============  =============

::

  CHECK-FAIL VDD drop at the pins of g_partition[0].u_partition is 1.773 % (12.41 mV), over 1.6 %

Cause
-----

Partition 0's worst VDD landing lies in its macro row, at (85.9, 17.9) um.
The row holds the checkerboard's VSS bump at (76.08, 11.08) um, its nearest
VDD bumps are 40 to 60 um away, and no bump row lies south of it. Of the
12.4 mV, 9 to 11 mV are lost in M8 and M9 on the way to those bumps, and V6
and V8 take most of the rest. M8 and M9 are at the kit's 2 um width and 1 um
spacing. Release 1.4 routes only about 690 um of M7 over the partitions, so
M7 there is free for supply.

Candidates
----------

Each was predicted at 69 mW with the cells at 1.2 times. Metal that only
adds went in as the check's what-if input on release 1.4's DEF; the bump
shifts as feed points alone; grids that take the core's M7 bands off the
partitions as supply wiring of a floorplan run spliced into release 1.4's
DEF (the unchanged splice reads 1.774% and 1.567%).

================================================  ========  ============  ============
Candidate                                         How       VDD (part.)   VSS (part.)
================================================  ========  ============  ============
release 1.4's grid                                as built  1.773% (0)    1.567% (0)
bump columns from x = 11.08 um                    sources   1.686% (0)    1.816% (0)
bump columns from x = 36.08 um, rails swapped     sources   1.676% (5)    1.743% (0)
fourth M7 strap in each band over the partitions  what-if   1.704% (0)    1.495% (0)
six M7 straps a net in each 10.8 um               what-if   1.570% (0)    1.390% (0)
V8 cuts x 4                                       what-if   1.692% (0)    1.509% (0)
V6 landing cuts x 2                               what-if   1.728% (0)    1.529% (0)
six M7 straps, V8 x 4, V6 x 3                     what-if   1.449% (0)    1.294% (0)
built: the partitions' own M7 bands of six        splice    1.584% (0)    1.462% (6)
built: and V8 8 x 8                               splice    1.500% (0)    1.400% (6)
built: and landings 3 x 7 (chosen, with edges)    splice    1.463% (0)    1.353% (6)
================================================  ========  ============  ============

Every shift of the bump array puts one rail's gap deeper into partition 0's
macro row, so none helps. Two findings came with the trials. The grid
generator drops a strap within about 0.15 um of another of its net, so
release 1.4's M7 bands hold three straps, not five, and 59% of the spine's
M7 is left to signals. It also drops a strap added by a later command 72 nm
from the other rail's strap, so the edge strap beside the spine stands at
x = 34.446 um, one pair's pitch west of ECO 2's 34.638 um.

Chosen grid
-----------

The grid and its settings are in the specification (Supply grid at the
grade) and ``flow/tarazona_mc/setup_g12.tcl``. The 1.0 GHz grade's
floorplan DEF from the changed script is the same to the byte as release
1.4's. On the grade's placed top (its cells given release 1.4's power by
name and master, or the master's mean, scaled to 20.23 mW, and the
partitions release 1.4's current map at 69 mW):

========================================  ============  ====================  ============
Worst of each rail, grade's placed top    release grid  release, edge straps  chosen grid
========================================  ============  ====================  ============
pin landings, VDD                         1.776% (0)    1.775% (0)            1.465% (0)
pin landings, VSS                         1.568% (0)    1.568% (0)            1.350% (6)
with the partition's own, VDD             2.352%        2.352%                2.042%
top cells, VDD                            1.394%        0.865%                0.787%
top cells, VSS                            0.953%        0.953%                0.901%
========================================  ============  ====================  ============

Over the partitions a third of the M7 track length stays free for signals
(22.8% of the column halo to halo, from 56.3%); the spine and merge columns
keep theirs. The grid has four times the V8 cuts and 3.5 times the cuts of
each landing.

Built
-----

On the first routed top of the grade (run 48), at the sign-off's power of
that layout (68.46 mW a partition, 20.45 mW of the top's own cells),
``make ir-pins`` passes:

=================================  ==========  =============
Worst of each rail                 Predicted   Built, run 48
=================================  ==========  =============
pin landings, VDD (partition 0)    1.465%      1.430%
pin landings, VSS                  1.350% (6)  1.320% (6)
with the partition's own drop      2.042%      2.095%
top cells, VDD                     0.787%      0.867%
top cells, VSS                     0.901%      0.979%
=================================  ==========  =============

The partition's own drop is its sign-off's, 0.665%, higher than release
1.4's 0.577% that the prediction took. The sign-off's lumped nodes read
4.07% (VDD) and 2.17% (VSS) on the same layout and stay a ``tool:`` row.
The release run's figures are in its record.

Not checked
-----------

The sign-off deck passes the new metal in the sign-off's drc check (run 48);
detailed routing left no marker. The top cells' power in the prediction was
an estimate by name and master. The check's model leaves out the resistance
of V1 along the rails and takes pins at their centres, as recorded for
release 1.3.

