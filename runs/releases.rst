Releases 1.0 to 3.2
===================

Each release is rebuilt by ``make signoff`` in a fresh clone of its own commit, with ``build``
linked to an empty folder, and each was signed off against the limits committed with it, 1.0 to
2.1 at a pix_clk period of 1,042 ps. Main now carries the limits of revision 3.0 (909 ps), so a
release is rebuilt from its commit and not from main. This record keeps the figures and the state
of each release as they were reported when it was made, and the bench results of revision 3.0 on
the way to its release run. The runs themselves are recorded in release-1, release-2, release-3
and release-5.

Releases
--------

========= ========== ============================================== ========== ======================
Release   Commit     What it is                                     Sign-off   Rebuilt by
========= ========== ============================================== ========== ======================
1.0       b54c2a2    the first full implementation                  release-1  ``make signoff`` at
                                                                    PASS       b54c2a2
1.1       089c25d    1.0 with CONTROL.FORCE_CENTER and ID           release-2  ``make signoff`` at
                     0x50495302, an ECO on the finished layout      PASS       089c25d (1.0, then
                     of 1.0                                                    the ECO)
2.0       d25cbcd    the function of 1.1, re-implemented from       release-4  ``make signoff`` at
                     synthesis with the macro clocks gated          PASS       d25cbcd
2.1       f7a124c    2.0's RTL, constraints, flow and layout, with  release-6  ``make signoff`` at
                     the testbench closed (stated outcomes,         PASS,      f7a124c
                     mutant answers, model cross-check)             release
                                                                    bars
========= ========== ============================================== ========== ======================

Release 2.0 gates each macro clock pin by its port's enable, which takes the block from 92.0 to
71.9 mW at the same function, ports and throughput. Release 2.1 is 2.0's design and layout with its
testbench closed: every outcome that the interface states is held by a check, each mutant that
survived a draw has a test or a proof, and the bench's model is crossed with the reference model.
From 2.1 on, make signoff runs the sign-off command with ``--release``, so that its release bars
are the ones judged. The commits on main between f7a124c and the first change of revision 3.0
(f52bead) changed only documents and records. Main carries the RTL, model and bench of 1.1 in
rtl/, model/ and tb/, so the ECO machinery of 1.1 (its patch, ECO script, make include,
configuration and views) is not on main and stays at 089c25d.

Revision 2.1
------------

Revision 2.1 is commit f7a124c. Its release run, release-6, was ``make signoff`` in a fresh clone
of that commit with ``build`` linked to an empty folder, and the sign-off command ran with
``--release``. Its verdict was **SIGNOFF PASS** under the release bars: 30 checks passed, and
frozen, antenna, levels and faults had nothing to judge. Make exited 0 with every project check,
the floorplan and scan check, the nine proofs, the model cross-check, the deliberate bugs of the
bench and the power by unit passed. The finished DEF is byte-identical to that of release-4, so
the layout figures of 2.0 below hold for 2.1 unchanged, and release-6 reported the same sign-off
figures. The release bars found nothing beyond the plain run (record release-5). The figures of
the testbench are these:

===================== ====================== ================== ========================================
Figure                Target                 revision 2.0       revision 2.1
===================== ====================== ================== ========================================
bench runs            12 at most, under 40 s 12, 1.6 s          12, 2.4 s in the bench simulator
stated outcomes       each held by a check   -                  30 of 30 rows of the specification's
                                                                table, none open
new checks on a bug   each seen to fail      -                  12 of 12 deliberate bugs caught (make
                                                                bench-faults)
model cross-check     no difference          not run            9,087 results agree
mutants, default draw 26 of 30, 14 of 20     29 of 30, 19 of 20 29 of 30, 19 of 20 [4]_
mutants, seed 3       -                      26 of 30, 17 of 20 29 of 30, 19 of 20, rest proved
mutants, seed 11      -                      -                  27 of 30, 19 of 20, rest proved [5]_
DRC windows judged    no violation           50 of 247          3 draws of 50 (seeds default, 5 and
                                                                7), no violation
===================== ====================== ================== ========================================

.. [4] The default draw is the one that sign-off judges. Its survivors are lane 1's pair count
   (make mutant-proof) and lane 5's in_valid stuck at 1 (make proof-lane-valid). The command
   treats the second differently from run to run: release-5 set it aside without proof and read
   20 of 20, release-6 kept it as a survivor and read 19 of 20, both above the bar of 14.

.. [5] Every survivor of the seed 3 and seed 11 draws was answered by a test or, where it changes
   no output that the interface specifies, by a proof (Galjoen-PIS specification, section
   Verification, and record bench-4). The command still lists mutants 23 (seed 3) and 4 (seed
   11), which change wc_quads and rfw_data only while their valid is 0.

Revision 2.0
------------

Revision 2.0 is commit d25cbcd. Every figure below comes from run release-4, ``make signoff`` in a
fresh clone of that commit with ``build`` linked to an empty folder, unless the row names another
run. Its verdict was **SIGNOFF PASS**: 30 checks passed, and frozen, antenna, levels and faults
had nothing to judge. The project's nine checks, the floorplan and scan check, the three proofs
and the power by unit passed in the same run. The release-1 column is 1.0 at commit b54c2a2.

=============================== ================== ================ ==========================
Figure                          Target             release-1        revision 2.0
=============================== ================== ================ ==========================
block power, TT, workload       at most 75.0 mW    92.0 mW          71.9 mW [1]_
clock period (pix_clk)          1,042 ps           +37.0 ps at SS   +38.8 ps setup slack at SS
hold                            0                  +7.1 ps          +7.2 ps (worst over SS, TT, FF)
standard cells                  about 48,000       63,058           60,613 at synthesis [2]_
size check                      at most 72,000     62,939           60,499, buffers and ties aside
macros                          9                  9                9 fakeregfile_128x64, each
                                                                    clock pin gated
die area                        23,700 to 23,711   23,705 um2       23,705 um2, 125.712 x 188.568
core, starting utilization      54%, 1.5:1         54.00%           54.00% at 1.0's freeze,
                                                                    53.20% for the 2.0 netlist
cell area after routing         -                  10,394 um2       10,236 um2
workload, RTL and final netlist at least 827       827              827 quads / kcycle
center stream                   990 quads / kcycle 1,000            1,000
grant loop, worst slack         0                  +349.1 ps at SS  +212.9 SS, +452.3 TT,
                                                                    +584.1 FF ps
pix_clk insertion at SS         300 to 350 ps      313.5 to 343.2   314.3 to 342.4 ps
pix_clk skew at SS              80 ps              29.7 ps          28.1 ps
port registers against rel-1    within 10 ps       -                -3.4 to +3.6 ps
SLVT share of cells             at most 32%        8.44%            8.12%
scan                            16 chains, 5%      780 to 781       16 chains of 780 to 781,
                                                                    shift passes
static IR drop                  1.5% a rail        0.96% / 0.92%    VDD 0.73%, VSS 0.70% [1]_
timing views against the block  a few ps           0.8 ps           at most 0.8 ps
line and branch coverage        90%                passed           100% of 853 lines and 325 branches
mutants                         26 of 30, 14 of 20 29 of 30,        29 of 30, 19 of 20 [3]_
                                                   19 of 20
LEF pins                        as 1.0             -                1,455 pins equal
=============================== ================== ================ ==========================

.. [1] Sign-off power at TT with the workload's activity: sequential cells 14.8 mW,
   combinational cells 9.7, clock network 5.7 and the nine macros 41.7, against
   15.0, 9.9, 5.7 and 61.4 in release-1. Sign-off charges each macro what the kit's Liberty view
   states for the clock edges that its gates let through, and the limits add 1.5 mW an instance,
   13.5 mW of the 41.7. With the macros at 1.5 mW each, as the requirements assume, the block
   would draw about 43.7 mW, so power and drop are pessimistic (Galjoen-PIS specification,
   section IR drop). The IR limit is now the block's share of the requirements' 3% a rail, and the
   top's grid has the other 1.5%.

.. [2] The requirements estimate about 48,000 cells. No admitted lane count lands near it, so
   the specification corrects the planned size (Galjoen-PIS specification, section Cell and
   flip-flop budget). The size check of the sign-off limits plans 48,000 cells and bounds
   synthesis at 72,000.

.. [3] The survivors are those of 1.0 and 1.1: lane 1's pair count (constant 29 read as 25)
   in the all-modules draw, which ``make mutant-proof`` proves changes no output of the lane, and
   lane 5's input valid stuck at 1 in the control draw, which ``make proof-lane-valid`` proves
   changes no array output that the staging reads. In release-3, on the same layout, the
   sign-off command set the second aside by its own rule, without proof, and drew another, so that
   run's control draw read 20 of 20.

Worst setup and hold slack of each mode and corner, in ps, release-1 against revision 2.0:

====== ======== ================== ==================
Mode   Corner   release-1          revision 2.0
====== ======== ================== ==================
func   SS       +37.0 / +27.2      +38.8 / +24.3
func   TT       +236.1 / +16.6     +229.6 / +15.2
func   FF       +295.3 / +7.1      +287.8 / +7.2
shift  SS       +4,788.9 / +22.9   +4,786.3 / +24.3
shift  TT       +4,867.6 / +16.6   +4,868.9 / +15.2
shift  FF       +4,908.0 / +7.1    +4,910.1 / +7.2
====== ======== ================== ==================

The grant loop's ten worst paths at each corner, split into launch clock, cell delay, wire delay
and capture clock, are in runs/grant_paths_release-4.rst, with the worst path to a read gate's enable. The
worst path starts at the scheduler's head-valid bits and ends on a read-address pin of a staging
macro, and no read-gate enable is among the ten worst at any corner. The loop lost 136 ps against
release-1 because its path is built of x1 and x2 cells that no repair sized at this margin.

The power by unit before and after, the duty of each macro port and the derivation of the saving
are in the Galjoen-PIS specification, section Revision 2.0, and in runs/power-baseline.rst and
runs/release-3.rst. The staging unit fell from 57.0 to 38.2 mW and the completion unit, which holds
the mask macro, from 8.7 to 7.8 mW. No further clock or data gating was added, because the
registers that load on few cycles (in u_sched and u_complete) draw at most 2.7 mW.

The IR figure is a static drop with ideal supplies at the block's 11 VDD and 12 VSS pin shapes
on M9, its feed points. There is one level, a flat block with no hardened partitions, so timing
across a hierarchy does not apply.

Releases 1.0 and 1.1
--------------------

Release 1.0 (commit b54c2a2) gave SIGNOFF PASS in run release-1 with 30 checks, and release 1.1
(commit 089c25d), the ECO that added CONTROL.FORCE_CENTER on the finished layout of 1.0, gave
SIGNOFF PASS in run release-2 for both 1.0 and the ECO (records release-1, eco1 and release-2 in
runs/, and the excerpts signoff_excerpt_release-1.txt and signoff_excerpt_eco1.txt). Their views
stay at their commits.

RTL freeze of 2.0
-----------------

The RTL of revision 2.0 is frozen at commit 94afd7a, the last commit that changed rtl/ or
design.json. Its first layout, r20-1, was placed at commit f0a019c, and every 2.0 layout above
was built from that RTL. A later change of the RTL needs a reason from a report, a review finding
or a failing test.

CI at 2.1
---------

CI (``make ci``) runs the model cross-check, the sign-off checks that need only the sources
(lock, design, bench, coverage, mutants), synthesis, the flow to detailed placement, the flow checks on it (no
unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies),
the equivalence proof of the placed netlist against the RTL, the early sign-off of the placed
design and the floorplan and scan check. In a fresh clone with an empty HOME it passed all 9
steps in 568 s at commit 918bd6b and in 643 s at commit 3f9e83a. Make ``build`` a link to a folder outside the checkout before building by hand.

State at release 2.1
--------------------

What was closed and open at release 2.1 follows as the README gave it. The items on the
register-file model, the DRC draws, the scan load and the power-by-unit script carry over to
revision 3.0, and the mutant figures and their proofs belong to the RTL of 2.1.

Closed: the release sign-off of revision 2.1 (SIGNOFF PASS under the release bars, run release-6,
commit f7a124c) on 2.0's layout; the testbench's checks of every outcome that the Galjoen-PIS
interface states for requests that meet, transfers that meet a reset and each reset, each new check
seen to fail on a deliberate bug; answers to every survivor of the seed 3 and seed 11 mutant draws;
the bench's model crossed with the reference model in CI; two more DRC draws of the release layout
(seeds 5 and 7), without violation. The full sign-off of revision 2.0 (run release-4) with both
goals of its configuration, power at most 75.0 mW and the workload at least 827 quads per 1,000
cycles, and every locked limit, the IR drop at the block's 1.5% share among them; the project's
checks on the 2.0 layout (clock insertion and skew with the port registers against release-1, SLVT
share, grant-loop paths with the read gates, scan shift through all 16 chains, four-state reset,
the workload on the routed netlist, the hand-off SDC on the views alone, the timing views'
correlation, the LEF pins against 1.0's released LEF), each seen to fail on a bad input; the power
by unit on the baseline and on 2.0, which fails on a bad input too; the floorplan and scan check;
the hand-off views, held by sign-off to the committed ones in views/; the ECO stage's hold repair,
which on the 2.0 layout touched no net, since setup and hold were met. Synthesis warns that the
message's read of ``buffer_quads`` at ``head_buffer`` (rtl/pis_complete.sv, line 292) can pass the
array's three entries; ``make proof-head-buffer`` proves that head_buffer never holds 3 after a
reset, so the read is unreachable (record proof-head-buffer; its harness was mended for the gated
macro wrapper in record release-3).

Open:

- The design is 60,613 cells against the requirements' estimate of about 48,000 (footnote 2).
- Mutants that no test at the ports can catch are answered by proofs, not tests. In the default
  draw one survives, and one other was set aside by the command without proof.
  Lane 1's trailing-zero count of the pair term is proved to change no output of the lane (``make
  mutant-proof``, run bench-2). Lane 5's input valid stuck at 1 is proved to change no output of
  the evaluation array that the staging reads (``make proof-lane-valid``); the step from there to
  the block's ports, and the premise that a lane's valid result does not depend on its idle
  cycles, rest on reading the RTL (record proof-lane-valid in runs/).
- Two survivors, mutant 23 of the seed 3 draw and mutant 4 of the seed 11 draw, change an output
  (wc_quads, rfw_data) in cycles whose valid is 0. The interface leaves those values unspecified,
  the proofs hold every specified value, and sign-off keeps counting them as survivors. Every
  survivor proof covers a unit or the evaluation array, and the step from there to the block's
  ports, with the assumptions that each proof states about its neighbours, rests on reading the
  RTL (records proof-completion, proof-stage-mutants, proof-lane-mutants, proof-lane-valid).
- The testbench places the CONTROL access "in the first cycle after a pix reset" at the first
  fab_clk edge inside the first pix_clk cycle after the release, since the AHB port is on the
  other clock. Two of its checks rest on latencies that the specification derives from the RTL:
  the first quad at the fifth edge after a long pix reset, and the error event three edges after
  its quad. The order of writes between banks beyond the round-robin rule is not promised and not
  checked.
- Functional operation after a scan load must begin with both resets (Galjoen-PIS integration
  notes, section Scan), because the head_buffer proof holds from a reset on; a scan load can still
  put 3 into head_buffer until the next reset.
- The DRC check judges draws of 50 of the die's 247 windows. Three draws (the default and seeds 5
  and 7) passed on the release layout, and the windows that none of them drew are not judged.
- The 2.0 netlist fills the frozen outline at 53.20%, below the 54% from which the outline was
  derived at 1.0's RTL freeze; the outline is held by the locked die-area goal.
- The register-file macros have typical timing views only and no layout. Sign-off treats them as
  black boxes at their LEF pins, and paths that touch them are estimates. Block power and IR drop
  rest on the same view and are estimates, pessimistic against the requirements' 1.5 mW a macro
  (footnote 1).
- The power-by-unit script assigns each logic cell to the unit whose registers it feeds, since the
  netlist is flat, so the grant loop's logic counts to u_stage. It runs at TT only, without glitch
  power, and lies 0.2 to 0.3% above sign-off's total.

Revision 3.0 so far
-------------------

Revision 3.0 closes the function of 2.1 at 909 ps (Galjoen-PIS specification, section Revision
3.0). It is not signed off, and its release run has not been made.

The locked testbench was run at commit 9f9f459, the last commit that changed the RTL, with rtl/ and
tb/ unchanged in the working tree: ``make bench`` in the four-state simulator at the design's
0.909 ns, and the same twelve runs in a Verilator build of the bench (as tb/run_bench.sh builds
it) at 0.909 and at 1.042 ns. The RTL of 2.1 (commit f7a124c) was run with the same bench in the
four-state simulator at 0.909 ns.

================ ================ ================ ================ ================
Run              3.0 at 0.909 ns  3.0 at 1.042 ns  2.1 at 0.909 ns  Figure at 0.909
================ ================ ================ ================ ================
smoke            pass             pass             pass             -
arith            pass             pass             pass             -
pix_reset        pass             pass             pass             -
fab_reset        FAIL, bench      pass             FAIL, bench      -
config           pass             pass             pass             -
repair           FAIL, bench      pass             FAIL, bench      -
backpressure     pass             pass             pass             -
busy             pass             pass             pass             -
workload         pass             pass             pass             827 quads /
                                                                    kcycle
center_stream    pass             pass             pass             1,000 quads /
                                                                    kcycle
ahb              pass             pass             pass             -
short_waves      pass             pass             pass             -
================ ================ ================ ================ ================

Both simulators gave the same verdicts and the same lines for revision 3.0:

::

    ERROR fab_reset, pix cycle 434, fab cycle 158: bench: reserved quad accepted at 395.395 ns, planned for 395.371 ns
    ERROR fab_reset, pix cycle 585, fab cycle 213: bench: reserved quad accepted at 532.805 ns, planned for 532.795 ns
    ERROR fab_reset, pix cycle 590, fab cycle 215: bench: waiting clear: the reset comes too late to meet the waiting clear
    ERROR repair, pix cycle 2024, fab cycle 737: bench: reserved quad accepted at 1842.295 ns, planned for 1842.289 ns
    ERROR repair, pix cycle 2137, fab cycle 778: bench: reserved quad accepted at 1945.125 ns, planned for 1945.118 ns
    ERROR repair, pix cycle 2251, fab cycle 819: bench: reserved quad accepted at 2048.865 ns, planned for 2048.857 ns
    ERROR repair, pix cycle 2425, fab cycle 883: bench: reserved quad accepted at 2207.205 ns, planned for 2207.196 ns

Both faults lie in the bench, and the RTL of 2.1 gives the same lines. The bench drives pix_clk
with a half period of 0.4545 ns, which its 1 ns / 1 ps timescale rounds to 455 ps, so the
simulated clock runs at 910 ps (151 cycles between the first two fab_reset lines take 137.41 ns).
The bench plans the edge of a reserved quad as a multiple of 0.909 ns from an earlier edge and
allows 1 ps, so the plan lies one picosecond a cycle behind the simulated edges. The waiting-clear
fault comes from the task that checks a clear dropped by a fab reset. It waits for its reserved
quad on pix_clk edges and then expects to stand no later than the fourth fab_clk edge after it
queued the two clears, which depends on how the pix_clk edges fall against fab_clk.

The two runs were repeated in the four-state simulator at other periods:

=========== ======================= ======================= =======================
Period (ns) fab_reset, RTL of 3.0   fab_reset, RTL of 2.1   repair, RTL of 3.0
=========== ======================= ======================= =======================
0.900       pass                    pass                    pass
0.902       waiting clear           waiting clear           pass
0.904       pass                    pass                    pass
0.908       waiting clear           waiting clear           pass
0.909       both faults             both faults             reserved quad
0.910       waiting clear           waiting clear           pass
0.912       pass                    pass                    pass
0.916       waiting clear           waiting clear           pass
0.920       waiting clear           pass                    pass
0.930       pass                    waiting clear           pass
1.042       pass                    pass                    pass
=========== ======================= ======================= =======================

The reserved-quad fault appears only at 0.909 ns, the one period of the set whose half period is
not a whole picosecond. The waiting-clear fault comes and goes with the period on both RTLs, and
at 0.920 and 0.930 ns it moves with the design's traffic. The design is not changed for either
fault, and the locked bench is not changed. Both runs stand open in tb/pending, whose row lets any
bench item stand open while 3.0 is brought to sign-off at 909 ps. The sign-off command's release
bars allow no open item, so ``make signoff``, which runs it with ``--release``, cannot pass while
these two runs fail.

Not run here: synthesis, layout, sign-off and the gate-level runs of 3.0, which its release run
would give.

Since this section was written, the bench's time precision became 100 fs (commit 038cac4). The
reserved-quad drift is gone and all twelve runs pass at 0.909 ns; the waiting-clear fault still
comes and goes with the period (record bench-909). Revision 3.0 was then signed off under the
release bars in release-8 (record release-8).

Revisions 3.1 and 3.2
---------------------

These were the README's targets and results for 3.1 and 3.2 at commit a7d4cc3, when both were
signed off by release-11. Both stay buildable at commit 6910060, with the 3.2 ECO stage, its patch
and its configuration.


The targets are those of the Galjoen-PIS specification, sections Revision 3.0 and Spare cells, and
of the locked sign-off limits. Every figure of 3.1 comes from its release run, release-9: ``make
signoff`` in a fresh clone of commit 0ece4a1 with ``build`` linked to an empty folder, the
sign-off command under ``--release`` (record release-9). The release run of 3.2, release-10,
and release-11 rebuilt the same layout and gave the same figures for 3.1. The figures of 3.2 follow
the table.

=============================== ======================== ============================ ===========
Figure                          Target                   Revision 3.1                 Run
=============================== ======================== ============================ ===========
clock period (pix_clk)          909 ps at SS             +21.5 ps setup slack at SS   release-9
hold                            0 at SS, TT and FF       +5.9 ps (worst, FF)          release-9
grant loop, worst slack         0 at each corner         +179.5 SS, +379.4 TT,        release-9
                                                         +493.4 FF ps
block power, TT, workload       at most 83.8 mW          83.55 mW [r31a]_                release-9
static IR drop                  1.5% a rail              VDD 0.82%, VSS 0.79%         release-9
workload, RTL and final netlist at least 827 quads /     827                          release-9
                                kcycle
center stream, RTL              at least 990             1,000                        release-9
testbench runs at 0.909 ns      12 of 12, RTL and both   12 of 12, gatesim 24 of 24   release-9
                                netlists                 [r31b]_
spare cells                     about 40 groups of 12,   39 groups, 468 spares and    release-9
                                on about 25 um           78 ties, 78 flops on the
                                                         chains in 39 pairs
standard cells                  about 48,000, at most    61,316 at synthesis, 61,061  release-9
                                72,000                   in the size check [r31c]_
die area                        23,700 to 23,711 um2     23,705 um2, 125.712 x        release-9
                                                         188.568
netlist in the frozen outline   at most 56%              55.61%                       release-9
pix_clk insertion at SS         300 to 350 ps            317.6 to 348.2 ps            release-9
pix_clk skew at SS              80 ps                    30.5 ps                      release-9
port registers, against         within 10 ps             -4.6 to +4.8 ps              release-9
release-6
SLVT share of cells             at most 32%              9.78%                        release-9
scan                            16 chains within 5%      16 chains of 893 and 894,    release-9
                                                         shift passes
line and branch coverage        90%                      100% of 904 lines and 353    release-9
                                                         branches
mutants                         26 of 30, 14 of 20       29 of 30, 20 of 20, the      release-9
                                                         survivor proved
LEF pins and outline            equal to 3.0's           LEF byte-identical           release-9
DRC, LVS                        no violation             0, LVS passes                release-9
=============================== ======================== ============================ ===========

.. [r31a] The macros' power rests on the register files' typical view, with the limits' 1.5 mW an
   instance added, so power and drop are estimates. The workload ran 11,196 ns with pix_clk at
   exactly 909 ps.
.. [r31b] The bench runs at a time precision of 100 fs. From commit e60a4f6 on, its mixed-clock
   scenarios schedule from observed edges, and all twelve runs pass at 60 pairs of pix periods
   (0.900 to 1.100 ns) and fab periods (2.4, 2.5 and 2.6 ns) on the RTL (record bench-ratio).
.. [r31c] No lane count lands near the requirements' estimate of 48,000 cells (Galjoen-PIS
   specification, section Cell and flip-flop budget); the sixth lane stage added 1,737 registers.

Revision 3.2, from release-11 (configuration galjoen_pis-eco32, records eco32-layout and
release-10):

=============================== ======================== ============================ ===========
Figure                          Target                   Revision 3.2                 Run
=============================== ======================== ============================ ===========
cells added, removed, moved,    0 each                   0, 0, 0, 0                   release-10
resized
nets rerouted                   the changed nets         41, the 41 that the ECO      release-10
                                                         changed
mask layers that differ         metal and via only       M1 to M7, V1 to V6           release-10
setup at SS, hold at FF         0                        +21.5 ps, +5.9 ps            release-10
block power, TT, workload       at most 83.8 mW          83.55 mW                     release-10
workload                        at least 827             827                          release-10
testbench runs, coverage        12 of 12, at least 3.1's 12 of 12, gatesim 24 of 24,  release-10
                                                         909 of 909 lines, 355 of 355
                                                         branches
mutants                         at least 3.1's           29 of 30, 20 of 20           release-10
equivalence with the patched    proved                   proved (sign-off and the     release-10
RTL                                                      project's own check)
=============================== ======================== ============================ ===========

The figures of revision 3.0 are in the record release-8. The figures of releases 1.0 to 2.1, with their footnotes, slack by mode and corner, grant loop,
power and IR notes, are in runs/releases.rst and in the release records release-1, release-2,
release-3 and release-5.

State at release 3.2
~~~~~~~~~~~~~~~~~~~~


Revisions 3.1 and 3.2 are signed off. The release run release-11, ``make signoff`` in a fresh
clone of commit 6910060 under the release bars, ended SIGNOFF PASS for galjoen_pis (31 checks)
and for galjoen_pis-eco32 (31 checks; frozen with no cell added, removed, moved or resized and 41
nets rerouted), both goals met for each, and every project check of both, the eleven proofs, the
model cross-checks, the deliberate bugs of both benches (13 and 22 lines) and both power-by-unit
runs passed in the same run, which make ended with status 0 after 88 minutes (record release-10,
excerpts in runs/).

Closed in 3.1 and 3.2: 39 spare groups placed by query of the free rows, stitched as pairs and
counted by the floorplan and scan check; the rf_busy registers' clock branch (record r31-layout);
the bench's mixed-clock scenarios, independent of the clock ratio at 60 pix and fab period pairs
(record bench-ratio); the base-layer digest of the released 3.1 layout; STATUS.IDLE and ID
0x50495303 as a metal-only change on 21 spares, with its bench, model, timing, crossings, frozen
report, equivalence and mask layers (records eco32-function and eco32-layout); design review rows
21 to 25.

Open:

- The spares cost 0.40 mW, against the plan's 0.1 to 0.2 mW, and leave 0.25 mW under the goal.
- idle_q's zero test taps the slot allocator's count behind the quad port's input budget and meets
  setup with 15 ps at SS in the flow's timing; a later change near that count has little room.
- The pix_clk tree's latest pin arrives at 348.2 ps at SS, 1.8 ps inside the 350 ps window.
- The design is 61,316 cells against the requirements' estimate of about 48,000.
- The register files have typical timing views only and no layout, so paths that touch them,
  block power and IR drop are estimates. Glitch power is not counted.
- The DRC check judges draws of 50 of the die's 247 windows; three draws of 3.1's layout (the
  default and seeds 21 and 23) and the default draw of 3.2's found nothing, and the windows that
  no draw took are not judged.
- The items that earlier releases left open on the scan load, the survivors' step to the ports and
  the power-by-unit script carry over (records releases and release-8).
