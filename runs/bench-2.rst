bench-2, count and slot-pool mutants
====================================

A mutants run (``--only design,bench,coverage,mutants``) on commit 883e864 left eight survivors:
the error-clear hold-off counter and the resend condition of the configuration crossing, three
trailing-zero counts of the evaluation lane, lane 5's input valid stuck at 1, the retire case
of the slot pool's over-full flag, and the free-slot flag with its retire term stuck. The
control draw then caught 16 of 20, one fewer than the draw recorded with route-2.

A bit-exact model of the lane, written for this search and not kept, found sums that each count
alone decides. The third term's count needs a tie above a partly cancelled pair whose only other bit
is the third term's lowest, landing on the last place of the adder's window. The pair's count
needs a tie of the largest term alone with a pair that cancels to one bit far below it. The
arithmetic run gained 70 such quads (commit 202266e), each also checked against the reference
model by the generator. The third mutant reads a count of 29 as 25, which moves only a pair that
lies wholly below the guard bit of a far larger third term and so already sets the sticky bit.
The equivalence checker gave no answer on it after 7 minutes (``tools/logs/equiv_lane_mutant.txt``),
and ``make mutant-proof`` proves it equal to the lane on a sequential miter from a start of
zeros in about 50 s. Its bad input, the caught pair-count mutant, fails in frame 9.

The interface now states when a slot wait ends, and the bench checks that quad_tready rises in
the cycle after the releasing message and that no half-row of a waiting wave is written. The
backpressure run gained a waiting wave of one quad, which would be written with a held slot if
the free-slot flag ignored the full pool (commit c91155b).

==================================== =================== ===================
Mutants run                          commit 883e864      commit c91155b
==================================== =================== ===================
all-modules draw                     26 of 30            28 of 30
control draw                         16 of 20            18 of 20
survivors left                       8                   4
bench runs, 12 together (Verilator)  1.59 s              1.32 s
==================================== =================== ===================

Left: the hold-off counter and the resend condition of the crossing, lane 5's input valid stuck
at 1 (not examined in this run), and the lane-1 pair count, which the proof above covers.
