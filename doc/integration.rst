Tarazona-MC integration notes
=============================

Tarazona-MC is delivered as the hard macro ``tarazona_mc``, which holds eight
placed copies of the hardened partition ``tmc_partition`` in ASAP7, in two
grades: 1.0 GHz and 1.2 GHz. This document gives what chip integration needs beyond the
specification (Tarazona-MC specification) and the interface description
(Tarazona-MC interface), which define the ports, registers and stream
timing.

Figures name the run that made them (see the run table, Runs). Release
2.1's run (release run 58, commit ``339ba1b``, with the 1.0 GHz grade's
steps run again at commit ``5dd691a``) built both grades from a clean
checkout and ran their sign-off. Both partitions pass, and both tops are
open (Open items). Both grades are laid out from the same sources and
scripts with MBIST select timed at the core period. Release 1.4's layouts,
which the 1.0 GHz grade of release 2.0 handed over, were laid out while
MBIST select was held by case analysis and are no longer handed over.

Grades
------

The block comes in two grades, 1.0 GHz and 1.2 GHz (core_clk at 833 ps;
specification, The 1.2 GHz grade). Their ports, registers, stream timing,
latency in cycles, scan chains, MBIST, floorplan scripts and supply grid are
the same, and so are the top's port budgets (0.45 ns on the streams,
0.40 ns on the pixels, 1.5 ns on AHB-Lite, 8 ns on the TAP). What differs
for the chip:

* core_clk runs at 1.000 or 0.833 ns in func, capture and mbist. Each
  grade's constraints are written into the hand-off with its period as
  their default, and the crossings inside the block are bounded to one
  core_clk period.
* The partition is 154.76 x 78.84 um at 1.0 GHz and 155.90 x 79.38 um at
  1.2 GHz, and the top 216.97 x 724.68 um and 218.11 x 725.22 um, with the
  same pin sides and order.
* Power is higher at 1.2 GHz, as given under Power below.

Hand-off
--------

``make handoff`` builds whatever is out of date (the flow to its final stage
at both levels of both grades, the routed views, the chain definitions and
the MBIST simulations of the final netlists) and gathers the views into
``build/handoff/``, each grade in a folder of its own: ``g10`` holds the
1.0 GHz grade and ``g12`` the 1.2 GHz grade.
The paths below are relative to a grade's folder. A missing or empty input
stops the target with its name, and the manifest refuses a file that one
grade holds and the other lacks.

===============================================  =============================================================
File                                             Contents
===============================================  =============================================================
``LEVEL/LEVEL.gds``                              final layout. The top's GDS holds the partition's, and both
                                                 leave the SRAM macros as empty cells (see Known limitations).
``LEVEL/LEVEL.v``                                final netlist, with taps and fill cells
``LEVEL/LEVEL.spef``                             parasitics of the final layout, from the kit's one
                                                 extraction rule file, so they serve every corner
``LEVEL/sdc/MODE.sdc``                           constraints of the modes func, shift, capture and mbist,
                                                 with the grade's period and budget as defaults
``tmc_partition/tmc_partition.lef``              abstract of the routed partition
``tmc_partition/tmc_partition_ss.lib`` (tt, ff)  timing view of the routed partition at each corner
``tarazona_mc/tarazona_mc.lef``                  abstract of the routed top
``tarazona_mc/tarazona_mc_ss.lib`` (tt, ff)      timing view of the routed top at each corner
``test/tarazona_mc_chains.txt``                  scan chain definition of the top
``test/mbist_netlist/*.log``                     MBIST through the TAP on the final netlists, clean and with
                                                 planted faults
``MANIFEST.txt``                                 (at the hand-off's root) grade, size and SHA-256 of every
                                                 file, the commit it was built from and whether the working
                                                 tree held uncommitted changes
===============================================  =============================================================

LEVEL is ``tmc_partition`` or ``tarazona_mc``. The corners are those of the
kit's libraries. The GDS files carry 1970-01-01 00:00:00 in their library and
cell headers, so a rebuild of the same commit gives every file of the
manifest to the byte.

======  ======  ===========
Corner  Supply  Temperature
======  ======  ===========
SS      0.63 V  100 C
TT      0.70 V  25 C
FF      0.77 V  0 C
======  ======  ===========

``make handoff-release`` copies the manifest of a hand-off built from a clean
working tree to ``doc/release/MANIFEST.txt``, which is then committed, and
refuses a hand-off whose tree had changes.

Outline
-------

Both levels are rectangles at R0 with the origin at the south-west corner.
The core stands 1.08 um inside the die on every side. Figures are those of
release run 58.

========================  =====================  =====================  =====================  =====================
Item                      ``tmc_partition``,     ``tmc_partition``,     ``tarazona_mc``,       ``tarazona_mc``,
                          1.0 GHz                1.2 GHz                1.0 GHz                1.2 GHz
========================  =====================  =====================  =====================  =====================
die                       154.764 x 78.840 um    155.898 x 79.380 um    216.972 x 724.680 um   218.106 x 725.220 um
core                      152.60 x 76.68 um      153.74 x 77.22 um      214.81 x 722.52 um     215.95 x 723.06 um
die aspect                1.96:1 landscape       1.96:1 landscape       1:3.34 portrait        1:3.33 portrait
utilization (routed)      50.2%                  50.6%                  65.7%                  65.9%
macros                    9 SRAM macros          9 SRAM macros          8 ``tmc_partition``    8 ``tmc_partition``
signal layers             M1 to M6               M1 to M6               M1 to M7               M1 to M7
supply pins               M6                     M6                     M9                     M9
layers free over the die  M7 to M9               M7 to M9               none                   none
========================  =====================  =====================  =====================  =====================

The partition's nine macros (eight ``fakeram7_256x32`` and one
``fakeregfile_64x64``) form one row on the south core edge, the window
banks in pairs facing a 6 um channel and the matte store at the east end.
Its logic runs from the input registers at the west edge to the output
registers at the east edge. The partition's abstract obstructs M1 to M6 over
the whole die.

The top stacks the partitions in one column at x = 36.126 um, partition p at
y = 9.72 + 86.4 p um, one pin grid (8.64 um) above the core's south edge for
partition 0, so the channels between them are 7.56 um (7.02 um at
1.2 GHz, whose partition is 0.54 um taller). The spine's
west column is 35 um wide, the merge's east column 25 um, and the north strip
of 30 um holds the AHB-Lite registers, the crossings, the TAP and test
control.

Pins
----

Every signal pin lies on the die edge, on the layers named below. The tables
summarize the output of ``checks/pin_map.py`` on the final DEF of each level
of the 1.0 GHz grade (release run 58), which lists each bus by edge and
layer::

   python3 checks/pin_map.py build/g10/tmc_partition/6_final.def build/g10/tarazona_mc/6_final.def

Positions are in um along the edge from the south-west corner. The 1.2 GHz
grade has the same pins on the same edges and layers in the same order, up
to 0.53 um further along the partition's west and east edges.

====  ======================================================  ===  ===  ==============
Edge  Partition ports                                         M4   M6   Position
====  ======================================================  ===  ===  ==============
west  ``fill_data[511:0]``, ``fill_valid``,                   322  320  1.14 to 76.40
      ``side_data[127:0]``, ``side_valid``
west  ``core_clk``                                            0    1    38.74
west  ``core_rst_n``, ``cfg_enable``, ``cfg_out_mode[1:0]``,  5    6    76.50 to 77.72
      ``mbist_run``, ``test_mode``, ``scan_en``,
      ``scan_in[3:0]``
east  ``pix_data[29:0]``, ``pix_valid``                       16   15   1.91 to 53.03
east  ``stat_error[3:0]``, ``mbist_done``, ``mbist_fail``,    5    5    54.74 to 70.07
      ``mbist_fail_macro[3:0]``
east  ``scan_out[3:0]``                                       2    2    71.77 to 76.88
====  ======================================================  ===  ===  ==============

=====  ====================================================  ========  ========  =================
Edge   Top ports                                             M4 or M5  M6 or M7  Position
=====  ====================================================  ========  ========  =================
west   ``fill_data[511:0]``, ``fill_valid``,                 322       320       271.64 to 431.44
       ``side_data[127:0]``, ``side_valid``
west   ``core_clk``                                          0         1         351.57
west   ``scan_in[4p+3:4p]``, beside partition p              16        16        27.47 to 644.11
west   ``scan_in[33:32]``                                    1         1         701.10 and 716.11
east   ``pix_data[239:0]``, ``pix_valid[7:0]``               124       124       271.88 to 431.25
east   ``scan_out[33:0]``, each beside its ``scan_in``       17        17        27.47 to 716.11
north  AHB-Lite, ``hclk`` to ``hresp``                       44        44        2.17 to 194.83
north  TAP, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,  3         3         197.20 to 207.82
       ``tdo_en``
north  ``core_rst_n``, ``test_mode``, ``scan_en``            2         1         210.35 to 214.76
=====  ====================================================  ========  ========  =================

The top has 1,056 signal pins (west 677, east 282, north 97). The supply pins
are straps over the die:

=========  =====  =======================================================
Level      Layer  Supply pins
=========  =====  =======================================================
partition  M6     14 horizontal straps a rail, 0.288 um wide, 5.4 um pitch
top        M9     vertical straps of both rails, 2 um wide, 1 um apart,
                  over the whole core
=========  =====  =======================================================

Clocks
------

=========  ============  =============================  ===========================
Clock      Port          Period                         Edge
=========  ============  =============================  ===========================
core_clk   ``core_clk``  1.0 or 0.833 ns by grade (10   west, 351.57 um
                         ns in scan shift)
hclk       ``hclk``      3.0 ns (10 ns in scan shift)   north, 2.17 um
tck        ``tck``       20 ns                          north, 197.20 um
=========  ============  =============================  ===========================

core_clk, hclk and tck are asynchronous to each other except in scan shift,
where the tester drives core_clk and hclk in phase at 100 MHz. The insertion
delay from each clock pin to the registers of the routed levels was measured
by ``make clock-check`` on the layouts of release run 58, as the mean of
early and late arrival. It is the same in func and shift.

=========  ========  ======  ======  =========  ========  ========  =========
Level      Clock     Grade   Corner  Registers  Min (ps)  Max (ps)  Mean (ps)
=========  ========  ======  ======  =========  ========  ========  =========
partition  core_clk  1.0     SS      4,200      263.5     306.7     287.1
partition  core_clk  1.0     FF      4,200      140.3     159.7     150.3
partition  core_clk  1.2     SS      4,200      258.5     282.9     272.1
partition  core_clk  1.2     FF      4,200      137.0     147.3     141.9
top        core_clk  1.0     SS      3,815      515.3     611.5     570.2
top        core_clk  1.0     FF      3,815      291.1     365.2     328.7
top        core_clk  1.2     SS      3,815      674.4     742.8     704.6
top        core_clk  1.2     FF      3,815      345.8     410.6     381.6
top        hclk      1.0     SS      198        516.4     529.6     528.4
top        hclk      1.2     SS      198        644.5     658.2     657.4
top        tck       1.0     SS      66         386.0     424.9     421.6
top        tck       1.2     SS      66         397.6     439.5     434.6
=========  ========  ======  ======  =========  ========  ========  =========

The top's tree delivers core_clk to the partitions' clock pins at 286.9 to
340.6 ps at SS at 1.0 GHz and 432.0 to 501.2 ps at 1.2 GHz, early by the
partition's own insertion, so that the partitions' registers end level with
the top's. hclk is delayed at its root by a chain of buffers toward
core_clk's mean, because the two are timed together in shift. The SoC's tree should take each clock pin as one sink with the
insertion above, since the port budgets count from the mean arrival at the
port registers.

Resets
------

Each clock domain has its own reset, low active.

==========  ==================  ================================================
Reset       Minimum length      Release
==========  ==================  ================================================
core_rst_n  4 core_clk cycles,  asynchronous, through a two-stage synchronizer.
            core_clk running    The first stream beat taken is the one at edge
                                e0 + 2, where e0 is the first edge that sees the
                                pin high.
hresetn     2 hclk cycles,      synchronous, on an hclk edge as AMBA requires.
            hclk running        A transfer is taken in the first cycle after
                                release.
trst_n      1 tck cycle         asynchronous
==========  ==================  ================================================

After ``core_rst_n`` falls, ``pix_valid`` is low at the pins from the second
core_clk edge on. The four-state simulation of both routed netlists (``make
four-state``) shows no unknown on a control output after these minimum
resets. The release of ``core_rst_n`` is bounded to one core period from the
pin and that of ``trst_n`` to 10 ns. Hold is not checked on either.

Registers
---------

The AHB-Lite registers, as the interface description gives them. Software
tells release 1.3 and later (ECO 1) from release 1.2 by IDENT's revision
field. ECO 2 changes no register, so releases 1.3 and 1.4 read the same.

======  ===========  ======  =====  ===============================================================
Offset  Name         Access  Reset  Fields
======  ===========  ======  =====  ===============================================================
0x000   CTRL         RW      0      0 enable
0x004   OUTMODE      RW      0      1:0 output mode (0 blend, 1 background, 2 foreground, 3 alpha)
0x008   ERROR        RO      0      4 sticky error bits a partition
0x00C   ERROR_CLEAR  WO      0      a 1 clears the same bit of ERROR
0x010   BLOCKS       RO      0      15:0 count of START beats received while enabled
0x014   IDENT        RO      const  31:16 part 0x7AC0, 15:8 revision, 7:0 PARTITIONS (8):
                                    0x7AC0_02_08 in release 1.3, 0x7AC0_01_08 in release 1.2
0x018   STATUS       RO      0      0 a write to CTRL, OUTMODE or ERROR_CLEAR not yet in force
======  ===========  ======  =====  ===============================================================

In release 1.2 a read of BLOCKS while a core reset alone clears the count
can return a value that the count never held. From release 1.3 it returns
the count before the reset or 0, and 0 once the reset has crossed, and
BLOCKS lags the core's count by three to four hclk cycles (Tarazona-MC
specification, Block count across a core reset).

ECO 1
-----

Release 1.3 is release 1.2 with ECO 1 on the top. The frozen RTL and flow
rebuild release 1.2's databases unchanged (``make final``), and the partition
is the same. The RTL and bench changes stand as patches in ``eco/``, which
``make eco1-source`` applies to a copy that ``make eco1-synth`` synthesizes.
``make eco1`` then takes the fan-in cones of the new registers and of
``hrdata[15:0]`` from that synthesis into release 1.2's final top: it removes
the fill of a window beside ``u_cdc`` alone, places the new cells there with
every other cell locked, joins the new flops to the nearest leaf of their
clock and to a top chain right after a scan flop of their own clock, routes
the touched nets, times the four modes at SS, TT and FF, refills the window
and writes ``build/eco1/6_final`` (database, DEF, netlist, SPEF), the GDS and
the top's views. ``build/eco1/reports/eco1_changes.txt`` lists every cell
and wire that differs from release 1.2.

The ECO's own sign-off configuration (``signoff/tarazona_mc_eco1.toml``)
keeps the top's locked limits and compares the final layout with release
1.2's in a ``[frozen]`` table that keeps pins, pin order, outline, placement,
clock tree and base layers, with the removed cells, the new registers and
the window's changed fill listed by name.

ECO 2
-----

Release 1.4 is release 1.3 with ECO 2 on the top, in metal alone. ``make
eco2`` adds the spine's missing VDD strap of M5 at x = 34.638 um (0.12 um
wide, 0.072 um west of the VSS strap at x = 34.830 um) beside the partition
rows, broken at y = 481.101 to 481.265 um around a clock via, with the
grid's M2-to-M5 stack on each of the 1,284 VDD followpins that it crosses.
No cell is added, removed, moved or resized, the fill stays, and the
netlist is release 1.3's. The router moves the 1,409 signal nets in the
new metal's way, and 532 other nets changed where the router made room
(``build/eco2/reports/eco2_rerouted.txt`` lists every rerouted net with its
length before and after). Two clock nets changed by under 0.05 um.

ECO 2's sign-off configuration (``signoff/tarazona_mc_eco2.toml``) keeps
the top's locked limits and compares the final layout with release 1.3's in
a ``[frozen]`` table that keeps netlist, pins, pin order, outline,
placement, clock tree and base layers with no exception, and the layers
that the round leaves alone (V0, V7, M8, V8, M9 and V9).

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Every input
is modelled as driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.
Delays are min / max in ns.

==========================  ===========  ===========  ============
Interface                   Clock        Input        Output
==========================  ===========  ===========  ============
fill and side streams       core_clk     0.0 / 0.45
pixels                      core_clk                  0.0 / 0.40
``test_mode``, ``scan_en``  core_clk     0.0 / 0.40
``scan_in[32:0]``           core_clk     0.0 / 0.40
``scan_in[33]``             hclk         0.0 / 1.2
``scan_out[33:0]``          core_clk                  0.0 / 0.40
AHB-Lite                    hclk         0.0 / 1.5    0.0 / 1.5
TAP                         tck          0.0 / 8.0    0.0 / 8.0
any port in shift           own clock    0.0 / 4.0    0.0 / 4.0
partition, every port       core_clk     0.0 / 0.50   0.0 / 0.50
==========================  ===========  ===========  ============

Outside shift, ``scan_in`` reaches only scan inputs that ``scan_en``
deselects, so its setup is timed in shift alone and its hold in every mode.
The clock crossings inside the block are bounded to one core period and need
nothing from the SoC.

Streams
-------

Neither stream has a ready signal, so the tile fetcher must keep to the beat
windows of the specification (Fill schedule and Side buffers). A fetcher
that sends each partition's tiles round robin, starting with partition 0 in
the cycle of a START, meets the fill window with no margin. Errors from a
fetcher that misses a window show in the ERROR register, a sticky bit per
partition and cause, and the partition runs the block anyway.

Power
-----

Power is given at TT for the benches' sustained workload (``test=workload``)
of each grade's sign-off runs (release run 58; the 1.0 GHz top's from
``make signoff-g10`` at ``5dd691a``). Two counts of the macros are in use.
The sign-off adds the specification's count (Tarazona-MC specification,
Power) of 3.0 mW for each ``fakeram7_256x32`` and 1.5 mW for the
``fakeregfile_64x64`` to each macro's Liberty power, which already holds the
macro's access energy (2.69 pJ a cycle for a bank and 5.38 pJ for the matte
store) and its leakage. The workload power at the specification's count
replaces each macro's Liberty power by the count, so that the macros are
counted once. A chip budget should take the second figure. Taken from the
sign-off's figure, it would be about 226 mW high for the 1.0 GHz top.

================  =========  ==============  ===============  =========  ============
Level, 1.0 GHz    Logic      Macros,         Specification's  Sign-off   Workload at
                             Liberty power   count                       the count
================  =========  ==============  ===============  =========  ============
each partition    7.32 mW    28.24 mW        25.50 mW         61.06 mW   32.82 mW
top's own cells   17.88 mW   none            none             17.88 mW   17.88 mW
top in all        76.44 mW   225.94 mW       204.00 mW        506.4 mW   280.4 mW
================  =========  ==============  ===============  =========  ============

The sign-off's figure is logic, Liberty power and count added, and the
workload at the count is logic and count. The top in all holds eight
partitions and the top's own cells. The tables are written by ``make
power-counts`` (``checks/power_counts_g10.txt`` and
``checks/power_counts_g12.txt``) from each level's power file and report of
its sign-off run, and it fails when a level's sum differs from the report's
power by more than 0.5%. At 0.70 V a 1.0 GHz partition draws 87.2 mA as
signed off and 46.9 mA at the count.

At the 1.2 GHz grade the specification's count scales with the clock to
3.6 mW a bank and 1.8 mW the matte store, and the sign-off adds the locked
3.0 and 1.5 mW to Liberty power that also scales:

================  =========  ==============  ===============  =========  ============
Level, 1.2 GHz    Logic      Macros,         Specification's  Sign-off   Workload at
                             Liberty power   count                       the count
================  =========  ==============  ===============  =========  ============
each partition    9.22 mW    33.62 mW        30.60 mW         68.34 mW   39.82 mW
top's own cells   19.60 mW   none            none             19.60 mW   19.60 mW
top in all        93.36 mW   268.97 mW       244.80 mW        566.3 mW   338.2 mW
================  =========  ==============  ===============  =========  ============

The static drop is judged at the sign-off's count, the higher of the two, by
the sign-off and by ``make ir-pins`` alike.

Supply and IR drop
------------------

The top is fed from a 50 um bump array over the die, 60 bumps in four
columns of 15. The columns stand at x = 26.08, 76.08, 126.08 and 176.08 um and
the rows at y = 11.08 um and every 50 um above, and the rails alternate by row
and by column (VDD at the south-west corner). The floorplan writes the
positions, with the M9 straps of its rail that each pad covers, to
``build/GRADE/tarazona_mc/bumps.csv``. Above M6 every layer alternates the
two rails at 1 um spacing: M7 in bands of six straps a rail over the
partitions, landing on the partitions' M6 pin straps, and M8 and M9 in 2 um
straps over the whole core, with M5 straps at the edges of the partition
column (specification, Supply grid at the grade). Both grades have this
grid. The supply analysis feeds each bump as five points along each of the
three straps of its rail under its pad of about 20 um. Below M6 the top's
own cells sit on M1 and M2 followpins, which reach M5 through via stacks at
every M5 strap of their rail (5.4 um pitch).

The static drop budget of 2.4% at the workload is shared as 1.6% for the
top (bumps to the partitions' pins and to the top's own cells) and 0.8% for
the partition (pins to cells). Figures are those of release run 58, the
1.0 GHz top's from ``make signoff-g10`` at ``5dd691a``, at the sign-off's
count.

============================  ===============  ===============  ==========
Where, 1.0 GHz / 1.2 GHz      VDD              VSS              Limit
============================  ===============  ===============  ==========
partition cells               0.577% / 0.665%  0.553% / 0.637%  0.8%
top, partitions' pin          1.304% / 1.429%  1.202% / 1.320%  1.6%
landings (``make ir-pins``)
the same with the             1.881% / 2.093%  1.755% / 1.957%  2.4%
partition's own
top's own cells, M1 rails     0.827% / 0.825%  0.843% / 0.945%  1.6%
(``make ir-pins``)
top's own M4-to-M5 vias       1.093% / 1.197%  1.017% / 1.135%  none
top, sign-off's lumped node   3.64% / 4.06%    2.04% / 2.17%    1.6%
============================  ===============  ===============  ==========

The sign-off's analysis puts each partition's whole current at one node on
M1 at the centre of its pin straps and judges that node, whose figure does
not follow a change to the grid over the partitions (see the record of the
top's IR drop). ``make ir-pins`` stands in for it. It draws each partition's
current through its own M6 pin landings, in the shape of the partition's own
analysis, and each of the top's cells at its place on its rails, with the
power of the top's sign-off. It meets both limits at every partition's pins
and at every top cell in both grades. The M5 straps at the column's edges
keep every followpin of the spine and the merge within one strap pitch of a
stack (specification, Straps beside the partitions), which release 1.3's
grid had missed at the spine's east edge and ECO 2 had mended in metal on
release 1.4's layout.

Test
----

Scan uses 34 chains: four in every partition and two at the top, on
``scan_in`` and ``scan_out`` as the interface description numbers them. The
partition chains hold 1,049 flops each and the top chains 1,952 each, in
both grades.
``test_mode`` must be 1 and ``scan_en`` 1 while shifting at 100 MHz, and
``test_mode`` 1 with ``scan_en`` 0 for an at-speed capture, in which
``core_rst_n`` is held high. The chains invert at every scan flop in the
kit's simulation models. Each partition chain ends in a lockup latch, and
``scan_out`` is forced low whenever ``scan_en`` is low. All 34 chains shift
end to end in simulation of the routed netlists (``make scan-shift``).

MBIST is started over the TAP: load MBIST_RUN, shift a 1 through its one-bit
register, then load MBIST_STATUS and read it until bit 0 (done) is set. A run
takes about 2,600 core_clk cycles. A clean run of eight partitions reads
MBIST_STATUS 0x0082082082083. The streams are ignored during the run, and
the fetcher must send two windows again afterwards. MBIST reports a failing
macro by partition and index. In the partition's netlist the macros are these
instances:

=====  ===============================================
Index  Instance
=====  ===============================================
0-3    ``g_set[0].g_bank[b].u_bank.u_sram.u_macro``
4-7    ``g_set[1].g_bank[b].u_bank.u_sram.u_macro``
8      ``u_matte_store.u_rf.u_macro``
=====  ===============================================

The project's simulation models of both macros take the plusarg
``+macro_fault=TEXT``, which sticks bit 0 of word 5 at 1 in every macro
whose hierarchical name contains TEXT, and ``+macro_stuckN=WORD:BIT:VALUE:TEXT``
(N from 0), which sticks one bit of one word at 0 or 1 in the macro whose name
contains TEXT. At the top, TEXT may start with ``g_partition[p].u_partition.``
to pick a partition. ``make mbist-netlist`` runs a campaign of such faults on
the final netlists: stuck-at 0 and 1 at the first and last word and the lowest
and highest bit of every kind of macro, every macro index and every partition
named by identity, and one run with faults in two partitions. Its logs are
part of the hand-off. The models also record their enable and address pins
at each clock edge in the package ``tmc_macro_pins_pkg``
(``sim/tmc_macro_pins_pkg.sv``), which the partition bench reads to check
every macro's enable, so a simulation that uses the models must compile
that file, which the models include.

Test conditions
~~~~~~~~~~~~~~~

The block is tested through 34 scan chains and through MBIST, which is
started and read over the TAP. The test mode is set at the top's pins by
``test_mode`` and ``scan_en``. MBIST select, the partitions' ``mbist_run``
input, is driven by the spine's second stage (``u_spine.g_copy[c].mbist_run_s2``,
c = 0 to 3), which follows the test controller's run flag.

=======  =============  ===========  ============  ====================  ====================================
Mode     ``test_mode``  ``scan_en``  MBIST select  ``core_rst_n``        Clocks
=======  =============  ===========  ============  ====================  ====================================
func     0              0            0, rises to   system reset          core_clk of the grade, hclk 3.0 ns,
                                     start a run                         tck 20 ns
shift    1              1            scan data     scan data             core_clk and hclk 10 ns, in phase
capture  1              0            0             1                     core_clk of the grade, hclk 3.0 ns
mbist    0              0            1, falls at   1                     as in func
                                     the end
=======  =============  ===========  ============  ====================  ====================================

The constraints hold ``test_mode`` and ``scan_en`` by case analysis in every
mode, and MBIST select in capture alone. In func and mbist MBIST select is
timed at the core period at both levels and in flat timing, because it
changes while core_clk runs.

Scan
^^^^

The chain definition of the whole top is written by ``make chain-definition``
to ``build/test/tarazona_mc_chains.txt``. It is traced from the routed
netlists of the top and the partition, from each ``scan_out`` port back to
its ``scan_in`` port, and gives for every chain its ports, clocks, length and
polarity, then every cell in shift order with its instance, cell type, clock
edge and inversion, lockup latches included. Its format is described at the
top of the file. The same command writes the partition's own definition to
``build/test/tmc_partition_chains.txt``. The scan shift simulation of each
routed level takes its expected lengths, polarities and cell contents from
these files.

In shift the tester drives core_clk and hclk in phase at 100 MHz. Every scan
flop shifts on the rising edge, and the clock gates take ``scan_en`` on their
test enable, so every gated clock runs. The shift constraints let every input
change up to 4.0 ns after the rising edge, and ``scan_out`` is strobed in the
last 4.0 ns before the next rising edge. A partition chain ends in a lockup
latch that opens on the falling edge, so its ``scan_out`` changes only in the
second half of the cycle. The top's second chain (``scan_in[33]``) starts with
the hclk flops and crosses to core_clk through a lockup latch clocked by hclk.
Outside shift every ``scan_out`` is low.

Capture runs at speed, with launch and capture pulses at the functional
periods (core_clk 1.0 or 0.833 ns by grade, hclk 3.0 ns). Every pattern must load
``u_spine.mbist_run_s1`` and the four ``mbist_run_s2`` copies with 0, because
the capture constraints hold MBIST select low and the launch pulse copies the
first stage into the second. ``core_rst_n`` is held at 1 in capture,
because with its synchronizer bypassed by ``test_mode`` it would be a 1 GHz
path to every core register. The reset is tested by patterns at shift speed.

The TAP and the synchronizers are not on the chains. ``trst_n`` should be
held low during scan tests, which keeps the TAP in Test-Logic-Reset with the
MBIST request low. The scan shift simulation does the same and holds
``core_rst_n`` and ``hresetn`` high.

MBIST over the TAP
^^^^^^^^^^^^^^^^^^

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
0101. TMS and TDI are sampled on the rising edge of tck and TDO changes on
the falling edge. Instructions and data registers are shifted least
significant bit first.

============  ======  ========  ==========================================================
Instruction   Code    DR bits   Function
============  ======  ========  ==========================================================
IDCODE        0001    32        0x17AC0001, selected after Test-Logic-Reset
MBIST_RUN     1000    1         Update-DR sets the MBIST request to the bit shifted in,
                                Capture-DR loads the current request
MBIST_STATUS  1001    49        Capture-DR loads the MBIST status
BYPASS        1111    1         bypass, also selected by every other code
============  ======  ========  ==========================================================

A run needs ``test_mode`` and ``scan_en`` low, core_clk running at the
grade's frequency and ``core_rst_n`` released, because a core reset aborts a run and a request
raised during the reset starts nothing.

#. Hold ``trst_n`` low for at least one tck cycle, or clock five tck cycles
   with TMS high, and go to Run-Test/Idle. IDCODE is selected and the MBIST
   request is low.
#. Load MBIST_RUN. The instruction register reads out 0101 while the code is
   shifted in.
#. Shift a 1 into the data register and pass Update-DR. The request crosses
   to core_clk through a two-stage synchronizer, and its rising edge starts a
   run in every partition. A request that is already 1 must first be written
   0.
#. Load MBIST_STATUS and shift out its 49 bits, again until bit 0 (done)
   reads 1. A run takes about 2,600 core_clk cycles, about 130 tck cycles at
   20 ns.
#. Read the results of each partition from the same status word.

================  ===========================================================
Status bits       Content
================  ===========================================================
0                 done, the results below are valid
6p + 1            partition p has finished
6p + 2            partition p has a failing read
6p + 6 to 6p + 3  first failing macro of partition p (0 to 7 the window banks,
                  bank 4 s + b for set s and bank b, and 8 the matte store)
================  ===========================================================

A run without a failure reports macro 0. The macro instances of each index
are listed under Test.

Known limitations
-----------------

* The kit ships no layout for ``fakeram7_256x32`` and
  ``fakeregfile_64x64``, so both GDS files leave them as empty cells. The
  chip's GDS merge must supply them.
* The SRAM timing views exist at the typical corner only. The partition's
  constraints give them twice the derate of the cells (0.90 and 1.10), and
  its SS and FF views carry those delays.
* The SDC files source the sign-off command's helper ``sdc.tcl`` for
  ``at_mean_arrival``, which places each budget at the mean register
  arrival of the layout in hand. A timer without it must name a register
  clock pin near that mean as ``-reference_pin`` itself.
* The partition's timing views are written from the func constraints without
  the port drivers and case analysis, so the scan arcs exist for shift. Each
  mode of the top holds the partitions' test pins itself.
* The streams have no back-pressure (see Streams).

Open items
----------

These figures change with each run, and the table is kept in step with
``signoff/pending`` and the README.

===========================================  ===========================  ==============  ====================
Item                                         Figure                       Limit           Run
===========================================  ===========================  ==============  ====================
top static IR drop at the partitions' nodes  VDD 3.64%, VSS 2.04%         1.6%            signoff-g10 at
(sign-off's model, ``tool:`` row), 1.0 GHz                                                ``5dd691a``
the same, 1.2 GHz                            VDD 4.06%, VSS 2.17%         1.6%            release run 58
drop at the partitions' M6 pin landings      1.0 GHz 1.30% and 1.20%,     1.6%, 2.4%      both
(``make ir-pins``, stands in, passes)        1.88% in all; 1.2 GHz 1.43%  in all
                                             and 1.32%, 2.09% in all
drop at the top's own cells                  1.0 GHz 0.83% and 0.84%;     1.6%            both
(``make ir-pins``, stands in, passes)        1.2 GHz 0.83% and 0.95%
flat timing of the 1.2 GHz grade             -2.4 ps of setup at 13       0 ps            release run 58
                                             stream inputs
flow timing against the 1.2 GHz top's        registers -28.4 and +8.6 ps  8 ps            release run 58
sign-off
===========================================  ===========================  ==============  ====================
