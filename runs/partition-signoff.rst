First whole sign-off of the partition
=====================================

Partition, 2026-12-23, from the flow through ``6_final``.

The first whole sign-off of the routed partition failed on three checks.
Timing, DRC, LVS, routing and the benches passed.

::

   FAIL  electrical   port_buffers: 6 ports meet logic with no buffer or pad between:
                      core_rst_n, fill_valid, scan_out[0], scan_out[1], scan_out[2] and 1 more
   FAIL  ir           drop/VDD: 0.80686 % (at most 0.8), 5.65 mV at u_matte_store.u_rf.u_macro (96.844, 15)
                      drop/VSS: 0.809 % (at most 0.8), 5.66 mV at u_matte_store.u_rf.u_macro (96.844, 15)
   ERROR record       runs/signoff.csv has no row for tmc_partition

The clock tree stage now puts a buffer on every port before the tree is
built and keeps them through the later repairs. ``buffer_ports`` leaves out
outputs that are constant in func, so the four scan outputs, which are gated
by ``scan_en`` and still switch in shift, get theirs one by one behind the
output gates. The M5 straps over the macros now run at 1.35 um in place of
2.7 um, which took the drop at the matte store down to 0.58%.

Hold repair had been allowed the kit's hold buffers (HB1 to HB4) for its own
calls. They also turned up as slew and rebuffering cells on setup paths,
which at the top cost over 300 ps on a single net, so the flow no longer
frees them. The partition then needs about 1,300 more plain buffers for
hold, and utilization rose from 54.9% to 56.4%. That is above the 52% that
the specification plans for the routed partition.

The third run passed and wrote the partition's row to ``runs/signoff.csv``.

========================  ===================  ===================
Partition                 First run            Third run
========================  ===================  ===================
verdict                   FAIL                 PASS
setup slack (SS)          +127.5 ps            +140.3 ps
hold slack (FF)           +11.4 ps             +9.9 ps
IR drop                   0.809 %              0.576 %
bare ports                6                    0
router markers            0                    0
utilization               54.9 %               56.4 %
power (TT, workload)      60.8 mW              62.1 mW
========================  ===================  ===================

The flow's own figures after fill are +58.6 ps setup at SS (func) and
+3.8 ps hold at FF in every mode, with no rule marker and no wiring fault.
The SRAM clock pins lead the mean of their interface registers by 44 to
55 ps at SS. Hold repair did not reach its 6 ps margin everywhere at
FF, so the room left for flat timing at the top is 3.8 ps by the
flow and 9.9 ps by sign-off. Flat timing of the two levels was not run.
