eco32-1 to eco32-3, the metal-only change of revision 3.2 on 3.1's layout
=========================================================================

The stage eco32 (flow/eco32.tcl, ``make eco32_layout``) maps the new logic of revision 3.2
(record eco32-function) onto spare cells of 3.1's finished layout. It runs on the routed database
of the 3.1 rebuild, after make has compared that start with the committed digest of release-9's
base layers (views/release-3.1), and it stops if they differ. The nets that it taps are found by
query: the next-state inputs of the slot allocator's five ``reserved`` flops, a leaf of each
reset's buffer tree, the read enable that the next states of read_data[0] to [2] share, the
address bits behind their port buffers and the inverters already on them. The spare groups are
the free ones nearest to the allocator's count and to read_data (fab_clk for the synchronizer).
Only the changed nets are then routed, with every other signal net held as special wiring, which
the router reads as fixed shapes.

Each run used four threads and took under a minute. All three used the same spares and changed
the same 41 nets. They differ in how the zero test of idle_q is built from the spare gates.

eco32-1 (uncommitted) built the zero test as a NOR tree of three levels for every bit. idle_q
missed setup at SS by 8.2 ps on a path from quad_tvalid through the count's adder: the input
budget leaves the count's top bit 104 ps of slack at the reserved flop, and the three gates took
89 ps, behind an OAI22 that drove its inverter at 55 ps of slew.

eco32-2 (uncommitted) gave the top bit one gate and bits 0 and 1 five, and missed by 16.7 ps
through the five gates of the low bits, since bit 1 comes only 37 ps ahead of the top bit.
eco32-3 (commit d039251) takes each bit's slack at its reserved flop in the 3.1 layout (bit 4
104 ps, bit 2 117, bit 3 130, bit 1 141, bit 0 166) and gives the top bit one gate, bits 1 to 3
three and bit 0 five, with the early pix reset beside bit 0. It met with
+15.2 ps at SS in the flow's timing.

::

    idle_d = !(d4 | !(!(d2 | d3) & !(d1 | !(!d0 & rst_n))))

=============================== ============ ============ ============
Figure (flow timing, SS)        eco32-1      eco32-2      eco32-3
=============================== ============ ============ ============
gates from bit 4 / bit 0        3 / 3        1 / 5        1 / 5
idle_q setup slack, ps          -8.2         -16.7        +15.2
design setup slack, ps          -8.2         -16.7        +15.2
spares used, nets rerouted      21, 41       21, 41       21, 41
router violations               0            0            0
=============================== ============ ============ ============

eco32-3's sign-off (configuration galjoen_pis-eco32, not under the release bars, before its views
were committed) passed 29 checks and failed record only, since runs/signoff.csv had no row for
the configuration yet. frozen reported cells_added, cells_removed, cells_moved and cells_resized
0 and nets_rerouted 41, which equals the 41 changed nets that the stage lists. Setup was +21.5 ps
at SS and hold +5.9 ps at FF, as in 3.1, power 83.553 mW (3.1: 83.551), and crossings passed 6
of 6 with idle_q's synchronizer. The project's checks on the ECO layout passed: the clock and
port registers as 3.1's, the grant loop at the three corners, scan shift through the 16 chains,
the four-state reset on the patched RTL and the ECO netlist, the workload on the ECO netlist
(827), the LEF pins, the ECO netlist's equivalence against the patched RTL and the mask layers.

The mask-layer comparison (``make eco32_mask_layers``, scripts/gds_layer_diff.py) found every
cell and cell instance of 3.1's GDS unchanged and 13 layers of the top's wiring different: M1 to
M7 and V1 to V6, M1 and V1 where the new wires land on the spares' pins. It failed, as it must, on
a copy of the ECO's GDS with one cell a site away (``make eco32_mask_layers_moved``). The stage
stopped before any layout work on a start with one spare flop a site away
(``make eco32_layout_moved_start``).

Not checked here: the ECO's own timing views against the flat block (the model correlation runs
on 3.1's views), and DRC beyond the sign-off command's draw of 50 windows.
