release-14 and release-15, revisions 4.0 and 4.1 under the release bars
=======================================================================

Both runs were ``make signoff`` in a fresh clone of main under /work, with ``build`` linked to an
empty folder, and the sign-off command under ``--release``. Each builds synthesis, the fold proof,
the finished layouts of both outlines (galjoen_pis and galjoen_pis_narrow) and their views, and
then runs the project's checks and the sign-off command on each level.

release-14
----------

release-14 was made at commit 861beed. make ended with status 0 after 6,055 s:

::

    SIGNOFF PASS galjoen_pis: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS galjoen_pis_narrow: 31 passed; not applicable: frozen, antenna, levels

The fold proof against 3.2's patched RTL, the project's nine checks on each level (0 of 9 failed
for both), the floorplan and scan check of each level, the equivalence proof of the narrow
outline's placed netlist, the eleven proofs, the model cross-check, the deliberate bugs (22 of 22
lines) and the power by unit of each level passed in the same run. The finished DEF of
galjoen_pis has the digest committed in views/release-4.0 from release-13, and every figure of
its sign-off equals release-13's. The narrow layout's figures equal those of narrow-7 (record
narrow-signoff), whose build was not kept.

================================ ============================== ============== ==============
Figure                           Target                         galjoen_pis    narrow
================================ ============================== ============== ==============
die, um                          each level's locked goals      125.712 x      108.864 x
                                                                188.568        217.728
setup, SS; hold, FF              0                              +30.2; +7.6 ps +25.4; +7.1 ps
power, TT, workload              at most 83.8 mW                83.11 mW       83.42 mW
static IR drop, VDD / VSS        1.5% a rail                    0.83 / 0.79%   0.79 / 0.86%
cells (size check)               at most 72,000                 60,800         60,800
pix_clk at SS                    300 to 350 ps                  313.5-346.9 ps 315.1-347.6 ps
skew at SS                       at most 80 ps                  33.4 ps        32.5 ps
grant loop, SS/TT/FF, ps         0                              +229.8/+397.3/ +190.4/+396.0/
                                                                +491.3         +500.4
SLVT                             at most 32%                    8.93%          9.13%
scan                             16 chains within 5%            894 and 895    894 and 895
gatesim                          24 of 24                       24 of 24       24 of 24
coverage                         90%                            100%, 100%     100%, 100%
mutants                          26 of 30, 14 of 20             29/30, 20/20   29/30, 20/20
bench faults (sign-off)          every one caught               17 of 17       17 of 17
LEF pins                         3.2's (4.0); edge, layer and   1,455 equal    1,453 equal
                                 order (4.1)
power by unit                    runs                           83.419 mW      83.719 mW
================================ ============================== ============== ==============

The excerpts of the two sign-off reports are runs/signoff_excerpt.txt (galjoen_pis) and
runs/signoff_excerpt_narrow.txt. The faults check noted that the project is over 3 GB, so its
copies of the project lacked built files of over 1 MB; every bug was still caught.

After the run, in the release clone:

- The base-layer digest of the narrow layout was written into views/release-4.1-narrow
  (``make narrow_base_digest RUN='release-14 at 861beed'``). ``make narrow_base_digest_check``
  matches it, and ``make narrow_base_digest_check_moved``, a copy with one spare flop a site
  away, fails it. ``make base_digest_check`` matched 4.0's digest on this run's galjoen_pis DEF.
- The DRC check ran again on the narrow layout with ``signoff run --only drc --seed 21`` and
  ``--seed 23``, each into its own folder: 0 violations on 49 of 242 windows each (488 s and
  477 s), besides the default draw's 0 in the run.
- The finished netlists of both levels, which make signoff then proved only through the sign-off
  command's own equivalence check, were run through the project's equivalence proof against the
  RTL with the settings of the placed-netlist proof, outside make: both equivalent, in about 2.5
  minutes each. This became ``make final_equiv`` and ``make narrow_final_equiv`` in make signoff
  (commit c35518e). Their bad inputs (``make final_equiv_bad`` and ``make
  narrow_final_equiv_bad``, a copy of the RTL with ID bit 0 changed) failed the proof on both
  levels with no answer from the checker, after about 5 minutes each, not with a difference found
  as the fold's bad reference does on the synthesized netlist.

release-15
----------

release-15 was made at commit c35518e, whose make signoff also proves each level's finished
netlist against the RTL (``final_equiv``, ``narrow_final_equiv``). make ended with status 0 after
6,330 s:

::

    SIGNOFF PASS galjoen_pis: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS galjoen_pis_narrow: 31 passed; not applicable: frozen, antenna, levels

Both finished-netlist proofs ended equivalent, and every other step passed as in release-14: the
fold proof, 0 of 9 project checks failed on each level, both floorplan and scan checks, the
narrow placed-netlist proof, the eleven proofs, the model cross-check, the deliberate bugs and
both power-by-unit runs (83.419 and 83.719 mW). Both finished DEFs match the committed digests
(``make base_digest_check``, ``make narrow_base_digest_check``), and every figure of both
sign-off reports equals release-14's but the bench's simulation time and the faults check's note
on how many built files its copies left out. The excerpts in runs/signoff_excerpt.txt and
runs/signoff_excerpt_narrow.txt are release-15's. The DRC draws at seeds 21 and 23 of release-14
stand for this layout too, since its base layers are the same.
