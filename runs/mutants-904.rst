Mutants of revision 3.0 at 904 ps
=================================

The sign-off's mutants check draws no mutant of the 3.0 RTL at 909 ps. Before drawing, it runs
every bench run with no mutant on, and the locked bench fails its repair and fab_reset runs at
that period on faults of its own (proof-909, section Mutants check). The check will judge at 909 ps
only once the locked bench passes there. With only the bench period at 0.904 ns, all twelve runs
pass on the same RTL, so the three draws of 2.1 were measured at that period as a stand-in. The
RTL is that of commit 2f1b141. The copy was not committed.

Stand-in
--------

The copy under build/mutants_904 holds design.json, rtl/, tb/, sim/, tests/, signoff/, model/,
constraints/, flow/stages.mk and doc/spec.rst of the working tree. Two things differ from main.
The first clock of design.json has period_ns and target_ns at 0.904, and tb/pending is removed, so
that every run must pass. The lock check was left out because it compares the project with the
locked files outside the copy. The three draws were run from the copy's root::

    signoff run signoff/galjoen_pis.toml -j 4 --only design,bench,coverage,mutants --out build/signoff_904
    signoff run signoff/galjoen_pis.toml -j 4 --only design,bench,coverage,mutants --seed 3 --out build/signoff_904_seed3
    signoff run signoff/galjoen_pis.toml -j 4 --only design,bench,coverage,mutants --seed 11 --out build/signoff_904_seed11

Each run passed design (14 of 14), bench (16 of 16) and coverage, and ended SIGNOFF PARTIAL, as
``--only`` leaves checks out. Coverage reached 904 of 904 lines and 353 of 353 branches in every
run, with 4 points in constant functions not counted. The mutants check took 356 s, 356 s and
431 s.

Figures
-------

The bars are 26 of 30 over all modules and 14 of 20 in control logic. The 2.1 figures are those of
bench-4 (the default draw of release-6, the seed 3 and seed 11 draws at commit 918bd6b).

======== ================================== ================================== ======================
Draw     3.0 at 904 ps                      2.1                                Survivors at 904 ps
======== ================================== ================================== ======================
default  29 of 30, 19 of 20                 29 of 30, 19 of 20                 28, 107
seed 3   29 of 30 with one set aside        29 of 30 with one set aside,       23, 110
         (6), 19 of 20 with one proved      19 of 20
         equivalent (101)
seed 11  27 of 30, 19 of 20 with one        27 of 30, 19 of 20 with three set  6, 16, 20, 97
         proved equivalent (93) and three   aside and one proved equivalent
         set aside (92, 94, 96)
======== ================================== ================================== ======================

The report lines of the default draw::

    PASS  mutants      2 of 2 items passed, 356 s
            note: survivor 28 (all): rtl/pis_eval_lane.sv:282: u_eval.g_lane[0].u_lane.rest_live stuck at 1 in 'rest_live && (pair_zero || rest_offset > 11'sd0)', in the logic of u_eval.g_lane[0].u_lane.rest_upper
            note: survivor 107 (control): rtl/pis_eval_array.sv:123: u_eval.g_lane[5].u_lane.in_valid stuck at 1

Mutant 6 of the seed 3 draw holds the enable of lane 4's aligned-stage clock gate at 1, and the
command set it aside without proof. The aligned registers then reload the sorted stage in idle
cycles, and the summed stage loads only behind a valid.

Survivors
---------

No survivor changes an output that the Galjoen-PIS interface specifies, so none can be caught by a
run of the bench, and no extra bench was added. Six of the eight are the same changes as 2.1's
survivors in text that 3.0 left unchanged, under new numbers where the draw moved. Their proofs
(proof-909, section Results) ran on the same RTL and were run again on the working tree, each
with a PASS by k-induction: proof-lane-valid in 4 min 43 s, proof-lane-reset in 4 min 51 s,
proof-write-index in 1 min 50 s, proof-buffer-quads in 2 min 3 s, proof-read-valid in 47 s and
proof-group-write in 43 s. The two survivors in the new lane text, 28 and 20, are answered by the
new proofs below.

======= ====== ================================= =========================================================== ============================
Draw    Number Place                             Change                                                      Answer
======= ====== ================================= =========================================================== ============================
default 28     rtl/pis_eval_lane.sv, line 282    lane 0's rest_upper ignores rest_live                       ``make proof-rest-upper``
default 107    rtl/pis_eval_array.sv, line 123   lane 5's in_valid stuck at 1 (2.1's 108)                    ``make proof-lane-valid``
seed 3  23     rtl/pis_complete.sv, buffer_quads entry 2 of buffer_quads resets to 1                         ``make proof-buffer-quads``
seed 3  110    rtl/pis_complete.sv, line 54      write_index loaded in every cycle (2.1's 108)               ``make proof-write-index``
seed 11 6      rtl/pis_stage.sv, line 42         read_valid_q stuck at 1 (2.1's 4)                           ``make proof-read-valid``
seed 11 16     rtl/pis_eval_array.sv, line 355   lane_in_valid's reset write of entry 1 goes to entry 0      ``make proof-lane-reset``
seed 11 20     rtl/pis_eval_lane.sv, line 57     lane 2's rest trailing-zero count reads 6 or 7 (mod 8) as 5 ``make proof-rest-trailing``
seed 11 97     rtl/pis_stage.sv, line 63         group 1 writes on every quad                                ``make proof-group-write``
======= ====== ================================= =========================================================== ============================

Mutants 23 and 6 change wc_quads while wc_valid is low and rfw_data while rfw_valid is low. The
sign-off counts an output in every cycle and keeps both as survivors, as it did on 2.1.

Mutant 28
~~~~~~~~~

With rest_live stuck at 1, rest_upper is ``pair_zero || rest_offset > 0``, which differs from the
lane only while rest_live is 0. A rest that is not live is either zero, and then its scale is 0
and rest_offset is negative, or dropped below an inexact pair on top, and then rest_offset is
negative and pair_zero is 0 (the pair's lower term lost bits, so the gap exceeds 3). The mutant
therefore puts the rest on top only for a zero rest under a zero pair sum. That moves the rest's
shift, the anchor scale and the order flag, but the total is 0 in both lanes, and the result is the
signed zero of all_negative_zero in both.

Mutant 20
~~~~~~~~~

The mutant forces bit 5 of the count's remainder to 1 after the nibble step of rest_trailing, so a
count of 6 or 7 (mod 8) reads as 5 and no count reads higher. rest_lost can then be set only where
the rest lies 39 or more places below the anchor, with its lowest set bit at frame bit 1 or 2. The
rest is then below the pair, the order is not open, and a nonzero pair sum is at least 2^24 in the
pair's window (2^29 in the frame), so the total keeps its leading one at bit 28 or above. The
extra bit changes only bits 0 to 2 of the total, the guard lies at bit 4 or above, and the set bit
that the rest already has there keeps the sticky, so the rounded result is the same. The opposite
stuck value, which reads 5 as 6 or 7 and so can clear a sticky bit, does change the result.

New proofs
----------

The harness (tests/formal/pis_eval_lane_miter.sv) drives two copies of pis_eval_lane from the same
inputs, with scan_en at 0. The proof script (tests/formal/lane_rest.sby) cuts one net of the second
copy and drives it from the harness: rest_upper from ``pair_zero || rest_offset > 0`` of that copy
for 28, and rest_trailing from a copy of the count function with the mutation for 20. rst_n is low
in the first cycle and free after it, and every other input is free. The registers of both copies
start from independent arbitrary values. out_valid is compared in every cycle after the first, and
out_value in every cycle once a quad has reached it since the start, since the data registers are
not reset.

The invariants that close the induction state, stage by stage, which registers the two copies may
hold differently and what then holds in the original. For 28 they are the sorted stage's facts
above and a zero pair sum and rest where the aligned, summed, added and normalized registers differ.
For 20 they are the leading one of a nonzero mantissa at bit 23 or above, the pair sum bound, and
the bit ranges above where summed_rest, added_total and normalized_span differ. Each bad run keeps
only the two output checks and drives the cut net with a related change that reaches out_value:
rest_upper tied to 0 (rest_live stuck at 0), and the count's bit 5 stuck at 0.

================================ ============================== ================================ =======
Target                           Mutant's copy                  Result                           Elapsed
================================ ============================== ================================ =======
``make proof-rest-upper``        28, rest_live stuck at 1       PASS, k-induction at depth 2     75 s
``make proof-rest-upper-bad``    rest_live stuck at 0           FAIL, counterexample at step 7   11 s
``make proof-rest-trailing``     20, bit 5 stuck at 1           PASS, k-induction at depth 2     65 s
``make proof-rest-trailing-bad`` bit 5 stuck at 0               FAIL, counterexample at step 7   86 s
================================ ============================== ================================ =======

The failed assertion of both bad runs is the out_value comparison. In the rest_upper bad run a
term lies above the pair and is not put on top, and out_value reads 008c3ece against
7dce3359. In the trailing bad run a rest mantissa of 4000020 (trailing count 5) at a shift of 39
loses its sticky bit, and out_value reads 9096c000 against 9096bfff. The last lines of
the logs::

    rest_upper] summary: successful proof by k-induction.
    rest_upper] DONE (PASS, rc=0)
    rest_upper_bad] summary:   failed assertion pis_eval_lane_miter._witness_.assert_auto_add_cc_44_add_formal_969 at  step 7
    rest_upper_bad] DONE (FAIL, rc=0)
    rest_trailing] summary: successful proof by k-induction.
    rest_trailing] DONE (PASS, rc=0)
    rest_trailing_bad] summary:   failed assertion pis_eval_lane_miter._witness_.assert_auto_add_cc_44_add_formal_969 at  step 7
    rest_trailing_bad] DONE (FAIL, rc=0)

A first version of the rest_upper proof without invariants, with ABC's pdr engine, was still
undecided after 13 minutes and was stopped. All six lanes are instances of the one module, so each
proof covers the lane that the draw named. The bad runs use ABC's bmc3, and the proofs smtbmc with
Yices. The tools were SBY v0.68, Yosys 0.69 and Yices 2.7.0, two runs at a time.

Not covered
-----------

- The mutants check at 909 ps, which the sign-off runs only once the locked bench passes at that
  period. A draw at 0.904 ns is a stand-in, and a period can move a survivor only through the bench.
- The gate-level runs and the fault patches, which were not run in the copy, and the -bad runs of
  the six earlier proofs, which were not run again.
- The two proofs cover the lane's ports. The step to the block's ports rests on the array reading
  out_value only with out_valid, as in proof-lane-valid.
- Scan shift (scan_en high) and the netlist.
- The sign-off's own prover, which still counts 28 and 20 as survivors.
