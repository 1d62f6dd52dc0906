Staging unit mutant proofs
==========================

The mutants check drawn with ``--seed 11`` (``signoff run --only design,bench,coverage,mutants
--seed 11``) on commit 918bd6b left two survivors in the staging unit, which no bench run fails
on and which the sign-off did not replace by its own proof:

- mutant 4, all-modules draw: ``u_stage.read_valid_q`` stuck at 1 (rtl/pis_stage.sv, line 42).
  The read data gate of every group then opens in every cycle, and read_data_q loads the macro
  output at every edge.
- mutant 97, control draw: ``wr_mode == 2'd2`` stuck at 1 in ``wr_mode == 2'd2 ||
  !write_offset[1]``, the logic of ``u_stage.gen_group[1].write_group`` (line 63). Group 1 then
  writes on every quad, so a center or centroid quad at position 2 or 3 also writes its offset 3
  or 2 word there.

The runs recorded here prove that mutant 97 changes no output of the block and that mutant 4
changes rfw_data only in cycles with rfw_valid low. They ran on the RTL of commit 918bd6b.

Reading the RTL
---------------

The simulation model of the macro loads rdata_out only at an rclk edge with ren_in high, and the
read gate of pis_sram_128x64 pulses rclk only in a cycle with the read enable high, so the output
holds between reads. A write enabled in cycle n is written at edge n+1. A read enabled in cycle n
of the same word returns X, and a read enabled in cycle n+1 or later returns the new word. In the
staging unit write_enable_q is wr_valid one cycle later, so a quad written in cycle n can be read
from cycle n+2 on.

Mutant 4. read_data_q of the original loads at the edge after each read, which is the edge after
the macro output changed, so the extra loads of the mutant reload the word that the output
already shows. The exception is a read in a cycle in which rst_n is low. read_valid_q is then
cleared, but the macro still reads, because the scheduler's rd_enable is the OR of its eligible
heads and is not gated by the reset. The mutant loads that word and the original keeps the
previous one. pis_export loads rfw_data in every cycle from rd_data and the select of the last
grant, so after such a reset rfw_data differs until the next write, while rfw_valid is 0. The
first write after the reset comes from a new grant, whose read both copies load. The
Galjoen-PIS interface (section Register-file write port) gives rfw_data only as the data of a
write, and no value for a cycle without one, so no test written from it can see mutant 4. The
sign-off's check counts an output in every cycle and keeps it as a survivor.

Mutant 97. The extra write of a quad at position q goes to group 1 at {slot, half, 1 - q mod 4},
which is the word that a half-row of that offset reads for the same quad. Only a both-mode wave
reads offsets 2 and 3. If that wave holds the quad, its own write of the word lands before the
half-row is read. If it does not, pis_export zero-fills the lane by the quad count. A later wave writes
a slot only after the message of the wave before it has been taken, and hence after all of its
half-rows have left (Galjoen-PIS specification, section Staging memories), so no extra write can
fall between a both-mode write of a word and its read, nor meet that read at one edge. In idle
cycles rfw_data shows the select and the read data of the same grant, so the outputs are equal in
every cycle once a grant has reached them.

What was proved
---------------

The harness (tests/formal/pis_stage_miter.sv) drives two copies of pis_stage, each with its
pis_export behind it, from the same inputs, with scan_en at 0. One copy is the RTL as written. In
the other the proof script cuts a net from its logic and drives it from the harness. rst_n is low
in the first cycle and free after it, so later resets are included. The registers of both copies
start from independent arbitrary values. All other inputs are free, under the assumptions below.
No data width is reduced.

The macros are tests/formal/regfile_hold_model.sv, whose rdata_out loads at a read the word that
the harness gives it and holds until the next read. The harness keeps one content for both
copies. It marks a word dirty when the copies write it differently (in enable, address or data),
and a read of a dirty word, or of a word that either copy writes at the same edge, gives the
mutant's copy a free word of its own. What is assumed about the macro is therefore only this: a
read returns the content of the word (any value), the output holds between reads, a write is seen
by reads at later edges, and a read at the edge of a write of the same word returns an unknown
word. The copies hold one content after the first edge, at which each writes from its own
power-up registers.

======================= ====================================================== =========================================
Assumption              Statement                                              Source in the surrounding RTL
======================= ====================================================== =========================================
``grant_follows_read``  grant_valid is rd_enable of the cycle before, cleared  grant_q and grant_address_q of pis_sched
                        by the reset, and grant_slot, grant_half and
                        grant_offset are that cycle's rd_address
``no_collision``        outside reset the original copy never reads a word at  the unit's own assertion in pis_stage
                        the edge that writes it                                (specification, section Staging memories)
``kept_quads_written``  a half-row of offset 2 or 3 keeps (quad q below        pis_sched pushes offsets 2 and 3 only for
(mutant 97 only)        grant_quads) only quads whose last write was in both   a both-mode close, pushes one cycle behind
                        mode and was issued at least two cycles before the     the staging write registers, and takes
                        read                                                   grant_quads from the close. The quads of a
                                                                               half are written before it closes, and a
                                                                               slot is written again only after its
                                                                               message (specification, section Staging
                                                                               memories)
======================= ====================================================== =========================================

In every cycle after the first, the proof shows that:

- rfw_valid is equal in both copies,
- rfw_slot, rfw_half, rfw_reg and rfw_data are equal wherever rfw_valid is high,
- for mutant 97 also in every cycle from the second after the first grant since the start. Before
  then the output registers show the power-up values of each copy.

Inside galjoen_pis rd_data goes only to pis_export, and the rfw ports of pis_export are block
ports.

The assumptions were checked by hand on the bench's twelve runs in the simulator, with a monitor
bound into galjoen_pis and not kept in the project. Over 30,227 grants, 8,047 of them of offset
2 or 3, and 102,429 kept quads none of the three was broken, and every run passed. The same
monitor with the record of both-mode writes held at 0 reported 38 broken kept quads in the smoke
run. A build of the bench with the sign-off's simulator options made one read in a reset cycle in
the pix_reset run, which is the case in which mutant 4 moves rfw_data.

Proof
-----

Both proofs are k-induction with smtbmc and Yices at depth 4 (tests/formal/stage_mutants.sby).
The harness asserts, and so proves, invariants that make the induction close in two steps. The
read valid registers of both copies equal the scheduler's grant register. Both copies' export
tags are equal once loaded, their write enables are equal (for 97, group 1 of the mutant writes at
least when the original does), and each write's address and data are equal wherever the
original's write is enabled. A word read from a clean word holds equal data in both copies. For
mutant 4 no word is ever dirty. For mutant 97 only words of group 1 at offsets 2 and 3 are dirty,
and a dirty word's quad was last written in a mode other than both, or is being rewritten by the
original's write in flight. An extra write of the mutant goes to offset 2 or 3 of a quad whose last
write was not in both mode, every quad that a grant may keep was read from a clean word, and the
words of read_data_q that the export's select uses are equal.

At depth 8 the group proof took 6 min 7 s, almost all in the base case, so the depth is the
smallest that the induction needs.

Each bad run keeps the checks without the invariants and gives the mutant's copy a related change
that does reach a write. It passes only when the proof fails with a counterexample from reset
(sby's ``expect fail``, and a status of FAIL).

- ``make proof-read-valid-bad``: read_valid_q stuck at 0, so read_data_q never loads. A read in
  cycle 1 after the reset is granted in cycle 2, and its write on the port in cycle 4 differs.
- ``make proof-group-write-bad``: ``!write_offset[1]`` stuck at 0 in the same expression, so that
  group 1 writes only both-mode quads. A center quad at position 0 of half 1 is written in cycle
  1, the original writes its offset 1 word to group 1 and the bad copy does not, a read of that
  half-row follows in cycle 3, and its write on the port in cycle 6 differs.

============================== ============================================ ================================ =======
Target                         Mutant's copy                                Result                           Elapsed
============================== ============================================ ================================ =======
``make proof-read-valid``      4, read_valid_q stuck at 1                   PASS, k-induction at depth 4     51 s
``make proof-read-valid-bad``  read_valid_q stuck at 0                      FAIL, counterexample at step 4   13 s
``make proof-group-write``     97, group 1 writes every quad                PASS, k-induction at depth 4     49 s
``make proof-group-write-bad`` group 1 writes only both-mode quads          FAIL, counterexample at step 6   57 s
============================== ============================================ ================================ =======

The last lines of the logs::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

    summary: engine_0 (smtbmc yices) returned FAIL for basecase
    summary:   failed assertion pis_stage_miter._witness_.assert_auto_add_cc_44_add_formal_1929 at  step 4
    DONE (FAIL, rc=0)

    summary: engine_0 (smtbmc yices) returned FAIL for basecase
    summary:   failed assertion pis_stage_miter._witness_.assert_auto_add_cc_44_add_formal_1930 at  step 6
    DONE (FAIL, rc=0)

The first holds for both proofs. The failed assertions are the comparison of the write fields
while rfw_valid is high in both bad runs, as the design_prep.il of each run names them.

Two tasks of the same script were run by hand. ``valid_idle`` checks mutant 4 with the rfw fields
compared in every cycle once a grant has reached them, and fails at step 5: a read in cycle 1 is
granted in cycle 2, the reset falls in cycle 2 while a second read is made, and rfw_data differs
from cycle 5 with rfw_valid low. ``group_cover`` reaches at step 4 a grant of offset 2 with one
kept quad that drops group 1's dirty word, written by a center quad at position 3 in cycle 1, so
the proof of 97 covers the case that the zero fill decides.

All runs used SBY v0.68, Yosys 0.69 and Yices 2.7.0, two at a time on a 15-core machine. The
elapsed time is sby's own. The project's equivalence checker proves a netlist equal to its RTL
and cannot prove a sequential change such as these, so the open formal tools stand in.

Not covered
-----------

- The three assumptions, which rest on reading rtl/pis_sched.sv, rtl/pis_input.sv,
  rtl/pis_slot_alloc.sv and rtl/pis_complete.sv, and on the simulation check above.
- The step from the units' ports to the block's ports, which rests on reading rtl/galjoen_pis.sv.
- The sign-off's mutants check, which was not rerun. It still counts mutant 4, since rfw_data
  changes while rfw_valid is low, and mutant 97, since its prover has neither the assumptions nor
  the zero fill's reason.
- Scan shift (scan_en high), and the netlist.
- The unit's own assertion, which is read as the assumption ``no_collision`` and not checked.
- The SystemVerilog reader of these runs gives a wrong bit for an index of the form
  ``v[2'(q + int'(y))]`` (seen once, by hand, while the harness was written). The harness avoids it,
  and pis_stage and pis_export have no index of that form.
