Integration notes
=================

Tarazona-MC is delivered as the top level ``tarazona_mc`` with eight placed
copies of the hardened partition ``tmc_partition``. This document gives what
chip integration needs beyond the specification and the interface
description. The figures of the current database are in the README and the
run records.

Views
-----

``make`` rebuilds every view from the checkout and the installed tools.

===============================  ====================================================
View                             Made by
===============================  ====================================================
partition netlist and DEF        ``make place-tmc_partition`` (later stages add CTS,
                                 routing and GDS)
partition LEF and Liberty        ``make views-partition``, one session for each of the
                                 SS, TT and FF corners, from an SDC without driving
                                 cells, so each view carries its own corner's delays
top netlist and DEF              ``make place-tarazona_mc``
scan chain definition            ``build/LEVEL/scan_chains.txt`` (chain, position,
                                 instance), written by the stitch step
constraints                      ``constraints/LEVEL/MODE.sdc`` for the modes func,
                                 shift, capture and mbist
===============================  ====================================================

Clocks and resets
-----------------

core_clk, hclk and tck are asynchronous to each other except in scan shift,
where the tester drives core_clk and hclk in phase at 100 MHz. The block
expects core_clk and hclk to run during their resets for the minimum lengths
that the specification gives. ``hresetn`` must be released on an hclk edge,
as AMBA requires. ``core_rst_n`` and ``trst_n`` may be asserted and released
at any time.

Streams
-------

Neither stream has a ready signal, so the tile fetcher must keep to the beat
windows of the specification (Fill schedule and Side buffers). A fetcher
that sends each partition's tiles round robin, starting with partition 0 in
the cycle of a START, meets the fill window with no margin. Errors from a
fetcher that misses a window show in the ERROR register, a sticky bit per
partition and cause, and the partition runs the block anyway.

Test
----

Scan uses 34 chains: four in every partition and two at the top, on
``scan_in`` and ``scan_out`` as the interface description numbers them.
``test_mode`` must be 1 and ``scan_en`` 1 while shifting at 100 MHz, and
``test_mode`` 1 with ``scan_en`` 0 for an at-speed capture. The chains invert
at every scan flop in the kit's simulation models. Each partition chain ends
in a lockup latch, and ``scan_out`` is forced low whenever ``scan_en`` is low.

MBIST is started over the TAP: load MBIST_RUN, shift a 1 through its one-bit
register, then load MBIST_STATUS and read it until bit 0 (done) is set. A run
takes about 2,600 core_clk cycles. A failing macro is reported by partition
and index. The streams are ignored during the run, and the fetcher must send
two windows again afterwards.

MBIST reports a failing macro by its index. In the partition's netlist the
macros are these instances:

=====  ===============================================
Index  Instance
=====  ===============================================
0-3    ``g_set[0].g_bank[b].u_bank.u_sram.u_macro``
4-7    ``g_set[1].g_bank[b].u_bank.u_sram.u_macro``
8      ``u_matte_store.u_rf.u_macro``
=====  ===============================================

The project's simulation models of both macros take the plusarg
``+macro_fault=TEXT``, which sticks bit 0 of word 5 at 1 in every macro
whose hierarchical name contains TEXT, so a bench can plant a fault and
check that MBIST names the macro (at the top, TEXT may start with
``g_partition[p].u_partition.`` to pick a partition).

Power
-----

The top is fed from a 50 um bump array over the die, with the bumps of VDD and
VSS alternating by column. The partitions have M6 supply straps as pins,
which the top's grid joins from above. Three 2 um M9 straps lie under each
bump column, and the top's floorplan writes the bump positions to
``build/tarazona_mc/bumps.csv``. The static drop budget is 1.6% for the top
and 0.8% for a partition.
