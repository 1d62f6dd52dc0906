release-2, clean-checkout sign-off of revision 1.1
==================================================

Run release-2 was ``make signoff`` in a fresh clone of commit 089c25d, with ``build`` linked to an
empty folder. It rebuilt release 1.0 from synthesis to GDS, ran the project's checks, the
floorplan and scan check and the three proofs, and signed off galjoen_pis. It then applied the
revision 1.1 patch to a copy, synthesized it, made the ECO on the finished database of 1.0
(record eco1), wrote the 1.1 views, ran the 1.1 model self-test, the project's checks on the ECO
layout, the LEF pin check and the floorplan and scan check, and signed off galjoen_pis-eco1. The
whole run took about two hours on this machine, and make ended with status 0.

Both sign-offs gave SIGNOFF PASS: galjoen_pis with 29 checks passed, galjoen_pis-eco1 with 30.
The lock check was N/A in both, because no copy of the locked limits lies beside the clone, so it
had nothing to compare. It passed in the whole sign-off of galjoen_pis-eco1 from the working
checkout on the same sources (record eco1). Every figure of galjoen_pis equals that of
release-1 but the simulation time, and the finished DEF of 1.0 and the ECO's DEF are
byte-identical to those built in the working checkout. The record check passed 17 of 17 for
both.

The mutants of the control draw of galjoen_pis-eco1 came out at 20 of 20: the sign-off command
set mutant 108 (lane 5's input valid stuck at 1) aside by its own rule, without proof, and drew
another. The sign-off from the working checkout kept it a survivor and reported 19 of 20, as
release-1 did for the same mutant of 1.0. ``make proof-lane-valid`` proves that it changes no
output of the evaluation array that the staging reads. The draw over all modules was 29 of 30 in
both, with lane 1's pair count as the survivor (``make mutant-proof``).

The sign-off report's own lines, from ``signoff_excerpt_eco1.txt``:

::

    SIGNOFF PASS
    slack    setup/func/SS     0.036998 ns (at least 0), u_eval.g_lane[3].u_lane.summed_pair[55]$_DFF_P_/QN to u_eval.g_lane[3].u_lane.added_total[20]$_DFF_P_/D
    slack    hold/func/FF      0.007128 ns (at least 0), u_select.eval_center[37]$_DFFE_PP_/QN to u_eval.g_lane[5].u_lane.sorted_gap[3]$_DFF_P_/SI
    goals    cells_moved       0 (at most 0)
    goals    cells_removed     0 (at most 0)
    goals    cells_added       23 (at most 23)
    frozen   placement         0 changes
    equiv    registers         12491 of 12491 registers' next states proved equal to the synthesised netlist
    size     cells             60538 cells (at most 72000), buffers and ties aside; 48000 planned
    mutants  all               96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    mutants  control           100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

Not run in release-2: CI (run separately on commit 3677836 in a fresh clone with an empty HOME,
9 steps passed in 912 s), and the ``-bad`` targets of the checks, which were run when each check
was written and are not part of ``make signoff``.
