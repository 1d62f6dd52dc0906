release-10, clean-checkout sign-off of revisions 3.1 and 3.2 under the release bars
===================================================================================

release-10 was ``make signoff`` in a fresh clone of commit 90d272d, beside the locked limits, with
``build`` linked to an empty folder and four threads in the flow. It rebuilt 3.1 from the committed
files and signed it off, then applied the patch of 3.2 to a copy of the sources, synthesized it,
ran the ECO stage on 3.1's routed database, wrote the 3.2 views, ran the project checks of 3.2 and
signed off the configuration galjoen_pis-eco32, each sign-off with ``--release``. It took 75
minutes, and make exited with status 2, because the sign-off of 3.2 failed its record check.

A first release-10 at commit d2abc4e was stopped after 14 minutes, because the project's
equivalence check of 3.2, from both resets, had just been seen to exhaust its budget in the
working build (record eco32-layout); it now pairs the spare flops by the names of the registers
that they stand for.

Verdicts
--------

::

    SIGNOFF PASS galjoen_pis: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF FAIL galjoen_pis-eco32 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The record check of 3.2 failed on its own bar: 10 figures of the configuration (the bench's
quads per 1,000 cycles, slacks, endpoints, exceptions, period and wire length) were not in
runs/signoff.csv, whose row for galjoen_pis-eco32 held only the five figures of the partial run
with ``--record`` on the ECO layout (record eco32-layout). Every other check of 3.2 passed, among
them frozen (cells added, removed, moved and resized 0, nets_rerouted 41), crossings, equiv, rtl,
gatesim 24 of 24, slack, power 83.553 mW, IR, DRC, LVS, rebuilt 6 of 6 (the committed views of
3.2) and both goals. The missing figures were recorded from this run's layout with ``signoff run
--only bench,slack,routing,exceptions,constrained,sdc --record`` and committed (commit
6910060).

With the completed row in the clone's runs/signoff.csv, equal to the one committed at 6910060,
``signoff run signoff/galjoen_pis_eco32.toml --release`` on release-10's ECO layout gave::

    SIGNOFF PASS galjoen_pis-eco32: 31 passed; not applicable: antenna, levels, faults

faults has no [[fault]] entry in this configuration, since the deliberate bugs of 3.2 run by make
on the patched copy (22 of 22 caught above).

release-11
----------

release-11 was ``make signoff`` in a fresh clone of commit 6910060, which differs from 90d272d in
the completed record row and in documents. make exited with status 0 after 88 minutes::

    SIGNOFF PASS galjoen_pis: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS galjoen_pis-eco32: 31 passed; not applicable: antenna, levels, faults

3.1's DEF is again byte-identical to release-9's, and the ECO's DEF to release-10's (sha256
91286260...). Every project check of both passed as in release-10 (0 of 9 checks of 3.2 failed,
13 and 22 bench-fault lines caught, model cross-checks 9,087 results each, power by unit 83.860
and 83.862 mW). The excerpt of 3.2's sign-off is signoff_excerpt_eco32.txt.

3.1's finished DEF is byte-identical to release-9's (sha256 f1130864...), and its figures are
release-9's. The ECO stage found the start equal to the committed digest of release-9's base
layers, used the 21 spares and changed the 41 nets of record eco32-layout, and its result compared
equal to the digest again.

Project checks of 3.2, in the same run: clock and port registers as 3.1's (insertion 317.6 to
348.2 ps, skew 30.5 ps, port registers -4.5 to +4.8 ps against release-6), SLVT 9.78%, grant
loop +179.5 / +379.4 / +493.4 ps at SS / TT / FF, scan shift through 16 chains of 893 and 894
with 0 wrong bits, the four-state reset on the patched RTL and the ECO netlist, 827 quads per
1,000 cycles on the ECO netlist, 1,455 LEF pins equal, the ECO netlist proved equivalent to the
patched RTL, and 13 mask layers different (M1 to M7, V1 to V6) with every cell and cell instance
equal (0 of 9 checks failed). The model cross-check of the patched model agreed on 9,087 results,
and the deliberate bugs of the patched bench were caught (22 of 22 lines).

The power by unit of 3.2 read 83.862 mW (3.1: 83.860), +0.37% against its sign-off figure. The
excerpt of 3.2's sign-off in this run is in signoff_excerpt_eco32_release-10.txt.
