Function checks of both levels
==============================

Sign-off's lock, design, bench, coverage and mutants checks, run as
``make function-LEVEL`` on commit ``b2789f8`` (partition bench 12 runs, top
bench 12 runs).

===========================  ==========  ==========
Figure                       Partition   Top
===========================  ==========  ==========
bench runs passed            12 of 12    12 of 12
lines covered                100%        99.6%
branches covered             100%        94.7%
mutants caught, all          96.7%       93.3%
mutants caught, control      100%        85%
latency, START to pixel      13 cycles   18 cycles
throughput                               4.000 Gpix/s
===========================  ==========  ==========

Each survivor of an earlier run got a new check: planted MBIST faults in a
bank and in the matte store (with two macros failing in one cycle), beats
and STARTs sent during MBIST, aborted runs, both windows preloaded after a
run, side beats at S + 523 and S + 524 in every lane, and blocks from the
first accepted cycle after each reset.

The survivors that remain change nothing at the pins, as far as the runs
and reasoning below show:

- partition, a bank's macro enable stuck on at idle edges (power only: the
  extra reads feed nothing);
- top, the reset value of a partition's failing-macro index (every run
  clears it, and MBIST_STATUS reads 0 before any run);
- top, ``test_mode`` stuck at 0 at the reset bypass inverter (with the pin
  low the synchronizer is cleared too, so the bypass output equals the pin);
- top, the MBIST term in START acceptance (the side decoder already drops
  beats during MBIST);
- top, one partition's end of a down element (the top waits for all eight
  partitions, and a planted fault is found in the first element);
- top, the reset of one bank's read-done flag (no run showed a difference).

Not run: gate-level simulation of the benches, which sign-off runs on the
final netlists.
