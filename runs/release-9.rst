release-9, clean-checkout sign-off of revision 3.1 under the release bars
=========================================================================

release-9 was ``make signoff`` in a fresh clone of commit 0ece4a1, beside the locked limits, with
``build`` linked to an empty folder and four threads in the flow, so that the sign-off command ran
with ``--release``. It rebuilt synthesis and the whole layout, spare cells included, from the
committed files, and make exited with status 0 after 50 minutes.

Revision 3.1 is 3.0's netlist laid out again with 39 spare groups (Galjoen-PIS specification,
section Spare cells), with the bench's mixed-clock scenarios scheduled from observed events
(record bench-ratio). The finished DEF is byte-identical to that of r31-2 (sha256 f1130864...),
the layout that the records r31-layout and the integration notes describe.

Verdict
-------

::

    SIGNOFF PASS galjoen_pis: 31 passed; not applicable: frozen, antenna, levels

Both goals passed (power_mw 83.55 against at most 83.8, bench_quads_per_kcycle 827 against at
least 827) with every locked limit. The lock check passed 2 of 2 items (the bench is no longer
locked). The not-applicable checks: the
configuration freezes nothing, the kit has no antenna rules, and no macro is a hardened block with
a gds and no netlist.

Every project check of ``make signoff`` passed in the same run: the nine checks of ``make checks``
(pix_clk 317.6 to 348.2 ps with 30.5 ps of skew, port registers -4.6 to +4.8 ps against
release-6, SLVT 9.78%, grant loop +179.5 / +379.4 / +493.4 ps at SS / TT / FF, 16 chains of 893
and 894 shifting with 0 wrong bits, the four-state reset on the RTL and the netlist, 827 quads per
1,000 cycles on the routed netlist, the views on their own, the models within 2 ps, 1,455 LEF pins
equal), the floorplan and scan check with the spare counts (39 groups, 78 spare flops on the
chains, 39 of 39 pairs stitched first into second alone, no spare output beyond the scan path), the
eleven proofs, the model cross-check (9,087 results), the deliberate bugs of the bench (13 of 13
lines caught) and the power by unit (83.860 mW, +0.37% against sign-off). The excerpt is in
signoff_excerpt.txt, release-8's beside it in signoff_excerpt_release-8.txt, and the ten worst
grant-loop paths at each corner are in grant_paths.rst.

Figures
-------

============================== ====================== ======================
Figure                         release-8 (3.0)        release-9 (3.1)
============================== ====================== ======================
commit                         5716dbf                0ece4a1
spare groups                   none                   39 (546 cells)
verdict                        PASS, release bars     PASS, release bars
setup slack, SS                +23.5 ps               +21.5 ps
hold slack, FF                 +6.5 ps                +5.9 ps
testbench runs                 12 of 12               12 of 12
coverage, lines / branches     100% (904) / 100%      100% (904) / 100%
                               (353)                  (353)
mutants, default draw          29 of 30, 20 of 20     29 of 30, 20 of 20 [1]_
gatesim                        24 of 24               24 of 24
faults                         11 of 11               11 of 11
power, TT, workload            83.15 mW               83.55 mW
power by unit, total           83.472 mW              83.860 mW
static drop, VDD / VSS         0.86% / 0.79%          0.82% / 0.79%
cells at synthesis             61,316                 61,316
cell area after routing        10,868 um2             10,978 um2
pix_clk insertion at SS        319.1 to 348.6         317.6 to 348.2
pix_clk skew at SS             29.5 ps                30.5 ps
chains                         16 of 889              16 of 893 and 894
DRC violations (50 windows)    0                      0
make signoff                   58 min                 50 min
============================== ====================== ======================

.. [1] The default draw's only survivor is again mutant 28, lane 0's rest_upper without rest_live,
   answered by ``make proof-rest-upper``. In the control draw the command set mutant 107 aside by
   its own rule and redrew it; ``make proof-lane-valid`` answers it. Both proofs ran in this
   release.

Two more DRC draws of the same layout, ``signoff run --only drc --seed 21`` and ``--seed 23`` on
the byte-identical rebuild in the working build, found no violation either.

Spares in the power
-------------------

The power by unit reports the spare cells as a group of their own: 546 cells drawing 0.097 mW,
all of it the sequential power of the 78 spare flops, whose clock pins toggle every cycle while
their data stay at the tie. 70 of them are on the free-running pix_clk tree. The sign-off power
rose by 0.40 mW from release-8, so the other 0.30 mW lies in the clock tree that drives the new
sinks and in the repair of the new placement; release-8's power by unit by group was not kept, so
that split was not measured group by group. The 0.25 mW left under the goal made the plan's clock
gate for the spare flops unnecessary, and it was not built.

Base-layer digest
-----------------

``make base_digest`` wrote views/release-3.1/galjoen_pis.base.txt from the release run's finished
DEF: 356,893 instances (fill, taps and the nine macros included) with their masters, places and
orientations, a sha256 over the whole list, one for each 10.8 um band and a count by master. The
rebuilt layout in the working build compared equal (``make base_digest_check``), and a copy with
spare_00_flop_0 one site further east failed the comparison, naming its band
(``make base_digest_check_moved``).
