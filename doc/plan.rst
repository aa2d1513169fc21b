Tarazona-MC specification
=========================

Tarazona-MC is the layered motion compensator of an 8K frame-rate converter.
It receives source windows and control data from the tile fetcher, builds two
motion-compensated layers for every output pixel, blends them through an alpha
matte and hands eight pixels at a time to the display pipeline. The block is a
top level (``tarazona_mc``) holding ``PARTITIONS`` identical hardened
partitions (``tmc_partition``) in ASAP7 at 1.0 GHz.

Ports, registers and the outcome of contending requests are given in the
document Tarazona-MC interface. This document gives the
function, the timing of the streams, the arithmetic, the clocking and the
physical plan.

Levels
------

================  =================  ======  ==================  ==========================  ==========================================
Level             Module             Count   Estimated cells     Planned cells               Macros
================  =================  ======  ==================  ==========================  ==========================================
partition         ``tmc_partition``  8       26,000              about 14,200 synthesized    8 ``fakeram7_256x32``, 1 ``fakeregfile_64x64``
top               ``tarazona_mc``    1       14,000 of its own   about 8,500 synthesized     the partitions
================  =================  ======  ==================  ==========================  ==========================================

The estimated cells are the requirements'. The planned cells are those of the
first synthesis of the full-size RTL, in which every unit and macro is present
at its specified size, and they are the plan from then on. With taps, clock
trees and repair buffers a partition places about 21,000 cells, so the whole
block holds about 178,000 placed cells and 72 macros. No logic is added to
reach the estimate. The sign-off limits on cells (52,000 for a partition and
28,000 for the top) are ceilings at twice the estimates, because synthesis
settings alone move a count by half, and they are not a size to reach.

``PARTITIONS`` is 8. Each partition produces one pixel every two cycles, so
eight give 4.0 Gpix/s at 1.0 GHz, against 3.98 Gpix/s for 7680 x 4320 at
120 Hz. The size rule that weighs the cell and macro estimates could pick 7
when a partition synthesizes above about 29,600 cells, but 7 partitions give
only 3.5 Gpix/s, which no later work can recover. The count stays at 8 unless
eight partitions are shown not to place or close timing. The cell counts of
each synthesis are recorded in the run records.

The RTL is frozen at commit ``b07fce3``. A later change to the RTL needs a
reason from a report, a review finding or a failing test, which its commit
and its run record name.

Clocks and modes
----------------

=========  ============  ==============================  =========================================
Clock      Port          Period                          Domain
=========  ============  ==============================  =========================================
core_clk   ``core_clk``  1.0 ns (10 ns in scan shift)    datapath, spine, merge, MBIST
hclk       ``hclk``      3.0 ns (10 ns in scan shift)    AHB-Lite registers
tck        ``tck``       20 ns in every mode             TAP
=========  ============  ==============================  =========================================

hclk and tck are asynchronous to core_clk in every mode but scan shift, in
which the tester drives core_clk and hclk in phase at 100 MHz and they are
timed together. Uncertainty is 30 ps for setup and 8 ps for hold on every
clock. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.

=========  ========================================================  ========================================
Mode       Case analysis                                             Clocks
=========  ========================================================  ========================================
func       test_mode 0, scan_en 0                                    functional
shift      test_mode 1, scan_en 1                                    core_clk and hclk at 10 ns
capture    test_mode 1, scan_en 0, MBIST select 0, core_rst_n 1      functional, launch and capture at speed
mbist      test_mode 0, scan_en 0                                    functional
=========  ========================================================  ========================================

MBIST select is the partition's ``mbist_run`` input. At the top it is the
output of the spine register that drives the partitions' ``mbist_run``. It
rises when a run starts and falls when the run ends or a core reset aborts
it, while core_clk runs at speed, and every register behind it in the
partition must take each change in the same cycle. It is therefore timed at
the core period in func and mbist at both levels, which then time the same
paths. Scan patterns load the spine register with 0, because a memory test is
never started from a capture, so capture holds MBIST select at 0. Capture
patterns also hold ``core_rst_n`` released at the top, whose synchronizer
test_mode bypasses; the reset is exercised by patterns at shift speed.

Resets
------

Each clock domain has its own reset.

``core_rst_n`` is asynchronous at the top. It is asserted at once and released
through a two-stage synchronizer on core_clk, which test_mode bypasses. The
synchronized reset reaches the partitions through the two spine stages, in
step with the streams, so a partition receives it as a synchronous input and
registers it at its west edge. If e0 is the first core_clk edge at which the
top's ``core_rst_n`` pin is high, the first stream beat that is accepted is
the one sampled at the top's pins at edge e0 + 2. At a partition's pins,
beats are accepted from the first cycle in which the partition's
``core_rst_n`` is high, and STARTs once the configuration sent again after
the reset is in force (table below).

Registers of the top that lie away from the control strip take the reset
from a register beside them, so that no reset net spans the die within one
cycle. The spine's distribution copies are reset by stage 1's copy of the
reset, and each merge copy by a register that samples the reset of its pair
of partitions, so the reset travels with the data that it clears. The
merge's output stage and the enable of its pixel clock gate have reset
registers of their own. After ``core_rst_n`` falls, ``pix_valid`` is low at
the pins from the second core_clk edge on.

``hresetn`` is released on an hclk edge by the system, as AMBA requires, so
the AHB logic uses it directly as a synchronous reset and accepts a transfer
in the first cycle after release. ``trst_n`` resets the TAP asynchronously.

=============  ====================================  =============================================================
Reset          Minimum length                        Effect of this reset alone
=============  ====================================  =============================================================
core_rst_n     4 core_clk cycles, core_clk running   Blocks in flight are dropped and ``pix_valid`` falls. Tile and
                                                     side masks, sticky errors, block count, core copy of the
                                                     configuration and MBIST state return to their reset values.
                                                     Both window sets and both side buffers are free, and no START
                                                     counts as recent. The configuration is then sent again from
                                                     the hclk registers. STARTs are ignored, without an error or a
                                                     count, until the configuration sent again is in force, at
                                                     most 5 hclk cycles after e0. BLOCKS reads the count before
                                                     the reset or 0 while the reset crosses, then 0 until 8 core
                                                     cycles after the reset ends and that has crossed. Window,
                                                     matte, vertex and order contents are undefined after it, as
                                                     after an MBIST run.
hresetn        2 hclk cycles, hclk running           AHB registers return to their reset values (CTRL 0, OUTMODE 0,
                                                     no clear pending). These values are then sent to the core,
                                                     and are in force for STARTs sampled at the top's pins 12
                                                     hclk cycles or more after the first hclk edge at which
                                                     hresetn is high, so the core stops starting blocks until
                                                     CTRL.enable is written. Sticky errors and the block count
                                                     are kept.
trst_n         1 tck cycle                           TAP goes to Test-Logic-Reset with IDCODE selected and the MBIST
                                                     request low. A running MBIST run completes.
=============  ====================================  =============================================================

No port accepts a transfer while the logic behind it is in reset. While
``hresetn`` is low, ``hreadyout`` is high and no transfer is taken. While the
core logic is in reset, stream beats are ignored and ``pix_valid`` is low.

Stream formats
--------------

Fill beat
~~~~~~~~~

A fill beat carries a 4 x 4 tile of the 32 x 32 source window. A window is 64
beats.

================  ==================================================================
Bits              Content
================  ==================================================================
479:0             16 pixels, pixel k in bits 30k+29:30k, k = 4r + c (row r, column c)
485:480           tile index t, row-major: tile row t[5:3], tile column t[2:0]
488               window set (0 or 1)
498:496           partition
511:499           reserved, ignored
495:489           reserved, ignored
487:486           reserved, ignored
================  ==================================================================

Pixel k of tile t is window pixel (x, y) = (4 t[2:0] + c, 4 t[5:3] + r). A
pixel is 30 bits: Y in 29:20, Cb in 19:10, Cr in 9:0, each 10 bits unsigned.

Side beat
~~~~~~~~~

A side beat has a 32-bit header in bits 127:96 and 96 bits of payload.

=========  =============================================================
Bits       Header field
=========  =============================================================
127:124    type: 0 idle, 1 VERTEX, 2 MATTE, 3 FLAGS, 4 START; 5 to 15 idle
122:120    partition (ignored for START, which goes to every partition)
116        side buffer (0 or 1)
112        window set (START only)
100:96     index
=========  =============================================================

Other header bits are reserved and ignored. An idle beat does nothing.

=========  ======  ===================================================================
Type       Index   Payload
=========  ======  ===================================================================
VERTEX     0, 1    mesh (0 background, 1 foreground): corner n in bits 24n+23:24n,
                   x component in the low 12 bits and y in the high 12 bits,
                   corners V00, V10, V01, V11 for n = 0 to 3
MATTE      0..31   word w: row j = w[4:1], half h = w[0]; alpha of column 8h + i in
                   bits 8i+7:8i (i = 0 to 7); bits 71:64 the alpha just outside the
                   half row, column -1 for h = 0 and column 16 for h = 1
FLAGS      0       bit 0 the order bit
START      any     none; the header names the window set and the side buffer
=========  ======  ===================================================================

Vertex components are 12-bit two's complement in 1/16 pixel. V00 is the
block's top-left corner, V10 top-right, V01 bottom-left and V11 bottom-right.
A VERTEX beat with an index above 1, a FLAGS beat with an index other than 0
and a MATTE beat with an index above 31 are ignored, without an error, also
for a side buffer in use.

Partition
---------

Blocks and windows
~~~~~~~~~~~~~~~~~~

A block is 16 x 16 output pixels, with column i and row j from 0 to 15. Its
window is the 32 x 32 source area centred on it: output pixel (i, j) sits at
window pixel (i + 8, j + 8), so a vector reaches 8 pixels each way. The
partition emits one pixel every two cycles in raster order (i fastest), 256
pixels in 512 cycles. In the first cycle of each pair it gathers and filters
the background layer, in the second the foreground layer.

A START names the window set and the side buffer that the block reads. The
partition loads both from the beat, rather than toggling, so a reset or an
MBIST run never leaves the fetcher and the partition out of step.

Cycle numbers in this section count at the partition, with cycle 0 the cycle
in which the START beat is in the west input register (one cycle after it is
at the partition's pins). A beat "arrives" in cycle c when it is in the west
input register in cycle c.

START acceptance
~~~~~~~~~~~~~~~~

A START is accepted when the configuration's enable is 1, no MBIST run is
selected, and no START was accepted in the previous 511 cycles. A START
while enable is 0 or during MBIST is ignored without an error. A START less
than 512 cycles after the last accepted START is ignored and raises
EARLY_START. An accepted START also samples the output mode for its block.

When a START is accepted in cycle S, the partition checks that the named
window set has received all 64 tiles and the named side buffer all 35 of its
words (two VERTEX, one FLAGS and 32 MATTE). If either is incomplete it raises
START_INCOMPLETE and runs the block anyway with whatever the set and buffer
hold. In cycle S + 1 it clears the received masks of that set and that
buffer, ready for the data of a later block.

Window banks and the fill writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window is held in eight single-port 256 x 32 SRAMs, four for each set.
Window pixel (x, y) of a set is in bank 2 (y mod 2) + (x mod 2) of that set,
at word 16 (y div 2) + (x div 2), bits 29:0; bits 31:30 are written 0. Every
2 x 2 gather therefore reads one word from each of the four banks of a set.

A block that starts in cycle S reads the four banks of its set at the SRAM
clock edges S + 5 to S + 516 (both layers, every cycle). A bank can't take a
write at an edge where it is read, so a set is written only while no block
reads it, and each read carries its set through the pipeline.

The fill writer writes a tile into the four banks of its set at four pixels a
cycle, one word to each bank, in four consecutive cycles. If the writer takes
a beat in cycle c, its writes reach the SRAMs at edges c + 2 to c + 5. It
takes a beat when it is idle (four cycles after it took the last one) and
the beat's set is free, which is the case when no accepted START has named
the set in cycles c - 514 to c. It holds one more beat in a hold register.

For a beat of set s that arrives in cycle c, with S_s the last accepted START
that named set s:

#. If c <= S_s + 511, the beat is for a set whose block is still running. It
   is discarded and raises BUSY.
#. Otherwise, if the hold is empty, the writer is idle and the set is free,
   the writer takes it in cycle c.
#. Otherwise, if the hold is empty, the beat waits in the hold. The writer
   takes it from the hold as soon as it is idle and the set is free. A beat
   in the hold is always taken before a new arrival.
#. Otherwise the beat is discarded and raises HOLD_OVERFLOW.

A hold that empties in a cycle, by a take or a discard, can take a new
arrival in the same cycle. An accepted START that names the set of the beat
in the hold discards that beat and raises BUSY. An ignored START leaves the
hold alone. A tile's bit in the set's received mask is set when the writer
takes the beat.

Fill schedule
~~~~~~~~~~~~~

For the window of block k + 1, where block k starts at S_k and block k + 1 at
S_{k+1}, the tiles of one partition must arrive in cycles S_k to S_{k+1} - 1,
at least 8 cycles apart, or at least 4 cycles apart when none arrives before
S_k + 3. The writer then takes every beat by S_{k+1} - 1, so its writes end by
edge S_{k+1} + 4, before block k + 1 reads at S_{k+1} + 5. Beats 4 cycles
apart behind a held beat each wait 3 cycles, and the last of them can still
be in the hold at the next START, which discards it.
A beat that arrives in S_k, S_k + 1 or S_k + 2, while block k - 1 still
reads the set, waits in the hold until S_k + 3.

A fully loaded round-robin stream gives each partition one beat every 8
cycles, so a window spans 8 x 63 + 8 = 512 cycles at the top's pins.
Partition p's beats reach it at S_k + 8n + p (n = 0 to 63) exactly when the
stream's first beat for partition 0 arrives in S_k. The schedule then has no
margin: partition 7's last beat arrives at S_{k+1} - 1, the latest legal
cycle, and a beat one cycle earlier than S_k raises BUSY.

Side buffers
~~~~~~~~~~~~

VERTEX, FLAGS and MATTE beats go to the side buffer that their header names.
Vertices and the order bit are held in flip-flops, the matte in one half of
the 64 x 64 register file (word address: buffer, then w), and the two edge
alphas of each matte row in flip-flops beside it. Every pixel carries its
block's side buffer through the pipeline, so the last pixels of a block use
their own block's data.

A block that starts at S uses its side buffer until its last pixel is in the
east output register, at S + 523. A side beat for buffer u that arrives in
cycle c <= S_u + 523, with S_u the last accepted START that named u, is
discarded and raises BUSY. The side data of block k + 1 must therefore arrive
from S_{k-1} + 524 (S_k + 12 at the full rate) to S_{k+1} - 1. A side buffer
needs 35 beats for each partition, so eight partitions and one START use 281
of the 512 side slots of a block.

Errors
~~~~~~

The partition raises each error as a pulse of one core_clk cycle on
``stat_error``, in the east output register two cycles after the cycle in
which the beat or START that caused it arrives. The top keeps them as sticky
bits.

=====  ================  ========================================================================
Bit    Name              Raised by
=====  ================  ========================================================================
0      START_INCOMPLETE  an accepted START whose window set or side buffer is incomplete
1      HOLD_OVERFLOW     a fill beat that arrives while the hold is full
2      BUSY              a fill or side beat for a set or buffer still in use, or a held beat
                         discarded by a START
3      EARLY_START       a START less than 512 cycles after the last accepted one
=====  ================  ========================================================================

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The SRAM address comes from a register beside the macro, and its read data
lands in a register beside it, with no logic in either cycle.

======  =============================================================
Cycle   Registered result (first pixel)
======  =============================================================
0       START in the west input register
1       block state loaded, pixel counter at 0
2,      3   background vector
4       bank addresses in the bank wrappers
5       SRAM read
6       read data in the bank wrappers
7       gather router
8,      9   background pixel
10      foreground pixel
11,     12 feathered alpha and blend
13      east output register
======  =============================================================

Pixel n of a block is in the east output register in cycle S + 13 + 2n, with
``pix_valid`` high in that cycle only. The latency, from START in the west
input register to the first pixel in the east output register, is 13 cycles
in every partition, against the limit of 18. At the partition's pins the
first ``pix_valid`` comes 14 cycles after the START beat. Blocks that start
512 cycles apart give an unbroken stream of one pixel every two cycles.

Mesh interpolation
~~~~~~~~~~~~~~~~~~

For pixel (i, j) and one layer's vertices V00, V10, V01 and V11 (each
component in 1/16 pixel), each component of the vector is

::

   s = (16-i)(16-j) V00 + i(16-j) V10 + (16-i) j V01 + i j V11     (1/4096 pixel, exact)
   v = floor((s + 128) / 256)                                      (1/16 pixel, half up)
   v = min(max(v, -128), 127)                                      (-8 to +7 15/16 pixel)

The sum is exact and rounded once. For example V00 = 0, V10 = 4, V01 = 4 and
V11 = 7 at (1, 1) give s = 127 and v = 0.

Gather address and bilinear filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The source position in 1/16 pixel is p = 16 (i + 8) + vx across and
q = 16 (j + 8) + vy down, from 0 to 495. Its integer part is x0 = p div 16,
y0 = q div 16 and its fraction fx = p mod 16, fy = q mod 16. The footprint is
P00 = W(x0, y0), P10 = W(x0 + 1, y0), P01 = W(x0, y0 + 1) and
P11 = W(x0 + 1, y0 + 1), always inside the window. For each 10-bit channel

::

   t = (16-fx) P00 + fx P10
   b = (16-fx) P01 + fx P11
   out = floor(((16-fy) t + fy b + 128) / 256)

Feather and blend
~~~~~~~~~~~~~~~~~

a(x) is the matte alpha of column x in the pixel's row, with a(-1) and a(16)
the row's edge alphas from the MATTE beats. The feathered alpha and its
weight are

::

   f = floor((a(i-1) + 2 a(i) + a(i+1) + 2) / 4)
   A = 256 if f = 255, else f

With the order bit 0 the foreground layer is in front (F) and the background
behind (B); with the order bit 1 the background is in front. For each
channel

::

   out = floor((A F + (256 - A) B + 128) / 256)

Output modes
~~~~~~~~~~~~

=====  ===============================================================
Mode   Output pixel
=====  ===============================================================
0      the blend
1      the background layer's filtered pixel
2      the foreground layer's filtered pixel
3      the feathered alpha as grey: Y = 4f + (f div 64), Cb = Cr = 512
=====  ===============================================================

MBIST
~~~~~

Each partition has one controller that runs March C- on all nine macros in
parallel while ``mbist_run`` is high. The rising edge of ``mbist_run`` clears
the results and starts the run. With N words (256 for the banks, 64 for the
register file) the elements are

::

   up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)

where 0 is the all-zeros word and 1 the all-ones word. Each read is compared
with the expected word. When every macro has finished, ``mbist_done`` rises,
``mbist_fail`` is high if any read differed, and ``mbist_fail_macro`` gives
the first failing macro by index (0 to 7 the banks, bank 4 s + b for set s and
bank b, and 8 the matte register file). Macros that fail in the same cycle
report the lowest index, and a run without a failure reports 0, as does a
reset. ``mbist_done`` is first high at the pins 2,566 cycles after the first
cycle in which ``mbist_run`` is high there. A fall of ``mbist_run`` before
done aborts the run and leaves ``mbist_fail`` and ``mbist_fail_macro``
holding what the run had found. Bit i of a register-file word holds bit i of
the MATTE beat's payload. The results hold until the next rising edge of
``mbist_run``.

While ``mbist_run`` is high the streams and STARTs are ignored, ``pix_valid``
is low and a running block is dropped. Its rise also empties the fill
writer and the hold without an error. Window and matte contents are lost, so
the received masks are cleared when the run starts and the fetcher must send
two windows and their side data again.

Macro enables
~~~~~~~~~~~~~

A macro's enable is the registered enable beside it, so it follows a request
by one cycle. In functional and MBIST modes, from four cycles after the first
reset edge at the pins, an enable is active only in the cycle after that
macro's access was requested, and every requested access enables its macro.
The testbench checks this in every cycle at each macro instance's pins
against its model, on the RTL and the synthesized and final netlists
(``make bench-enables``), with the following schedule.

* A block whose START is in the west input register in cycle S enables all
  four banks of its set, for reads, in cycles S + 4 to S + 515.
* A tile that the fill writer takes in cycle c enables the same four banks,
  for writes, in one of cycles c + 1 to c + 4.
* A MATTE beat accepted in cycle c enables the matte store's write port
  exactly once, in cycles c + 1 to c + 4, at word address {buffer, w}. The
  read port is enabled only in cycles S + 1 to S + 522 of a block whose side
  buffer matches the read address's top bit.
* In the cycle in which ``mbist_run`` rises, a registered functional request
  still takes effect. From the next cycle the march alone drives the macros:
  within six cycles it enables all eight banks in each of 2,560 consecutive
  cycles, and the matte store only at addresses 0 to 63 of each pass. The
  enables follow functional requests again from the cycle after
  ``mbist_run`` falls.
* If the reset falls in cycle k, requests of cycle k take effect, those of
  k + 2 and k + 3 may, and no macro is enabled after that until requests
  follow the reset's release.

Before the first reset the enables hold any value. In scan shift and
capture (``test_mode`` or ``scan_en`` high in the cycle or the one before)
they are chain bits and the rule does not hold. The write cycle within its
window, how soon a reset stops accesses already scheduled, and the march's
start after ``mbist_run`` are bounds of the testbench, not fixed cycles.

Test mode
~~~~~~~~~

The partition's scan chains are inserted after the floorplan (see Scan). In
test_mode the read-data register of each window bank captures the bank's
write-data register instead of the macro output, so the paths into and out of
the macros are controlled and observed by scan.

Top
---

Spine and merge
~~~~~~~~~~~~~~~

The spine registers the fill and side streams at the west pins (stage 1), then
distributes them through one register stage with one copy for each pair of
partitions (stage 2). Copy c serves partitions 2c and 2c + 1 and stands beside
them, level with the channel between the two. In stage 2 it qualifies
``fill_valid`` for partition p by the tag's partition field, and
``side_valid`` by the header's partition field, or for every partition when
the beat is a START. Beats for a partition that does not exist are dropped.
The core reset, the configuration and ``mbist_run`` go to the partitions
through the same two stages.

The merge registers each partition's pixel, errors and MBIST results in one
stage with one copy for each pair of partitions, beside the pair, then in the
output registers at the east pins. Pixel lane p carries partition p, and every
lane is valid in the same cycles. From a START at the top's pins to the first
pixel at the top's pins is 18 cycles.

Configuration and status crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB registers accept every write at once with no wait state. CTRL,
OUTMODE and the accumulated error-clear mask are sent to core_clk as a held
word with a four-phase request and acknowledge:

#. When a write is pending and the handshake is idle (request low and the
   synchronized acknowledge low), the hclk side loads the held word from the
   current registers, moves the clear mask into it, and raises the request.
#. The core side sees the synchronized request, loads enable and output mode,
   applies the clear mask, and raises the acknowledge.
#. The hclk side lowers the request when it sees the acknowledge; the core
   side then lowers the acknowledge.

The held word changes only while the handshake is idle, so the core never
samples a changing word. ``hresetn`` lowers the request and resets the
registers but leaves the held word alone. After release the hclk side sends
the reset values once the handshake is idle. A core reset sets a
resend flag in core_clk, which crosses to hclk as a level, and the hclk side
then sends its registers again. A write that comes while a word is in flight
waits as pending and the latest values are sent next, so the bus never
stalls. STATUS.pending shows a write that has not been acknowledged.

Sticky errors are kept in core_clk, 4 bits for each partition, and cross to
hclk as levels through two-stage synchronizers. A new error and a clear of
the same bit in one core cycle leave the bit set. The block count is a 16-bit
count, kept in core_clk, of the START beats that reach the spine's first stage
while the core copy of CTRL.enable is 1 and no MBIST run is selected. Early
STARTs are counted too, so the count can step in successive core cycles. It
wraps at 65,536, which at 16,200 STARTs a frame (8K at 120 Hz) is about every
33.7 ms, so a read once a frame is unambiguous. The count crosses as a Gray
code.

Block count across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing of the block count to hclk differs between the two releases.

=================================  =====================================  ======================================
Case                               Release 1.2                            Release 1.3 (ECO 1)
=================================  =====================================  ======================================
BLOCKS while the count runs        a value that the count held            the same
BLOCKS while a core reset alone    any mix of the old and the new Gray    the count before the reset, or 0
clears the count                   bits, decoded (may read a value that
                                   the count never held)
BLOCKS once that reset has         0                                      0
crossed
BLOCKS through hresetn alone       the core's count, kept                 the same
IDENT revision                     0x01                                   0x02
=================================  =====================================  ======================================

In release 1.2 a core reset alone clears the core_clk Gray register in one
edge, so every set bit falls at once into synchronizers that have no reset.
With a count of 43,690 (Gray 0xFFFF), an hclk sample that still holds bit 15
alone decodes to 65,535.

Release 1.3 keeps the count, its increment and its Gray register as they are,
and adds three things inside the crossing unit:

* A live mark in core_clk, cleared by the core reset with the count and set
  again 8 core cycles after the reset ends (a 3-bit delay count).
* A synchronizer of its own that takes the mark to hclk (two stages, no
  reset, like the others).
* One more hclk register after the Gray synchronizer. BLOCKS is the decoded
  delayed sample while the synchronized mark is 1, and 0 while it is 0.

The scheme rests on two bounds. The constraints limit every core_clk to hclk
crossing to one core period from the launching register, so a first stage
can sample a changing input only at the hclk edge that falls within one core
period after the core edge that launched the change. The hclk period (3 ns)
is longer than that window, so at most one sample is affected. While
the count runs, each core edge changes one Gray bit and only the latest step
can be in flight at a sample, so a sample holds one of two neighbouring
counts, even when the count steps in successive cycles.

Let t be the core edge at which the reset clears the count and the mark, and
h0, h1, h2 the hclk edges that follow it. Only the first stage sample at h0
can be torn, and only if h0 falls within one core period of t. At h1 (at most
one hclk period and one core period after t) every first stage holds the new
values: Gray 0 and mark 0, because the mark stays low for the reset's minimum
length (4 cycles) plus 8 cycles, at least 12 core periods. The torn sample reaches the second stage at h1 and the delayed
register at h2, and the synchronized mark, which takes the same two edges,
is 0 at h2 at the latest. BLOCKS in the hclk cycle after h2 is therefore 0,
and the torn value is never decoded onto the bus. Before h2, BLOCKS shows
samples taken before t, that is the count before the reset, or 0 if the mark
has already fallen. From h2 on it reads 0 until the mark's rise has crossed,
about 8 core periods plus two to three hclk cycles after the reset ends; by
then the delayed register holds samples taken after h1, which are 0 or counts
made after the reset. The mark's own low time of at least 12 core periods
spans more than three hclk periods, so it is never missed.

No hclk register of this path has a reset, so hresetn alone leaves BLOCKS
reading the core's count as in release 1.2. With both resets together no
transfer is taken while hresetn is low, and BLOCKS reads 0 after both end
until the mark has crossed, then the new count. BLOCKS now lags the core
count by three to four hclk cycles, one more than before. A bench run that
resolves every changing synchronizer bit one hclk cycle late at random checks
the scheme, and fails on release 1.2 (design review, case E2).

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture value
0101). TDO and ``tdo_en`` change on the falling edge of tck: ``tdo_en`` rises
on the falling edge within the first Shift-IR or Shift-DR cycle and falls on
the falling edge within the first cycle after the shift state is left.
``trst_n`` low sets ``tdo`` and ``tdo_en`` low at once, also while tck is
stopped in a shift state. Test-Logic-Reset, reached through ``trst_n`` or
through TMS, selects IDCODE and lowers the MBIST request.

============  ======  =====  ==========================================================
Instruction   Code    DR     Function
============  ======  =====  ==========================================================
IDCODE        0001    32     identification, 0x17AC0001 (version 1, part 0x7AC0, no
                             manufacturer code); selected after Test-Logic-Reset
MBIST_RUN     1000    1      Update-DR loads the MBIST request level from the DR
MBIST_STATUS  1001    49     Capture-DR loads the MBIST status
BYPASS        1111    1      bypass; every other code also selects bypass
============  ======  =====  ==========================================================

Capture-DR of MBIST_RUN loads the current request level. The MBIST request
crosses to core_clk through a two-stage synchronizer. A
rising edge of the synchronized request starts a run in every partition
unless one is running; a rising edge during a run is ignored. To run again the
request is written 0 and then 1. The test controller raises ``mbist_run``,
lowers it when every partition reports done, and then sets its done flag. A
core reset aborts a run. The done flag crosses to tck through a two-stage
synchronizer, and the results, which are stable while it is high, are
captured with it.

MBIST_STATUS bit 0 is done. Bits 6p+1 to 6p+6 belong to partition p: done,
fail, then the 4-bit failing macro index. Bits of partitions that do not exist
read 0.

Scan
----

Each partition has four scan chains and the top two, 34 in all, each within
10% of the longest at its level, stitched in placement order after the first
global placement. ASAP7's ``SDFHx1`` has only an inverted output, so the
chains invert at each flop. A lockup latch follows every change of clock
(hclk to core_clk at the top) and ends every partition chain. The TAP and the
synchronizers are not on chains. Clock gates take scan_en on their test
enable.

=========================  ====================================
Top port                   Chain
=========================  ====================================
``scan_in[4p+c]``          partition p, chain c (c = 0 to 3)
``scan_in[32]``, ``[33]``  top chains 0 and 1
=========================  ====================================

In shift, core_clk and hclk are timed together. Hold is not checked on the
paths from hclk flops into the first stages of core_clk synchronizers, and
back, because a synchronizer's first stage captures nothing that a shift
observes. Their setup stays timed at 10 ns. Each partition's ``scan_out`` is
gated by ``scan_en``, so it is low outside shift.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Every input
is modelled as driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

==========================  ===========  ====================  =====================
Interface                   Clock        Input delay (ns)      Output delay (ns)
==========================  ===========  ====================  =====================
top fill and side streams   core_clk     0.0 / 0.45            
top pixels                  core_clk                           0.0 / 0.40
top AHB-Lite                hclk         0.0 / 1.5             0.0 / 1.5
top TAP                     tck          0.0 / 8.0             0.0 / 8.0
top, any port in shift      own          0.0 / 4.0             0.0 / 4.0
partition, spine inputs     core_clk     0.025 / 0.50          
partition, test inputs      core_clk     0.0 / 0.50            
partition, every output     core_clk                           0.0 / 0.50
==========================  ===========  ====================  =====================

A partition's inputs come from the spine copy beside its pair, within about
90 um of the partition's west pins, and its outputs go to the merge copy at
the same distance from its east pins. A 0.5 ns budget on each
side leaves each about 470 ps inside the partition after uncertainty for a
path from a pin to a register beside it, and the same outside for the top's
register and wire, so the two levels close independently.

The spine inputs are every partition input but the test pins (``test_mode``,
``scan_en``, ``scan_in``), and a register of a spine copy launches each of
them. Their minimum input delay comes from the top as it is built. At FF a
spine register's clock arrives at most about 10 ps before the mean arrival
at the partition's port registers (7.8 ps at partition 4, the worst copy, in
flat timing of the build of commit ``9badffd``). The data then leaves through
the register's clock to QN, at least 40 ps for ``SDFHx1`` at FF, and the
inverter that follows every QN, at least 8 ps, so it reaches the partition's
pin at least 38 ps after that mean. The budget takes 25 ps, which keeps
13 ps for the top's tree to move between builds. The test pins come straight
from the top's ports, whose budget starts at the top's mean arrival, and the
top's tree balances that to the partitions' registers, so they keep 0. The
outputs keep a minimum of 0, which flat timing meets with room to spare.

Flat timing shows the budgets in every mode. The worst hold path at FF into
a partition's inputs has 33.4 ps of slack (``fill_data`` into partition 4's
input register) and the worst out of its outputs 72.7 ps (partition 1's
``pix_data`` into the merge), in func, shift, capture and mbist alike.

Floorplan
---------

Partition
~~~~~~~~~

The partition core is 2:1 landscape at 52% utilization of standard cells
(taps and buffers included, fill excluded) and macros, measured on the
routed partition. The floorplan step sizes the core from the scan-mapped
netlist's cell area, times a margin for what placement, the clock tree and
repair add, plus the macros, over 52%. The margin comes from the routed
partition, whose area by kind is given below (``checks/area_by_kind.py`` on
the build of commit ``9badffd``, fill left out).

===================  =========  =========  =========  =========
Kind (um2)           Synthesis  Placement  CTS        Routed
===================  =========  =========  =========  =========
logic                1,002.7    978.7      976.6      977.9
registers            1,223.6    1,530.4    1,530.4    1,530.4
clock gates          24.1       24.1       24.1       24.1
clock tree           0          0          57.4       57.4
hold buffers         0          0.1        256.9      292.4
other repair         0          125.2      166.9      170.1
taps                 0          30.7       30.7       30.7
macros               3,043.0    3,043.0    3,043.0    3,043.0
total                5,293.5    5,732.4    6,086.1    6,126.1
===================  =========  =========  =========  =========

The registers grow by 307 um2 when the scan flops replace plain ones, so the
scan-mapped cells come to 2,556 um2. The routed partition holds 3,083 um2 of
cells and taps, 1.21 times that. The floorplan takes a margin of 1.18, which
gives a core of 152.71 x 76.68 um and a die of 154.87 x 78.84 um
(12,210 um2, against the goal of 12,600 um2), and the routed partition
measures 52.3%. Hold buffers are the largest addition. About half of them
pad scan shift paths (the SI pins of neighbouring flops on a chain) and
about a sixth the input registers, whose budget is derived under Port
budgets.

The nine macros (eight of 8.36 x 42 um and the matte store of 8.36 x 28 um,
pins on M4 along one long edge) form one row along the south edge. The window
banks run west to east with each bank's partner in the other set beside it
and the matte store at the east end beside the compositor. Each pin edge
faces a channel of about 6 um, and a halo keeps cells off the macro edges.
The logic band above the row follows the data from west to east: input
registers, fill writer and side decoder, then sequencer, mesh and address,
the bank interface registers over each channel, router and filter, then
compositor and output registers at the east edge. Inputs are on the west
edge and outputs on the east edge.

Placement aims at a density of 45%, a little above the share of the free
rows that the cells fill (34%), so the band spreads from the west pins to the
east ones rather than packing the west half. The cell density of the free
rows on the routed partition (build of commit ``9badffd``) is given below in
six columns of 25.5 um from the west edge, for the band above the macro row
and for the rows beside and between the macros.

=================  =====  =====  =====  =====  =====  =====
Rows               1      2      3      4      5      6
=================  =====  =====  =====  =====  =====  =====
above the macros   43.8%  39.6%  35.6%  32.9%  37.4%  27.3%
beside the macros  none   none   none   25.2%  42.7%  17.8%
=================  =====  =====  =====  =====  =====  =====

The densest column, at the input registers, is 1.28 times the whole. The
sixth column is the least dense, since only the output registers and part of
the compositor stand east of the matte store.

Partition routing uses M1 to M6. The supply pins are M6 straps, and M5 straps
cross the macros' M4 supply pins.

Top
~~~

The top die is 217.08 x 724.68 um (1:3.34 portrait, 157,314 um2 against the
goal of 163,000 um2) at the partition outline of 154.87 x 78.84 um, with the
west column widened as below. The partitions stand in one column in R0, a
whole number of pin grids (86.4 um) apart, which leaves channels of 7.56 um,
and partition 0 stands one pin grid (8.64 um) above the core's south edge
(see Power).
The
west column (35 um) holds the spine, with the stream and core_clk pins and the
first stage at mid-height. The east column (25 um) holds the merge, with the
pixel pins and the output registers at mid-height. Each copy of the spine's
second stage and of the merge's first stage is fenced in the inner half of its
column, next to the partition pins, from the middle of the lower partition of
its pair to the middle of the upper one. The north strip holds the AHB-Lite
registers, the crossings, the TAP and test control, with the hclk, AHB and TAP
pins. Scan inputs are on the west edge and scan outputs on the east edge, each
at its partition's height. Top signals use M1 to M7, and M8 and M9 carry only
supply, fed from a 50 um bump array over the die.

The width of the west column is set by its vertical wires. Beside a copy it
carries the 600 bits from stage 1 on their way to the copies beyond, the 600
that end in the copy, and the copy's 600 outputs, each of which spans the
87 um between the pins of its bit in the two partitions. That is about 1,500
wires at the busiest heights. M3, M5 and M7 give about 60 vertical tracks a
micron after the straps, so 1,500 wires at 70% of the tracks need 35 um. At
25 um global routing left the copies above what detailed routing can fill.

The SRAM clock pins are driven from their own tree taps, about 50 ps ahead of
the bank interface registers, to cut hold buffering on the macro inputs,
since the read path has over 500 ps to spare.

Clock trees
-----------

Each level's tree is measured at SS and FF in func and shift, at every
register clock pin. In the partition, core_clk must reach its registers
within 350 ps of the pin, so that the top's tree, which delivers the
partition's clock pin early by that amount, stays within one period, and the
registers must lie within 50 ps of each other (5% of the period). At the top
every clock must reach its registers within 1,000 ps and within 100 ps of each
other (10% of core_clk's period), since branches along the 700 um column
differ far more in length than inside a partition. SRAM clock pins, which are
clocked early on purpose, and the partitions' clock pins, which lead the
top's registers by the partition's own insertion delay, are reported apart
and not limited.

Power
-----

Macros count 3.0 mW (256 x 32) and 1.5 mW (64 x 64), 25.5 mW a partition,
and the partition's logic draws about 8 mW on the workload, so a partition
is about 33 mW at the specification's count. The sign-off adds that count to
each macro's Liberty power, which already holds 2.69 pJ a clock cycle for a
bank and 5.38 pJ for the matte store, so it counts 53.7 mW a partition in
macros and 61.6 mW in all. The static drop is judged at the sign-off's
count, the higher one, and power figures handed to the chip state which
count they use. The requirement of 3% static drop at 1.25 times the
sustained workload's power is 2.4% at the workload's own power. It is shared
as 1.6% for the top (bumps to the partitions' pins and to the top's own
cells) and 0.8% for the partition (its pins to the cells), since the two
drops add.

The bumps of the 50 um array alternate between VDD and VSS by row and by
column, so every bump has four of the other rail 50 um away and its own
rail's nearest 71 um away. The first row stands 10 um from the core's south
edge. Above M6 every layer alternates the two rails at the least spacing of
1 um. M8 (horizontal) and M9 (vertical) are 2 um straps over the whole core,
and the deck's 1 um spacing between long M8 or M9 edges keeps them from
closing up. M7 may be at most 640 nm wide. The grid asks for bands of five
608 nm straps with 88 nm gaps at a 10.8 um pitch, but the grid generator
drops a strap within about 0.15 um of another of its net, so each band holds
the first, third and fifth strap with 784 nm gaps that signals use, and
about 59% of M7 in the spine column is left to signals. Each strap lands on
the partitions' M6 pin straps through one via array. A bump feeds the M9 straps
of its rail under its pad of about 20 um, three of them, which the supply
analysis takes as five feed points along each.

A partition does not draw its current evenly. Its own analysis puts about
77 mA of its 89 mA under the macro row, about 18 uA/um2 against the die's
mean of about 5 uA/um2, and that current has to reach the bumps sideways.
With M8 alone carrying it over the 50 um to the next column of its rail, the
drop at the partitions' pins was 2.8% to 4.1%. The M7 bands, the M9
mesh and the checkerboard of bumps spread the same current over three layers
and halve the distance to a bump of each rail. Partition 0 stands 8.64 um
(one pin grid) off the south edge, so that the grid and the first bump row
reach below its macro row as they do for the others. The drop at each
partition's pin landings is measured by ``make ir-pins``.

Straps beside the partitions
----------------------------

The grid generator lays no M5 strap that touches a partition's halo, so the
VDD strap of x = 35.022 um, whose west edge lies 0.084 um inside the halo at
x = 35.046 um, stands only in the north strip and below partition 0. Release
1.3 has it so, and the spine's VDD followpins then run 5.4 um past their last
M5 strap (x = 29.622 um). ECO 2 of release 1.4 adds the missing strap in
metal alone (see the ECO 2 record). In the next full build of the top the
last strap of each rail beside a partition column must stand clear of the
halo by at least the wide-metal spacing, its whole width inside the spine,
and reach every followpin beside the partitions through the grid's stack.
Where the grid's pitch would put it into the halo, it moves west by the
strap pair's pitch (0.192 um) until it is clear. The supply check
(``make ir-pins``) lists the worst top cells of each rail, so that such a
stub shows as a cluster of cells at a column's edge.

The 1.2 GHz grade
-----------------

The block has a second grade for 7680 x 4320 at 144 Hz (4.78 Gpix/s), which
eight partitions at one pixel every two cycles reach at 1.195 GHz. The grade
runs core_clk at 833 ps (4.80 Gpix/s) and is a second implementation of both
levels from the same sources: the frozen RTL with ECO 1's patch (IDENT
0x7AC0_02_08) and the bench that judged release 1.4. It is built by
``make GRADE=g12`` in a folder of its own (``build/g12``). The 1.0 GHz grade
is built the same way at 1.000 ns (``make GRADE=g10``, ``build/g10``), with
the same flow settings and supply grid, because release 1.4's layouts were
laid out while MBIST select was held by case analysis and miss its paths at
the core period (Clocks and modes). Every cycle of behaviour, including the
13-cycle partition latency and 18 cycles at the pins, is the same in both
grades.

=================================  =========================  =========================
Item                               1.0 GHz grade              1.2 GHz grade
=================================  =========================  =========================
core_clk in func, capture, mbist   1.000 ns                   0.833 ns
core_clk and hclk in shift         10 ns                      10 ns
hclk, tck                          3 ns, 20 ns                3 ns, 20 ns
uncertainty, derates, corners      as above                   as above
top streams, pixels, AHB, TAP      0.45, 0.40, 1.5, 8 ns      0.45, 0.40, 1.5, 8 ns
partition ports (max)              0.50 ns                    0.45 ns
partition clock skew limit         50 ps                      41 ps
top clock skew limit               100 ps                     83 ps
throughput goal                    3.98 Gpix/s                4.78 Gpix/s
=================================  =========================  =========================

Both skew limits stay 5% (partition) and 10% (top) of the period. The
top's tree keeps its 75 ps target: a target of 55 ps padded core_clk to about
1 ns of latency at the spine, and the paths from the spine to the merge
missed by up to 570 ps before repair.

The constraints are the same files for both grades. Each reads the period
from ``CORE_PERIOD_PS`` and the partition's port budget from
``PORT_BUDGET_PS``, which the grade's build and its sign-off configurations
set, with the 1.0 GHz values as defaults.

Bounds in core cycles
~~~~~~~~~~~~~~~~~~~~~

Every bound that the constraints justify in core cycles is written as the
core_clk period, so it follows the grade. The block count's Gray code moves
one step at most within a bound of one period, which keeps the sample of an
hclk first stage to one of two neighbouring counts (Block count across a
core reset). At 833 ps a bound of 1,000 ps would let the count step twice
within it.

==================================  =================  ========================  ========================
Bound                               Modes              1.0 GHz grade             1.2 GHz grade
==================================  =================  ========================  ========================
hclk to core_clk                    func, capture,     1,000 ps                  833 ps
                                    mbist
core_clk to hclk (Gray count)       func, capture,     1,000 ps                  833 ps
                                    mbist
tck to core_clk                     all four           1,000 ps                  833 ps
core_clk to tck                     all four           1,000 ps                  833 ps
``core_rst_n`` release              func, mbist        1,000 ps                  833 ps
``trst_n`` release                  all four           10,000 ps (half tck)      10,000 ps (half tck)
==================================  =================  ========================  ========================

In shift the core_clk and tck crossings keep the functional period's bound,
since the same synchronizers carry them.

Flow timing against the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's flow times every stage as the sign-off reads the layout, by the
library tables alone. On release 1.4's partition the flow's own final timing
had read about 100 ps pessimistic, which at 833 ps would have repaired paths
that the sign-off does not see. With the grade's settings the two timers
agree within 5.3 ps on the worst register endpoints of every mode at SS and
FF (the limit is 1% of the period, 8 ps). On paths to output ports and into
the chains' lockup latches the flow reads up to 44 ps pessimistic, and on
one path from an input port 9.7 ps optimistic, for reasons given in the
correlation record. The flow's setup and hold repair therefore aim at 10 ps
and 6 ps of margin in every stage, no less than the most optimistic gaps
measured, and closure is judged by the sign-off and by flat timing.

Port budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

Flat timing is the closure test for paths across a partition's boundary, and
the partition's budgets are derived from its path reports. At 1.0 ns on
release 1.4 the worst partition input path in flat timing had 224.7 ps of
slack, of which the partition's own part from the pin to its register takes
at most 305 ps of the period (``side_valid`` into the side clock gate's
enable, with the uncertainty). The worst output path had 317.5 ps, of which
the partition's part takes 193 ps. At 833 ps, 803 ps remain after the
uncertainty. An input budget of 450 ps leaves the partition 353 ps against
the 305 ps it needs, and the top 450 ps for its register, wire and the spine
copies. An output budget of 450 ps leaves the partition 353 ps against
193 ps. MBIST select, timed from release 2.1 on, leaves 39.6 ps of its
353 ps in the 1.2 GHz partition (release run 58). The minimum input delays
stay as derived above (25 ps for the spine inputs, 0 for the test pins). The top's own sign-off keeps at least the
level-to-flat gap measured at 1.0 ns (4.7 ps) as margin.

Stream inputs and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 833 ps the top's closest paths are the stream inputs, from the ports
into the spine's first registers. Their budgets count from the register
whose clock arrives nearest the mean, which the constraints pick as they are
read, and on a tree of about 620 ps at SS the 5% derates alone put that
register's late arrival about 60 ps after a capturing register's early one.
The inputs therefore carry short chains of hold buffers. The grade's flow
reads the constraints again whenever the wires' parasitics change (after the
tree, on global routes and after each extraction), so that it picks the
reference register on timed wires, as the sign-off does. Picked on the
tree's cells alone, that register lay 29 ps before the mean at SS, and the
flow read every stream input about 40 ps better than the sign-off.

The grade's ECO trims the inputs' chains on the extracted layout by each
buffer's early delay, the hold slack that its removal costs, down to 15 ps
of hold, and repairs slew and capacitance with a margin of 5%, since a
trimmed chain leaves its load at the end of a longer wire. The tree's trunks,
the nets that drive only clock buffers and gates, are routed on M4 and M5,
the layers of the tree's wire estimate. On M6 and M7 they compete with the
spine's stream wiring, and one trunk was routed 328 um long for a 208 um
span, which put half of core_clk's registers 55 ps late.

Registers on port paths must lie within 5% of the period (41.7 ps) of their
mean clock arrival. The routed tree leaves a few of the merge's output
registers further ahead than the estimate before routing shows, so the ECO
gives each port register that the extracted layout shows more than 30 ps
ahead of the mean one delay buffer on its clock pin.

Power at the grade
~~~~~~~~~~~~~~~~~~

Two counts are kept apart. The specification's count scales with the clock
to 3.6 mW a bank and 1.8 mW the matte store, and with the logic it is the
figure handed to the chip. The sign-off's count is what the sign-off
computes, the macros' Liberty power at 833 ps plus the locked 3.0 and 1.5 mW,
and the static drop is judged at it. ``make power-counts`` gives both.

Supply grid at the grade
~~~~~~~~~~~~~~~~~~~~~~~~

At the sign-off's count a partition draws about 69 mW at 833 ps, and on
release 1.4's grid partition 0's worst VDD pin landing would read 1.77%
against 1.6%. Partition 0's macro row holds the checkerboard's VSS bump at
(76, 11) um and has no bump row south of it, so its VDD current travels 40
to 60 um in M8 and M9, which are at the kit's width and spacing limits. No
shift of the bump array helps, since each puts one rail's gap deeper into the
row. The grade's top therefore adds metal where the top routes next to
nothing:

* over each partition, its own grid lays M7 in bands of six 608 nm straps a
  net with 0.16 um gaps (the two nets' bands 5.4 um apart at the 10.8 um
  pitch), in place of the core grid's bands there, each landing on the
  partition's M6 pins and meeting M8;
* each landing on a partition pin takes 3 x 7 V6 cuts (3 x 2 before) and
  each M8 to M9 array 8 x 8 V8 cuts (4 x 4 before);
* the strap rule beside the partitions above, which lays VDD at
  x = 34.446 um beside the spine and VSS at 193.158 um and VDD at
  193.542 um beside the merge column, each reaching every followpin of its
  rail beside the partitions.

The bumps, M8, M9 and M7 in the spine and merge columns are unchanged. Over
the partitions a third of the M7 track length remains for signals. The
predicted and built drops are in the grade's supply record.
