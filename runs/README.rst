Runs
====

This folder records the runs that decided something, each in a short record of its own, and
the figures of the last recorded sign-off run in ``signoff.csv``, against which each later run's
``record`` check compares its own (written by the sign-off command with ``--record``; not edited
by hand). Every layout run used four threads, the count pinned in the make include of the
tools, so that a run repeats exactly.

Table of runs
-------------

Slack is in ps at the SS corner for setup and at the FF corner for hold, in the func mode, from
the flow's own timing summary of each stage unless the row says sign-off. TNS is the setup TNS
at SS in ps. Overflow counts the global router's edges over capacity, DRC the detailed router's
violations and then the sign-off deck's.

========== ================ ============ ======= ===== ====== ======== ========== ============= ========
Run        Stage reached    Commit       WNS     TNS   Hold   Overflow DRC        Cell area um2 Verdict
========== ================ ============ ======= ===== ====== ======== ========== ============= ========
synth-1    synthesis        1d638a2      -       -     -      -        -          10,919        -
route-1    finish, sign-off ef8c827 [1]_ +33.0   0     +10.5  0        0 / 385    10,563        FAIL
route-2    detail_place     054eb16      +22.7   0     -      -        -          -             -
route-2    cts              054eb16      +29.1   0     +9.9   -        -          -             -
route-2    global route     054eb16      +24.9   0     +4.4   0        -          -             -
route-2    repaired route   054eb16      +21.5   0     +10.0  0        -          -             -
route-2    finish           054eb16      +26.8   0     +7.6   0        0          -             -
route-2    sign-off         054eb16      +37.0   0     +7.1   0        0 / 0      10,394        FAIL [2]_
route-2    sign-off         db73e66      +37.0   0     +7.1   0        0 / 0      10,394        PASS
route-3    sign-off         93c6d25      +37.0   0     +7.1   0        0 / 0      10,394        PASS
release-1  sign-off         b54c2a2      +37.0   0     +7.1   0        0 / 0      10,394        PASS
eco1       sign-off         db9c6d0 [3]_ +37.0   0     +7.1   0        0 / 0      10,397        FAIL [4]_
eco1       sign-off         089c25d      +37.0   0     +7.1   0        0 / 0      10,397        PASS
release-2  sign-off 1.0     089c25d      +37.0   0     +7.1   0        0 / 0      10,394        PASS
release-2  sign-off 1.1     089c25d      +37.0   0     +7.1   0        0 / 0      10,397        PASS
r20-1      finish           f0a019c      +29.7   0     +6.3   0        0          -             -
r20-1      sign-off         f0a019c [5]_ +42.0   0     +5.2   0        0 / 0      10,366        FAIL [6]_
r20-2      finish           [7]_         +26.1   0     +6.5   0        0          -             -
r20-3      finish           [7]_         +28.7   0     +5.8   0        0          -             -
r20-4      cts              c164672      +34.3   0     +10.0  -        -          -             -
r20-4      global route     c164672      +28.0   0     -0.9   0        -          -             -
r20-4      repaired route   c164672      +28.0   0     +10.3  0        -          -             -
r20-4      finish           c164672      +30.0   0     +8.1   0        0          -             -
r20-4      sign-off         b57f60c      +38.8   0     +7.2   0        0 / 0      10,236        PASS
release-3  sign-off         d055c32      +38.8   0     +7.2   0        0 / 0      10,236        PASS [8]_
release-4  sign-off         d25cbcd      +38.8   0     +7.2   0        0 / 0      10,236        PASS
release-5  sign-off         918bd6b      +38.8   0     +7.2   0        0 / 0      10,236        PASS [9]_
release-6  sign-off         f7a124c      +38.8   0     +7.2   0        0 / 0      10,236        PASS [9]_
retime     2.1 at 909 ps    f7a124c      -103.0  -94k  +8.1   -        -          -             - [10]_
synth-2    synthesis        2fb2cc5      -12.8   -     -      -        -          11,341        - [11]_
r30-1      finish           9f9f459      +22.1   0     +5.5   0        0          -             -
r30-1      sign-off timing  9f9f459      +29.4   0     +6.8   0        -          -             FAIL [12]_
r30-2      finish           7a93969      +19.4   0     +5.2   0        0          -             -
r30-2      sign-off         0b55aad      +24.5   0     +6.5   0        0 / 0      10,867        FAIL [13]_
r30-3      finish           01f20e5      +19.8   0     +4.9   0        0          -             -
r30-3      sign-off timing  01f20e5      +23.5   0     +6.5   0        -          -             PASS [14]_
release-7  sign-off         3bfd2e5      +23.5   0     +6.5   0        0 / 0      10,868        FAIL [15]_
release-8  sign-off         5716dbf      +23.5   0     +6.5   0        0 / 0      10,868        PASS [16]_
r31-1      finish           c188b53      +18.2   0     +5.2   0        0          -             - [17]_
r31-2      finish           f32ed40      +16.1   0     +7.3   0        0          -             -
r31-2      sign-off         f32ed40      +21.5   0     +5.9   0        0 / 0      10,978        FAIL [18]_
release-9  sign-off         0ece4a1      +21.5   0     +5.9   0        0 / 0      10,978        PASS [19]_
eco32-1    eco32            [20]_        -8.2    -8    +7.3   -        0          -             -
eco32-2    eco32            [20]_        -16.7   -17   +7.3   -        0          -             -
eco32-3    eco32            d039251      +15.2   0     +7.3   -        0          -             -
eco32-3    sign-off         d039251      +21.5   0     +5.9   -        0 / 0      10,978        FAIL [21]_
release-10 sign-off 3.1     90d272d      +21.5   0     +5.9   0        0 / 0      10,978        PASS
release-10 sign-off 3.2     90d272d      +21.5   0     +5.9   0        0 / 0      10,978        FAIL [22]_
release-11 sign-off 3.1     6910060      +21.5   0     +5.9   0        0 / 0      10,978        PASS
release-11 sign-off 3.2     6910060      +21.5   0     +5.9   0        0 / 0      10,978        PASS
r40-1      finish           9a8049c      +24.1   0     +9.5   0        0          -             -
r40-1      sign-off         9a8049c      +22.2   0     +8.9   0        0 / 0      10,943        FAIL [23]_
r40-2      finish           8b3f503      +25.4   0     +8.9   0        0          -             -
r40-2      sign-off         8b3f503      +30.2   0     +7.6   0        0 / 0      10,950        PASS
release-12 sign-off         cd8e6fc      +30.2   0     +7.6   0        0 / 0      10,950        FAIL [24]_
release-13 sign-off         ec0b20e      +30.2   0     +7.6   0        0 / 0      10,950        PASS
narrow-1   finish           ed8be35      +11.1   0     +6.8   0        0          -             - [25]_
narrow-1   sign-off timing  ed8be35      +21.3   0     +6.4   0        -          -             PASS [26]_
narrow-2   finish           [27]_        +19.7   0     +7.6   0        0          -             -
narrow-2   sign-off timing  [27]_        +27.5   0     +4.5   0        -          -             PASS [26]_
narrow-3   finish           f27f5f9      +25.5   0     +6.8   0        0          -             -
narrow-3   sign-off layout  f27f5f9      +34.8   0     +6.3   0        0 / 0      10,960        FAIL [28]_
narrow-4   finish           [27]_        +15.8   0     +6.3   0        0          -             - [29]_
narrow-5   finish           751fc7b      +18.2   0     +4.9   0        0          -             - [29]_
narrow-6   finish           [27]_        +21.1   0     +8.2   0        0          -             - [29]_
narrow-7   finish           360d0ca      +16.1   0     +5.4   0        0          -             -
narrow-7   sign-off layout  360d0ca      +25.4   0     +7.1   0        0 / 0      10,958        PASS [30]_
narrow-7   sign-off         734defa      +25.4   0     +7.1   0        0 / 0      10,958        PASS [31]_
release-14 sign-off 4.0     861beed      +30.2   0     +7.6   0        0 / 0      10,950        PASS [32]_
release-14 sign-off 4.1     861beed      +25.4   0     +7.1   0        0 / 0      10,958        PASS
release-15 sign-off 4.0     c35518e      +30.2   0     +7.6   0        0 / 0      10,950        PASS [33]_
release-15 sign-off 4.1     c35518e      +25.4   0     +7.1   0        0 / 0      10,958        PASS
r42-8      finish           7a37269      +21.7   0     +6.2   0        0          -             - [34]_
n42-8      finish           7a37269      +18.3   0     +8.3   0        0          -             -
so42-main  sign-off 4.2     [35]_        +27.7   0     +7.0   0        0 / 0      10,866        FAIL [35]_
so42-narr  sign-off 4.2     [35]_        +22.5   0     +6.6   0        0 / 0      -             PASS
release-16 make signoff     8deaffa      -       -     -      -        -          -             ERROR [36]_
release-17 sign-off 4.2     4f413ce      +27.7   0     +7.0   0        0 / 0      10,866        PASS [37]_
release-17 sign-off narrow  4f413ce      +22.5   0     +6.6   0        0 / 0      -             PASS
========== ================ ============ ======= ===== ====== ======== ========== ============= ========

.. [1] Layout scripts of the clock tree, routing and finish stages were then still uncommitted;
   they were committed unchanged but for the M8 strap width in 054eb16.
.. [2] Only the mutants check failed (25 of 30 caught against a bar of 26), on the bench of
   commit 054eb16.
.. [3] The revision 1.1 ECO on the release layout, signed off as galjoen_pis-eco1; slack and
   area are those of the ECO layout. The patch of that commit held only the first of the bench
   changes.
.. [4] bench, coverage, mutants and gatesim failed, all on the ahb run, which still expected the
   1.0 register map (record eco1).
.. [5] Revision 2.0 from here on. The sign-off of r20-1 ran on the layout of that commit before
   its views were built.
.. [6] electrical (slew on ten scan enable pins), rebuilt (no views yet) and record (power moved
   from 92.0 to 72.2 mW) failed (record r20-clock).
.. [7] Working copies of the tree stage between f0a019c and c164672, not committed (record
   r20-clock).
.. [8] The sign-off passed, but make signoff failed on the head_buffer proof, whose harness did
   not elaborate with the gated macro wrapper (record release-3).
.. [9] Revision 2.1, under the release bars (record release-5).
.. [10] Release 2.1's layout, rebuilt at its commit, timed with the func SDC of 909 ps by
   ``scripts/path_classes.tcl`` (record retime-2.1). TNS is -94,532 ps.
.. [11] Revision 3.0 from here on. Synthesis at 909 ps, ideal clocks and no wires, worst lane
   stage; synthesis's own layout estimate missed by 60 ps on a wave-complete output.
.. [12] ``--only timing``; sdc failed on the scan ports' func bound of 1,042 ps (record r30-layout).
.. [13] A run on r30-2's layout at commit 0b55aad's configuration, in which r30-2's views were
   committed; electrical failed on the scan enable tree, record on the figures of 2.1, and bench,
   coverage, mutants, gatesim and faults stood open (record r30-layout).
.. [14] ``--only electrical,slack``.
.. [15] Revision 3.0 under the release bars, ``make signoff`` in a fresh clone: every check but
   bench, coverage, mutants, gatesim and faults passed, which the locked bench's two runs that fail
   at 909 ps hold open (record release-7). DRC draws at seeds 5 and 7 found no violation either.
.. [16] Revision 3.0 under the release bars, ``make signoff`` in a fresh clone, after the bench's
   time precision became 100 fs (record bench-909); the layout is byte-identical to a rebuild of
   release-7's commit. DRC draws at seeds 13 and 17 found no violation either (record release-8).
.. [17] Revision 3.1 from here on: 3.0's netlist with 39 spare groups. r31-1's rf_busy registers
   landed 10.4 ps after release-6's mean arrival (record r31-layout).
.. [18] Not under the release bars; only rebuilt failed, on the Liberty views of 3.0 that were
   still committed (record r31-layout).
.. [19] Revision 3.1 under the release bars, ``make signoff`` in a fresh clone; the layout is
   byte-identical to r31-2's (record release-9).
.. [20] Revision 3.2 from here on, the ECO stage on 3.1's routed layout: working copies of
   flow/eco32.tcl before d039251, not committed (record eco32-layout). Hold is the flow's FF
   figure of 3.1's layout, which the ECO does not change.
.. [21] Configuration galjoen_pis-eco32, not under the release bars: only record failed, since
   runs/signoff.csv had no row for it yet (record eco32-layout).
.. [22] Revisions 3.1 and 3.2 under the release bars in one ``make signoff``: 3.2 failed record
   only, on ten figures that its row in runs/signoff.csv lacked (record release-10).
.. [23] Only rebuilt failed, since the views of the layout were not yet committed. The project's
   clock check failed the latest pin (353.7 ps against 350 ps), which r40-2 mended (record
   r40-layout).
.. [24] The faults check could not copy the project for 15 of its 17 bugs, since the disk was
   full; every other check passed (record release-12).
.. [25] Revision 4.1 from here on, the netlist of 4.0 in the narrow outline (level
   galjoen_pis_narrow, records narrow-floorplan, narrow-clock and narrow-signoff).
.. [26] ``--only slack,electrical``.
.. [27] Working copies of the clock settings between the commits, not committed: narrow-2 the
   trunk stopping at the clock gates and padded to 330 ps, narrow-4 SLVT tree buffers, narrow-6
   leaves bounded to 30 registers within 25 um (record narrow-clock).
.. [28] The layout and timing groups; every group run passed but goals, which had no workload
   figure in a run without the bench.
.. [29] The clock check failed on the latest pin: 358.9, 352.5 and 360.0 ps against 350.
.. [30] The layout and timing groups (placement, grid, macros, routing, drc, power, ir, parasitics,
   corners, slack, clocks, electrical), then sdc, constrained, exceptions, structure and size.
.. [31] The whole configuration with ``--record`` on the working tree's build, not under the
   release bars; record wrote the level's first row (record narrow-signoff).
.. [32] Revisions 4.0 and 4.1 under the release bars in one ``make signoff``, the first with
   both outlines (record release-14). 4.1 is galjoen_pis_narrow; DRC draws at seeds 21 and 23 on
   its layout found no violation either.
.. [33] As release-14, with the finished netlists of both outlines also proved against the RTL
   in make signoff; it released 4.1 (record release-14).
.. [34] Revision 4.2's layouts, after r42-1 to r42-7 and n42-4 and n42-5 (record rev42).
.. [35] Whole sign-off runs without ``--release`` on the working build of r42-8 and n42-8, whose
   DEFs release-16 rebuilt byte for byte; galjoen_pis failed only the record of its excepted
   endpoints, 230 against 228 (record release-16).
.. [36] Run with ``--release --record``; the layouts, views, project checks, proofs and
   deliberate bugs passed, and the sign-off command refused to record in a release.
.. [37] Revision 4.2 on both outlines under the release bars, after the record was renewed at
   4f413ce by a run of its own; it released 4.2 (record release-16).

Records
-------

============================= =================================================================
Record                        Run
============================= =================================================================
``synth_lanes.rst``           synth-1, the lane-count trials at first synthesis
``route-1.rst``               route-1, the first full pass and its sign-off misses
``route-2.rst``               route-2, the rebuilt layout with M8 straps narrowed to 0.544 um
``release-1.rst``             route-3 and release-1, clean-checkout sign-off under the corrected limits
``eco.rst``                   eco-1 and eco-2, the ECO stage on the route-2 and release-1 layouts
``release-2.rst``             release-2, clean-checkout sign-off of 1.0 and of revision 1.1
``eco1.rst``                  eco1, revision 1.1 (CONTROL.FORCE_CENTER) as an ECO on the release
                              layout, with the hold repair that pads no endpoint that meets its margin
``power-baseline.rst``        power-baseline, power by unit of the release-1 layout at TT
``r20-clock.rst``             r20-1 to r20-4, how the gated macro clocks join the register tree
``release-3.rst``             release-3 and release-4, clean-checkout sign-off of revision 2.0
``bench-2.rst``               bench-2, the mutants run that added count ties and the slot-wait checks
``bench-3.rst``               bench-3, the clock range of the crossing and its two survivors
``release-5.rst``             release-5 and release-6, clean-checkout sign-off of revision 2.1
                              under the release bars, and two more DRC draws
``bench-4.rst``               bench-4, the checks of the interface's stated outcomes, their
                              deliberate bugs, the mutant draws of 2.1 and the model cross-check
``grant_paths.rst``           the ten worst grant-loop paths at SS, TT and FF of release-17,
                              revision 4.2 on galjoen_pis
``grant_paths_narrow.rst``    the same of release-17 on galjoen_pis_narrow
``grant_paths_release-9.rst`` the same of release-9, revision 3.1
``grant_paths_release-7.rst`` the same of release-7, whose layout release-8 rebuilt for 3.0
``grant_paths_release-4.rst`` the same of release-4, whose layout release-6 rebuilt for 2.1
``grant_paths_release-1.rst`` the same of release-1, as generated then
``proof-lane-valid.rst``      lane 5's in_valid stuck at 1, a surviving mutant, proved to change no
                              output that the staging uses
``proof-head-buffer.rst``     the completion unit's head_buffer proved never to hold 3 after a
                              reset, so that the read of buffer_quads that synthesis warns of is
                              unreachable
``proof-completion.rst``      two survivors of the completion unit, write_index loaded in every
                              cycle and entry 2 of buffer_quads reset to 1, proved to change no
                              output, the second none while wc_valid is high
``proof-stage-mutants.rst``   two survivors of the staging unit (seed 11 draw), proved to change
                              no write on the port
``proof-lane-mutants.rst``    two lane survivors of the seed 11 draw, lane 3's pair count without
                              bit 2 and lane 1's in_valid without its reset, proved to change no
                              output of the block
``release-7.rst``             release-7, clean-checkout sign-off of revision 3.0 under the release
                              bars, and two more DRC draws
``retime-2.1.rst``            release 2.1's layout timed at 909 ps, failing endpoints by unit and
                              path class, which set the RTL work of revision 3.0
``r30-layout.rst``            r30-1 to r30-3, the first layouts at 909 ps: the scan ports' func
                              bound, the completion unit's clock branch and the scan enable's slew
``mutants-904.rst``           the mutants of revision 3.0 drawn at a bench period of 0.904 ns
                              (default, seed 3, seed 11), with the two new lane survivors proved
                              to change no output
``proof-909.rst``             the formal proofs at 909 ps (six-stage lane, seven-stage side band,
                              the pair count replaced by a mask) and the mutants check, which
                              did not judge while the repair and fab_reset runs fail
``bench-909.rst``             bench-909, the twelve bench runs at eleven pix periods with the
                              100 fs time precision, on the RTL of 3.0 and of 2.1, and the
                              fab_reset run's waiting-clear weakness
``release-8.rst``             release-8, clean-checkout sign-off of revision 3.0 under the release
                              bars (PASS), the seed 3 and 11 mutant draws at 909 ps and two more
                              DRC draws
``bench-ratio.rst``           bench-ratio, the twelve bench runs at 60 pairs of pix and fab periods
                              before and after the mixed-clock scenarios were made independent of
                              the clock ratio, and a 1 ps sweep of the four runs that mix the clocks
``r31-layout.rst``            r31-1 and r31-2, the first layouts with spare cells, and the leaf of
                              their own that the rf_busy registers took
``release-9.rst``             release-9, clean-checkout sign-off of revision 3.1 under the release
                              bars (PASS), the spares in the power and the base-layer digest
``eco32-layout.rst``          eco32-1 to eco32-3, the metal-only change of revision 3.2 on 3.1's
                              layout: the spares used, the zero test's timing, frozen and masks
``release-10.rst``            release-10 and release-11, clean-checkout sign-off of revisions 3.1
                              and 3.2 under the release bars
``fold-4.0.rst``              fold-4.0, the 4.0 netlist proved equal to 3.2's patched RTL built
                              by 6910060's own make rule, and the bad reference
``bench-4.0.rst``             bench-4.0, the testbench, sweep, deliberate bugs, coverage and
                              mutants on revision 4.0's RTL
``release-12.rst``            release-12 and release-13, clean-checkout sign-off of revision 4.0
                              under the release bars, and the 4.0 base-layer digest
``r40-layout.rst``            r40-1 and r40-2, the layouts of revision 4.0 and the tree's
                              insertion target
``power-gap.rst``             power-gap, the power by unit against sign-off's figure on r40-1
                              with sign-off's own parasitics and activity
``eco32-function.rst``        eco32-function, the RTL, model and bench of revision 3.2
                              (STATUS.IDLE, ID 0x50495303) on the patched copy, with its
                              deliberate bugs, coverage and mutants
``narrow-floorplan.rst``      narrow-1, the first layout in the narrow outline, its regions and
                              its clock tail
``narrow-clock.rst``          narrow-2 to narrow-7, the narrow outline's clock trunk, padding and
                              the trees that were dropped
``narrow-signoff.rst``        narrow-3 and narrow-7, sign-off's layout and timing groups and the
                              project checks on the narrow outline
``release-14.rst``            release-14 and release-15, clean-checkout sign-off of revisions 4.0
                              and 4.1 under the release bars, the narrow digest and the
                              finished netlists' proofs
``rev42.rst``                 revision 4.2: the mends, their tests, the reset budgets and the
                              layout runs r42-1 to r42-8 and n42-4 to n42-8
``release-16.rst``            so42-main, so42-narr, release-16 and release-17, the sign-off of
                              revision 4.2 under the release bars and its base-layer digests
============================= =================================================================

``signoff_excerpt_eco32_release-10.txt`` holds the excerpt of galjoen_pis-eco32 in release-10,
with its record failure, and ``signoff_excerpt_eco32.txt`` that of release-11, which passed.

``signoff_excerpt_eco1.txt`` holds the same for galjoen_pis-eco1 in run release-2, with the
frozen and equivalence items in full.

``signoff_excerpt.txt`` holds the verdict lines and the main items of the sign-off run of
galjoen_pis in release-17, and ``signoff_excerpt_narrow.txt`` those of galjoen_pis_narrow in the
same run, revision 4.2 under the release bars, written from their reports by
``scripts/signoff_excerpt.py`` in the release clone. ``signoff_excerpt_release-15.txt`` and
``signoff_excerpt_narrow_release-15.txt`` hold the same for release-15, which released 4.1.
``signoff_excerpt_release-13.txt`` holds the
same for release-13, which released 4.0. ``signoff_excerpt_release-9.txt`` holds the
same for release-9, revision 3.1, whose layout release-11 rebuilt. ``signoff_excerpt_release-8.txt`` holds the
same for release-8, revision 3.0, ``signoff_excerpt_release-7.txt`` for release-7, the run of 3.0
that the bench's 1 ps precision held open,
``signoff_excerpt_release-6.txt`` for release-6, revision 2.1, and
``signoff_excerpt_release-4.txt`` for release-4, revision 2.0. ``signoff_excerpt_release-1.txt``
holds the same for release-1. Its control-draw mutants figure,
19 of 20, is release-1's. A later clean-checkout sign-off of commit cbab5ea, on the same sources,
reported 20 of 20 because the sign-off command set the survivor aside without proof
(``release-1.rst``).
