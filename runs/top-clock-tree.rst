Top clock trees
===============

Top level, 2026-12-23, on the views of the routed partition.

The first core_clk tree, built with a skew limit of 25 ps, was 15 to 23
levels deep and put the top's registers at 1.1 ns at SS, with the
partitions' clock pins at about 830 ps so that their own 300 ps of
insertion delay ended level with them. The tree builder wandered up and down
the west column, since its branch points cannot stand on the partitions.
Limits of 50 and 60 ps gave the same tree, and 75 ps gave 7 to 16 levels.
The clock report of the tree stage at the 75 ps limit reads, in func at SS:

::

   Clock core_clk
   rise -> rise
       min     max
    393.12         network latency g_partition[5].u_partition/core_clk
            758.59 network latency u_spine.g_copy[3].cfg_out_mode_s2[1]$_DFF_P_/CLK

The gap between the two is mostly the partitions' insertion delay. Between
the 10th and 90th percentile the top's registers lie within 32 ps of each
other.

hclk and core_clk are timed together in shift, and the hclk tree came out
at 280 ps. Every path between the two then needed up to 860 ps of hold
padding in shift, which broke the 1 ns bound on the same paths in func. The
tree stage now delays hclk at its root by a chain of 13 BUFx4 until its
mean register latency is within 4 ps of core_clk's. The top's scan chains
now also start each clock's stretch at the end nearer the point before it,
so the first flop of the second top chain stands by its scan input. The
first run in the table still let hold repair use the kit's hold buffers,
which the partition sign-off record explains.

=====================  ==================  ==================
Top, func (SS)         Limit 25 ps         Limit 75 ps, hclk chain
=====================  ==================  ==================
core_clk latency       1,138 ps (median)   735 ps (median)
hclk latency           281 ps              720 ps
setup WNS / TNS        -750.4 / -72,785    -321.9 / -6,618 ps
failing endpoints      1,069               114
hold WNS (FF)          +2.7 ps             -8.5 ps
hold buffers           5,194               7,633
=====================  ==================  ==================

The route stage stopped at its gate, before detailed routing: after repair
on the global routes setup misses by 365.6 ps over 949 endpoints in func,
with no overflow. Three causes remain.

#. ``scan_in[33]`` meets the hclk flop ``u_ahb_regs.write_active`` at the
   head of the second top chain. In func that is a core_clk to hclk path
   under the 1 ns bound, and the port's input delay of 400 ps counts from
   core_clk's mean register arrival, so the path misses by more than the
   tree's latency less 600 ps whatever the layout (-365.6 ps).
#. The stage-1 to stage-2 spine paths that reach the copy beside partitions
   6 and 7 carry hold buffers at their endpoints, and the same path misses
   setup by up to 220 ps. The hold comes from the early and late derates
   over about 0.7 ns of clock on each side, which the tree's shared trunk
   does not recover.
#. The synchronized core reset reaches some 200 synchronous-reset flops
   over the whole die in one cycle, and misses by up to 143 ps.

Hold at FF misses by 8.5 ps on the scan inputs of partitions 1 and 7 and by
up to 55 ps in shift. The top was not routed in detail, so there is no DRC
count, GDS or sign-off of the top yet. The 7,633 hold buffers are mostly on
the 5,120 partition inputs and the 640 stream inputs, and were not reduced.
