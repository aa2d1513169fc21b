Tarazona-MC interface
=====================

This document gives what is seen at the ports and registers of both levels.
Formats, timing rules and arithmetic are in the specification (Tarazona-MC
specification), whose cycle numbering is used here.

Top ports
---------

``tarazona_mc`` has the parameter ``PARTITIONS`` (8). Widths below are for 8.

==========================  ====  =========  ==========================================================
Port                        Dir   Clock      Function
==========================  ====  =========  ==========================================================
``core_clk``                in               1.0 GHz datapath clock
``core_rst_n``              in    async      core reset, low active, released through a synchronizer
``fill_valid``              in    core_clk   fill beat valid; the block never stalls the fetcher
``fill_data[511:0]``        in    core_clk   fill beat
``side_valid``              in    core_clk   side beat valid
``side_data[127:0]``        in    core_clk   side beat
``pix_valid[7:0]``          out   core_clk   lane p valid; all lanes are valid in the same cycles
``pix_data[239:0]``         out   core_clk   lane p in bits 30p+29:30p (Y 29:20, Cb 19:10, Cr 9:0)
``hclk``                    in               AHB-Lite clock
``hresetn``                 in    hclk       AHB reset, low active, synchronous
``hsel``                    in    hclk       AHB-Lite slave select
``haddr[11:0]``             in    hclk       address
``htrans[1:0]``             in    hclk       transfer type; NONSEQ and SEQ transfer, IDLE and BUSY do not
``hwrite``                  in    hclk       write
``hsize[2:0]``              in    hclk       size; every access acts on the whole 32-bit register
``hwdata[31:0]``            in    hclk       write data, in the data phase
``hready``                  in    hclk       previous transfer done
``hrdata[31:0]``            out   hclk       read data
``hreadyout``               out   hclk       always 1: no wait states
``hresp``                   out   hclk       always 0 (OKAY)
``tck``                     in               TAP clock, 50 MHz
``trst_n``                  in    async      TAP reset, low active
``tms``                     in    tck        TAP mode select, sampled on the rising edge
``tdi``                     in    tck        TAP data in, sampled on the rising edge
``tdo``                     out   tck        TAP data out, changes on the falling edge
``tdo_en``                  out   tck        high in Shift-IR and Shift-DR
``test_mode``               in    static     1 in scan shift and capture
``scan_en``                 in    core_clk   scan shift enable
``scan_in[33:0]``           in    core_clk   chain inputs (partition p chain c at 4p+c, top at 32, 33)
``scan_out[33:0]``          out   core_clk   chain outputs, numbered as the inputs
==========================  ====  =========  ==========================================================

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high in
the address phase. Reads return data in the following cycle.

Partition ports
---------------

Inputs are on the west edge and outputs on the east edge. Every port is in
the core_clk domain.

==========================  ====  ===============================================================
Port                        Dir   Function
==========================  ====  ===============================================================
``core_clk``                in    clock
``core_rst_n``              in    synchronous reset, low active, registered at the west edge
``fill_valid``              in    fill beat for this partition
``fill_data[511:0]``        in    fill beat (the tag's partition field is ignored)
``side_valid``              in    side beat for this partition, or a START
``side_data[127:0]``        in    side beat (the header's partition field is ignored)
``cfg_enable``              in    STARTs are accepted while 1
``cfg_out_mode[1:0]``       in    output mode, sampled by each accepted START
``mbist_run``               in    MBIST select; its rising edge starts a run
``test_mode``               in    1 in scan shift and capture
``scan_en``                 in    scan shift enable
``scan_in[3:0]``            in    chain inputs
``pix_valid``               out   pixel valid, one cycle in two during a block
``pix_data[29:0]``          out   pixel: Y 29:20, Cb 19:10, Cr 9:0
``stat_error[3:0]``         out   one-cycle error pulses (START_INCOMPLETE, HOLD_OVERFLOW, BUSY,
                                  EARLY_START for bits 0 to 3)
``mbist_done``              out   the last MBIST run has finished
``mbist_fail``              out   a read differed in the last run
``mbist_fail_macro[3:0]``   out   first failing macro (0 to 7 banks, 8 the matte store)
``scan_out[3:0]``           out   chain outputs
==========================  ====  ===============================================================

``cfg_enable``, ``cfg_out_mode`` and ``stat_error`` are registered at the
partition's edges like the streams. ``mbist_run`` has no register at the
partition's edge: it drives the macro multiplexers, the stage valids and the
MBIST controller directly, and every register behind it takes its rise and
fall in the cycle after the spine's register changes. Its paths are timed at
the core period from the port budget like the streams'. Scan ports are tied off in the RTL (``scan_out`` low) and connected
when the chains are stitched.

Registers
---------

Addresses are byte offsets in ``haddr[11:0]``; bits 1:0 are ignored.

=======  ===========  ======  =======  =================================================================
Offset   Name         Access  Reset    Fields
=======  ===========  ======  =======  =================================================================
0x000    CTRL         RW      0        0 enable: STARTs are accepted while 1
0x004    OUTMODE      RW      0        1:0 output mode (0 blend, 1 background, 2 foreground, 3 alpha)
0x008    ERROR        RO      0        bits 4p+3:4p sticky errors of partition p (START_INCOMPLETE,
                                       HOLD_OVERFLOW, BUSY, EARLY_START for bits 0 to 3)
0x00C    ERROR_CLEAR  WO      0        a 1 clears the same bit of ERROR; reads 0
0x010    BLOCKS       RO      0        15:0 count of START beats received while enabled
0x014    IDENT        RO      const    31:16 part 0x7AC0, 15:8 revision 0x02, 7:0 PARTITIONS
0x018    STATUS       RO      0        0 pending: 1 from a write to CTRL, OUTMODE or ERROR_CLEAR (any
                                       value) until its values are in force in the core. Writes to other
                                       offsets and the sends after hresetn or a core reset do not set it.
=======  ===========  ======  =======  =================================================================

Unused bits and other offsets read 0, and writes to them are ignored. CTRL
and OUTMODE read back the last value written over AHB, which is in force for
STARTs sampled at the top's pins 12 hclk cycles or more after the write's
data phase ends, and before STATUS.pending reads 0. The bound holds with a
word in flight and with every synchronizer resolving one cycle late; with the
handshake idle the value is in force after at most three hclk cycles.

An error whose beat or START is sampled at the top's pins at core_clk edge n
is in ERROR in every read whose data phase ends three hclk cycles or more
after edge n + 7, and in none that ends less than two hclk cycles after it. A
START sampled at edge n is in BLOCKS in every read whose data phase ends four
hclk cycles or more after edge n + 4, and in none that ends less than three
hclk cycles after it. A synchronizer that resolves a cycle late adds one hclk
cycle to the first bound of each. ERROR of a core in reset reads 0 once its reset has
crossed. While a core reset alone clears the count, BLOCKS reads the count
before the reset or 0, and 0 once the reset has crossed, until 8 core cycles
after the reset ends and that has crossed too. hresetn alone leaves BLOCKS
reading the core's count. IDENT reads 0x7AC0_02_08 from release 1.3 on
(ECO 1). Release 1.2 reads revision 0x01, and its BLOCKS may read a value
that the count never held while a core reset alone clears it (Tarazona-MC
specification, Block count across a core reset).

When requests meet
------------------

=====================================================  ==================================================================
Case                                                   Outcome
=====================================================  ==================================================================
AHB write followed by a read of the same register      the read returns the written value
AHB write while a configuration word is in flight      accepted at once; the latest CTRL and OUTMODE, and every clear
                                                       bit written since the last word, are sent next
AHB write while ``core_rst_n`` is low                  accepted at once; sent when the core leaves reset
ERROR_CLEAR and a new error of the same bit            the bit stays set (the error comes after the clear)
in one core cycle
Fill beat and START in one cycle, same set             the beat is discarded and raises BUSY; the START is handled
Fill beat and START in one cycle, other set            both are handled
Held beat and a START that names its set               the held beat is discarded and raises BUSY
Two fill beats while the writer is busy                the first waits in the hold, the second is discarded
                                                       (HOLD_OVERFLOW)
Side beat and START that names its buffer              cannot meet: one side beat a cycle. A side beat for a buffer in
                                                       use until S + 523 is discarded (BUSY)
START less than 512 cycles after the last one          ignored, EARLY_START
START while CTRL.enable is 0 or MBIST runs             ignored, no error, not counted in BLOCKS
BLOCKS read while a core reset alone clears the count  the count before the reset, or 0; 0 once the reset has crossed
MBIST_RUN written 1 while MBIST runs                   ignored; the run in progress completes
MBIST_RUN 1 while the core is in reset                 no run; the request level must fall and rise again
``mbist_run`` rise during a block                      the block is dropped, masks are cleared, the run starts
Core reset during MBIST                                the run is aborted and done stays low
=====================================================  ==================================================================

Error pulses and MBIST results reach the top through the merge stage, and
configuration changes reach the partitions through the spine, so every
partition sees them in the same cycle.
