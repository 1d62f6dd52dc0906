Completion unit mutant proofs
=============================

The mutants check drawn with ``--seed 3`` (``signoff run --only design,bench,coverage,mutants
--seed 3``) on commit 172625c left two survivors in the completion unit, which no bench run
fails on:

- mutant 108, control draw: ``u_complete.token_valid`` stuck at 1 as the load condition of
  ``write_index`` (rtl/pis_complete.sv, line 54). write_index then loads token_index in every
  cycle, also in cycles without a token.
- mutant 23, all-modules draw: bit 0 of the reset value of entry 2 of ``buffer_quads`` inverted
  (the reset's memory write, Yosys's $memwr_v2, pin DATA), so that the entry resets to 1 instead
  of 0.

Reading the RTL gives the reason. write_index is read by the quad count of its slot and by the
mask macro's write address, and both use it only while write_quad is high. write_quad is
token_valid and token_quad registered at the same edge, so in those cycles the mutant's
write_index holds the same token_index as the original's. The mutant moves only the write
address pins of the mask macro while its write is disabled. buffer_quads is read only by
wc_quads, through head_buffer. Entry 2 is loaded when the third wave after a reset finishes its
mask reads, which happens before that wave's message can be offered. Between the second taken
message and that load, head_buffer is 2 and wc_valid is 0, and wc_quads then shows the reset
value. The Galjoen-PIS interface gives wc_quads only for a cycle with wc_valid high, so no test
written from it can see mutant 23.

The runs recorded here prove both. They ran on the RTL of commit 172625c.

What was proved
---------------

The harness (tests/formal/pis_complete_miter.sv) drives two copies of pis_complete from the same
inputs, as galjoen_pis instantiates it, with scan_en at 0. Every input (the token, the
register-file write, wc_ready and rst_n) is free. The mask macro behind pis_sram_128x64 is
tests/formal/regfile_model.sv in both copies, and both read the same free data. That stands for
one macro content, so the harness also checks that both copies write the same words and read
the same addresses. rst_n is low in the first cycle and free after it, so later resets are
included, and the registers of both copies start from independent arbitrary values.

The proof script (tests/formal/completion_mutants.sby) makes the mutant in the second copy. It
cuts the register from its logic and drives its net from a register of the harness:

- for 108, write_index from a register that loads token_index in every cycle,
- for 23, entry 2 of buffer_quads from a register that resets to 1 and loads read_quads when
  read_finish is high with read_buffer at 2, as lines 208 to 216 load the entry.

In every cycle after the first, the proof shows that:

- wc_valid, wc_slot, wc_mask, wc_sample and retire are equal in both copies,
- wc_quads is equal in every cycle for 108, and wherever wc_valid is high for 23,
- the mask macro's write enable is equal, and so are its write address and data wherever the write
  is enabled,
- the mask macro's read enable is equal, and so is its read address wherever the read is enabled.

retire is the slot release, the unit's only output besides the message. Inside galjoen_pis the
message ports are block ports. The mutant 108 therefore changes no port of the block, and the
mutant 23 changes wc_quads only while wc_valid is low.

The free inputs also allow sequences that the block never sends, such as a wave end without
quads or a register-file write to a slot with nothing pending. The proof holds for these too.

Proof
-----

The proof is k-induction with smtbmc and Yices at depth 12. The harness asserts, and so proves,
invariants that make the induction close. Both copies hold equal control registers (the write
flags, quads, pending, closed, the reader and head pointers, read_distance, read_valid_q,
word_valid and lane_select). write_slot, write_count, read_buffer_q and read_index_q are equal
wherever their flags qualify them, and each message buffer word is equal wherever its word_valid
bit is set. head_buffer and read_buffer are never 3, and lane_select never selects a word that
word_valid does not hold. For 23 a harness flag marks entry 2 as not loaded since the last reset.
While it is set, read_buffer equals head_buffer plus read_distance, and wc_valid implies that
read_distance is not 0, so a message is never offered from buffer 2 before the entry is loaded.

The unit's own six concurrent checks are not read, as in the head_buffer proof (record
proof-head-buffer). Yosys turns the three message buffers, buffer_quads, quads, pending,
word_valid and lane_select into flip-flops, and the script purges aliases before it cuts a net,
because ``connect -set`` otherwise also cuts the aliases of that net (seen once, by hand, as a
second driver on the harness register). The script asserts that no latch and only one clock
remain. No data width is reduced.

Each bad run keeps the same checks without the invariants and gives the mutant's copy a change
that does reach a checked pin. It passes only when the proof fails with a counterexample from
reset (sby's ``expect fail``, and a status of FAIL).

- ``make proof-write-index-bad``: write_index is never loaded. In the counterexample a quad token
  arrives in the first cycle after reset, and the mask macro's write address differs at step 2.
- ``make proof-buffer-quads-bad``: bit 0 of the count that entry 2 loads is inverted. Three waves
  complete, and wc_quads of the third message differs at step 7.

=============================== ========================= ================================ ========
Target                          Mutant's copy             Result                           Elapsed
=============================== ========================= ================================ ========
``make proof-write-index``      108, loads every cycle    PASS, k-induction at depth 12    2 min 29 s
``make proof-write-index-bad``  write_index never loaded  FAIL, counterexample at step 2   17 s
``make proof-buffer-quads``     23, entry 2 resets to 1   PASS, k-induction at depth 12    2 min 40 s
``make proof-buffer-quads-bad`` entry 2 loads count xor 1 FAIL, counterexample at step 7   27 s
=============================== ========================= ================================ ========

The last lines of the logs::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

    summary: engine_0 (smtbmc yices) returned FAIL for basecase
    summary:   failed assertion pis_complete_miter._witness_.assert_auto_add_cc_44_add_formal_1701 at  step 2
    DONE (FAIL, rc=0)

    summary: engine_0 (smtbmc yices) returned FAIL for basecase
    summary:   failed assertion pis_complete_miter._witness_.assert_auto_add_cc_44_add_formal_1700 at  step 7
    DONE (FAIL, rc=0)

The first holds for both proofs. The failed assertions are the write check of the mask macro
(1701) and the wc_quads check while wc_valid is high (1700), as the design_prep.il of each run
names them.

The task ``quads_idle`` of the same script (run by hand) checks the mutant 23 with wc_quads
compared in every cycle. It fails at step 7 from reset: two messages are taken at steps 5 and 6,
head_buffer is 2, the third wave's masks are not yet read, wc_valid is 0, and wc_quads reads 1
against 0. The mutant therefore does change a port, in cycles that the interface leaves open.

All runs used SBY v0.68, Yosys 0.69 and Yices 2.7.0, side by side on a 15-core machine. The
elapsed time is sby's own.

Not covered
-----------

- The mutants check still counts 23 as a survivor, because wc_quads is an output in every cycle
  for it. The proof shows that the survivor is confined to wc_quads while wc_valid is low.
- The step from the unit's ports to the block's ports, which rests on reading
  rtl/galjoen_pis.sv: the message ports are block ports, and retire goes to the slot allocator.
- The restatement of entry 2's load for mutant 23, which rests on reading lines 208 to 216.
- Scan shift (scan_en high), and the netlist.
- The unit's own concurrent checks, which were not read.
