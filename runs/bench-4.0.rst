bench-4.0, the testbench on revision 4.0's RTL
==============================================

Revision 4.0's RTL (commit 9a8049c, the fold of 3.2's IDLE and ID) was run through the same
testbench checks as 3.2's patched copy, in the four-state simulator and in the sign-off command.
The bench, model and deliberate bugs are those of eco/rev3_2.patch, now in the sources.

============================================== ==================== ====================
Check                                          3.2 (patched copy,   4.0 (commit 9a8049c)
                                               eco32-function)
============================================== ==================== ====================
make bench, 12 runs at 0.909/2.5 ns            12 of 12             12 of 12
make bench-periods, pairs of pix and fab       288 of 288 at 24     720 of 720 at 60
periods                                        pairs                pairs
make bench-faults, 17 bugs                     22 of 22 lines       22 of 22 lines
sign-off bench (RTL)                           12 of 12             12 of 12
sign-off gatesim, both netlists                24 of 24             24 of 24 (run r40-2)
line and branch coverage                       909/909, 355/355     909/909, 355/355
mutants, default draw (all, control)           29 of 30, 20 of 20   29 of 30, 20 of 20
make model                                     passed               4,229 passed
make model-cross                               9,087 results        13,008 results, 3,921
                                                                    of them IDLE
============================================== ==================== ====================

The sweep ran ``make bench-periods`` with BENCH_PERIODS set to 0.900 to 0.930 ns in steps of
2 ps, 0.95, 1.0, 1.042 and 1.1 ns, and BENCH_FAB_PERIODS to 2.4, 2.5 and 2.6 ns, three points at a
time, as record bench-ratio did for 3.1:

.. code-block:: text

   0 run(s) failed of 720

The one mutant that survives the default draw is lane 0's rest_live stuck at 1 in rest_upper,
which ``make proof-rest-upper`` proves changes no output of the lane. The control draw set one
mutant aside by its own rule (107, which changes only a RAM's idle pins, unused reads or order of
words, or scan mode) and redrew it.

The sign-off figures come from ``signoff run --only lock,design,bench,coverage,mutants`` on the
RTL of 9a8049c and, for gatesim, from the full sign-off run of r40-2.
