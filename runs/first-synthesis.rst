First synthesis and the partition count
=======================================

Run of 2026-12-22, commit ``8ba15b7`` (partition RTL) and ``f61fc51`` (top
RTL), synthesis at the SS corner with RVT and LVT cells and the register keep
policy.

======================  ==========  ==========  ===========
Level                   Cells       Registers   Area (um2)
======================  ==========  ==========  ===========
``tmc_partition``       14,221      4,196       5,232 (3,043 of it macros)
``tarazona_mc`` (own)   6,169       2,851       1,024
======================  ==========  ==========  ===========

Both levels come out near half of the requirements' estimates (26,000 and
14,000 cells). No logic was added to reach a size. The partition holds all
nine macros, and its registers are mostly the 512-bit beat and hold
registers, the per-pixel pipeline and the edge-alpha flops.

The partition count follows from the sum of the relative differences from
the requirements' 222,000 placed cells and 72 macros. With 8 partitions the
design has 8 x 14,221 + 6,169 = 119,937 cells (46.0% under) and 72 macros
(0%), a sum of 46.0%. With 7 it has 105,716 cells (52.4%) and 63 macros
(12.5%), a sum of 64.9%. ``PARTITIONS`` therefore stays 8, which also keeps
the 3.98 Gpix/s goal within reach.

The partition outline is computed by the floorplan step from the
scan-mapped netlist, 2,556 um2 of cells and 3,043 um2 of macros, with about
5% for buffering at 52% utilization and a 2:1 aspect. That gives a die of
150.6 x 76.7 um (core 148.45 x 74.52 um), smaller than the plan's
170 x 85 um, which assumed about 4,000 um2 of cells. The top die follows
from the partition outline: 202.8 x 716.0 um (1:3.53) with channels of
9.99 um.

The locked limits plan 52,000 cells for a partition and 28,000 for the top's
own logic. Both are twice the requirements' estimates, and the project lists
this as a pending item (``limits_planned_cells``).
