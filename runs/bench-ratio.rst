bench-ratio, the twelve bench runs at 60 pairs of pix and fab periods
=====================================================================

bench-ratio ran ``make bench-periods`` (scripts/bench_periods.py) in the four-state simulator on
the RTL of revision 3.0, which 3.1 keeps unchanged, with BENCH_PERIODS set to 0.900 to 0.930 ns
in steps of 2 ps, 0.95, 1.0, 1.042 and 1.1 ns, BENCH_FAB_PERIODS to 2.4, 2.5 and 2.6 ns, four
points at a time and one simulator thread each. That is 60 pairs and 720 runs. It ran once
before the bench was changed, on the bench of commit 82caa43 with only the new
``+fab_period_ns`` read added, and once on the bench of commit e60a4f6, both times with the
target and script of commit 053f6ce.

Cause
-----

The fab_reset run's waiting-clear scenario queued two clears of RESERVED_MODE at fab cycle Q,
planned a reserved quad for the second pix edge after the first clear's end at Q+3, waited for
that quad on pix edges, then waited for the second clear and stepped fab_clk to Q+4 to assert the
reset. The wait for an AHB transfer returns on the fab edge at which its data phase ends. When the
quad was accepted before the monitor had seen the second clear done, the scenario resumed on the
edge of Q+4 in the same time step as the bench's fab cycle count, before the count had advanced,
and its next step went on to Q+5. A trace of the scenario at two periods with fab_clk at 2.5 ns
(queued at cycle 210, edge Q+3 at 531.620 ns):

======== =============== ================ ================== ======================
pix (ns) quad accepted   scenario resumes fab count there    result
======== =============== ================ ================== ======================
0.902    532.631 ns      534.120 ns       213 (Q+3)          reset at Q+5, fault
0.909    533.129 ns      533.129 ns       213 (Q+3)          reset at Q+4
======== =============== ================ ================== ======================

Whether the fault shows therefore depends on where the pix edges fall against the fab edges,
which is why it came and went from one period to the next. Before the change the sweep gave::

    0.902/2.5 +test=fab_reset: ERROR fab_reset, pix cycle 595, fab cycle 215: bench: waiting clear: the reset comes too late to meet the waiting clear
    0.926/2.6 +test=pix_reset: ERROR pix_reset, pix cycle 2417, fab cycle 861: bench: CONTROL write taken 1 pix edges after the pix release
    23 run(s) failed of 720

The pix_reset failure has a cause of its own. That run places a pix release so that a CONTROL
write is taken at the first fab edge of the first pix cycle after the release takes effect, and
judged the plan by the pix edge count 10 ps after the fab edge. At 0.926 and 2.6 ns a pix edge
followed that fab edge by 9 ps.

Fix
---

The waiting-clear scenario now plans its quad from the fab edge at which the monitor takes the
first clear's address phase, runs the quad beside the fab side, and asserts the reset in the fab
cycle after the second clear's data phase ends, as the monitor sees it (commit 120e127). It checks
that the two clears were taken back to back, so that the first one's handshake still holds the
second. Every reserved quad is now handed to the quad source at a pix step, because a caller on
fab_clk can stand after the monitor's edge and the quad would then come a cycle late. The
pix_reset run judges its write by the times of the fab edge and of the pix edge at which the
release took effect (commits 120e127 and 0b0af0d).

A second sweep of the four runs that mix the clocks most (fab_reset, pix_reset, repair and config)
at every pix period from 0.900 to 1.100 ns in 1 ps steps, at the same three fab periods, passed
2,410 of 2,412 runs at commit 0b0af0d::

    pix_reset 0.980/2.4 BENCH FAIL | ERROR pix_reset, pix cycle 2407, fab cycle 983: bench: CONTROL write taken before the pix release took effect
    pix_reset 0.940/2.6 BENCH FAIL | ERROR pix_reset, pix cycle 1211, fab cycle 438: bench: CONTROL write taken before the pix release took effect

At both points the fab edge of the write fell at the very time of the pix edge at which the
release took effect (2,358.370 ns at 0.980/2.4), and such an edge lies in no single pix cycle.
The write now takes the next fab edge that no pix edge meets. The bench's pix edge arithmetic
counts an edge at the given time as not after it, because a flop on that edge takes the old
value, and the clear across a fab reset accepts an event exactly one pix cycle before the clear
ends (commit e60a4f6). The second sweep then passed all 2,412 runs.

Result
------

Runs that failed before the change, by pair. At commit e60a4f6 every run passes at every pair.

========  =====================  =====================  =====================
pix (ns)  fab 2.4 ns             fab 2.5 ns             fab 2.6 ns
========  =====================  =====================  =====================
0.900     fab_reset              pass                   pass
0.902     pass                   fab_reset              fab_reset
0.904     pass                   pass                   fab_reset
0.906     pass                   pass                   pass
0.908     pass                   fab_reset              fab_reset
0.910     pass                   fab_reset              pass
0.912     pass                   pass                   pass
0.914     pass                   pass                   fab_reset
0.916     pass                   fab_reset              pass
0.918     pass                   pass                   fab_reset
0.920     fab_reset              fab_reset              fab_reset
0.922     pass                   pass                   pass
0.924     pass                   pass                   pass
0.926     pass                   pass                   pix_reset, fab_reset
0.928     fab_reset              fab_reset              pass
0.930     fab_reset              pass                   fab_reset
0.95      fab_reset              pass                   fab_reset
1.0       pass                   pass                   fab_reset
1.042     pass                   pass                   pass
1.1       fab_reset              pass                   pass
========  =====================  =====================  =====================

Every failure was a bench fault. The four periods of record bench-909 that failed at 2.5 ns
(0.902, 0.908, 0.910 and 0.916 ns) and 0.920 ns failed here too.

================================================ ================== ===================
Check                                            Before [1]_        After, e60a4f6
================================================ ================== ===================
make bench-periods, 60 pairs, four-state         697 of 720         720 of 720
the same 720 runs in Verilator                   not run            720 of 720
1 ps sweep, four runs, 603 pairs                 not run            2,412 of 2,412
make bench-faults                                13 of 13           13 of 13
line and branch coverage                         904/904, 353/353   904/904, 353/353
mutants, default draw (all, control)             29 of 30, 20 of 20 29 of 30, 20 of 20
================================================ ================== ===================

.. [1] The sweep on the bench of 82caa43 with the ``+fab_period_ns`` read, and 3.0's figures of
   record release-8 for the deliberate bugs, coverage and mutants.

The deliberate bugs of the scenarios that mix the clocks, waiting_clear_kept and
clear_hold_off_short (fab_reset), clear_wins (repair) and reset_release_early (pix_reset), were
also applied one at a time and run at all 60 pairs: each failed with the line of its check at
every pair, and none of the 240 runs reported a bench fault. Coverage and mutants ran with
``signoff run signoff/galjoen_pis.toml --only coverage,mutants``. The survivor of the default
draw is mutant 28, lane 0's rest_upper without rest_live, which ``make proof-rest-upper`` proves
to change no output (its bad run finds a counterexample, both run again here), and the control
draw set lane 5's in_valid stuck at 1 aside by its rule and redrew it, as in release-8.

What was not run: the netlists (gatesim) at any pair, fab periods other than 2.4, 2.5 and 2.6 ns,
pix periods outside 0.900 to 1.100 ns, and the slow ends of the clock range (Tp of 2.5 fab periods
and Tf = 25 ns) other than as each run sets them from the pair's periods.
