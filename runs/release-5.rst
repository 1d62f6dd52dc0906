release-5 and release-6, clean-checkout sign-off of revision 2.1 under the release bars
=======================================================================================

Revision 2.1 changes the testbench, its deliberate bugs, the proofs and the documents, and keeps
the RTL, constraints, flow and layout of 2.0. Both runs were ``make signoff`` in a fresh clone of
main, beside the locked limits, with ``build`` linked to an empty folder and four threads in the
flow. From 2.1 on, make signoff runs the sign-off command with ``--release``, so that the release
bars are the ones judged.

Release bars on 2.0
-------------------

Before the 2.1 runs, the sign-off command was run with ``--release`` on the finished layout of
release-4 (commit d25cbcd, ``signoff run --release``, 61 minutes). It gave **SIGNOFF PASS** with
30 checks passed and frozen, antenna, levels and faults with nothing to judge, the same checks
and figures as the plain run of release-4. The release bars found nothing beyond the plain run:
the project lists no pending row, no extra bench and no fault, and the DRC check judged the same
draw of 50 of the die's 247 windows.

release-5 and release-6
-----------------------

release-5 was made at commit 918bd6b, after the checks of the stated outcomes, the deliberate bugs,
the model cross-check and the answers to the seed 3 survivors. release-6 was made at commit
f7a124c, which adds only the proofs that answer the seed 11 survivors and runs them in make
signoff. Both gave **SIGNOFF PASS** under the release bars with 30 checks passed, lock and record
(17 of 17) among them, and make exited 0 with every project check, the floorplan and scan check,
the proofs, the model cross-check (9,087 results), the deliberate bugs (12 of 12 caught) and the
power by unit (72.125 mW against sign-off's 71.929 mW) passed. Both finished DEFs are
byte-identical to that of release-4, and every sign-off figure equals release-4's but for the bench
simulation time and the control draw of mutants.

============================== ================ ================ ================
Figure                         release-4        release-5        release-6
============================== ================ ================ ================
commit                         d25cbcd          918bd6b          f7a124c
verdict                        PASS             PASS, release    PASS, release
                                                bars             bars
mutants, all modules           29 of 30         29 of 30         29 of 30
mutants, control               19 of 20         20 of 20, one    19 of 20
                                                set aside
setup slack, SS                +38.8 ps         +38.8 ps         +38.8 ps
hold slack, FF                 +7.2 ps          +7.2 ps          +7.2 ps
power                          71.93 mW         71.93 mW         71.93 mW
DRC violations (50 windows)    0                0                0
make signoff                   74 min           84 min           78 min
============================== ================ ================ ================

The control draw's difference is lane 5's in_valid stuck at 1, which the command sets aside in some
runs and keeps in others. make proof-lane-valid proves that it changes no array output that the
staging uses, and it passed in both runs. release-5 shared the machine with two more DRC draws and
other proof runs, and took longer for it.

More DRC draws
--------------

The DRC check judges a draw of 50 of the die's 247 windows. On the release layout of release-5,
whose GDS holds the same DEF as release-6's, it was run twice more with other seeds, each with its
own folder (``signoff run --only drc --seed N --out build/so_drc_seedN``):

====== ============== ================ ==================================== =========
Seed   Windows        Violations       Markers of rules stock blocks break  Time
====== ============== ================ ==================================== =========
(none) 50 of 247      0                33,530 in 14 rules                   1,057 s
5      50 of 247      0                34,473 in 16 rules                   2,097 s
7      50 of 247      0                34,947 in 14 rules                   2,128 s
====== ============== ================ ==================================== =========

The first row is release-6's own draw. The windows that none of the three draws chose are not
judged. The GDS and database agree in every draw (no wire, via, pin or cell differs).
