bench-909, the twelve bench runs at pix periods around 909 ps with a time precision of 100 fs
=============================================================================================

bench-909 ran ``make bench-periods`` (scripts/bench_periods.py) at commit 5716dbf: the twelve
runs of design.json in the four-state simulator, once for each pix_clk period, on the RTL of
revision 3.0. The bench's timescale is 1 ns / 100 fs from commit 038cac4 on; before it was
1 ns / 1 ps, which rounded the 454.5 ps half period of a 909 ps clock to 455 ps while the bench's
reserved-quad plans count 909 ps a cycle. The same periods were then run on release 2.1's RTL, in
a scratch clone of f7a124c in which only the bench's timescale line and design.json's bench
"timescale" were changed to 1 ns / 100 fs, with the same script.

Result
------

Both RTLs gave the same table at these eight periods, line for line (fab_clk at the bench's default of 2.5 ns)::

    run                   0.902   0.904   0.908   0.909   0.910   0.912   0.916   1.042
    +test=smoke            pass    pass    pass    pass    pass    pass    pass    pass
    +test=arith            pass    pass    pass    pass    pass    pass    pass    pass
    +test=pix_reset        pass    pass    pass    pass    pass    pass    pass    pass
    +test=fab_reset        FAIL    pass    FAIL    pass    FAIL    pass    FAIL    pass
    +test=config           pass    pass    pass    pass    pass    pass    pass    pass
    +test=repair           pass    pass    pass    pass    pass    pass    pass    pass
    +test=backpressure     pass    pass    pass    pass    pass    pass    pass    pass
    +test=busy             pass    pass    pass    pass    pass    pass    pass    pass
    +test=workload         pass    pass    pass    pass    pass    pass    pass    pass
    +test=center_stream    pass    pass    pass    pass    pass    pass    pass    pass
    +test=ahb              pass    pass    pass    pass    pass    pass    pass    pass
    +test=short_waves      pass    pass    pass    pass    pass    pass    pass    pass
    0.902 +test=fab_reset: ERROR fab_reset, pix cycle 595, fab cycle 215: bench: waiting clear: the reset comes too late to meet the waiting clear
    0.908 +test=fab_reset: ERROR fab_reset, pix cycle 591, fab cycle 215: bench: waiting clear: the reset comes too late to meet the waiting clear
    0.910 +test=fab_reset: ERROR fab_reset, pix cycle 590, fab cycle 215: bench: waiting clear: the reset comes too late to meet the waiting clear
    0.916 +test=fab_reset: ERROR fab_reset, pix cycle 586, fab cycle 215: bench: waiting clear: the reset comes too late to meet the waiting clear
    4 run(s) failed of 96

At 0.909 ns all twelve runs pass. The repair run, which failed at 0.909 ns with the 1 ps
precision on the drift of its reserved-quad plans, passes at every period. The fab_reset run
fails at 0.902, 0.908, 0.910 and 0.916 ns, on both RTLs, and each time on a bench fault, a check
of the bench's own plan and not of the design.

The known weakness
------------------

The weakness was found by these runs and by reading the task waiting_clear_dropped_by_fab_reset
of the locked run file; the task was not changed, and the order of events inside the failing
time step was not traced. The task queues two clears of the error register at fab cycle
"queued", plans a reserved quad for the second pix edge after fab edge queued + 3, waits for that
quad on pix edges and then for the second clear on fab edges, and only then steps fab_clk to
queued + 4 to assert the reset. At some pix periods these waits end after fab edge queued + 4, so
the task reaches the reset a fab cycle late and reports "the reset comes too late to meet the
waiting clear" instead of judging the design. The failing periods alternate with passing ones,
so the outcome follows where the pix edges fall against the 2.5 ns fab_clk rather than a trend in
the period; at 0.920 and 0.930 ns (below) it also differs between the two RTLs. The run file stays locked in revision 3.0, so the weakness is listed in the
Galjoen-PIS specification, section Testbench at 909 ps, and in the README, and the release is
judged at 909 ps, where the run passes.

Three more periods were run the same way, with these fab_reset results (every other run passed on
both RTLs)::

    period   RTL of 3.0   RTL of 2.1
    0.900    pass         pass
    0.920    FAIL         pass
    0.930    pass         FAIL

Both failures are the same bench fault ("waiting clear: the reset comes too late to meet the
waiting clear", at fab cycle 217 on 3.0's RTL and 216 on 2.1's). At these periods the outcome
differs between the two RTLs, whose quad latencies differ by the sixth lane stage, so it also
moves with the design's traffic before the scenario.

What was not run: periods other than the eleven above, fab_clk periods other than 2.5 ns for this
task, and the netlists (gatesim) at periods other than 0.909 ns.
