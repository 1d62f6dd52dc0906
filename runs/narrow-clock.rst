narrow-2 to narrow-7, the clock trunk of the narrow outline
===========================================================

narrow-1 (record narrow-floorplan) finished with the latest pix_clk pin at 354.0 ps, outside the
350 ps window, on the staging read-data registers at mid-height. Its tree was the builder's own:
the long nets from the corner pin routed on M4 to M7 like every other clock net, with the
builder's default rule on the upper half of the levels, and the stage padded the tree to a mean
of 338 ps in its own timing. The far corner of the narrow die is 12 um further from the pin than
in 4.0's outline, and the port means of narrow-1 sat 4.6 to 7.6 ps above release-6's, so the
tree was both late at its tail and high at its mean.

Each run below was built from synthesis to the finished layout on four threads and judged by the
project's clock check at SS with derates off, three times: on the tree stage's database with
placement estimates, on the same database with the parasitics of the route stage's global-route
estimate (global_route_SS.spef, written before the route stage changes the netlist), and on the
finished layout with extracted parasitics.

narrow-2 (the trunk of commit f27f5f9, stopping at the clock gates, and a target of 330 ps) routed
every pix_clk net that reaches no register on M6 and M7, the level's clock layers, and gave the 18
nets of 40 um span or more between the corner pin and the first register or clock gate a rule of
doubled spacing on M6 and M7. The builder's clock wire RC stayed at M5 for the leaves, while the
tree stage's estimates price the trunk by M6 and M7, whose resistance is 35 to 40% below M5's. The
stage padded to 330 ps. The finished tree came down by 5.1 ps at its tail and 2.3 ps at its mean,
and its skew fell from 36.2 to 32.8 ps.

narrow-3 (commit f27f5f9) also took the rule on through the clock gates, which brought in the
long gated nets at mid-height (75 nets, 6,428 um of net span), and padded to 328 ps, so that the
finished mean lies near release-6's port means and the tail gains 2 ps of room.

narrow-4 tried the specification's fallback, SLVT clock buffers, on narrow-3's settings. The
builder clustered the faster cells differently (535 leaves against 454), the stage needed a
fourth pad buffer, and the tail moved out to 358.9 ps on the staging write-data registers, with
42.5 ps of skew. The fallback was dropped.

=========================================== ============= ============= ============= =============
Figure at SS, ps                            narrow-1      narrow-2      narrow-3      narrow-4
=========================================== ============= ============= ============= =============
trunk rule                                  builder's     to gates      through gates through gates
stage padding target (mean)                 338           330           328           328 (SLVT)
after the tree stage, latest / mean         370.2 / 346.3 358.1 / 339.3 357.0 / 338.2 364.6 / 337.5
after global routing, latest / mean         -             362.7 / 342.5 361.1 / 341.5 377.5 / 343.9
finished, earliest to latest                317.8-354.0   316.1-348.9   316.5-347.4   316.4-358.9
finished, mean / skew                       333.2 / 36.2  330.9 / 32.8  330.1 / 30.9  331.9 / 42.5
port means against release-6                -1.4 to +7.6  -2.9 to +2.5  -3.6 to +1.9  -2.1 to +6.3
setup at SS, sign-off                       +21.3         +27.5         +34.8         (+15.8 flow)
hold at FF, sign-off                        +6.4          +4.5          +6.3          (+6.3 flow)
=========================================== ============= ============= ============= =============

narrow-3 met the window, the skew and the port band. Its views then failed the LEF pin-order
check on two south pins (ahb_hwdata[1] fell before scan_in[6] instead of between the scan pair),
and the floorplan now hands its pin places out again in the released order (commit 751fc7b).
narrow-5 is narrow-3 with that change. Two pins moved by a track, and the builder clustered the
registers into 372 leaves instead of 454, with longer leaf wires (median span 22.0 against
18.4 um, and 52.5 against 45.2 um at the 90th percentile). The estimates after the tree stage
were those of narrow-3, but the finished tree came out 3.7 ps later at its mean and 5.1 ps at its
tail, outside the window:

::

    FAIL  pix_clk insertion at most 350 ps: latest 352.5 ps
    info  pix_clk mean insertion 333.8 ps over 14069 clock pins

narrow-6 bounded the leaves (30 registers within 25 um) so that no leaf wire would be long. The
builder made 724 leaves and balanced them worse: the scheduler's bank queues in the mid-height gap
and the macros' clock pins finished at 360.0 ps, with 43.5 ps of skew. The bound was dropped.

narrow-7 (commit f558809 with a padding target of 323 ps) keeps narrow-5's tree and lowers its
padding by one step, since the pad buffers at the root move every pin alike.

=========================================== ============= ============= =============
Figure at SS, ps                            narrow-5      narrow-6      narrow-7
=========================================== ============= ============= =============
leaves                                      372           724           372
stage padding target (mean)                 328           328           323
after the tree stage, latest / mean         358.6 / 338.1 371.3 / 338.6 355.3 / 334.7
after global routing, latest / mean         368.3 / 348.7 381.5 / 350.8 362.5 / 344.2
finished, earliest to latest                319.3-352.5   316.5-360.0   315.1-347.6
finished, mean / skew                       333.8 / 33.2  331.5 / 43.5  329.3 / 32.5
port means against release-6                +2.4 to +9.9  -1.1 to +6.2  -2.6 to +5.5
setup at SS / hold at FF, flow              +18.2 / +4.9  +21.1 / +8.2  +16.1 / +5.4
=========================================== ============= ============= =============

narrow-7 is kept. Its port interfaces, against release-6's means:

::

    pass  quad_* in registers within 10 ps of release-6's mean 325.8 ps: mean 329.4 ps (+3.6) over 885 registers
    pass  quad_* out registers within 10 ps of release-6's mean 328.5 ps: mean 332.8 ps (+4.3) over 2 registers
    pass  rf_* in registers within 10 ps of release-6's mean 325.9 ps: mean 323.3 ps (-2.6) over 4 registers
    pass  rfw_* out registers within 10 ps of release-6's mean 324.7 ps: mean 330.2 ps (+5.5) over 530 registers
    pass  wc_* in registers within 10 ps of release-6's mean 323.1 ps: mean 328.3 ps (+5.2) over 155 registers
    pass  wc_* out registers within 10 ps of release-6's mean 324.9 ps: mean 326.6 ps (+1.7) over 1099 registers

The aim of 340 ps or less at the latest pin after the tree stage was not reached (355.3 ps in
narrow-7, 357.0 in narrow-3). The placement estimate lies 7.7 ps above the finished figure at the
tail and 5.4 ps at the mean, and the global-route estimate, which takes the platform's layer
values, 14.9 and 14.9 ps above. The tail after the tree stage is broad rather than a few pins:
in narrow-3, 10% of the 14,069 pins lay 8 ps or more above the mean, in the staging read and
write registers of the pin channels, the scheduler's bank queues in the mid-height gap and the
lanes' delay registers beside them. A tree of the same shape with its latest pin at 340 ps on the
placement estimate would finish with its port means 10 to 21 ps below release-6's, outside the
10 ps band of finding 26. Both would hold only if the tail came about 10 ps nearer the mean. The
finished window, the skew and the port band, which the specification binds, are met with 2.4 ps
to spare at the latest pin.

The finished clock also moves by 4 to 5 ps between trees that the builder clusters differently
from nearly the same placement (narrow-3 and narrow-5), which the estimates after the tree stage
do not show. A change that moves cells before the tree is therefore judged again on the finished
layout.

Not checked in these runs: power, drop and DRC, which were judged on narrow-3's and narrow-7's
layouts afterwards (record narrow-signoff).

The tail after release-14's tree stage
--------------------------------------

``make narrow_clock_tail_probe`` (scripts/clock_tail_probe.tcl) was run on the tree-stage database
of release-14, whose tree is narrow-7's, to see whether the clock gates could carry the tail down
to 340 ps. It times the register clock pins at SS with derates off and placement estimates, as
the clock check does, and then swaps the 31 clock gates of the staging unit and of the lanes'
delay registers, whose branches hold the latest leaves, to the faster threshold flavours. It
changes no file:

::

    as built                     mean 334.7 ps, latest 355.3 ps (+20.7), 3031 of 14060 pins more than 5.3 ps above the mean, 1571 of them gated
    31 gates in flavour L        mean 332.3 ps, latest 352.2 ps (+19.9), 3180 of 14060 pins more than 5.3 ps above the mean, 1104 of them gated
    31 gates in flavour SL       mean 331.1 ps, latest 352.3 ps (+21.2), 3691 of 14060 pins more than 5.3 ps above the mean, 1313 of them gated

A latest pin at 340 ps with the mean where it is needs every pin within 5.3 ps of the mean: 3,031
pins (22%) lie above that, and half of them are on free branches that no gate reaches. Faster
gates move the gated branches and the mean together, and the latest pin with them, so that the
tail comes 0.8 ps nearer the mean with LVT gates and none with SLVT. No gate flavour was changed
in the flow, and the 340 ps aim stays open.
