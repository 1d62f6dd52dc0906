release-7, clean-checkout sign-off of revision 3.0 under the release bars
=========================================================================

release-7 was ``make signoff`` in a fresh clone of commit 3bfd2e5, beside the locked limits, with
``build`` linked to an empty folder and four threads in the flow, so that the sign-off command ran
with ``--release``. It rebuilt synthesis and the whole layout from the committed files. Its
finished DEF is byte-identical to that of r30-3 (record r30-layout), and every project check gave
r30-3's figures.

Verdict
-------

::

    SIGNOFF FAIL galjoen_pis (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim,
      faults; not applicable: lock, frozen, antenna, levels

The release bars allow no open item, and the locked testbench's repair and fab_reset runs fail at
0.909 ns on faults of the bench itself (tb/pending), so the release is not signed off. The same
two runs fail under gatesim on both netlists, and coverage and the mutant draw cannot run, since
every run must pass with no mutant on. Five of the eleven deliberate bugs lie in those runs, so
the faults check can only judge the other six, which it caught.

::

    FAIL  bench        14 of 16 items passed
            fail run/test=fab_reset: %Error: galjoen_pis_tb.sv:115: Assertion failed in galjoen_pis_tb.end_run
            fail run/test=repair: %Error: galjoen_pis_tb.sv:115: Assertion failed in galjoen_pis_tb.end_run
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      20 of 24 items passed
    FAIL  faults       6 of 11 items passed
    PASS  record       17 of 17 items passed
    PASS  goals        5 of 5 items passed

The lock check has nothing to judge in a clean clone, which holds no locked copy beside it; the
limits are the ones that the lock check passed against in the working checkout (run r30-2).
Sign-off's worst setup path at SS is wc_ready to u_input.quad_ready at +23.5 ps, its worst hold
path a scan input at FF at +6.5 ps (excerpt in signoff_excerpt.txt).

Make exited with status 2 (the sign-off command's failure) after 88 minutes. Every project check passed: the nine checks of
``make checks`` (clock, SLVT share, grant-loop paths, scan shift through all 16 chains, four-state
reset on the RTL and the netlist, the workload on the routed netlist, the views on their own, the
timing views' correlation within 2 ps, the LEF pins against 2.1's), the floorplan and scan check,
the eleven proofs, the model cross-check (9,087 results), the deliberate bugs of the bench (13 of
13 lines caught) and the power by unit.

Figures
-------

============================== ==================== ======================
Figure                         release-6 (2.1)      release-7 (3.0)
============================== ==================== ======================
commit                         f7a124c              3bfd2e5
pix_clk period                 1,042 ps             909 ps
verdict                        PASS, release        FAIL, release
                               bars                 bars (bench open)
setup slack, SS                +38.8 ps             +23.5 ps
hold slack, FF                 +7.2 ps              +6.5 ps
grant loop, SS / TT / FF       +212.9 / +452.3      +83.4 / +314.6
                               / +584.1 ps          / +445.0 ps
power, TT, workload            71.93 mW             83.04 mW
power by unit, total           72.125 mW            83.517 mW
static drop, VDD / VSS         0.73% / 0.70%        0.86% / 0.79%
cells at synthesis             60,613               61,316
registers                      12,491               14,228
cell area after routing        10,236 um2           10,868 um2
pix_clk insertion at SS        314.3 to 342.4       319.1 to 348.6
skew at SS                     28.1 ps              29.5 ps
port registers, change         -3.4 to +3.6 ps      -5.6 to +6.6 ps
                               against release-1    against release-6
SLVT share                     8.12%                8.28%
scan chains                    16 of 780 to 781     16 of 889
mutants, default draw          29 of 30,            not drawn; 29 of 30,
                               19 of 20             19 of 20 at 0.904 ns
DRC violations (50 windows)    0                    0 (seeds default, 5, 7)
make signoff                   78 min               88 min
============================== ==================== ======================

More DRC draws
--------------

The DRC check judges a draw of 50 of the die's 247 windows. On the release layout it was run
twice more with other seeds, each with its own folder (``signoff run --only drc --seed N --out
build/so_drc_seedN``), while the release run went on beside it: seeds 5 and 7, 50 windows each,
both with 0 violations (3 of 3 items passed). The three draws together judged at most 150 of the
247 windows; the windows that none of them drew are not judged.

Not checked
-----------

Coverage and mutants at 909 ps, which sign-off could not take (record mutants-904 took them at a
bench period of 0.904 ns in a scratch copy); gatesim of the repair and fab_reset runs; the five
deliberate bugs that lie in those runs, under sign-off (make bench-faults sees each one's own
check fail only with the bug); glitch power; any figure inside the register-file macros, which
have a typical-only timing view and no layout.
