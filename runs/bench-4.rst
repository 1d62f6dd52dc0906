bench-4, stated outcomes and mutant survivors on the 2.0 layout
===============================================================

The testbench of revision 2.0 left three gaps. The Galjoen-PIS interface states outcomes for
requests that meet, for transfers that meet a reset and for each reset, and several of them had no
check that fails when the RTL does the other thing. The ``--seed 3`` draw of mutants left seven
survivors on 2.0. The bench's own model and the reference model had each been checked against
the arithmetic vectors, but never against each other. This record covers the bench work of
revision 2.1. The RTL, constraints, flow and layout are those of 2.0, since no new check failed
on the 2.0 RTL.

New checks
----------

Each new check prints a name at the start of its failure line, and the table of stated outcomes in
the Galjoen-PIS specification, section Verification, maps every outcome to its run and check. The
checks that run in every run are the grant order (each write must come from the first eligible
bank after the one granted last, and a cycle with no write must have no eligible bank) and the free
slot (quad_tready high in the cycle after a message frees a slot of a full pool). The others are
phases of the pix_reset, fab_reset, config and repair runs.

All twelve runs passed on the 2.0 RTL after each change. Together they take 2.4 s in the bench
simulator (Verilator, tb/run_bench.sh), against 1.6 s before and the 40 s that the sign-off bench
rules allow.

Deliberate bugs
---------------

Each new check was seen to fail on a copy of the RTL that does the other thing, applied by
``make bench-faults`` (tests/faults, one patch each, outside CI). In run release-5, make signoff
at commit 918bd6b, all 12 were caught:

::

    caught  grant_pointer_held       busy          ERROR busy, pix cycle 210, fab cycle 87: grant order: bank 0 written in cycle 210, but bank 2 comes first after bank 0 and was eligible
    caught  slot_release_late        backpressure  ERROR backpressure, pix cycle 249, fab cycle 104: slot release: quad_tready is 0 in the cycle after a message freed a slot of a full pool
    caught  pix_reset_keeps_slot     pix_reset     ERROR pix_reset, pix cycle 1919, fab cycle 800: pix reset frees slots: 15 waves opened after a reset that met a full pool
    caught  reset_release_early      pix_reset     ERROR pix_reset, pix cycle 945, fab cycle 394: fresh copy after the reset in mid-traffic: first quad accepted 4 edges after the release took effect, expected 5
    caught  clear_wins               repair        ERROR repair, pix cycle 2120, fab cycle 883: event against clear: RESERVED_MODE reads 0 for an event 0 edges from the clear's edge
    caught  clear_hold_off_short     fab_reset     ERROR fab_reset, pix cycle 477, fab cycle 198: clear after a fab release: RESERVED_MODE reads 1, its event came before the hold-off ended
    caught  waiting_clear_kept       fab_reset     ERROR fab_reset, pix cycle 645, fab cycle 268: waiting clear: RESERVED_MODE reads 0, a clear waiting when fab reset was asserted was sent
    caught  reset_snapshot_early     fab_reset     ERROR fab_reset, pix cycle 132, fab cycle 55: reset transfer: waves after the capture differ from the configuration with the 01c write
    caught  reset_snapshot_early     fab_reset     ERROR fab_reset, pix cycle 259, fab cycle 108: reset transfer: waves after the capture differ from the configuration with the 010 write
    caught  reset_commit_clear       fab_reset     ERROR fab_reset, pix cycle 69, fab cycle 28: reset transfer: STATUS.COMMIT_PENDING reads 0 in the second cycle after a fab release
    caught  quads_stop_in_fab_reset  fab_reset     ERROR fab_reset, pix cycle 767, fab cycle 320: quads through a fab reset: 12 quads in 22 pix cycles, 11 stalled
    caught  commit_dropped           config        ERROR config, pix cycle 2935, fab cycle 1223: commits in a transfer: wave 406 uses configuration 19, neither the one in transfer (18) nor the last registers (20)

Two first versions missed. The hold-off phase first aimed its event two fab cycles too early,
from a fab edge counted from the wrong side of the release, and passed on the shortened hold-off.
The waiting-clear phase first asserted the reset inside the second clear's data phase, which the
interface answers with ERROR, so no clear was waiting. Both were corrected before the runs above.
Three of the bugs first failed on the data compare of earlier phases of the fab_reset run, so the
new phases now open that run.

Mutants of the seed 3 draw
--------------------------

The ``--seed 3`` draw on 2.0 (commit d25cbcd) caught 26 of 30 over all modules, with one set
aside by the command, and 17 of 20 in control logic. Each of its seven survivors was answered:

======== ================================== ============================== ========================================
Survivor Change                             Answer                         Line that catches it, or what is proved
======== ================================== ============================== ========================================
16, 27   lane 0's leading-zero count of the arith phase of deep three-term wave 365 half 0 offset 0 ... lane 10:
         sum, bit 1 of the constant         cancellations, exact sums of   expected ae800000, seen ad800000 (16),
         inverted (16) and stuck at 0 (27)  -2^-(23+k) for k = 1 to 24     half 1 ... lane 16: expected ad800000,
                                                                           seen aea00000 (27)
29       reset value of the error-clear     clear after a fab release      clear after a fab release: RESERVED_MODE
         hold-off, 7 read as 6                                             reads 1, its event came before the
                                                                           hold-off ended
97       the round-robin pointer's update   grant order                    grant order: bank 1 written in cycle
         condition stuck at 0                                              121, but bank 3 comes first after bank 2
                                                                           and was eligible
110      the pix reset synchronizer's first fresh copy after the reset in  first quad accepted 4 edges after the
         stage stuck at 1                   mid-traffic                    release took effect, expected 5
23       entry 2 of buffer_quads reset to 1 make proof-buffer-quads        wc_quads equal whenever wc_valid is 1,
                                                                           every other output equal
108      write_index loaded in every cycle  make proof-write-index         every output equal, and the mask macro's
                                                                           writes and reads
======== ================================== ============================== ========================================

Mutant 23 changes wc_quads while wc_valid is 0, between the second message taken after a reset
and the third wave's mask reads. The Galjoen-PIS interface now states that the message fields are
specified only while wc_valid is 1, so no test written from it can see the change, and the
command counts the mutant as a survivor. Both proofs are recorded in proof-completion, with
their bad runs. The lane 0 phase is needed because at 6 lanes lane 0 evaluates only I values,
and only a sum in which all three terms cancel reaches that leading-zero position.

Draw figures
------------

======== ============================ ================================== ================================
Draw     2.0 bench, commit d25cbcd    2.1 bench                          Survivors left
======== ============================ ================================== ================================
default  29 of 30, 20 of 20 with one  29 of 30, 20 of 20 with one set    lane 1's pair count (make
         set aside (release-4 read 19 aside (release-5), 29 of 30, 19 of mutant-proof), and in release-6
         of 20)                       20 (release-6)                     lane 5's in_valid (make
                                                                         proof-lane-valid)
seed 3   26 of 30 with one set aside, 29 of 30 with one set aside, 19 of 23 and 108 (proofs above)
         17 of 20                     20, commit 918bd6b
seed 11  -                            27 of 30, 19 of 20 with three set  4, 5, 16 and 97 (proofs below)
                                      aside, commit 918bd6b, the draw's
                                      first run
======== ============================ ================================== ================================

Mutants of the seed 11 draw
---------------------------

The ``--seed 11`` draw was run once at commit 918bd6b, after the seed 3 answers and before any
test or proof was written against it, and caught 27 of 30 over all modules and 19 of 20 in
control logic, with one mutant proved equivalent and three set aside by the command. None of its
four survivors can change a write or a message on the ports, so each is answered by a proof with
a bad input that fails, and the bench was not changed:

======== ================================================ ======================== ====================
Survivor Change                                           Proof                    Record
======== ================================================ ======================== ====================
4        u_stage.read_valid_q stuck at 1                  make proof-read-valid    proof-stage-mutants
5        lane 3's pair count ignores bit 2                make mutant-proof-bit-2  proof-lane-mutants
16       lane_in_valid's reset write of entry 1 goes to   make proof-lane-reset    proof-lane-mutants
         entry 0
97       group 1 writes on every quad whatever the mode   make proof-group-write   proof-stage-mutants
======== ================================================ ======================== ====================

Mutant 4 changes rfw_data in idle cycles after a pix reset that meets a read, since the
scheduler's read enable is not gated by the reset. The Galjoen-PIS interface now states that the
write port's fields are specified only while rfw_valid is 1, as it does for the message. The
sign-off's check counts an output in every cycle, so it keeps listing mutants 4 and 23 as
survivors. The draw was run again at commit f7a124c, with the four proofs in place, and gave the
same 27 of 30 and 19 of 20, since the proofs change neither the bench nor the RTL.

Model cross-check
-----------------

``make model-cross`` runs the bench's own model, without the design, on the bench's stimulus and
recomputes each result with the reference model: 9,087 results and 53,744 words and values agree
at the default seed, in about 4 s. The bad input, one bench result bit changed, is reported at the
first difference (``MODEL CROSS DIFFERENCE at result 6000 (workload, line 6002): pixel 0 offset 0
(sample None): bench 3d53750a, model 3d53770a``). Outside the target, seeds 1 to 5 with 40 rounds
of workload gave about 37,000 results each, all agreeing. The bench's model treats only mode 0 as
center in its pixel function and relies on the wave model to map mode 3 to center first, which the
cross-check holds by sending every quad through the wave model.
