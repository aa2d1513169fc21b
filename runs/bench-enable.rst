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

The check compares the enable pins of all nine macros in every cycle against
the partition model. The probes ``tmc_bank_probe`` and ``tmc_matte_probe`` are
bound into each ``fakeram7_256x32`` and ``fakeregfile_64x64`` and sample
``ce_in`` and ``we_in``, or ``ren_in``, ``wen_in`` and both addresses, at the
macro's own clock edge. A probe finds its macro from its instance name, so the
same probes serve the RTL and the flat netlists, whose macro names are
escaped.

The probes and both ``bind`` lines were first placed in
``tb/tmc_macro_probes.sv``, which the design's bench list did not name, so the
sign-off bench stayed black-box and the sign-off's mutant 18 still survived.
They are now part of the macro models themselves (section "Pins recorded by
the macro models" below). The check is on when a macro model registers or
when ``+check_enables`` is given. It then requires exactly one model instance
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

``make bench-enables`` compiles the bench with the macro models and runs each of the 12 listed runs with ``+check_enables``. The RTL runs start the
partition from random two-state values. The same runs then go on the
synthesized and final netlists (``build/tmc_partition/1_synth.v`` and
``6_final.v``) from X, with the kit's cell models as in the four-state and
MBIST netlist checks. A missing netlist fails the step. In CI it runs after
the partition's route to GDS, which leaves both netlists. ``make
bench-enables-bad`` plants four changes in a copy of the RTL and runs them with
``+check_enables``. Each must fail its runs first on the check's own message,
and the same runs must pass on the unchanged copy.

Results
-------

Before is main, with the partition's last whole sign-off (signoff 1.6d,
SIGNOFF PASS) and its release bars run. Binds in bench is commit ``dbb43dd``,
in which the listed bench held the probes. After is this branch with the
probes in their own file. Every sign-off part was run with ``--only`` and four
threads into a folder of its own, after the move only lock, design and bench.

==============================  ==============================  ==============================  ==============================
Check                           Before                          Binds in bench                  After
==============================  ==============================  ==============================  ==============================
lock                            pass                            pass                            2 of 2 items
design                          14 of 14 items                  13 of 14 items, bench/inside    14 of 14 items, 17 s
bench, RTL (sign-off)           12 of 12 runs, 0.67 s           12 of 12 runs, 1.05 s           12 of 12 runs, 0.83 s
gatesim, synthesized and final  24 of 24 items                  24 of 24 items (96 runs), 94 s  not run
mutants, all                    96.7% (29 of 30), 18 set aside  100% (30 of 30), 18 caught      not run
mutants, control                100% (20 of 20)                 100% (20 of 20)                 not run
top bench (``tarazona_mc``)     pass                            pass                            not run
``make bench-enables``          -                               12 runs on the RTL, 2 s         36 runs, 24 s
``make bench-enables-bad``      -                               4 of 4 cases refused, 1 s       4 of 4 cases refused, 1.5 s
==============================  ==============================  ==============================  ==============================

The sign-off run of lock, design and bench took 36 s and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        15 of 15 items passed, 34 s

The design check's item now reads ``0 places where the bench reaches inside
the design``. ``make bench-enables`` passed every run on each of the three
designs::

   bench-enables: RTL, 12 of 12 runs pass in 2.8 s
   bench-enables: build/tmc_partition/1_synth.v, 12 of 12 runs pass in 7.7 s
   bench-enables: build/tmc_partition/6_final.v, 12 of 12 runs pass in 12.7 s

Each run prints the check's count, the same on all three, for example the
random run::

   macro enables checked in 14628 cycles: bank reads 40960, bank writes 20416, matte reads 10240, matte writes 635

With binds in the bench, the sign-off's mutant run named the run and the
check's first message for mutant 18::

   18,all,caught,test=side_reuse,"rtl/partition/tmc_window_bank.sv:35: g_set[0].g_bank[3].u_bank.read_enable stuck at 1 ..."
   FAIL partition cycle 10: macro enable: g_set[0].g_bank[3].u_bank.u_sram.u_macro ce is 1 with no read or write requested

``make bench-enables-bad`` refuses the same change, and three more, with the
check's own message:

==========================  ================  ============================  ===========
Planted change              Runs              First message                 Old bench
==========================  ================  ============================  ===========
read held at 1 (mutant 18)  workload, mbist   ce is 1 with no request       passes
read held at 0              workload          ce is 0 for a requested read  pixel fails
matte store reads always    workload          ren is 1 with no block        passes
march matte quarter 192+    mbist             wen is 0 for an MBIST access  passes
==========================  ================  ============================  ===========

Pins recorded by the macro models
---------------------------------

The sign-off's design check refuses a bench that reaches inside the design
under test, so the bound probes could not join the listed bench. The
project's own models of both macros (``sim/fakeram7_256x32.sv`` and
``sim/fakeregfile_64x64.sv``, the sign-off's ``[[macro]]`` models) now record
their enable and address pins at their own clock edge in the package
``tmc_macro_pins_pkg`` (``sim/tmc_macro_pins_pkg.sv``), under their instance
names. The bench reads that package once a cycle and finds each macro's
index from the name as before. Nothing in the bench names a signal inside the
partition, and the probes' file is gone. Every simulation that uses the
models, the sign-off's bench, gate-level and mutant runs included, now runs
the enable check.

Runs after the move, on this build (sign-off parts with ``--only`` and four
threads, each into a folder of its own):

==============================  ==========================================
Check                           Result
==============================  ==========================================
design                          14 of 14 items, 17 s
bench (12 runs, enable check)   15 of 15 items, 36 s
coverage                        3 of 3 items, lines and branches 100%
gatesim, synthesized and final  24 of 24 items, 188 s
mutants, all                    100% (30 of 30), 18 caught
mutants, control                100% (20 of 20)
``make bench-enables``          36 runs pass, 17.8 s on the final netlist
``make bench-enables-bad``      4 of 4 cases refused
==============================  ==========================================

The sign-off's mutant list names the run that caught mutant 18::

   18,all,caught,test=resets,"rtl/partition/tmc_window_bank.sv:35: g_set[0].g_bank[3].u_bank.read_enable stuck at 1 in 'read_enable | write_enable', in the logic of g_set[0].g_bank[3].u_bank.enable_next"

Open and unchecked
------------------

The partition's whole sign-off and its ``--release`` bars are run again in
the release run, not here. The top bench, which uses the same models, was not
run by itself after the move.

The specification gives no cycle for the matte store's writes and reads,
for how soon a reset stops accesses already scheduled, or for the first
cycle of the march, so those are bounded as above and not exact. Addresses
are checked only on the matte store's writes and on the buffer bit of its
reads. The banks' addresses, the write data and the write mask are not
checked, nor are the pins in scan shift and capture. The bench never raises
``scan_en``.
