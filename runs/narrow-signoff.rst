narrow-3 and narrow-7, sign-off of the narrow outline's layouts
===============================================================

The narrow outline's layouts were judged by the sign-off command's layout and timing groups, each
run into a folder of its own with the layout taken from a copy of the run's finished stage, and
by the project's own checks at the level galjoen_pis_narrow. narrow-3 (commit f27f5f9) was
judged first. narrow-7 (commit 360d0ca), which differs from it in the pin order of the south edge
and in the clock tree's padding (record narrow-clock), is the outline's layout.

===================================== ============== ============== ==================
Figure                                narrow-3       narrow-7       Limit
===================================== ============== ============== ==================
setup, func, SS, ps                   +34.8          +25.4          at least 0
setup, func, TT, ps                   +138.0         +123.3         at least 0
setup, func, FF, ps                   +186.6         +177.6         at least 0
hold, func, SS, ps                    +22.2          +19.1          at least 0
hold, func, TT, ps                    +14.9          +15.1          at least 0
hold, func, FF, ps                    +6.3           +7.1           at least 0
setup, shift, SS, ps                  +579.3         +652.5         at least 0
setup, shift, TT, ps                  +681.9         +736.5         at least 0
setup, shift, FF, ps                  +737.0         +780.6         at least 0
hold, shift, SS, TT and FF            as func        as func        at least 0
slew, capacitance, fanout             -              0 over         Liberty and SDC
block power, TT, workload, mW         83.48          83.42          83.8 (goal)
static drop, VDD / VSS                0.91 / 1.03%   0.79 / 0.86%   1.5%
DRC markers judged, router            0, 0           0, 0           0
violations
clock slew at TT, ps                  34.0           38.0           60
port skew at SS, pix_clk, ps          11.3           11.9           45.5
grant loop at SS, ps                  +166.6         +190.4         at least 0
grant loop at TT, ps                  +364.8         +396.0         at least 0
grant loop at FF, ps                  +474.9         +500.4         at least 0
SLVT share of cells                   8.88%          9.13%          at most 32%
===================================== ============== ============== ==================

The shift mode's hold slack equals func's at every corner.

The supplies enter over the narrow die's 9 VDD and 10 VSS straps of the M9 mesh, at its pitch of
10.8 um. narrow-7's worst points lie at the mask macro in the north band (VDD) and beside a clock
leaf at mid-height (VSS):

::

    drop/VDD   0.78829 % (at most 1.5), 5.52 mV at u_complete.u_mask.u_macro (94.414, 185.712)
    drop/VSS   0.85729 % (at most 1.5), 6 mV at clkbuf_leaf_82_pix_clk (81.648, 121.5)

The project's nine checks passed on narrow-7 (``make checks CHECK_LEVEL=galjoen_pis_narrow``):
the clock window and port band, the SLVT share, the grant-loop paths at each corner, a scan shift
through all 16 chains (894 and 895 flip-flops), the four-state reset check, the workload on the
final netlist (827 quads per 1,000 cycles), the views read alone, the timing models within 2 ps
of the block at every port, and the LEF's pins in the released edge, layer and order. The
floorplan and scan check met every target, with the pins in the released order, and each of its
six bad inputs failed it at this level, as did the LEF pin check's. The placed netlist was proved
equivalent to the RTL.

Last, the whole configuration ran on narrow-7's layout as the working tree had built it, with
``--record`` (commit 734defa, build not from a fresh clone and not under the release bars):

::

    SIGNOFF PASS galjoen_pis_narrow: 30 passed; not applicable: frozen, antenna, levels, record

Its figures equal those above, and bench, coverage, mutants, gate simulation, equivalence, RTL
comparison, crossings, LVS, goals (827 quads per 1,000 cycles, 83.42 mW, die 108.864 x 217.728
um) and faults passed with them. The record check wrote the level's row of runs/signoff.csv and
compared nothing. The DRC check judges 49 of the die's 242 windows, and the windows that it did
not draw are not judged. A release run of the narrow level (``make signoff`` in a fresh clone under
the release bars) has not been made.
