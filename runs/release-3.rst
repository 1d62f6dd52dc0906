release-3 and release-4, clean-checkout sign-off of revision 2.0
==================================================================

Both runs were ``make signoff`` in a fresh clone of main, beside the locked limits so that the
lock check had a copy to compare, with ``build`` linked to an empty folder and four threads.
release-3 was made at commit d055c32, release-4 at commit d25cbcd, which changed only the
head_buffer proof's harness after it.

release-3 gave **SIGNOFF PASS** with 30 checks passed, lock and record among them, and frozen,
antenna, levels and faults had nothing to judge. Its finished DEF was byte-identical to that of
run r20-4, whose sign-off had written ``signoff.csv``, and the record check passed 17 of 17
against it. The project's nine checks, the floorplan and scan check, the lane mutant proof, the
lane-valid proof and the power by unit passed, but make exited with an error, because the
head_buffer proof did not elaborate:

::

    pis_sram_128x64.sv:19:3: error: unknown module 'pis_clock_gate'
    SBY  6:05:20 [.../head_buffer_proof] DONE (ERROR, rc=16)

The proof's harness reads the completion unit with the macro wrapper, which gained its clock gates
in 2.0, and it was not run between that change and the release. Commit d25cbcd gives the harness
the clock gate and the cell model that the lane-valid proof already reads, and ties the
completion unit's scan_en low. The proof then passed by k-induction, and its bad run failed at
step 1. release-4 repeated the whole run at that commit, in 74 minutes: **SIGNOFF PASS** with
30 checks passed, lock and record among them, the same DEF again, and make exited 0 with every
project check, the floorplan and scan check, the three proofs and the power by unit passed. Its
sign-off figures equal release-3's but for the control draw of mutants, 19 of 20, in which
mutant 108 stayed a survivor. The power by unit gave 72.125 mW against sign-off's 71.929 mW of
the same layout (+0.27%).

Sign-off figures of revision 2.0 against release-1:

=============================== ================ ================ ================
Figure                          Bound            release-1        release-3
=============================== ================ ================ ================
power at TT on the workload     at most 75.0 mW  92.03 mW         71.93 mW
sequential cells                -                14.99            14.82
combinational cells             -                9.91             9.72
clock network                   -                5.73             5.68
nine macros                     -                61.39            41.71
setup slack, func SS            0                +37.0 ps         +38.8 ps
hold slack, worst (FF)          0                +7.1 ps          +7.2 ps
IR drop VDD / VSS               1.5% a rail      0.96% / 0.92%    0.73% / 0.70%
workload                        at least 827     827              827
synthesized cells               at most 72,000   63,058           60,613
cell area after routing         -                10,394 um2       10,236 um2
mutants, all / control          85% / 70%        29 of 30,        29 of 30,
                                                 19 of 20         20 of 20 [1]_
=============================== ================ ================ ================

.. [1] Lane 5's input valid stuck at 1 was set aside by the sign-off command's own rule, without
   proof, and another mutant drawn. In run r20-4 on the same sources it stayed a survivor
   (19 of 20). ``make proof-lane-valid`` covers it.

The project's own figures on the same layout:

=============================== ================ ================ ================
Figure                          Bound            release-1        release-3
=============================== ================ ================ ================
pix_clk insertion at SS         300 to 350 ps    313.5 to 343.2   314.3 to 342.4
pix_clk skew at SS              80 ps            29.7             28.1
port registers, mean change     within 10 ps     -                -3.4 to +3.6
grant loop, worst at SS         0                +349.1           +212.9
grant loop, worst at TT / FF    0                +535.5 / +639.2  +452.3 / +584.1
worst read-gate enable at SS    0                -                +399.3
power by unit, total            -                92.231 mW        72.125 mW
SLVT share                      at most 32%      8.44%            8.12%
=============================== ================ ================ ================

The bad inputs were run on the layout of r20-4, which is the same DEF: ``make
check-bad-inputs`` saw every check of ``make checks`` and the grant-path table fail on its bad
input, including the new LEF pin check and the port-register input, and the four bad inputs of
the floorplan check and ``make power-by-unit-bad`` failed as well. The ECO stage, run on the same
layout and not installed, found no setup or hold violation and touched no net.

Not checked in these runs: glitch power, since both the sign-off power check and the power by unit
take their activity from runs without cell delays; any figure inside the register-file macros,
which have a typical-only timing view and no layout. A sign-off draw with ``--seed 3`` was run on
the 2.0 sources only by ``signoff run --only mutants --seed 3`` (26 of 30 with one set aside, and
17 of 20), not in either release run.
