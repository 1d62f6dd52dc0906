eco-1 and eco-2, the ECO stage on the routed layout
===================================================

The ECO stage (``flow/eco.tcl``) had not run before. It was run once on the finished database of
run route-2, rebuilt from synthesis at commit 883e864 with the same figures, by making the
stage's own database (``make build/eco/galjoen_pis.odb``). ``make eco`` would also have copied
the stage's DEF, GDS and netlists over those of the finished stage, which sign-off and the views
read, and that was not done. The stage ran through in 63 s without an error, so the script
was not changed.

The stage reads the finished stage's parasitics, repairs slew and load, then setup with 5 ps of
margin and hold with 5 ps, places the new and resized cells alone, and reroutes the nets whose
pins changed or moved. Slew and load repair changed nothing, and no endpoint missed setup or hold
by its margin, since the finished layout had 26.8 ps of setup at SS and 7.5 ps of hold at FF.
The hold repair nevertheless padded 1,627 endpoints that met hold narrowly, an allowance of its
own for coupling and variation that is not bounded by the margin given (a margin just below zero
turns it off). It inserted 967 hold buffers (965 BUFx2 and 2 BUFx4, RVT) and widened 247 of the
existing hold buffers from BUFx2 to BUFx4. No other cell moved or changed. The stage counted
2,416 nets touched, and the router left no violation after three passes (22, 4, then 0). The
antenna check found no violation.

The flow's own timing summary before and after (ps):

::

    scene       setup_wns    setup_tns   hold_wns     hold_tns
    FF             289.30         0.00       7.55         0.00      before
    FF             289.29         0.00      10.48         0.00      after
    TT             231.26         0.00      16.87         0.00      before
    TT             223.50         0.00      17.28         0.00      after

The sign-off command's slack and electrical checks were run on the ECO's DEF (``-D
layout=build/eco``), and both passed (42 and 13 items).

=============================== ============== ==============
Figure                          route-2        eco-1
=============================== ============== ==============
setup slack at SS, sign-off     +37.0          +37.0
setup slack at TT, sign-off     +236.1         +226.5
hold slack at TT, sign-off      +16.6          +17.3
hold slack at FF, sign-off      +7.1           +9.8
instances                       73,060         74,027
hold buffers added              -              967
cells resized                   -              247
cell area added (um2)           -              77.8
wire length (um)                423,155        423,935
vias                            718,212        722,088
router violations               0              0
antenna violations              0              0
=============================== ============== ==============

Instances count every cell but fill and tap cells, macros included, from the DEF. The added area
is computed from the cells' LEF sizes.

The ECO changed the layout although no check of the finished layout had failed, so it was not
installed, and the release layout stays that of the finished stage. Not checked on the ECO's
layout: its GDS (not streamed), the DRC and LVS decks, equivalence of its netlist, the scan shift
and four-state simulations, power and IR drop, the clock checks and the rest of sign-off. Run
eco-2 below repeated the stage.

eco-2 repeated the stage on the finished database of run release-1 (commit b54c2a2), the
release layout, again by making the stage's own database only. It gave the same result in 62 s:
no setup or hold violation found by the repair (RSZ-0098, RSZ-0033), 967 hold buffers inserted
and 248 instances resized (RSZ-0032, RSZ-0132), 2,416 nets touched, router violations 22, 4 and
then 0, and no antenna violation. Its timing summaries before and after match those above to
0.01 ps, so the stage made the same edits again; the two layouts were not compared file by
file. Its layout was not installed
either, and the release layout is that of the finished stage. A margin that turns off the
padding of endpoints that already meet hold was not tried.


The padding comes from the repair itself. Besides the endpoints that miss the hold margin, it
pads those that meet it narrowly by an allowance of its own for coupling and variation
(RSZ-9495 in the stage's log), which the margin does not bound. The ECO stage of revision 1.1
(flow/eco1.tcl, record eco1) turns that allowance off and holds every cell of the frozen layout,
and on the same release layout its repair padded no endpoint. This stage is left as it was,
since it belongs to the flow of 1.0 and no release installs its layout.
