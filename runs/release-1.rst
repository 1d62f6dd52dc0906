release-1, clean-checkout sign-off under the corrected limits
==============================================================

The locked limits were corrected to plan 48,000 cells, so that the size check bounds synthesis at
72,000, and gained a goal that holds the die area between 23,700 and 23,711 um2, the outline fixed
at RTL freeze. The floorplan now takes that die and core from the flow settings instead of
deriving them from each netlist, and its report gives the starting utilization that the current
netlist reaches against 54%. The bench gained the runs of bench-2 and bench-3, the views are
committed and held by sign-off to the rebuilt ones, and ``make signoff`` also runs the gate-level
workload, the views and model correlation checks, the floorplan and scan check and the two mutant
proofs.

Two runs of ``make signoff`` were made, each in a fresh clone with ``build`` linked to an empty
folder: route-3 at commit 93c6d25, before the last bench and proof changes, and release-1 at
commit b54c2a2. Both gave SIGNOFF PASS with 30 checks passed, and frozen, antenna, levels and
faults had nothing to judge. The layout of both is the layout of route-2: the floorplan's DEF
under the frozen outline was byte-identical to the derived one, and every figure of the record
repeated, so ``signoff.csv`` was not rewritten.

The sign-off report's own lines, from ``signoff_excerpt_release-1.txt``:

::

    SIGNOFF PASS
    slack    setup/func/SS                    0.036983 ns (at least 0), u_eval.g_lane[3].u_lane.summed_pair[55]$_DFF_P_/QN to u_eval.g_lane[3].u_lane.added_total[20]$_DFF_P_/D
    slack    hold/func/FF                     0.007128 ns (at least 0), u_select.eval_center[37]$_DFFE_PP_/QN to u_eval.g_lane[5].u_lane.sorted_gap[3]$_DFF_P_/SI
    goals    bench_quads_per_kcycle           827 (at least 750)
    goals    die_area_um2/min                 23705 (at least 23700)
    goals    die_area_um2/max                 23705 (at most 23711)
    size     cells                            62939 cells (at most 72000), buffers and ties aside; 48000 planned
    mutants  all                              96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    mutants  control                          95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

=================================== ================== ===================
Figure                              route-2            release-1
=================================== ================== ===================
verdict                             PASS (29 checks)   PASS (30 checks)
limits                              96,000 planned     48,000 planned
size check bound                    144,000            72,000
die area goal                       -                  23,705 um2 (passed)
rebuilt views                       none listed        6 of 6
setup slack at SS, func (ps)        +37.0              +37.0
hold slack at FF, func (ps)         +7.1               +7.1
mutants, all-modules draw           26 of 30           29 of 30
mutants, control draw               17 of 20           19 of 20 [1]_
project checks                      5                  8, the floorplan check and 2 proofs
workload, final netlist             not run            827 quads / kcycle
=================================== ================== ===================

.. [1] Release-1's figure. A later clean-checkout run of the same sources reported 20 of 20, as
   described below.

The two mutants left are shown uncatchable by runs, not by reasoning: the lane-1 pair count by
``make mutant-proof`` (run bench-2) and lane 5's input valid stuck at 1 by ``make
proof-lane-valid`` (record ``proof-lane-valid.rst``). The second proof covers the evaluation
array's outputs where the staging reads them, and the step to the block's ports and the premise
that a lane's valid result does not depend on its idle cycles rest on reading the RTL.

The control-draw figure of 19 of 20 is that of release-1, and it did not repeat. A later
``make signoff`` in a fresh clone of commit cbab5ea, which changed only README.rst, doc/ and
runs/ after b54c2a2, reported 20 of 20 caught in the control draw. There the sign-off command set
mutant 107 (lane 5's input valid stuck at 1) aside by its own rule for survivors and drew another
in its place, without a proof. In release-1 mutant 107 stayed a survivor, as the excerpt above
shows, and ``make proof-lane-valid`` is what covers it. The command's notes on mutants say that
the analysis behind that rule may not finish on a large design, and that the mutant then stays a
survivor. That is the likely cause of the difference, which was not examined further. The
figures of this record and of ``signoff_excerpt_release-1.txt``, which is written from the report of
release-1, are left as that run gave them.

After the run, on the same build: ``make check-bad-inputs`` saw each of the eight checks and the
grant-path table fail on its bad input, the floorplan check failed on the moved pin and on the
taller die, ``make proof-lane-valid-bad`` found its counterexample and ``make mutant-proof-bad``
failed in frame 9, as each must. The ECO stage was then run on this layout and not installed (run
eco-2, ``eco.rst``). CI (``bash .ci/run`` in a fresh clone with an empty HOME) passed at commit
b54c2a2, 8 passed and 0 failed.
