Proofs and mutants at 909 ps
============================

Revision 3.0 adds a sixth stage to the evaluation lane (aligned), so a lane's out_valid is its
in_valid delayed by six flip-flops, and the side band of the 6-lane array grows from six to seven
stages. The pair count that decided pair_lost is gone. The lane now finds the pair bits that its
shift drops with a mask of the shift (pair_dropped), and its trailing- and leading-zero counts are
halving trees. The completion and staging units are unchanged. Every formal target of 2.1 was
brought to these files and rerun on the working tree over commit 9f9f459.

Changes to the proofs
---------------------

The lane stand-in (tests/formal/pis_eval_lane_model.sv) now delays in_valid by six flip-flops,
exactly as pis_eval_lane does, and the array miter's DEPTH is 7. The miter also asserts that its
out_valid is delay_valid[DEPTH-1], so that a later change of the array's depth fails the proof
rather than comparing the wrong side-band stage. A copy of the lane 5 in_valid proof with DEPTH at
6, at depth 3, ended UNKNOWN with its induction failing on that assertion.

The stand-in's premise still holds on reading the new lane. Every register other than the valid
chain is clocked through its stage's gate, which the previous stage's valid bit enables, and reads
only the previous stage's registers.

One more stage lengthens the induction by one cycle. At depth 8 the lane 5 in_valid proof passed
its base case and failed induction on the out_centroid comparison, so both array proofs now run at
depth 9. The counterexamples of the bad runs came one step later (step 10), and their bounds were
raised to 12 and 13.

scripts/mutant_proof.py had mutated a copy of the pair count, which no longer exists. Its copy of
the lane now takes pair_lost from a priority count of the pair sum's trailing zeros, with the
mutation, in place of the mask. Unmutated, that count gives the same bit as the mask, so each
proof states a fact of the new lane: no pair sum and shift that the lane can reach let a count that
reads 29 as 25 (mutant-proof), or one that skips bit 2 (mutant-proof-bit-2), change an output. The
second copy is the same function as the lane with pair_dropped[7] held at 0. Both differ from the
lane only when bit 2 is the pair sum's lowest set bit, and both then take pair_lost from the next
set bit above.

Mutants check
-------------

The check was run alone::

    signoff run signoff/galjoen_pis.toml -j 4 --only lock,design,bench,mutants --out build/signoff_mutants

It gave no figures. Before drawing, it builds the bench on the RTL as Yosys reads it and runs every
run with no mutant on, and it stops when one of them fails::

    FAIL  bench        14 of 16 items passed, 57 s
            fail run/test=fab_reset: %Error: galjoen_pis_tb.sv:115: Assertion failed in galjoen_pis_tb.end_run: fab_reset failed
            fail run/test=repair: %Error: galjoen_pis_tb.sv:115: Assertion failed in galjoen_pis_tb.end_run: repair failed
    ERROR mutants      0 of 1 items passed, 91 s
            error run: with no mutant on, run test=fab_reset of galjoen_pis_tb does not pass on the RTL as Yosys reads it: %Error: galjoen_pis_tb.sv:115: Assertion failed in galjoen_pis_tb.end_run: fab_reset failed; see .../mutants/bench0/test=fab_reset.log (Yosys drops delays: a module that needs them goes under [[mutants.keep]])
    SIGNOFF FAIL galjoen_pis (not signed off): 2 passed; failed: bench, mutants; ...

The report names only fab_reset, but repair also failed in the same unmutated build, and the other
ten runs passed. Every error line in the two logs is one of the bench's own faults at a 0.909 ns
period::

    ERROR repair, pix cycle 2024, fab cycle 737: bench: reserved quad accepted at 1842.295 ns, planned for 1842.289 ns
    ERROR fab_reset, pix cycle 434, fab cycle 158: bench: reserved quad accepted at 395.395 ns, planned for 395.371 ns
    ERROR fab_reset, pix cycle 590, fab cycle 215: bench: waiting clear: the reset comes too late to meet the waiting clear

The check's status is error, its report holds no figures and no mutants.csv is written, so no
mutant of the 3.0 draw was judged. The bars (26 of 30, 14 of 20) cannot be read at 909 ps while
the two runs fail, and the survivors of the default draw are not known.

The draw comes from each expression's own text. 2.1's default draw left two survivors. Mutant 108
(lane 5's in_valid stuck at 1, rtl/pis_eval_array.sv line 123) lies in text that 3.0 left
unchanged and is proved again below. Mutant 20 (lane 1's pair count reading 29 as 25) lay in the
pair count, which 3.0 removed, and mutant-proof keeps only the fact above. The seed 3 and seed 11
survivors of the completion and staging units lie in unchanged files, and their proofs pass
unchanged.

Results
-------

================================ ================================= ===========
Target                           Result                            Elapsed
================================ ================================= ===========
``make proof-lane-valid``        PASS, k-induction at depth 9      3 min 53 s
``make proof-lane-valid-bad``    FAIL, counterexample at step 10   7 min 13 s
``make proof-lane-reset``        PASS, k-induction at depth 9      3 min 59 s
``make proof-lane-reset-bad``    FAIL, counterexample at step 10   1 min 14 s
``make mutant-proof``            equivalent                        24 s (proof 18 s)
``make mutant-proof-bad``        not equivalent, frame 6           31 s
``make mutant-proof-bit-2``      equivalent                        105 s (proof 94 s)
``make mutant-proof-bit-2-bad``  not equivalent, frame 6           16 s
``make proof-head-buffer``       PASS, k-induction at depth 10     2 s
``make proof-head-buffer-bad``   FAIL, counterexample at step 1    2 s
``make proof-write-index``       PASS, k-induction at depth 12     1 min 22 s
``make proof-write-index-bad``   FAIL, counterexample at step 2    15 s
``make proof-buffer-quads``      PASS, k-induction at depth 12     1 min 30 s
``make proof-buffer-quads-bad``  FAIL, counterexample at step 7    24 s
``make proof-read-valid``        PASS, k-induction at depth 4      46 s
``make proof-read-valid-bad``    FAIL, counterexample at step 4    8 s
``make proof-group-write``       PASS, k-induction at depth 4      42 s
``make proof-group-write-bad``   FAIL, counterexample at step 6    55 s
================================ ================================= ===========

The array proofs' lines, with the guard in the miter::

    lane_valid_proof] summary: successful proof by k-induction.
    lane_valid_proof] DONE (PASS, rc=0)
    lane_valid_bad] summary:   failed assertion pis_eval_array_miter._witness_.check_2729 at pis_eval_array_miter.sv:120.11-120.65 step 10
    lane_valid_bad] DONE (FAIL, rc=0)
    lane_reset_proof] DONE (PASS, rc=0)
    lane_reset_bad] summary:   failed assertion pis_eval_array_miter._witness_.check_2729 at pis_eval_array_miter.sv:120.11-120.65 step 10
    lane_reset_bad] DONE (FAIL, rc=0)

The failed assertion of both bad runs is the out_centroid comparison, as in 2.1. Against 2.1 the
array proofs need one more induction step and their bad runs one more step. The two mutant proofs
fail their bad inputs one frame later (6 against 5), and take about as long. The sby -bad targets
pass only on a FAIL status, and the two mutant-proof -bad targets end with an error, as they must.
Elapsed times are sby's own for the sby targets and the make's wall time for the others,
with two runs at once and other jobs on the same 15-core machine. The tools were SBY v0.68, Yosys
0.69 with its ABC, and Yices 2.7.0.

Not covered
-----------

- The survivors of the 3.0 draw, and its figures. The check must be run again once every bench
  run passes at the 909 ps period, and each survivor then needs a test or a proof.
- Mutants in the new lane text (the mask, the halving trees, the aligned stage) and in the split
  ready paths of the input stage and the slot allocator, which no draw has judged yet.
- Scan shift (scan_en high), lane counts other than 6, and the step from the array's ports to the
  block's ports, which rests on reading the staging and the position selector as in 2.1.
