Partition clock tree and detailed route
=======================================

Partition, 2026-12-23, commit ``fc83167``, from the global-route database.

The clock tree hangs the nine SRAM clock pins on taps of their own, about
50 ps ahead of the mean arrival at the bank interface registers, as the
specification plans, so the macro inputs need less hold buffering.

::

   macro                                registers  mean_ps  pin_ps  lead_ps
   g_set[0].g_bank[0].u_bank.u_sram...         74    332.7   286.4     46.3
   g_set[0].g_bank[1].u_bank.u_sram...         74    333.4   282.6     50.8

After the tree the SDC is read again with the tree built, and setup and hold
are repaired at the slow and fast corners in all four modes, since sign-off
times shift and capture too. Detailed routing on M1 to M6 then needed two
floorplan fixes: the macros stand half an M4 pitch off the kit's track grid,
so the M4 and M6 tracks are laid again to reach the pins and to meet the
top's tracks, and macros standing back to back keep a 0.1 um gap, since the
site grid left 0.01 um between their obstructions.

=================  ==============  ===============  ================
Stage              Setup WNS (SS)  Hold WNS (FF)    Other
=================  ==============  ===============  ================
global route       +63.0 ps        -31.0 ps         overflow 0
clock tree         +4.4 ps         +7.0 ps          19,837 cells
detailed route     +54.5 ps        +6.3 ps          0 router markers
=================  ==============  ===============  ================

The routed partition meets setup and hold in every mode at the flow's own
timing (shift +748.6 ps setup). Utilization is 54.7% with 20,593 cells, 6.2%
of them SLVT. The GDS leaves the macros as empty cells, because the kit ships
no layout for them. The whole sign-off of this database had not finished at
the time of this record, so its figures, IR drop and DRC by the kit's deck
are not known yet.
