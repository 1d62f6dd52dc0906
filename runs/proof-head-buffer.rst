Completion head_buffer proof
============================

Synthesis warns that the message's quad count, ``wc_quads = buffer_quads[head_buffer]``
(rtl/pis_complete.sv, line 290), can read past the three entries of ``buffer_quads``, because
``head_buffer`` has two bits (tools/logs/synth_buffer_quads_read.txt). At index 3 the simulator
gives x and a netlist any value. ``head_buffer`` is reset to 0 and moves only when a message is
taken, from 2 back to 0 (lines 227 and 272 to 286), so the read looks unreachable. The run
recorded here proves that it is. It ran on the files of commit b9f51ac.

What was proved
---------------

The harness (tests/formal/pis_complete_head.sv) instantiates pis_complete as galjoen_pis does.
The unit has no parameters, and its 16 slots and three message buffers are fixed in its text.
Every input of the unit (the token, the register-file write, wc_ready and rst_n) is a free input
of the harness. The mask macro behind pis_sram_128x64 is replaced by
tests/formal/regfile_model.sv, whose read data is a further free input. rst_n is low in the first
cycle and free after it, so later resets are included, and every register starts from an
arbitrary value. In every cycle after the first, the proof shows that ``head_buffer`` is not 3.
The read of line 290 therefore never passes the end of ``buffer_quads``, and the warning's case
cannot occur after a reset.

The free inputs also allow sequences that the block never sends, such as a wave end without
quads or a register-file write to a slot with nothing pending. The proof holds for these too.

Proof
-----

The proof is k-induction with smtbmc and Yices at depth 10 (tests/formal/head_buffer.sby). The
assertion needs no further invariant. The next value of ``head_buffer`` is 0 in reset, its own
value, or ``head_buffer_after``, which takes 0, 1 and 2 to 1, 2 and 0, so the assertion is
inductive at depth 1 (run once by hand). The depth of 10 lets the base case reach three taken
messages, so that a wrong wrap gives a counterexample rather than an undecided result. A copy of
pis_complete that wraps at 3 instead of 2, run once by hand, failed in the base case at step 8.
At depth 4 the same copy gave UNKNOWN, which the make target also counts as a failure.

The unit's own six concurrent checks (lines 303 to 315) are not read. Yosys's SystemVerilog
reader rejects two of them, so the sources are read with all checks skipped, and the harness
gives its assertion, its reset assumption and a cover as plain signals, to which the script adds
the formal cells. The script also asserts that no latch and only one clock remain.

The cover task of the same script (``sby head_buffer.sby cover``, run by hand) reaches a taken
message with ``head_buffer`` at 2 at step 7, so the wrap is reached and the proof does not hold
only because no message is ever taken.

``make proof-head-buffer-bad`` runs the same harness without the reset assumption. It passes
only when the proof fails with a counterexample (sby's ``expect fail``, and a status of FAIL).
In the counterexample ``head_buffer`` starts at 3, rst_n is high in the first cycle and no
message is taken, so the assertion fails at step 1.

============================== ================== ================================ =======
Target                         Reset, first cycle Result                           Elapsed
============================== ================== ================================ =======
``make proof-head-buffer``     assumed            PASS, k-induction at depth 10    3 s
``make proof-head-buffer-bad`` left out           FAIL, counterexample at step 1   2 s
============================== ================== ================================ =======

The last lines of the two logs::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

    summary: engine_0 (smtbmc yices) returned FAIL for basecase
    summary:   failed assertion pis_complete_head._witness_.assert_auto_add_cc_44_add_formal_823 at  step 1
    DONE (FAIL, rc=0)

Both runs used SBY v0.68, Yosys 0.69 and Yices 2.7.0, one after the other on a 15-core machine.
The elapsed time is sby's own.

Not covered
-----------

- Scan shift. The chains load ``head_buffer`` like every other register and can leave it at 3
  until the next reset. The proof holds from a reset on.
- The netlist. The proof is made on the RTL as Yosys reads it, and the netlist is tied to the
  RTL by the equivalence proof alone.
- The unit's own concurrent checks, which were not read.
- ``read_buffer`` and ``read_buffer_q``, which count modulo 3 in the same way and select the
  buffer that a read fills. Synthesis gives no warning on them, and they were not checked.
