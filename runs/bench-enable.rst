Bench: macro enables
====================

Mutant 18 of the partition's mutant check holds the read request of set 0,
bank 3 at 1 in ``enable_next = read_enable | write_enable``, so that macro
reads in every cycle that does not write. No bench run looked at a macro's
pins, and the extra reads reach no output, so the ordinary mutant run set
the mutant aside as a change of a RAM's idle pins and the release run counted
it as a survivor (run record "Surviving mutants"). A read enable that drops
a requested read is caught only through the pixels, and an MBIST that drives
the matte store in the wrong quarter of a pass is not caught at all, since
the register file takes the low six address bits.

Check
-----

The partition bench now checks the enable pins of all nine macros in every
cycle against its model. A probe is bound into each ``fakeram7_256x32`` and
``fakeregfile_64x64`` and samples ``ce_in`` and ``we_in``, or ``ren_in``,
``wen_in`` and both addresses, at the macro's own clock edge. It finds its
macro from its instance name, so the same bench runs on the RTL and on the
flat netlists, whose macro names are escaped. The bench requires one probe
for each of the nine macros, a sample from each in every cycle, and at least
one checked cycle in every run.

The model schedules the pins from the Tarazona-MC specification and counts
each in the cycle in which the pin holds it, one cycle before the SRAM edge:

=====================  =============================================  ==========
Access                 Enable cycles                                  Exact
=====================  =============================================  ==========
gather read            S + 4 to S + 515, all four banks of the set    yes
tile write             c + 1 to c + 4, all four banks of the set      yes
MBIST, banks           2,560 cycles from the march's first cycle      yes
MBIST, matte store     March C- ops at addresses 0 to 63 of a pass    yes
MATTE beat write       c + 1 to c + 4, one write at word {u, w}       bounded
matte read             S + 1 to S + 522, buffer bit of the block      bounded
=====================  =============================================  ==========

S is the cycle of an accepted START in the west input register and c the
cycle in which the writer takes a beat, or in which a MATTE beat arrives.
The march's first cycle is the first cycle after the rise of ``mbist_run``
in which a window bank is enabled. It must come within six cycles, and it
came after two in every run. In blocks of output mode 0 or 3 both matte
words of row j must be read before the pixel that first needs them leaves,
(0, j) for half row 0 and (7, j) for half row 1. A reset that falls in cycle
k leaves the requests of cycle k in force, allows those of cycles k + 2 and
k + 3, and allows none after. Cycles with ``test_mode`` high, or high in the
cycle before, are not checked.

Results
-------

Before is the partition's last whole sign-off (signoff 1.6d, SIGNOFF PASS)
and its release bars run. After is this branch, each part run with
``--only`` and four threads into a folder of its own.

==============================  ===============================  ===============================
Check                           Before                           After
==============================  ===============================  ===============================
bench, RTL (Verilator)          12 of 12 runs, 0.67 s            12 of 12 runs, 1.05 s
gatesim, synthesized and final  24 of 24 items                   24 of 24 items (96 runs), 94 s
mutants, all                    96.7% (29 of 30), 18 set aside   100% (30 of 30), 18 caught
mutants, control                100% (20 of 20)                  100% (20 of 20)
coverage, lock                  pass                             pass
design                          14 of 14 items                   13 of 14 items, bench/inside
top bench (``tarazona_mc``)     pass                             pass
``make bench-enables``          -                                12 of 12 runs, 2 s
``make bench-enables-bad``      -                                4 of 4 cases refused, 1 s
==============================  ===============================  ===============================

The mutant run names the run and the check's first message::

   18,all,caught,test=side_reuse,"rtl/partition/tmc_window_bank.sv:35: g_set[0].g_bank[3].u_bank.read_enable stuck at 1 ..."
   FAIL partition cycle 10: macro enable: g_set[0].g_bank[3].u_bank.u_sram.u_macro ce is 1 with no read or write requested

Mutant 32, which replaced 18 in the ordinary run and survived there
(run record "Surviving mutants"), is no longer drawn. Every netlist run
printed the check's count, for example on the synthesized netlist from a
random start::

   macro enables checked in 14628 cycles: bank reads 40960, bank writes 20416, matte reads 10240, matte writes 635

``make bench-enables`` runs the 12 listed runs in the simulator with the
partition started from random two-state values, and ``make
bench-enables-bad`` plants four changes in a copy of the RTL. Each must fail
its runs first on the check's own message, and the same runs must pass on
the unchanged copy. Both are CI steps.

==========================  ================  ============================  ===========
Planted change              Runs              First message                 Old bench
==========================  ================  ============================  ===========
read held at 1 (mutant 18)  workload, mbist   ce is 1 with no request       passes
read held at 0              workload          ce is 0 for a requested read  pixel fails
matte store reads always    workload          ren is 1 with no block        passes
march matte quarter 192+    mbist             wen is 0 for an MBIST access  passes
==========================  ================  ============================  ===========

Open and unchecked
------------------

The sign-off's design check refuses both ``bind`` lines as reaching inside
the design (``bench/inside``), so the partition's whole sign-off and the CI
step ``function-tmc_partition`` fail on that item. No row is put in the
pending list for it. The release bars (``--release``) and the rest of the
sign-off were not run on this branch.

The specification gives no cycle for the matte store's writes and reads,
for how soon a reset stops accesses already scheduled, or for the first
cycle of the march, so those are bounded as above and not exact. Addresses
are checked only on the matte store's writes and on the buffer bit of its
reads. The banks' addresses, the write data and the write mask are not
checked, nor are the pins in scan shift and capture. The bench never raises
``scan_en``.
