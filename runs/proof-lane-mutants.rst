Lane mutants of the seed 11 draw
================================

The sign-off's mutants check, drawn with ``--seed 11`` (``--only design,bench,coverage,mutants``),
left two survivors of the all-modules draw in the evaluation array of the 6-lane build. Both are
answered here by proofs that they change no output of the block. No test is added, because no
test at the ports can tell either mutant from the design. The runs were made on the files of
commit 918bd6b with the changes of this record.

====== ============================= ==============================================================
Number Place                         Change
====== ============================= ==============================================================
5      rtl/pis_eval_lane.sv, line 40 in lane 3's trailing-zero count of summed_pair, the condition
                                     for bit 2 stuck at 0, so that pair_lost ignores bit 2
16     rtl/pis_eval_array.sv,        bit 0 of the address of one reset write of lane_in_valid
       line 355                      inverted
====== ============================= ==============================================================

Mutant 5, the pair count without bit 2
--------------------------------------

The count decides only pair_lost, the bit that marks pair bits shifted out below the frame. It can
change only when bit 2 is the lowest set bit of summed_pair and summed_pair_shift is 7 or more.
The higher term's window has bits 0 to 27 clear, so bit 2 comes from the lower term alone, at a gap
of 26 or more. A shift above 0 needs the third term above the pair, and the pair is the nearer
two, so the shift is then at least 26. Every pair bit that survives the shift lies at bit 34 or
below, and the leading one of the total at bit 56 or above, so a surviving bit sets the sticky bit
unless it comes from bit 53 or above of the pair sum. The mutant can therefore change the result
only through a pair sum with no set bit from 3 to 52. With a lower term of a single set bit the
gap, and so the shift, is 49 or more, and otherwise one of the two mantissas must end in a run of
25 ones or more. No product of a 24-bit significand by an offset of 1 to 8 ends so (checked over
every significand), and the center term's mantissa ends in three zeros. The rounding therefore
sees the same sticky bit in both lanes.

``make mutant-proof-bit-2`` proves this with scripts/mutant_proof.py. The script copies the
lane's trailing_zeros function for the pair count alone, with ``count = i == 2 ? count : 7'(i)``
in place of the assignment, and proves the copy equal to the lane on a sequential miter from a
start of zeros with ABC's ``dprove``. All six lanes are instances of the one module, so the proof
covers lane 3. The bad input, ``make mutant-proof-bit-2-bad``, ignores bit 30 in the same way and
must fail.

The script's miter used to sample the clock-gate latches on a free clock. That form left the
bit-2 mutant undecided, so the script now turns each gated flip-flop into one on clk with its gate's
enable, as the array proofs do, and checks that no latch and only one clock remain. A step of the
miter is then one clock cycle. The property directed reachability of ``dprove`` gets 240 s in
place of 60 s. The two earlier mutations of the script were rerun on the new form.

=============== =========================== =============================== ===========================
Mutation        Change                      Before (free clock)             After (one clock)
=============== =========================== =============================== ===========================
pair-count-29   count 29 read as 25         equivalent, 54 s                equivalent, 19 s
pair-count-37   bad input of mutant-proof   not equivalent, frame 9         not equivalent, frame 5
pair-bit-2      mutant 5                    undecided, 60 s and 270 s       equivalent, 96 s
pair-bit-30     bad input of mutant 5       not equivalent, frame 9         not equivalent, frame 5
=============== =========================== =============================== ===========================

On the one-clock miter (552 flip-flops, 16,987 AND nodes) the search closed with an invariant of
4,661 clauses at frame 4::

    pass  mutant pair-bit-2 of the evaluation lane (bit 2 never counted): no output differs in any
          cycle from a start of zeros, proved in 96 s

    FAIL  mutant pair-bit-30 of the evaluation lane: not proved (Networks are NOT EQUIVALENT; Output 0
          of miter ".../checks/bad/mutant_proof_bit_2/miter" was asserted in frame 5.)

Mutant 16, lane 1's in_valid without its reset
----------------------------------------------

The reset branch writes the six entries of lane_in_valid one by one. In the mutated netlist the
second write has the address ``{2'h0, 1 ^ mutant}``, so with the mutant on the reset of entry 1
goes to entry 0. Lane 1's in_valid then keeps its value through a reset, and nothing else changes.

The lanes are reset themselves, so the mutant acts only in the first cycle after the release. A
lane-1 job that was in the register when the reset was asserted (or an unknown start value) then
enters lane 1 with no quad behind it. Five cycles later lane 1 writes its result into assembly
word 1, because the reset rotation is 0, while out_valid is low. The first quad after the release
reaches the lanes a cycle later at the earliest, and every evaluated job that out_centroid reads
from assembly word 1 is written there by its own lane first. A center quad accepted in the first
cycle after the release is bypassed and leaves the array after the stray write, but it has in_eval
low.

``make proof-lane-reset`` proves this on the miter of the lane 5 in_valid proof
(tests/formal/pis_eval_array_miter.sv, now with MUTATED_LANE as a parameter, set to 1 by
tests/formal/lane_reset.sby). The script cuts the mutant copy's lane 1 in_valid from the array's
register and drives it from a register of the miter that loads dispatch_valid[1] while rst_n is
high and holds otherwise, from an arbitrary start value. The assumptions are those of that proof:

- LANES = 6 and TAG_W = 71, as galjoen_pis instantiates the array, and scan_en 0,
- rst_n low in the first cycle and free after it, so later resets are included,
- registers of both copies, and the cut register, from independent arbitrary values,
- the lane stand-in of tests/formal/pis_eval_lane_model.sv, whose result the miter drives, the
  mutant's lane giving the original's result wherever the original lane's out_valid is high.

The checks are also those of that proof. In every cycle after the first, in_ready and out_valid
are equal, out_tag and out_center are equal while out_valid is high, and out_centroid is equal
while out_valid is high for a quad accepted with in_eval high. The invariants on the windows,
side band, dispatch records, lane_in_valid and the valid chains of the other five lanes are
unchanged. lane_in_valid stays equal because the cut lies behind it, at the lane's input.

The lane stand-in stays sound for this mutant. The mutant's lane 1 in_valid is high in every
cycle in which the original's is, so its valid chain, which enables its stages, loads in every
cycle in which the original's does, and a real job leaves both lanes with the same result.

``make proof-lane-reset-bad`` drives the cut input from a register that is reset and never
loaded, and passes only on a counterexample. It runs ABC's bmc3 in place of the induction. In its
counterexample a centroid quad accepted in the first cycle after the reset is dispatched over two
cycles, and its job 1, which lane 1 takes in the first, never reaches assembly word 1.

A bounded run of the same miter from a start of zeros, with assembly word 1 of both copies
compared, was run once by hand to show that the mutant is active. It found the stray write in 10
cycles: a centroid quad dispatched to lane 1, pix_rst_n asserted in the next cycle, and the held
in_valid taken into lane 1 after the release.

Results
-------

================================== ================================= =========================
Target                             Result                            Elapsed
================================== ================================= =========================
``make mutant-proof-bit-2``        equivalent                        106 s (proof 96 s)
``make mutant-proof-bit-2-bad``    not equivalent, frame 5           39 s
``make proof-lane-reset``          PASS, k-induction at depth 8      3 min 33 s
``make proof-lane-reset-bad``      FAIL, counterexample at step 9    1 min 0 s
``make mutant-proof``              equivalent                        29 s (proof 19 s)
``make mutant-proof-bad``          not equivalent, frame 5           47 s
``make proof-lane-valid``          PASS, k-induction at depth 8      3 min 6 s
``make proof-lane-valid-bad``      FAIL, counterexample at step 9    6 min 9 s
================================== ================================= =========================

The last four rows are the earlier proofs, whose script and miter changed. The proof-lane times
are sby's own elapsed times and the others the wall time of the make target, all with other jobs
on the same 15-core machine. The tools were SBY v0.68, Yosys 0.69 with its ABC, and Yices 2.7.0.
The last lines of the two proof-lane-reset logs::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

    summary: engine_0 (abc bmc3) returned FAIL
    summary:   failed assertion pis_eval_array_miter._witness_.check_2631 at pis_eval_array_miter.sv:120.11-120.65 step 9
    DONE (FAIL, rc=0)

The failed assertion is the out_centroid comparison. Both new targets run in ``make signoff``
beside the earlier proofs.

What rests on reading the RTL
-----------------------------

- The step from the array's ports to the block's ports, as in the lane 5 in_valid proof. The
  staging loads out_centroid only while done_valid and done_quad are high and writes centroid
  words only in modes 1 and 2, which the position selector sends with eval_centroid high.
- The lane premise of the stand-in: every register of pis_eval_lane other than the valid chain is
  clocked through its stage's gate and reads only the previous stage.
- That mutant 16 is the reset write of entry 1, read from the mutated netlist of the sign-off run.
- The arithmetic argument for mutant 5 above, which the proof makes unnecessary but which explains
  why the search is hard.

Not covered
-----------

- Scan shift (scan_en high), and lane counts other than 6.
- The sign-off's mutants check, which was not rerun for this record. Its first run with
  ``--seed 11`` passed its bars with these two among its survivors, and the project's proofs do
  not change its count.
- The project's equivalence checker, which was not tried on mutant 5 because it gave no answer on
  the earlier mutant of the same count.
