Scan outputs against the functional output budget
=================================================

First placement of both levels, 2026-12-22, flow of commit ``37d709d``.

The only setup failures after placement were the scan outputs. Each
partition chain ends in a lockup latch (DLLx1), which is transparent while
the clock is low, so ``scan_out`` launches from the falling edge. In func,
capture and mbist the port still carries the 0.50 ns partition budget (0.40
ns at the top), and half a cycle is gone before the latch opens.

::

   scene          check      wns_ps       tns_ps  failing
   func_slow      setup      -125.3       -459.7        4
   mbist_slow     setup      -125.3       -459.7        4

The stitch step now ends every chain with an AND2 gated by ``scan_en``
after the lockup latch. Outside shift, ``scan_en`` is held low by case
analysis, so the port is constant and the scan outputs stay quiet in
functional operation. In shift the latch-to-port path has half of a 10 ns
cycle. Equivalence of the placed partition with the RTL still holds.

=====================  ===================  ===================
Level, func (SS)       Before (WNS / TNS)   After (WNS / TNS)
=====================  ===================  ===================
``tmc_partition``      -125.3 / -459.7 ps   +62.0 / 0 ps
``tarazona_mc``        -86.9 / -2349.4 ps   -149.3 / -2126.4 ps
=====================  ===================  ===================

At the top, removing the scan outputs uncovered the block-count path (see
the record on the block start flag). Hold was not repaired at placement.
