Surviving mutants
=================

Both levels, 2026-12-23. The mutant check of the sign-off left six
survivors after the first full pass: top 4, 21, 91, 99 and 101 and
partition 32. Each was traced to the behaviour that it changes at the pins.
One got a better test, and five were found to change nothing that the pins
can show. The design was not changed for any of them.

Better test
-----------

Top 99 inverts ``address == 8'd0`` in the MBIST controller's element end, so
partition 7 skips most of both down elements of March C-. The ``tap_mbist``
run of the top bench already aborts a run by a core reset. That reset now
lands 1,800 cycles after the request, where the first down element ends and
every macro holds all ones. Every partition then gets the same side data
(all 35 words, buffer 0) and no fill, then one START, and the bench requires
every pixel of that block to be equal in all eight lanes, since identical
inputs on windows that the march left alike must give identical pixels. With
the mutant, lane 7 reads ``00000000`` where lane 0 reads ``3fffffff``, and
the sign-off's mutant run shows 99 caught by ``test=tap_mbist``.

Equivalent mutants
------------------

Top 4 changes the reset value of partition 5's failing-macro index. The
partition bench sees it at the partition's pins, but at the top it never
reaches a pin. MBIST_STATUS shows results only while the synchronized done
flag is high, the test controller loads them only when a run finishes, and
the rising edge of ``mbist_run`` clears each partition's index before that
run can report done. The index and done travel through the same register
stages, and a core reset clears done.

Top 21 holds ``test_mode`` at 0 on the reset bypass inverter, which turns
the bypass from ``test_mode ? rst_n : stage2`` into
``(test_mode & rst_n) | stage2``. ``stage2`` is cleared asynchronously
whenever ``rst_n`` is low, so both forms give ``stage2`` when ``test_mode``
is 0, 0 when ``rst_n`` is low and 1 otherwise. An equivalence proof of the
synchronizer module with the asynchronous reset modelled as a level proves
the two equal, and a deliberately wrong bypass is left unproven.

Top 91 holds the MBIST term of START acceptance at 1. ``start_request``
already contains ``~mbist_active`` through the side decoder's beat
qualifier, so the term is redundant. An equivalence proof of the whole
flattened partition proves all 12,202 points, and a deliberately
non-equivalent edit in the same place is refused.

Top 101 leaves one bank's ``read_done`` flag out of reset. After the first
reset edge the bank's enable and write are 0, so the flag is 0 from the
second edge on. The only effect is that the bank's read register takes the
data of a read issued just before the reset, and that data is never used: a
pixel reaches the filter only if its read went to all four banks of the set
and refreshed the register, every stage valid is reset, and the MBIST
compare uses tokens that the reset clears. With the flag unreset in all
eight banks, all 12 partition bench runs pass from three start states each.

Partition 32 holds the discard term of the held beat's take at 0. A discard
implies an accepted START that names the held beat's set, and the sequencer
then reports that set as not free, so the take is already blocked. It is
proved equal at the partition's ports by the method of 91.

Partition 18 survives only the release bars' run (``--release``), which
sets no mutant aside. The ordinary run sets it aside by rule, since it
changes only a RAM's idle pins. It holds one bank's read request at 1 in the
macro enable, so the macro of set 0, bank 3 reads in every cycle that does
not write, at the write address when no read is asked for, and the read
register takes each such word. A requested word still lands in the read
register two edges after the request, as before, and the gather router takes
it at the next edge with its stage marked valid. Words that the router takes
at other edges go with an invalid stage, so the later reloads are never
used. MBIST drives the
enable through its own leg of the multiplexer, and in test mode the read
register takes the write data. The mutant costs power and no function, and
no bench run checks the macro's enable, which stays a weakness of the
benches. In the release run of commit ``b74f502`` (run 34) the partition read
96.7% (29 of 30) and 100% in control with it.

The proofs were run by hand on copies of the RTL with the mutation applied
and are not part of the project's checks. The simulation models of the
macros offer stuck-at faults only, which March C- always finds in its up
elements, so no planted fault exercises the down elements on their own;
the lane check above is the only test that does.

=========================  =============  ============
Sign-off mutant check      Before         After
=========================  =============  ============
partition, all / control   96.7% / 100%   96.7% / 100%
top, all / control         93.3% / 85%    93.3% / 90%
=========================  =============  ============
