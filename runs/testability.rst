Controllability and observability of the partition in scan mode
=================================================================

Figures from the routed partition of commit ``01e73d3``, the layout before the closure rebuild. The release run at commit ``695977f`` (``make testability``) gives 21,836 nets, 18,167 reached in capture, 283 in capture and shift together, 1,944 in shift only, 153 at one value and 1,289 at neither, with 570 input pins unobserved, and passes. The release run at commit ``b05ac34`` (run 31), whose ECO round removes the tie cell and the four buffers below, gives 21,835 nets and 1,288 at neither, the rest as before, and passes. The release run at commit ``b74f502`` (run 34), whose partition is unchanged, gives the same figures and passes.

The routed partition's netlist (23,122 nets, 4,196 scan flops, 92 clock
gates, 4 lockup latches and 9 macros) was measured with the combinational
and sequential controllability (CC0, CC1, SC0, SC1) and observability (CO,
SO) of "Controllability and Observability" (section Gate-level Testability
Measures: SCOAP), with the gate rules of "Overview: Testability Evaluation"
(section Heuristic Testability Measures) applied to every cell function of
the kit's TT Liberty files. ``make testability`` runs
``checks/testability.py`` on ``build/tmc_partition/6_final.v`` and writes
``report.txt`` and a table of every net, ``nets.csv``, to
``build/test/testability/``.

Model
-----

The partition's ports are primary inputs and outputs. The elements below
are treated as follows.

=========================  ====================================================================
Element                    Treatment
=========================  ====================================================================
logic cells                the cheapest prime cube of the function, of its complement or of
                           its Boolean difference. A side input that the cube leaves free but
                           the output still depends on costs its cheaper value.
scan flops (``SDFH*``)     output controllable and data pins observed, as ports. The scan
                           multiplexer is taken from the cell's next-state function, so D is
                           observed in capture and SI in shift. A clock pin counts as observed.
macros                     outputs uncontrollable, inputs unobserved
held inputs, tie cells     cost 0 for the held value, the other value unreachable
clock gates (``ICG*``)     the gated clock function ``CLK & (ENA | SE)`` of the state table,
                           with no time frame added, because the enable latch is open in the
                           low phase before the edge that it gates
lockup latches (``DLL*``)  a storage element of the sequential measures, whose data passes
                           while the enable is open, at one more gate level and one more
                           time frame
=========================  ====================================================================

Two modes are measured, with the case values of the constraints. A net is
reached for a stuck value when, in one mode, it can be set to the other
value and observed.

=======  ===================================================  =====================
Mode     Held inputs                                          Tester use
=======  ===================================================  =====================
capture  ``test_mode`` 1, ``scan_en`` 0, ``mbist_run`` 0      capture patterns
shift    ``test_mode`` 1, ``scan_en`` 1                       chain test
=======  ===================================================  =====================

Reach
-----

===================================================  ======
Nets, both stuck values reached                      Count
===================================================  ======
in capture                                           19,493
in capture and shift together                        361
in shift only (chain test)                           1,576
one value only                                       183
neither value                                        1,509
===================================================  ======

In capture the median CO is 11 and the median CC0 and CC1 are 3. SC and SO
are 0 on every reached net but the lockup latches (1), so the partition is
full scan with no sequential depth. The shift-only nets are the scan path
(1,411 buffers and inverters, 4 ``scan_in`` ports, the 4 lockup latches)
and 157 scan flops whose functional loads lie behind a macro or a held
input. Besides the nets, 569 input pins on reached nets are observed in
neither mode.

Worst-reached logic
-------------------

T is max(CC0, CC1) + CO over the nets that capture reaches.

=========================  =================================  ======  =========  =========  ========
Unit                       Function                           Nets    Median CO  Largest T  T >= 500
=========================  =================================  ======  =========  =========  ========
``u_mesh``                 mesh vector interpolation          2,370   297        1,381      607
``u_compositor``           alpha blend                        2,264   85         1,296      132
``u_bilinear``             bilinear filter                    2,146   128        1,250      53
``u_side_decoder``         side beats, mesh corners           858     26         564        24
``u_matte_store``          matte register file and edges      2,557   46         203        0
``u_sequencer``            block sequencer                    417     16         160        0
``u_router``               gather router                      608     13         142        0
``u_fill_writer``          fill writer                        3,168   15         113        0
window banks (8)           banks, read registers, compare     3,900   7          107        0
``u_mbist``                MBIST controller                   189     9          49         0
=========================  =================================  ======  =========  =========  ========

The largest figures lie in the multiplier arrays of the mesh, the blend
and the filter. Every one of their nets is reached, and the measures grow
there because reconvergent fan-out is counted once on each path. In test
mode each bank's read register captures the bank's write-data register, so
the gather router and the filter start from scan flops. The 256 read
registers have CC 1 and CO 18 to 102, and the router's output registers
CO 1 to 141. The worst bank nets (T 107) are the read-data compare into
``mbist_mismatch``.

Macro boundary
--------------

Scan reaches neither value on the logic below. The report lists every net
and pin.

===========================================  ======  =====  =========================================
Logic out of reach                           Nets    Pins   Held or blocked by
===========================================  ======  =====  =========================================
bank read data (``rd_out``), the macro leg   256            macro output, ``test_mode`` selecting the
of the read multiplexers                                    write-data register
``test_mode`` copies into the read           10             held value, select blocked by macro output
multiplexers
bank address, enable, write, clock and       377     344    macro input
write-data pins and their hold buffers
matte read data (``rdata_out``)              64             macro output (CO 0 at the word register)
matte address, write data, enables, clocks   731     79     macro input, ``wmask_in`` on 64 tie cells
and mask
matte word register scan enables                     64     macro output on D
MBIST multiplexer legs and start logic       18      66     ``mbist_run`` held 0
MBIST select and ``test_mode`` fan-out       183            held value (one stuck value reached)
bank read clock gates, ``SE`` and the                16     ``test_mode`` holding the gates open
``read_done`` enable
reserved bits of ``fill_data`` and           46             no load
``side_data``
unused full-adder carries, one tie cell      7              no load
with four unloaded buffers
===========================================  ======  =====  =========================================

What covers it
--------------

==========================================  ===============================================================
Logic                                       Covered by
==========================================  ===============================================================
macro cells, read data, read multiplexer    MBIST. March C- reads both values of every bit through the read
macro legs, and every macro input pin       register and the compare, and drives address, data and enables
                                            through the same registers and hold buffers as function.
MBIST legs, start logic, select fan-out     the MBIST run and its done and fail status
matte word register scan enables            the chain test (stuck at 0 loads macro data in shift) and MBIST
                                            (stuck at 1 loads the chain in place of the read word)
``test_mode`` fan-out, stuck at 1           MBIST, since a read after a write of the other value then
                                            returns the write-data register
bank read gates, ``read_done`` enable       MBIST reads, which open the gates through ``read_done``
bank read gates, ``SE`` stuck at 1          functional patterns only (the read register then loads in every
                                            cycle)
bank read gates, ``SE`` stuck at 0          none needed, since ``test_mode`` holds the gate open in shift
                                            and ``SE`` is low in function
unused inputs and loads                     none needed
==========================================  ===============================================================

Every item with a function has a test other than scan, so these figures
call for no design change. ``make testability`` fails when a net or pin is
out of reach for any reason but those in the tables above, and
``make testability-bad`` shows this on a node behind an AND gate tied low.

Not checked
-----------

No fault simulation or pattern generation was run, so the figures are
measures of effort and not fault coverage. The MBIST coverage of the macro
pins, the hold buffers and the multiplexer legs is argued from the March
C- elements. The MBIST netlist check plants faults in the macro cells only.
