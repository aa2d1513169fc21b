ECO 1 bench: the block count across a core reset
================================================

BLOCKS (0x010) is a 16-bit count of accepted START beats. It is kept in
core_clk and crosses to hclk as a Gray code through ``tmc_sync``. A core
reset alone clears the Gray register in one core_clk edge, so every set bit
falls at once. When that edge lies within the crossing's 1 ns bound before a
rising hclk edge, the synchronizer may take each falling bit late, and
release 1.2 decodes the torn sample into a value that the count never held.
ECO 1 (``eco/eco1-rtl.patch``) marks the count live only 8 core_clk cycles
after the reset ends, crosses that mark through a synchronizer of its own,
and delays the Gray sample by one hclk cycle, so that a torn sample reaches
the decoder while the mark reads low. IDENT reads revision 0x02.

The release 1.2 bench could not see the fault. The RTL synchronizer takes
every bit that changes at one edge in the same hclk cycle, the counts of its
runs reached 300 at most, and BLOCKS was not compared within 60 ns of a core
reset.

Bench patch
-----------

``eco/eco1-bench.patch`` touches the bench alone. IDENT is expected as
0x7AC0_02_08. The resets run keeps its five rounds and then runs the trials
below, which also run by themselves as ``+test=count_resets``. A trial sends
a START in every core cycle up to the count (early STARTs are counted), lets
the count stand for 40 core cycles, and reads BLOCKS in every hclk cycle
from six hclk cycles before the reset until 24 more STARTs after it have
stood for 40 core cycles.

======  ======  ========  ======================  ===================  =====
Count   Gray    Bits set  Reset                   Length               Phase
======  ======  ========  ======================  ===================  =====
682     0x03FF  10        core_rst_n              4 core_clk cycles    0
682     0x03FF  10        core_rst_n              4 core_clk cycles    1
682     0x03FF  10        core_rst_n              40 core_clk cycles   2
2730    0x0FFF  12        core_rst_n              9 core_clk cycles    0
2730    0x0FFF  12        core_rst_n and hresetn  4 and 2 cycles       0
10922   0x3FFF  14        hresetn                 2 hclk cycles        -
10922   0x3FFF  14        core_rst_n              4 core_clk cycles    0
43690   0xFFFF  16        core_rst_n              4 core_clk cycles    0
======  ======  ========  ======================  ===================  =====

The phase is the number of whole core_clk periods between the reset's first
core_clk edge and the next rising hclk edge. At phase 0 that edge lies within
the crossing's bound.

A read taken in the hclk cycle of the reset's first edge or before must give
the count. In the next three hclk cycles it may give the count or 0. From
the fourth hclk cycle on it must give 0 until the core leaves reset, and then
values no lower than the last read and no higher than the count of STARTs
sent, ending at exactly 24. Across hresetn alone every read taken must give
the count. Both resets together follow the rule of the core reset, with no
read taken while hresetn is low.

Metastability run
-----------------

``tb/tmc_sync_metastable.sv`` is a module ``tmc_sync`` with the RTL's ports
and parameter. At each clock edge, a bit of ``d`` that changed less than the
window before the edge keeps the first stage's old value for that cycle with
probability 1/2. The window is ``+sync_window_ps`` (1000 by default, the
constraints' bound on the core_clk to hclk crossings), and each instance
draws from a stream seeded by ``+seed`` and its path. ``make eco1-metastable``
builds the top bench of the patched copy with this model in place of
``rtl/common/tmc_sync.sv`` in Verilator, once on the release RTL of the
checkout and once on the ECO's, and runs ``test=count_resets`` at seeds 1 to
7. The seed also sets the hclk offset, so the seven seeds put the first
hclk edge 0.03 to 0.92 ns after a core_clk edge. The model is never part of
the sign-off's runs. ``make eco1-metastable-bad`` gives the check the ECO's
RTL as the release and the ECO without its live mark as the fix, and
requires both refusals.

At phase 0 a trial misses the fault only when all set bits are late or none
are, with probability 2^(1-b) for b set bits, so the four trials with the
core reset alone leave a release seed passing with probability 2^-48. The
trial with both resets cannot show the torn value, since no transfer is
taken while hresetn is low.

Results
-------

=======================================  ===========================  ======================
Run                                      Release 1.2 RTL              ECO 1 RTL
=======================================  ===========================  ======================
12 sign-off runs, Verilator              12 fail, IDENT alone         12 pass
``signoff run`` ``--only design,bench``  bench fails, IDENT alone     PASS, 17 of 17 items
metastability run, seeds 1 to 7          7 fail, 4 torn reads each    7 pass
=======================================  ===========================  ======================

The 43 failures of the release RTL in the sign-off's runs all read::

   read of 0x014 returns 7ac00108, expected 7ac00208

The metastability run on the release RTL, seed 1::

   eco1-metastable: release RTL seed 1: fails as required, 4 reads out of range
     948.480 ns: BLOCKS reads 950 (0x03b6), 2 hclk cycles into the core reset, count before the reset 682
     6117.480 ns: BLOCKS reads 1608 (0x0648), 2 hclk cycles into the core reset, count before the reset 2730
     20724.480 ns: BLOCKS reads 16185 (0x3f39), 2 hclk cycles into the core reset, count before the reset 10922
     64656.480 ns: BLOCKS reads 7730 (0x1e32), 2 hclk cycles into the core reset, count before the reset 43690

At a count of 43,690 the seven seeds read 7730, 45555, 25970, 14469, 45596,
37765 and 55690 two hclk cycles into the core reset. Every seed failed all
four trials at phase 0, 28 of 28.

Times in Verilator 5.046, as the sign-off built the bench:

=================================  ==========  ==========
Run                                Before      After
=================================  ==========  ==========
test=resets                        1.06 s      6.55 s
all 12 runs                        9.32 s      14.35 s
longest run, core cycles           36,369      78,000
=================================  ==========  ==========

``make eco1-metastable`` took 89 s with both builds and 27 s with them
cached (4 threads), each seed 5.3 to 7.7 s. ``make eco1-metastable-bad``
took 64 s with its one build.

Mutants
-------

``make eco1-mutants`` plants 124 mutants of the lines that the ECO changed,
each behind a selector in one copy of the ECO's RTL, and runs each in the
twelve sign-off runs in their order and then in the metastability run at
seeds 1 to 3, until a run fails. With no mutant all 15 runs pass. It took
3 min 42 s on 4 threads with the builds cached. ``make eco1-mutants-bad``
refuses an expectation file that argues a caught mutant and expects a
survivor to be caught.

=============================================  =======  ======  =====================================
Line and change                                Planted  Caught  First caught by
=============================================  =======  ======  =====================================
``!core_reset_n`` inverted, stuck at 1         2        2       test=workload
``!core_reset_n`` stuck at 0                   1        1       metastability run
``live_delay`` reset value, each bit, lost     4        0       survivors 4 to 7
``count_live`` reset value inverted            1        1       metastability run
``count_live`` lost reset                      1        0       survivor 9
``live_delay != 3'd7``, all six                6        6       test=workload
``live_delay + 3'd1``, + to -, 3'd3, 3'd5      3        0       survivors 16, 18, 19
``live_delay + 3'd1``, 3'd0                    1        1       test=workload
``live_delay == 3'd7``, stuck at 1             1        0       survivor 21
``live_delay == 3'd7``, the other five         5        5       test=workload
``live_delay`` bits stuck at 0                 3        3       test=workload
``live_delay`` bits stuck at 1, inverted       6        0       survivors 27 to 34
``count_live`` stuck at 0, inverted            2        2       test=workload
``count_live`` stuck at 1                      1        1       metastability run
``block_gray_late`` bits 0 to 8 stuck at 0     9        9       workload, config_resets, errors
``block_gray_late`` bits 9 to 15 stuck at 0    7        7       test=resets, the new trials
``block_gray_late`` stuck at 1, inverted       32       32      test=workload, test=ahb
``block_gray_late`` bypassed                   1        1       metastability run
decoder ``&&``, parity, shift                  3        3       test=workload
``count_live_sync`` stuck at 0, inverted       2        2       test=workload
``count_live_sync`` stuck at 1                 1        1       metastability run
``IDENT_VALUE``, each of 32 bits inverted      32       32      test=workload
total                                          124      109
=============================================  =======  ======  =====================================

The five mutants that only the metastability run catches leave the mark high
through a core reset, or feed the sample to the decoder without its delay.
They give the release fault back, so no run of the sign-off can see them.
The bypassed delay register is caught with probability 1/2 for each trial,
since it shows only when the mark's own synchronizer is late as well. It
failed all seven seeds in a separate run (2 or 3 reads each).

The survivors change only when the mark rises after a core reset, or when it
falls. A torn sample is taken only at the first hclk edge after the reset's
first core_clk edge, and it reaches the decoder at the third. The decoder
reads 0 then if the mark is low at the second hclk edge, which comes less
than 4 ns after the reset's first edge. The synchronous reset holds the
mark low for the reset plus its two-stage release, at least 6 core_clk edges
for the minimum reset of 4 cycles, so the mark is low there however soon it
rises after the reset ends. Once it rises, BLOCKS gives the count, which
steps from 0, so an earlier rise gives only values that the count held.

====  =====================================  ==================================================
No.   Mutant                                 Rise of the mark after the reset, against the ECO
====  =====================================  ==================================================
4     ``live_delay`` reset value 3'd1        1 core_clk cycle earlier
5     ``live_delay`` reset value 3'd2        2 cycles earlier
6     ``live_delay`` reset value 3'd4        4 cycles earlier
7     ``live_delay`` lost reset              7 cycles earlier (it holds 7 through the reset)
9     ``count_live`` lost reset              unchanged, and it falls one edge later
16    ``live_delay - 3'd1``                  6 cycles earlier
18    ``live_delay + 3'd3``                  2 cycles earlier
19    ``live_delay + 3'd5``                  4 cycles earlier
21    ``count_live`` condition stuck at 1    7 cycles earlier
27    ``live_delay[0]`` stuck at 1           4 cycles earlier
28    ``live_delay[0]`` inverted             4 cycles earlier
30    ``live_delay[1]`` stuck at 1           4 cycles earlier
31    ``live_delay[1]`` inverted             unchanged
33    ``live_delay[2]`` stuck at 1           4 cycles earlier
34    ``live_delay[2]`` inverted             unchanged
====  =====================================  ==================================================

Survivor 9 keeps the mark high for one more core_clk edge. The first hclk
edge then takes it as a steady 1, where the ECO may take it late as 1 or on
time as 0, and the second hclk edge takes 0 in both, so its reads are among
the ECO's own. The 8-cycle delay of the mark is margin that no legal reset
needs, because a core reset of 2 cycles would already hold the mark low long
enough. Only a reset shorter than the stated minimum could show these
mutants, and no run applies one.

Not checked
-----------

Gate-level runs, coverage and the sign-off's own mutant check of the patched
copy were not run, nor any simulation with the team's simulator. The
sign-off's mutant check would see the five mutants above that only the
metastability run catches as survivors, since its runs never tear a sample.
Only phase 0 was run at a count of 43,690, to keep the resets run near 6.5 s.
The Registers section of the Tarazona-MC interface still gives IDENT revision
0x01 and a lag of two to three hclk cycles for BLOCKS, and needs the values
of release 1.3.
