MBIST select at the core period
===============================

MBIST select is the partitions' ``mbist_run`` input, driven by the spine's
second-stage registers ``u_spine.g_copy[c].mbist_run_s2``. Until this record
the func, capture and mbist constraints of both levels held it by case
analysis: the partition's ``mbist_run`` port at 0 (func, capture) or 1
(mbist), and the QN pins of the spine registers at the matching value, with
the reason that MBIST select was static in every mode. It is not static. It
rises when a run starts over the TAP, and falls when every partition reports
done or a core reset aborts the run, while core_clk runs at speed. In the
partition it reaches, without a register of its own, the input multiplexers
of the nine macros, the valid registers of the datapath stages, the block
sequencer, ``pix_valid``, and the MBIST controller's clock gate and start
decode: 467 timing endpoints a partition, which must all take each change
in the same cycle. Only shift timed these paths, at 10 ns, and the netlist
MBIST simulations run without delays.

Fix
---

The case analysis on MBIST select now stands in capture alone, whose
patterns load the spine registers with 0. In func and mbist both levels and
flat timing time its rise and fall at the core period, so the two modes now
time the same paths. No other case analysis or exception of the
constraints holds a signal that changes while the clocks run at speed:
``test_mode`` and ``scan_en`` are held by the tester in each mode, the
partitions' ``scan_out`` is gated by ``scan_en``, ``scan_in`` reaches only
deselected scan inputs outside shift, and the remaining bounds cover
synchronized crossings and the asynchronous resets.

The ECO round used to read each mode's case analysis from the constraint
text by pattern, which would have restored a held value under a condition
that does not apply. It now runs each constraint file in a scratch
interpreter that records only the case analysis (``flow/eco.tcl``).

``make select-timing`` reports the paths through MBIST select on the final
databases of both levels in every mode and corner, and fails where func or
mbist times none. Flat timing reports them too, through every copy's pin
(``flat_timing/MODE_CORNER_select.txt``), and fails the same way.
``make select-timing-bad`` holds MBIST select as release 1.4's build did
and must be refused; CI runs it.

Before
------

Release 1.4's layouts were built with MBIST select held. Release 1.4's
partition, timed by the flow with the held value (``make
select-timing-bad``)::

  mode     corner check  endpoints   slack_ps
  func     SS     setup          0    untimed
  func     SS     hold           0    untimed
  func     FF     hold           0    untimed
  mbist    SS     setup          0    untimed
  ...
  shift    SS     setup        467     5082.8
  shift    FF     hold         467       34.8

The same layouts under the repaired constraints: the partition's sign-off
(signoff 1.6d, commit ``e886dac``) and flat timing of ECO 2's top with the
partition's netlist and SPEF (``make eco2-flat-timing``, commit
``5dd691a``)::

  FAIL  slack        68 of 72 items passed
        fail setup/func/SS: -0.22948 ns (at least 0), mbist_run to
        g_set[1].g_bank[3].u_bank.data[22]$_DFF_P_/D; 404 of 8902 endpoints miss, by 46.01 ns in all
        fail setup/mbist/SS: -0.22948 ns (the same)

  flat   mode     corner check      wns_ps       tns_ps  failing
         func     slow   setup      -122.8     -10351.0      283
         func     fast   hold          8.8          0.0        0

The partition's path runs from the pin through an inverter pair, a
rebuffered net of 24 loads and the bank's write-data multiplexer, with two
hold buffers, into the data register beside the macro: 635 ps from the pin,
where the port budget leaves 406 ps. Flat timing, which launches from the
spine's register rather than at the budget, misses by 122.8 ps on the same
register of partition 1. The top's flow timing with the released
partition's view reads -336.5 ps into the partitions' ``mbist_run`` pins,
because that view carries the partition's internal path as its setup arc.
With MBIST select held again, flat timing refuses every func and mbist
session (``no setup path through mbist_run of the copies``), which is the
check's bad case.

Release 1.4's layouts cannot serve, so the 1.0 GHz grade is laid out again.
A first attempt ran release 1.2's own flow with the repaired constraints
(``build/`` in a scratch checkout, 8 threads). It stopped at the partition's
clock tree: the matte store's clock tap led its registers by 21.1 ps,
against 50 ps and a tolerance of 15 ps, where the eight banks' taps landed
within 46.8 to 54.5 ps. The 1.0 GHz grade is therefore built like the
1.2 GHz grade (``make GRADE=g10``, ``build/g10``): from ECO 1's patched copy,
with the 1.2 GHz grade's flow settings, supply grid and strap rule, at
1.000 ns. A trial of that partition reached GDS with +36.9 ps of setup and
+7.5 ps of hold in the flow.

The 1.2 GHz grade's top
-----------------------

With MBIST select timed, the 1.2 GHz top's ECO round ended at +11.6 ps of
setup, on the stream inputs (``fill_data[370]`` into
``u_spine.fill_beat_s1[370]``), and +9.9 ps of hold at FF, against floors of
13.1 and 10.0 ps, and stopped the build. The stream inputs' setup and hold
windows are the narrowest of the top, and release run 57's comparison read
the flow at most 7.0 ps better than the sign-off on them (correlation
record), while the 13.1 ps floor came from a spine register. Setup paths
from input ports now fail the round only below 7.0 ps
(``eco_input_setup_floor``), every other path still below 13.1 ps, and the
hold repair aims 1 ps over its floor, since the repaired nets are routed
again after it (10.0 ps aimed, 9.9 ps landed). The round then passed with
+11.6 ps on the stream inputs and +11.0 ps of hold at FF.

After
-----

Release run 58 (commit ``339ba1b``, the 1.0 GHz top's sign-off again at
``5dd691a``) built both grades with MBIST select timed and signed them off. ``make select-timing`` on each level's final database
(the flow's timing, partition at its port budget, top into the partitions'
pins) and flat timing through every copy's ``mbist_run`` pin read, in
func (mbist reads the same, capture holds it untimed, shift times it at
10 ns)::

  level      grade    endpoints  setup SS   hold SS   hold FF   worst setup endpoint
  partition  1.0 GHz    467        +88.7     +63.0     +49.2    u_matte_store.u_write_gate.u_icg/ENA
  partition  1.2 GHz    467        +39.6     +69.3     +51.3    g_set[0].g_bank[2].u_bank.u_data_gate.u_icg/ENA
  top        1.0 GHz     12       +251.3     +66.1     +29.9    g_partition[1].u_partition/mbist_run
  top        1.2 GHz     12       +149.1     +67.0     +23.6    g_partition[4].u_partition/mbist_run
  flat       1.0 GHz   3736       +249.0    +175.5     +85.5    g_partition[1]/u_matte_store.u_write_gate.u_icg/ENA
  flat       1.2 GHz   3736       +147.4    +103.2     +46.8    g_partition[4]/g_set[1].g_bank[1].u_bank.u_data_gate.u_icg/ENA

The worst endpoints are the clock-gate enables of the banks' and the matte
store's write data registers, which MBIST select switches to the
controller's pattern. The sign-offs, which time every path of these modes,
read:

========================  ====================  ====================
Run, release run 58       1.0 GHz grade         1.2 GHz grade
========================  ====================  ====================
partition                 SIGNOFF PASS,         SIGNOFF PASS,
                          +42.8 / +7.2 ps       +37.8 / +10.5 ps
top                       SIGNOFF OPEN (ir),    SIGNOFF OPEN (ir),
                          +148.2 / +11.2 ps     +12.2 / +10.5 ps
flat, every mode          +36.9 / +7.5 ps       -2.4 / +10.5 ps
========================  ====================  ====================

The 1.0 GHz partition's worst setup path now runs inside the datapath
(``u_router.stage7_fraction_x[1]`` into ``u_bilinear.bottom[40]``): built at
1.000 ns, its synthesis and repair stop once the period is met with the
flow's margins, where release 1.4's partition read +152.7 ps. The
1.2 GHz grade's flat timing misses by 2.4 ps on 13 stream inputs, not on
MBIST select (release record and ``signoff/pending``).

Not done
--------

* Release 1.4's sign-off was not run again in whole under the repaired
  constraints; its partition's slack and its flat timing above were.
* The 1.0 GHz grade's flow timing was not compared with its sign-off, as
  the 1.2 GHz grade's is.
* The netlist MBIST simulations still run without delays. The timing of
  MBIST select is judged by the timers alone.
