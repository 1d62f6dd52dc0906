release-16 and release-17, the sign-off of revision 4.2
=======================================================

Sign-off runs on the working build
----------------------------------

The layouts r42-8 and n42-8 (record rev42) were signed off as whole runs without ``--release``
on the working build, one level each, four cores each (so42-main and so42-narr). Their
finished DEFs are byte-identical to those that release-16 rebuilt from a fresh clone.

::

    SIGNOFF FAIL galjoen_pis (not signed off): 30 passed; failed: record; not applicable: frozen,
      antenna, levels
        fail excepted_endpoints: 230, recorded as 228 (within 0.02)
    SIGNOFF PASS galjoen_pis_narrow: 31 passed; not applicable: frozen, antenna, levels

The record check compares each run's figures with runs/signoff.csv, and the exceptions of 4.2's
constraints (the release bound of the reset inputs, and the shift bound ending at the
synchronizers' asynchronous pins) cover 230 endpoints on galjoen_pis against the 228 recorded
for 4.1. Every other check of both levels passed:

================================ ============================== ============== ==============
Figure                           Target                         galjoen_pis    narrow
================================ ============================== ============== ==============
setup, SS; hold, FF              0                              +27.7; +7.0 ps +22.5; +6.6 ps
power, TT, workload              at most 83.8 mW                82.91 mW       83.60 mW
static IR drop, VDD / VSS        1.5% a rail                    0.96 / 0.90%   0.86 / 0.98%
cells (size check)               at most 72,000                 60,851         60,851
gatesim                          24 of 24                       24 of 24       24 of 24
coverage                         90%                            100%, 100%     100%, 100%
mutants                          85% and 70%                    29/30, 20/20   29/30, 20/20
bench faults (sign-off)          every one caught               20 of 20       20 of 20
DRC, LVS                         no violation                   0, pass        0, pass
================================ ============================== ============== ==============

The mutants check's survivor is mutant 28 of the evaluation lane, answered by make
proof-rest-upper as in 4.0.

release-16
----------

release-16 was ``make signoff`` in a fresh clone of commit 8deaffa with ``build`` linked to an
empty folder, run with ``SIGNOFF_RUN_OPTS="--release --record"`` so that the release would also
renew the record. Synthesis (61,152 cells), both layouts, their views, the project's checks of
both levels, the floorplan and scan checks, the equivalence proofs of the narrow placed netlist
and of both finished netlists, the eleven proofs, the model cross-check (13,008 results) and the
deliberate bugs (25 of 25 lines) passed. The sign-off command then refused both levels:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and the power-by-unit steps that follow each sign-off failed for want of its report. The record
was renewed by a run of its own, ``signoff run signoff/galjoen_pis.toml --only exceptions
--record`` on the working build (1,244 s: exceptions 10, excepted endpoints 230, longest bound
0.909 ns), committed as 4f413ce, and the release is made again from that commit as release-17.

release-17
----------

release-17 was ``make signoff`` in a fresh clone of commit 4f413ce, which holds the renewed
record, with ``build`` linked to an empty folder and the sign-off command under ``--release``.
make ended without an error after 6,161 s:

::

    SIGNOFF PASS galjoen_pis: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS galjoen_pis_narrow: 31 passed; not applicable: frozen, antenna, levels

The project's checks of both levels, both floorplan and scan checks, the narrow placed netlist's
proof, both finished netlists' proofs, the eleven proofs, the model cross-check, the deliberate
bugs (25 of 25 lines) and both power-by-unit runs (83.212 and 83.922 mW) passed. Every figure of
both reports equals that of the runs on the working build in the table above, the record of
galjoen_pis included, and its grant-loop reports give the same paths as release-16's. The
excerpts of the two reports are runs/signoff_excerpt.txt and runs/signoff_excerpt_narrow.txt,
and the grant-loop tables runs/grant_paths.rst and runs/grant_paths_narrow.rst, all written from
release-17's reports in its clone.

After the run, in the release clone, the base-layer digests of both layouts were written into
views/release-4.2 and views/release-4.2-narrow (``make base_digest RUN='release-17 at 4f413ce'``
with the digest and DEF of each level). Each layout matches its digest, and the copy with one
spare flop a site away fails it on both (``base_digest_check_moved``). make's base-layer targets
now take these digests.

CI passed its 14 steps at e582c0a in a fresh clone with an empty HOME, in 653 s of steps.
