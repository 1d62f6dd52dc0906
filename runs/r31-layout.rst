r31-1 and r31-2, the first layouts with spare cells
===================================================

Revision 3.1 lays out the netlist of 3.0 (commit 2fb2cc5, 61,316 cells) again with 39 spare
groups, placed by the stage spares after global placement (commit c188b53). Both runs used four
threads and the settings of 3.0 apart from the spare settings. Global placement is unchanged, as
its DEF is the same before the spares go in.

r31-1 (commit c188b53) placed 29 groups on the 25 um grid and 10 beside the AHB registers, the
slot allocator, the scheduler and the completion unit, 546 cells with the ties. Scan stitching
built 16 chains of 893 and 894 flip-flops with 39 spare pairs and the five lockup latches of 3.0,
and the floorplan and scan check met every target. Timing closed at the flow's finish, but the
clock check failed on the four rf_busy registers:

::

    FAIL  rf_* in registers within 10 ps of release-6's mean 325.9 ps: mean 336.3 ps (+10.4) over 4 registers

The 78 spare flops joined the pix_clk and fab_clk trees, which the builder clustered anew. The
four busy registers landed on leaves shared with other registers, so the tree stage's port
sizing, which only sizes leaves and parents that mostly clock one interface, found nothing to
size and left them 6.6 ps after the tree's mean. The tree stage now gives such an interface a
leaf of its own, hung on the old leaf's net or the net above it at the size that lands nearest
3.5 ps below the tree's mean, and keeps it only where it lands nearer (commit f32ed40). For the
busy registers it took the net above, at -1.2 ps from the mean.

r31-2 (commit f32ed40) met every project check. Its sign-off run (not under the release bars,
with the views of 3.0 still committed) passed every check but rebuilt, which found the three
Liberty views of the new layout unlike the committed ones. The LEF and both SDC views were
byte-identical to 3.0's. The views were then committed (commit 57790d0).

===================================== ============= ============= ============= =============
Figure                                release-8     r31-1         r31-2         Limit
                                      (3.0)
===================================== ============= ============= ============= =============
setup at SS, flow / sign-off, ps      +19.8 / +23.5 +18.2 / -     +16.1 / +21.5 at least 0
hold at FF, flow / sign-off, ps       +4.9 / +6.5   +5.2 / -      +7.3 / +5.9   at least 0
pix_clk insertion at SS, ps           319.1-348.6   316.6-347.9   317.6-348.2   300 to 350
skew at SS, ps                        29.5          31.3          30.5          80
quad_* in against release-6, ps       +2.7          +2.3          +2.0          within 10
quad_* out                            -5.6          -5.9          -4.6          within 10
rf_* in                               +1.4          +10.4         +1.0          within 10
rfw_* out                             +4.9          +2.8          +1.8          within 10
wc_* in                               +6.2          +3.6          +4.8          within 10
wc_* out                              +6.6          +3.8          +4.6          within 10
grant loop at SS, ps                  +83.4         +204.0        +179.5        at least 0
grant loop at TT, ps                  +314.6        +394.7        +379.4        at least 0
grant loop at FF, ps                  +445.0        +495.2        +493.4        at least 0
SLVT share of cells                   8.28%         9.39%         9.78%         32%
chains                                16 of 889     16 of 893-894 16 of 893-894 within 5%
power on the workload, mW             83.15         -             83.55         83.8 (goal)
static drop VDD / VSS                 0.86 / 0.79%  -             0.82 / 0.79%  1.5%
===================================== ============= ============= ============= =============

The port rows and the grant loop come from ``make checks`` on each finished layout, the sign-off
figures of r31-2 from ``signoff run`` into a folder of its own. r31-2's scan shift simulation
passed on all 16 chains, the four-state reset check passed on the RTL and the netlist, and
equivalence of the placed netlist against the RTL held with the spares as cells that drive
nothing in the functional mode. Its worst hold path at SS and TT runs from a spare flop's output
to the next scan input (spare_25_flop_1 to a lane register's SI), 23.2 ps at SS.

The spares cost 0.40 mW on the workload (83.15 to 83.55 mW), against the plan's estimate of
0.1 to 0.2 mW, and leave 0.25 mW under the goal, so the flops were not put behind a clock gate.
The power by unit of the release run splits the cost between the spare cells and the clock tree.
The grant loop's worst path at SS is the same as in 3.0, from u_sched.head_valid[3] to the read
address of group 3's north macro, with 109 ps less cell delay (607.9 against 716.8 ps). Repair
sized the path's cells differently on the new placement, and the SLVT share rose from 8.28% to
9.78%; the cause was not traced further. The ten worst paths at each corner are in the grant-loop
record of the release run.
