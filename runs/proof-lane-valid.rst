Lane 5 in_valid proof
=====================

The control draw of the sign-off's mutants check left one survivor in the evaluation array of the
6-lane build, ``u_eval.g_lane[5].u_lane.in_valid`` stuck at 1 (rtl/pis_eval_array.sv, line 123).
With that input held high, lane 5's valid pipeline fills with ones, so ``fresh_valid`` lets lane
5 write the assembly word of job (rotation + 5) mod 8 in every cycle, also in cycles in which the
lane carried no job. No bench run fails on it. The run recorded here proves that the change
reaches no output that the staging uses, so that no test of the block can catch it. It ran on the
files of commit 520e280. The mutant survived in run release-1 (19 of 20 in the control draw). A
later clean-checkout sign-off of commit cbab5ea set it aside by the sign-off command's own rule,
without proof, and reported 20 of 20 (``release-1.rst``), so this proof is what covers it.

What was proved
---------------

The miter (tests/formal/pis_eval_array_miter.sv) drives two copies of pis_eval_array, with
LANES = 6 and TAG_W = 71 as galjoen_pis instantiates it, from the same inputs. One copy is the RTL
as written. In the other, the proof script cuts lane 5's in_valid net from its register and ties
it to 1, which is the change that the draw describes. scan_en is 0. rst_n is low in the first
cycle and free after it, so later resets are included, and the registers of both copies start
from independent arbitrary values. In every cycle after the first, the proof shows that:

- in_ready and out_valid are equal in both copies,
- out_tag and out_center are equal wherever out_valid is high,
- out_centroid is equal wherever out_valid is high and the quad was evaluated (its in_eval was
  high when it was accepted).

out_tag and out_center come from the side-band registers alone, which no lane result reaches.
They are compared only where out_valid is high because the copies start from independent
register values, which the side band still shows before its first quad. Inside galjoen_pis,
out_centroid goes only to the staging, whose write registers load it only
while done_valid and done_quad are high, and which writes centroid words only in modes 1 and 2.
The position selector sends those modes with eval_centroid high. The mutant therefore changes no
port of the block. This last step rests on reading rtl/pis_stage.sv and rtl/pis_select.sv, not on
the proof.

The array's own ports do change in two cases, which two bounded runs of the same miter found
from a start of zeros in 7 cycles (run once by hand, with the output assertion replaced):

- out_centroid while out_valid is low. With no traffic after reset, lane 5 writes its result into
  assembly word 5, which out_centroid shows in idle cycles.
- out_centroid of a center quad (in_eval low) with a use_center bit clear, which reads that stale
  word. The position selector sets every use_center bit when the mode is center, so this input
  never reaches the array in the block.

Lane model and soundness
------------------------

The lanes are replaced by tests/formal/pis_eval_lane_model.sv. Its out_valid is in_valid delayed
by five flip-flops with a synchronous reset, exactly as in pis_eval_lane. Its result is a free
input of the miter. The mutant's lane gives the original's result wherever the original lane's
out_valid is high, and an independent free value otherwise.

This abstraction is sound. A real lane's result is a function of its input history. Apart from
lane 5's in_valid, the lane inputs of both copies are equal, because the dispatch never reads a
lane result. In the mutant's lane 5 every stage register loads in every cycle, so it also loads in
each cycle in which the original's loads, from the same previous stage, and a valid job leaves
both lanes with the same result. Every pair of real behaviours is therefore one that the model
allows, and a pass covers the RTL. The premise rests on reading rtl/pis_eval_lane.sv: every
register other than the valid chain is clocked through the gate of its stage, which the previous
stage's valid bit enables, and reads only the previous stage.

The kit's clock gate cell is replaced by a latch and an AND gate (tests/formal/icg_model.sv).
Yosys's ``formalff -declockgate`` then turns each gated flip-flop into a flip-flop on clk with the
gate's enable, and the script asserts that no latch and only one clock remain. No data width is
reduced.

Proof
-----

The proof is k-induction with smtbmc and Yices at depth 8 (tests/formal/lane_valid.sby). The
miter also asserts, and so proves, invariants that make the induction close. The two copies hold
equal head_valid, next_valid, progress, delay_valid, lane_in_valid, record_rotation and
record_head_jobs. Their head and next quads and each side-band stage hold equal eval, use_center,
tag and center bits wherever that entry is valid, and lanes 0 to 4 of the lane model hold equal
valid pipelines. Without these, the induction found two copies that run a stream of center quads
one quad apart, which no output assertion told apart within 16 cycles. With them the induction
needs eight cycles (seven fail), because a shorter counterexample starts with assembly words that
differ and are read before the window has written them.

``make proof-lane-valid-bad`` runs the same miter with lane 5's in_valid tied to 0. It passes only
when the proof fails with a counterexample from reset (sby's ``expect fail``, and a status of
FAIL).

================================= =============== ================================ ==========
Target                            Lane 5 in_valid Result                           Elapsed
================================= =============== ================================ ==========
``make proof-lane-valid``         stuck at 1      PASS, k-induction at depth 8     3 min 55 s
``make proof-lane-valid-bad``     stuck at 0      FAIL, counterexample at step 9   7 min 25 s
================================= =============== ================================ ==========

The last lines of the two logs::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

    summary: engine_0 (smtbmc yices) returned FAIL for basecase
    summary:   failed assertion pis_eval_array_miter._witness_.check_2627 at pis_eval_array_miter.sv:106.11-106.65 step 9
    DONE (FAIL, rc=0)

The failed assertion of the bad run is the out_centroid comparison. A centroid quad accepted in
the first cycle after reset is dispatched over two cycles. The job that lane 5 takes in the first
of them is never written into its assembly word, so that copy reads a stale value when the quad
retires.

Both runs used SBY v0.68, Yosys 0.69 and Yices 2.7.0, side by side on a 15-core machine. The
elapsed time is sby's own. The project's equivalence checker proves a netlist equal to its RTL
and cannot prove a sequential change such as this one, so the open formal tools stand in.

Not covered
-----------

- Other lane counts. The 8-lane array has no window and no rotation, and the build uses 6.
- Scan shift (scan_en high).
- The lane premise above, which was not checked by a tool. A miter of two real lanes with an
  invariant for each stage was tried, and Yices had not finished its first induction step after
  10 minutes. ABC's pdr on an earlier form of the array miter had not finished after 30 minutes.
  Both were stopped.
- The step from the array's ports to the block's ports, which rests on reading the RTL.
- The sign-off's mutants check, which was not rerun for this record.
