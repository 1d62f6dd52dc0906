eco32-function, the RTL, model and bench of revision 3.2
========================================================

Revision 3.2 adds STATUS bit 2, IDLE, and changes ID to 0x50495303 (Galjoen-PIS interface,
section Idle status (revision 3.2)). The change is the patch eco/rev3_2.patch on the RTL, bench
and model of 3.1, which ``make eco32_source`` applies to a copy under build/eco32/src. The
sources of 3.1 are not changed. This record covers the function side only. The layout change on
3.1's database, its equivalence, crossings, timing and frozen checks are not run here.

The new logic
-------------

The slot allocator's ``reserved`` count already rises at the handshake of a quad that opens a
wave and falls one edge after the message is taken, through retire_q. Its next state is
``reserved_held + reserve``, so idle_q is loaded with the zero test of that next state::

  assign reserved_next = reserved_held + 5'(reserve);
  idle_q <= reserved_next == 5'd0;      // cleared by pix reset

The test counts the opening quad of its own edge, so idle_q falls at that edge, and a wave that
opens as the last message is taken keeps the count at one. It leaves out the message of its own
edge (wc_ready reaches no adder), so idle_q rises one edge after the last message. idle_q crosses
through ``pis_sync u_cdc.u_idle_sync`` on fab_clk, cleared by fab reset, whose first stage is
``u_cdc.u_idle_sync.first_stage`` and feeds only the second. STATUS returns the synchronized bit
in bit 2, and ID_VALUE is 0x50495303.

Synthesis of the patched copy with the frozen settings (``make eco32_synth``) gave 61,013 cells
with 14,231 registers, against 61,325 and 14,228 for 3.1's sources in the same synthesis. The
three new registers are u_alloc.idle_q and the two stages of u_cdc.u_idle_sync. The other
difference is synthesis choosing other structures across the design, so the cell counts do not
compare. In the patched netlist the new cones are these:

========================== =========================================================================
Part                       Cells in the patched netlist
========================== =========================================================================
u_alloc.idle_q             DFFHQNx1, with its D from an OA211x2 that takes pix reset and a zero test
                           merged into the count's adder (about a dozen cells shared with reserved)
u_cdc.u_idle_sync          two DFFHQNx1 on fab_clk, each behind a NOR2x1 for its fab reset
STATUS bit 2               one OA331x1 and an INVx1 (idle_q's synchronized bit in word 1) into the
                           AO32x1 that loads read_data[2]
ID bit 0                   the word 0 term of read_data[0] now gives 1
========================== =========================================================================

Built by hand from spares, the zero test of the five next-state bits is two NOR2, one NAND2 and
one NOR2, and the reset gate is one more gate.

Bench
-----

Every STATUS read in every run is now judged for IDLE. The bench keeps the port-side wave count
and marks the pix edge after each handshake that makes the count zero or non-zero (the edge of
the change itself for pix reset and its release). Once three fab edges have passed after the
mark, a read must return the new value, and after a fab release the reads of the first two
cycles must return 0. Each schedule is taken from observed edges. The runs add these scenarios:

============ =========================================================================================
Run          Scenario
============ =========================================================================================
ahb          eight waves each opening at the edge of the previous wave's message (the bench checks
             that the two edges are equal), STATUS read at every fab edge, and ID 0x50495303
repair       six open repairs into an idle block, three in mode 3, with their messages held
pix_reset    STATUS read at every fab edge through the reset in mid-traffic, through a pix reset of
             an idle block, and through one asserted while pix_clk is held high for 20 ns
fab_reset    six reads from the first cycle after a fab release, idle and in traffic
backpressure STATUS read at every fab edge while wc_ready toggles and is random
============ =========================================================================================

``make eco32_bench`` passed all twelve runs at 0.909 ns with fab_clk at 2.5 ns (workload 827,
center stream 1,000, as in 3.1). The runs judged 4 to 286 IDLE reads each (ahb 216, backpressure
286, fab_reset 184, repair 100, pix_reset 83). ``make eco32_bench_periods`` passed all 288 runs at
pix periods of 0.900, 0.902, 0.908, 0.909, 0.916, 0.95, 1.042 and 1.1 ns, each with fab periods of
2.4, 2.5 and 2.6 ns.

Six deliberate bugs in the patched copy's tests/faults, added by the patch, each fail their
checks (``make eco32_bench_faults``, 22 of 22 lines caught with the 13 lines of 3.1's eleven bugs):

====================== ========= ===========================================================================
Bug                    Run       First line of its check
====================== ========= ===========================================================================
idle_from_free_bits    ahb       IDLE reads 1 while a wave is inside, for 1 pix and 3 fab cycles or more
idle_from_free_bits    repair    IDLE reads 1 while a wave is inside, for 1 pix and 3 fab cycles or more
idle_kept_in_pix_reset pix_reset IDLE reads 1 during pix reset, for 1 pix and 3 fab cycles or more
idle_kept_in_pix_reset pix_reset IDLE reads 1 at the first fab edge after a pix release
idle_sync_kept         fab_reset IDLE reads 1 in fab cycle 2 after a fab release, before the synchronizer
                                 took the pix state
idle_three_stages      ahb       IDLE reads 0 with no wave inside, for 1 pix and 3 fab cycles or more
idle_three_stages      fab_reset IDLE reads 0 with no wave inside, for 1 pix and 3 fab cycles or more
idle_masked_by_reset   pix_reset IDLE reads 0 with no wave inside (pix_clk stopped, pix reset asserted)
id_unchanged           ahb       ID reads 50495302, revision 3.2 is 50495303
====================== ========= ===========================================================================

The first bug is the design that the design review rejected (finding 21). The free bits trail a
wave that opens at the edge of the last message, and an open repair into an idle block, and
IDLE read 1 with a wave inside in both runs.

Model
-----

The patched model adds BLOCK_ID, status_word and idle_register, the idle register edge by edge
from the quads that open a wave, the messages taken and pix reset. ``make eco32_model`` passed
(4,229 checks, against 4,217 of 3.1), and ``make eco32_model_bad``, on a copy whose register
leaves out the opening quads of its own edge, failed 7 checks as it must. ``make
eco32_model_cross`` agreed on 9,087 results. 3.1's ``make model`` and ``make model-cross`` are
unchanged, since main's model is not touched.

Sign-off checks of the sources
------------------------------

``signoff run signoff/galjoen_pis_eco32.toml --only lock,design,bench,coverage,mutants,rtl``, in
a clone of commit c6b34ab whose build links to the build folder of the make calls above:

============================ ======================== ========================
Figure                       3.1 (release-8, 3.0 RTL) 3.2 patched copy
============================ ======================== ========================
bench runs                   12 of 12                 12 of 12
lines covered                904 of 904               909 of 909
branches covered             353 of 353               355 of 355
mutants, all modules         29 of 30                 29 of 30
mutants, control             20 of 20                 20 of 20
============================ ======================== ========================

The survivor is 28, lane 0's rest_live stuck at 1 in rest_upper, the survivor of 3.0's default
draw. ``make proof-rest-upper`` proved it again on the lane's file, which the patch does not
change, and its -bad run found a counterexample. The command set the control mutant 107, lane
5's in_valid stuck at 1, aside by its rule and redrew it, as in release-5 and release-8, and
``make proof-lane-valid`` and its -bad run passed as before. No mutant fell in the new logic.

The rtl check failed because it cannot run: it compares the final netlist with the RTL, and
build/eco32/layout does not exist until the layout change is made. The verdict line was::

  SIGNOFF FAIL galjoen_pis-eco32 (not signed off): 5 passed; failed: rtl; not run: gatesim, ...

What was not run
----------------

The layout change and every layout, timing, crossing, equivalence, frozen, power and gate-level
check of 3.2 are left for the ECO stage. The [frozen] table, layout files and goals of the
sign-off configuration name the paths that stage is expected to write. The deliberate bugs are
run by make and are not listed as [[fault]] entries, because the sign-off command plants a
fault's patch in the project's own files and not in the copy. The specification's Testbench
section does not yet list the IDLE outcomes, which stand in this record.
