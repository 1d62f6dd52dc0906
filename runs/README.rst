Runs
====

This folder records the runs that decided something. ``signoff.csv`` holds the main figures of
the last recorded sign-off run, against which each later run's ``record`` check compares its
own (written by the sign-off command with ``--record``; not edited by hand). ``synth_lanes.rst``
records the lane-count trials. Every layout run used four threads, the count pinned in the
make include of the tools, so that a run repeats exactly.

Table of runs
-------------

Slack is in ps at the SS corner for setup and at the FF corner for hold, in the func mode, from
the flow's own timing summary of each stage unless the row says sign-off. TNS was 0.00 in every
row. Overflow counts the global router's edges over capacity, DRC the detailed router's
violations and then the sign-off deck's.

========= ================ ============ ======= ====== ======== ========== ============= ========
Run       Stage reached    Commit       WNS     Hold   Overflow DRC        Cell area um2 Verdict
========= ================ ============ ======= ====== ======== ========== ============= ========
synth-1   synthesis        1d638a2      -       -      -        -          10,919        -
route-1   finish, sign-off ef8c827 [1]_ +33.0   +10.5  0        0 / 385    10,563        FAIL
route-2   detail_place     054eb16      +22.7   -      -        -          -             -
route-2   cts              054eb16      +29.1   +9.9   -        -          -             -
route-2   global route     054eb16      +24.9   +4.4   0        -          -             -
route-2   repaired route   054eb16      +21.5   +10.0  0        -          -             -
route-2   finish           054eb16      +26.8   +7.6   0        0          -             -
route-2   sign-off         054eb16      +37.0   +7.1   0        0 / 0      10,394        FAIL [2]_
route-2   sign-off         db73e66      +37.0   +7.1   0        0 / 0      10,394        PASS
========= ================ ============ ======= ====== ======== ========== ============= ========

.. [1] Layout scripts of the clock tree, routing and finish stages were then still uncommitted;
   they were committed unchanged but for the M8 strap width in 054eb16.
.. [2] Only the mutants check failed (25 of 30 caught against a bar of 26), on the bench of
   commit 054eb16.

Records
-------

synth-1, lane count
~~~~~~~~~~~~~~~~~~~

See ``synth_lanes.rst``. EVAL_LANES = 6 came nearest 48,000 cells among the admitted counts
(60,740 cells at high effort); the specification's planned size was corrected to about 61,000.
The RTL changes that followed (configuration commit, error-clear hold-off, completion as a
state, zeroed coverage of absent quads, the AHB data-phase flip-flop) bring the synthesis of
the current RTL to 63,058 standard cells (run route-2).

route-1, first full pass
~~~~~~~~~~~~~~~~~~~~~~~~

The first layout through clock trees, routing, fill and GDS, and the first full sign-off run,
on the RTL of commit ef8c827. The floorplan set a core of 121.392 x 184.14 um (die 125.712 x
188.568 um, 23,705 um2) from 9,541.5 um2 of standard cells after scan replacement and
2,528.1 um2 of macros at 54.00% starting utilization and 1.5:1.

Sign-off: 24 checks passed. Setup slack +33 ps at SS, hold +10.5 ps at FF, block power 92.6 mW,
static drop 0.82% (5.73 mV) of the supply. Failed:

- drc, 385 violations: 351 of M6.W.2 (an M6 shape wider than 640 nm) at every via stack from
  the M5 rails to the 1.6 um M8 straps, and 34 of V7.M7.EN.1 at the same stacks. The stacks left
  M6 pads as tall as the M8 strap was wide.
- mutants, 25 of 30 caught in the all-modules draw against a bar of 26 (the control draw
  passed). Survivors: the error-clear hold-off counter, and the trailing-zero counts that
  decide whether the lowest bit of the pair of smaller terms, or of the third term, falls below
  the adder's window.
- structure and crossings, for the scan lockup latches, the unread SEQ bit of ahb_htrans and
  the unlisted crossings, which were then listed in the sign-off configuration with their
  reasons.
- record, which had no figures yet.

The project's clock check measured pix_clk insertion from 315.9 to 351.9 ps at SS, over the
350 ps bound by 1.9 ps.

route-2, M8 straps within M6's widest shape
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M8 straps were narrowed from 1.6 to 0.544 um, so that the stacked vias from M5 leave M6
pads no wider than the deck allows, and the flow was rebuilt from synthesis on the committed
files (commit 054eb16; synthesis 63,058 standard cells, floorplan as route-1). Before and after:

============================= ============== ==============
Figure                        route-1        route-2
============================= ============== ==============
sign-off drc violations       385            0
setup slack at SS (ps)        +33.0          +37.0
hold slack (ps)               +10.5          +7.1
block power (mW)              92.6           92.0
pix_clk insertion at SS (ps)  315.9 to 351.9 313.5 to 343.2
pix_clk skew at SS (ps)       36             29.7
SLVT share of cells           8.34%          8.44%
grant loop worst slack at SS  +249.8         +349.1
============================= ============== ==============

The clock tree now lies inside the 300 to 350 ps window at every pin. All five project checks
pass (``make checks``). Of the sign-off checks, 27 passed and only mutants failed, still at 25
of 30 on the unchanged bench.

The arithmetic run then gained ties on a large centre decided only by the lowest bit of the
pair of smaller terms, which lies below the adder's window (commit db73e66). Every pixel and
coordinate of such a quad carries the same vector, so its eight evaluations reach all six
lanes. A mutants run on that bench caught 26 of 30 in the all-modules draw and passed; the
survivors left are the error-clear hold-off counter and three trailing-zero counts. By
reasoning only, not shown by a run: a hold-off shortened from 7 to 3 fab cycles still outlasts
the stale acknowledge at the bench's clock ratio, and the surviving counts change the sticky
bit only for sums whose other bits already set it. They stay listed as survivors.

The last sign-off run on the same layout, with the bench of commit db73e66, gave SIGNOFF PASS:
29 checks passed, mutants 26 of 30 and 17 of 20, record within 2% of ``signoff.csv``.
``signoff_excerpt.txt`` holds the verdict lines and the main items of that run.

bench-2, count and slot-pool mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
