Block start flag across the top
===============================

Placement of the top, 2026-12-22, after the scan output change.

All 16 failing endpoints ran from ``u_spine.block_start_q``, in the west
spine at about y = 495 um, to the block counter ``u_cdc.block_binary`` in
the north strip, about 330 um away, in one core cycle that also held the
16-bit increment.

The counter now registers the flag beside itself first. The count lags one
more core cycle, which is invisible behind the two-stage crossing to hclk.

================  =====================  ===================
Top, func (SS)    Before (WNS / TNS)     After (WNS / TNS)
================  =====================  ===================
placement         -149.3 / -2126.4 ps    +53.4 / 0 ps
global route      not run                -171.9 / -26373.5 ps
================  =====================  ===================

Global route, which has no repair after it yet, shows the next problem:
511 endpoints from the two spine stage-2 copies to the west pins of the
partitions at the ends of the column (partitions 0 and 7). The copies sit
near mid-height, 170 to 210 um from the farthest pins.
