Spine copies beside each pair of partitions
===========================================

Top level, 2026-12-22, commit ``f71657c``.

At global route the top read -171.9 ps over 511 endpoints in func and mbist.
Every failing path ran from one of the two spine stage-2 copies to the west
pins of partition 0 or 7, the ends of the column. The copies stood near
mid-height, 170 to 210 um from the farthest pins, each driving four
partitions on the shared 600-bit bus.

::

   Startpoint: u_spine.fill_valid_q[0]$_DFF_P_
   Endpoint: g_partition[0].u_partition
                               -171.9   slack (VIOLATED)
   Startpoint: u_spine.g_copy[1].fill_beat[278]$_DFF_P_
   Endpoint: g_partition[7].u_partition
                               -168.9   slack (VIOLATED)

The spine's second stage and the merge's first stage now have one copy for
each pair of partitions, fenced beside the pair from the partitions' placed
positions, so every partition pin is within about 90 um of its copy and
every partition keeps the same depth. Fences at 25 um left the west column
one to two tracks short at global route, so it was widened to 35 um from a
count of its vertical wires (about 1,500 at the busiest heights, derived in
the specification). The global-route stage now repairs timing with
global-route parasitics before a final incremental route.

================  =========================  =========================
Top, func (SS)    Before                     After
================  =========================  =========================
placement         +53.4 ps                   -991.4 ps (13 endpoints)
global route      -171.9 / -26373.5 ps       +112.6 / 0 ps
overflow          0                          0
die               202.8 x 716.0 um           212.8 x 716.0 um
================  =========================  =========================

The placement figure got worse because the synchronized core reset, one net
from the reset synchronizer to about 200 synchronous-reset flops across the
die, is only buffered by the repair after global route. Later stages start
from the repaired global-route database. The router still reports 4.1% of
the die above what detailed routing can fill, around the spine copies,
which only detailed routing will settle. Hold was not repaired at this
stage.
