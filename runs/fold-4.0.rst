fold-4.0, the 4.0 netlist against 3.2's patched RTL
===================================================

Revision 4.0 brings 3.2's STATUS.IDLE and ID 0x50495303 into the sources (commit 9a8049c). Before
any layout, its synthesized netlist was proved equal to 3.2's patched RTL. That reference is the
copy that commit 6910060's own make rule (``eco32_source``) builds: eco/rev3_2.patch applied to
6910060's sources. ``make fold_reference`` takes 6910060 from the checkout's history by ``git
archive``, runs that rule in the copy with none of the calling make's variables, and checks that
the result reads ID 0x50495303. It fails where the commit is missing, as in a shallow clone
(Galjoen-PIS design review, finding 29).

Runs
----

Both runs used the netlist of ``make synth`` at 9a8049c (61,013 cells) with four threads and the
project's equivalence runner, as for the placed netlist: scan_en held at 0, scan_out taken off
both sides, both clocks listed, the nine macros compared at their pins.

=========================  ==========================================  =====================
Target                     Reference                                   Result
=========================  ==========================================  =====================
``make fold_equiv``        6910060 with eco/rev3_2.patch               proved equal (exit 0)
``make fold_equiv_bad``    the same, with ID bit 0 cleared             difference found
                           (0x50495302) in a copy of pis_ahb.sv        (exit 1), as required
=========================  ==========================================  =====================

The bad target passes only on the checker's exit status for a difference found, so a refusal, a
time-out or no answer fails it. The checker's verdict lines are in tools/logs/fold_4.0.txt.

Notes
-----

The proof pairs no registers by name, so it holds for the netlist's function at the ports from
reset and says nothing about the names of idle_q and its synchronizer. Those names are held by
sign-off's crossings check, which lists u_alloc.idle_q with the other status-bit synchronizers,
and by the bench. ``make signoff`` runs the proof again on the release run's own netlist before
the layout stages.
