release-8, clean-checkout sign-off of revision 3.0 under the release bars
=========================================================================

release-8 was ``make signoff`` in a fresh clone of commit 5716dbf, beside the locked limits, with
``build`` linked to an empty folder and four threads in the flow, so that the sign-off command ran
with ``--release``. It rebuilt synthesis and the whole layout from the committed files. It began
at 21:34:56 and make exited with status 0 after 58 minutes.

Against release-7 (commit 3bfd2e5), the commits changed only the bench's time precision, from
1 ns / 1 ps to 1 ns / 100 fs (commit 038cac4, record bench-909), emptied tb/pending, and added
``make bench-periods`` and documents. The layout's inputs did not change. release-7's own DEF was
not kept, so the finished DEF of release-8 was compared with that of a rebuild of 3bfd2e5 (``make
synth finish`` in another fresh clone, same four threads): the two are byte-identical (sha256
98ed89dd...), and release-7 had recorded its DEF as byte-identical to r30-3's.

Verdict
-------

::

    SIGNOFF PASS galjoen_pis: 31 passed; not applicable: frozen, antenna, levels

Both goals passed (power_mw 83.15 against at most 83.8, bench_quads_per_kcycle 827 against at
least 827) with every locked limit. The lock check compared the clone's copies with the locked
files beside it (3 of 3). The not-applicable checks: the configuration freezes nothing, the kit
has no antenna rules, and no macro is a hardened block with a gds and no netlist.

Every project check of ``make signoff`` passed in the same run: the nine checks of ``make checks``
(pix_clk 319.1 to 348.6 ps with 29.5 ps of skew, port registers -5.6 to +6.6 ps against
release-6, SLVT 8.28%, grant loop +83.4 / +314.6 / +445.0 ps at SS / TT / FF, 16 chains of 889
shifting with 0 wrong bits, the four-state reset on the RTL and the netlist, 827 quads per 1,000
cycles on the routed netlist, the views on their own, the models within 2 ps, 1,455 LEF pins
equal to 2.1's), the floorplan and scan check (55.61% in the frozen outline), the eleven proofs,
the model cross-check (9,087 results), the deliberate bugs of the bench (13 of 13 lines caught)
and the power by unit (83.472 mW, +0.39% against sign-off). The excerpt is in
signoff_excerpt.txt, release-7's beside it in signoff_excerpt_release-7.txt.

Figures
-------

============================== ==================== ====================== ======================
Figure                         release-6 (2.1)      release-7 (3.0)        release-8 (3.0)
============================== ==================== ====================== ======================
commit                         f7a124c              3bfd2e5                5716dbf
bench time precision           1 ps                 1 ps                   100 fs
verdict                        PASS, release        FAIL, release          PASS, release
                               bars                 bars (bench open)      bars
setup slack, SS                +38.8 ps             +23.5 ps               +23.5 ps
hold slack, FF                 +7.2 ps              +6.5 ps                +6.5 ps
testbench runs                 12 of 12             10 of 12               12 of 12
coverage, lines / branches     100% / 100%          not taken              100% (904) / 100%
                                                                           (353)
mutants, default draw          29 of 30,            not drawn              29 of 30,
                               19 of 20                                    20 of 20 [1]_
gatesim                        24 of 24             20 of 24               24 of 24
faults                         -                    6 of 11                11 of 11
power, TT, workload            71.93 mW             83.04 mW               83.15 mW
workload, simulated            12,826 ns at         11,207 ns at 910 ps    11,196 ns at 909 ps
                               1,042 ps
power by unit, total           72.125 mW            83.517 mW              83.472 mW
static drop, VDD / VSS         0.73% / 0.70%        0.86% / 0.79%          0.86% / 0.79%
cells at synthesis             60,613               61,316                 61,316
cell area after routing        10,236 um2           10,868 um2             10,868 um2
pix_clk insertion at SS        314.3 to 342.4       319.1 to 348.6         319.1 to 348.6
DRC violations (50 windows)    0                    0 (seeds default,      0 (seeds default,
                                                    5, 7)                  13, 17)
make signoff                   78 min               88 min                 58 min
============================== ==================== ====================== ======================

.. [1] The default draw's only survivor is mutant 28, lane 0's rest_upper without rest_live,
   answered by ``make proof-rest-upper`` (record mutants-904). In the control draw the command set
   mutant 107, lane 5's in_valid stuck at 1, aside by its own rule without proof and redrew it, as
   it did in release-5; ``make proof-lane-valid`` answers it and ran in this release.

Power ran on the workload at exactly 909 ps: the check's own items state that the workload runs
pix_clk at 0.909 ns and fab_clk at 2.5 ns, the periods that the func mode signs off. With the
1 ps precision of release-7 the simulated clock was 910 ps. The power moved from 83.04 to 83.15
mW (+0.13%), close to the ratio of the two clock rates (910 / 909 = +0.11%), and runs/signoff.csv
now records 83.1503 mW (``signoff run --only power,ir --record`` on a layout byte-identical to
the release's).

The make signoff time fell from 88 to 58 minutes on the same commands, on another machine.

More DRC draws
--------------

The DRC check judges a draw of 50 of the die's 247 windows. On a layout byte-identical to the
release's it was run twice more, each with its own folder (``signoff run --only drc --seed N --out
build/so_drc_seedN``): seeds 13 and 17, 50 windows each, both with 0 violations (3 of 3 items
passed). With release-7's seeds 5 and 7 and the default draw, five draws of 50 have now passed on
this layout; how many distinct windows they cover was not counted, and windows that none of them
drew are not judged.

Other draws at 909 ps
---------------------

The mutant draws with ``--seed 3`` and ``--seed 11`` were run at commit 5716dbf (``signoff run
--only design,bench,coverage,mutants --seed N``). They gave the figures that record mutants-904
measured at 0.904 ns, with the same survivors: seed 3, 29 of 30 and 19 of 20 (survivors 23 and
110, ``make proof-buffer-quads`` and ``make proof-write-index``); seed 11, 27 of 30 and 19 of 20
(survivors 6, 16 and 20 and control 97, ``make proof-read-valid``, ``proof-lane-reset``,
``proof-rest-trailing`` and ``proof-group-write``).

Not checked
-----------

Glitch power; any figure inside the register-file macros, which have a typical-only timing view
and no layout; the fab_reset run at pix periods where its waiting-clear plan misses (record
bench-909); gatesim at periods other than 0.909 ns; the DRC windows that no draw took.
