release-12 and release-13, revision 4.0 under the release bars
==============================================================

Both runs were ``make signoff`` in a fresh clone of main under /work, with ``build`` linked to an
empty folder, and the sign-off command under ``--release``. The fold proof ran before the layout
stages in each.

release-12
----------

release-12 was made at commit cd8e6fc. Synthesis, the fold proof, the layout, the views, the
project checks (9 of 9), the floorplan and scan check, the eleven proofs, the model cross-check,
the deliberate bugs (22 of 22 lines) and the power by unit passed, and its finished DEF was
byte-identical to that of run r40-2. The sign-off command passed 30 checks and failed one:

.. code-block:: text

   ERROR faults       2 of 17 items passed, 134 s
           error reset_commit_clear: the project could not be copied: [Errno 28] No space left on device
   SIGNOFF FAIL galjoen_pis (not signed off): 30 passed; failed: faults

The faults check copies the project once for each deliberate bug, and the machine's disk was full
at that time with earlier runs' folders, so fifteen of the seventeen copies failed. The two that
were made were caught by their runs. The folders of earlier release runs and trials were removed
(the disk went from 15 GB to 81 GB free), and the run was repeated unchanged. make ended with
status 2.

release-13
----------

release-13 was made at commit ec0b20e, which differs from cd8e6fc in documents and records only.
It ended SIGNOFF PASS for galjoen_pis with 31 checks, both goals and the die width, height and area
goals, and make ended with status 0 after 2,677 s. Its finished DEF is byte-identical to those of
r40-2 and release-12.

================================ ============================== ===========================
Figure                           Target                         release-13
================================ ============================== ===========================
setup, SS; hold, FF              0                              +30.2 ps; +7.6 ps
power, TT, workload              at most 83.8 mW                83.11 mW
static IR drop                   1.5% a rail                    VDD 0.83%, VSS 0.79%
die                              125.70-125.72 x 188.56-188.58  125.712 x 188.568 um
cells (size check)               at most 72,000                 60,800 (61,004 synthesized)
pix_clk at SS                    300 to 350 ps, skew 80 ps      313.5 to 346.9 ps, 33.4 ps
port registers, release-6        within 10 ps                   -2.5 to +1.9 ps
grant loop, SS/TT/FF             0                              +229.8/+397.3/+491.3 ps
SLVT                             at most 32%                    8.93%
scan                             16 chains within 5%            894 and 895, shift passes
gatesim                          24 of 24                       24 of 24
coverage                         90%                            909/909, 355/355
mutants                          26 of 30, 14 of 20             29 of 30, 20 of 20
deliberate bugs                  every one caught               17 of 17 (sign-off), 22 of
                                                                22 lines (make bench-faults)
model cross-check                passes                         13,008 results, 3,921 IDLE
proofs                           11 pass                        11 pass
power by unit                    runs                           83.419 mW in 18 groups
================================ ============================== ===========================

The DRC check judged the default draw of 50 of 247 windows. Seeds 21 and 23 were run with
``signoff run --only drc --seed N`` on the same layout in main's build (run r40-2, the same DEF)
and found nothing. The power by unit reads 0.31 mW above sign-off on its own parasitics and
activity (record power-gap). The excerpt of the sign-off report is runs/signoff_excerpt.txt.

After the run, the base-layer digest of release-13's finished DEF was written into
views/release-4.0 (``make base_digest``). ``make base_digest_check`` matches it on main's rebuild,
and ``make base_digest_check_moved``, a copy with one spare flop a site away, fails it.
