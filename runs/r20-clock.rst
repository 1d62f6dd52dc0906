r20-1 to r20-4, the clock tree with gated macro clocks
=======================================================

Revision 2.0 drives each macro clock pin from its own clock gate (Galjoen-PIS specification,
section Revision 2.0). The first four layouts of 2.0 decided how those eighteen gates join the
register tree. Each was built from synthesis of commit 94afd7a with four threads and measured by
``make check-clock`` on the finished layout (SS, late arrivals, derates off) and by the flow's own
timing summary. r20-1 was built at commit f0a019c, r20-4 at commit c164672, and r20-2 and r20-3
from working copies of the tree stage between them, which were not committed.

r20-1 took each gate's clock pin off the net before the tree was built, as 1.0 did with the macro
pins, and hung it on the parent net of the nearest register leaf. The gate is slower than the
leaf buffer beside it, so every macro pin came late:

::

    pix_clk: 12259 clock pins (18 of macros) on 382 leaf nets, earliest 313.0 ps, latest 380.2 ps
      at u_stage.gen_group[1].u_low.u_macro/wclk
    FAIL  pix_clk insertion at most 350 ps: latest 380.2 ps

r20-2 measured each gate at the leaf's parent and up to three levels above and kept the net at
which its macro pin landed nearest the leaf's registers. The macro pins came within 18 ps of their
leaves, but six gates with their long wires now hung on one net driven by a BUFx4, which also
clocks the scheduler beside the macros, and the scheduler's registers came late (latest
367.4 ps at ``u_sched.gen_bank[3].body[10][1]``, busy mask registers 13.8 ps after release-1's).

r20-3 gave the two gates of each macro a feed buffer beside them, so that each tree net took one
buffer pin instead of two gates. The feeds were still placed at the macros, so their wires ran
from upper tree nets (``clknet_leaf_23``, ``clknet_leaf_6``, ``clknet_3_4_0``) across the block,
and the registers under those nets came late: the wave-complete registers 13.5 and 16.1 ps after
release-1's, a macro pin at 359.9 ps.

r20-4 places each feed beside the driver of the net that it taps, so the long wire is the feed's
own load, and chooses the net and the feed's size (BUFx4, BUFx8 or BUFx12f) by the measured
arrival. Seven feeds tap two levels above their leaf and one three levels above, and each lands
within 17.1 ps of its leaf's registers.

========================== ========== ========== ========== ==========
Figure (ps, SS)            r20-1      r20-2      r20-3      r20-4
========================== ========== ========== ========== ==========
earliest clock pin         313.0      312.5      314.1      314.3
latest clock pin           380.2      367.4      359.9      342.4
skew                       67.1       54.9       45.9       28.1
quad_* in, against rel-1   -2.1       -1.7       -0.7       -0.4
quad_* out                 +2.0       +1.4       +3.0       +2.8
rf_* in (busy mask)        +6.8       +13.8      +10.2      +2.0
rfw_* out                  -4.1       -1.1       +2.9       -3.4
wc_* in                    +1.7       +5.7       +16.1      +3.6
wc_* out                   +0.4       +4.3       +13.5      +1.2
setup at SS, flow          +29.7      +26.1      +28.7      +30.0
hold at FF, flow           +6.3       +6.5       +5.8       +8.1
========================== ========== ========== ========== ==========

The port rows are each interface's mean register arrival less release-1's, held within 10 ps.
The window is 300 to 350 ps and the skew limit 80 ps.

A whole sign-off of r20-1 (without views, which had not been built) failed on three checks. The
rebuilt views were missing, the record check failed because power had moved, and slew was over
its limit on ten scan enable pins:

::

    fail slew/func/SS: 10 pins over; worst u_eval.lane_slope_y[1][29]$_DFF_P_/SE 0.332 ns (at most 0.32)

The scan enable's last inverters had been sized by the route stage's repair against estimated
parasitics, and hold buffers were inserted after that repair. From r20-4 on, the route stage
repairs slew and capacitance with a 10% margin, and again after the hold repair. Everything else
in that sign-off passed, and its power check already showed the saving: 72.18 mW against
release-1's 92.03, with each staging macro at 2.97 mW and the mask macro at 4.45 mW before the
limits' 1.5 mW, and a static drop of 0.75%.
