Galjoen-PIS integration notes
=============================

Galjoen-PIS is delivered to the shader-engine top as one hard macro, placed once in each of the
eight shader engines. The block takes its quads from the rasterizer on the west edge, writes the
vector register file and sends wave-complete messages to the sequencer on the east edge, and is
configured over AHB-Lite on the south edge. Its ports, registers and behaviour are defined in
the Galjoen-PIS interface, and its design, floorplan and clocking in the Galjoen-PIS
specification. The figures below come from the signed-off layout of run route-2, built from the
RTL of commit 99e66d6. The release layout of run release-1 (commit b54c2a2) repeats it, and its
sign-off and checks gave the same figures.

Hand-off views
--------------

``make views`` writes every view to build/views/ from the finished layout, each Liberty view in
a session that loads its own corner alone. The LEF, Liberty and SDC views are also committed
under views/.

============== ============================ ===================================================
View           Files                        Content
============== ============================ ===================================================
GDS            galjoen_pis.gds              layout of the block, top cell galjoen_pis
LEF            galjoen_pis.lef              abstract: outline, signal and supply pins,
                                            obstructions
Liberty        galjoen_pis.SS.lib,          timing model of cell galjoen_pis at each corner,
               galjoen_pis.TT.lib,          in the libraries galjoen_pis_SS, galjoen_pis_TT
               galjoen_pis.FF.lib           and galjoen_pis_FF
netlist        galjoen_pis.v                routed Verilog netlist with the scan chains
                                            stitched, without fill and tap cells
SPEF           galjoen_pis.SS.spef,         parasitics of the routed layout, one file a corner
               galjoen_pis.TT.spef,
               galjoen_pis.FF.spef
SDC            galjoen_pis.func.sdc,        constraints of the func and shift modes
               galjoen_pis.shift.sdc
============== ============================ ===================================================

The LEF is an abstract with the whole outline obstructed on every layer that the block uses, so
the top sees the pins and nothing to route through. The signal pins lie on the die edge and the
supply pins are the M9 straps (see `Pins`_ and `Power`_).

The Liberty views time the block from its ports and clock pins, with the clock trees inside the
block propagated, so the arcs include the block's own insertion delay. They are written from the
func constraints without a driving cell on the ports, because a driving cell would be counted into
every arc. They cover the func mode only. Each is written with only its own corner loaded in the
timer, because with several corners loaded the fast view takes the slow clock-to-output and hides
hold misses at the top.

ASAP7 has one RC rule set, so the three SPEF files, each extracted in its corner's session, hold
the same parasitics. They serve a flat timing run of the top with the block's netlist. The SDC
views are the constraints as the timer holds them after the clock tree, with the reference points
of the port budgets resolved, so that they read without the project's own helpers.

The register-file macros have no drawn layout, so the GDS holds an empty cell for each of them
(see `Figures that rest on the register-file model`_).

Release 1.1 (Galjoen-PIS specification, section Revision 1.1) has views of its own, written
from its ECO layout in the same way and committed at commit 089c25d under views/rev1.1. Its
ports and pins are those of 1.0, so a top can take either release's views without a change of
its floorplan or wiring. The LEF of 1.0 is kept in views/release-1.0 as the reference that
``make check-lef-pins`` holds every later LEF to, pin by pin in direction, use and shape.

Pins
----

Every signal pin is a rectangle 0.024 um wide and 0.2 um deep on the die edge, on M4 on the west
and east edges and on M5 on the south edge. Positions are measured from the southwest corner of
the die, which is 125.712 x 188.568 um. The bits of each bus run from bit 0 upwards, except those
of rfw_data, which follow the height of the staging macros' read-data pins.

========= ====== ================================================ ==================
Edge      Layer  Ports, in order from south to north or west      Span (um)
                 to east
========= ====== ================================================ ==================
west      M4     quad_tdata[127:0] (pixels 0 and 1)               2.364 to 56.268
west      M4     quad_tdata[431:256], quad_tvalid, quad_tready    56.7 to 131.772
west      M4     quad_tdata[255:128] (pixels 2 and 3)             132.204 to 186.108
east      M4     rfw_valid, rfw_slot, rfw_half, rfw_reg           42.636 to 47.292
east      M4     rfw_data, low words (bits 63:0 of each lane      47.484 to 80.94
                 group)
east      M4     rf_busy                                          84.3 to 104.172
east      M4     rfw_data, high words (bits 127:64)               107.532 to 140.988
east      M4     wc_valid, wc_ready, wc_slot, wc_quads, wc_mask,  142.188 to 186.252
                 wc_sample
south     M5     pix_clk, then pix_rst_n                          0.588, 0.828
south     M5     scan_in[i] and scan_out[i], below strip i of     5.868 to 119.868
                 the core
south     M5     fab_clk, fab_rst_n, ahb_*, scan_en               38.844 to 86.892
========= ====== ================================================ ==================

pix_clk enters at the southwest corner, where the shader engine drops its clock spine. The west
edge holds 434 pins, the east edge 896 and the south edge 123 with pix_clk.

The block routes its signals on M1 to M7 and uses M8 and M9 for its power grid only. The top
routes no wire across the block on any layer, and reaches the signal pins from outside the
outline on their own layers.

Power
-----

The supply pins VDD and VSS are the M9 straps of the block's mesh. They run north and south over
the whole core height, from 2.151 to 186.309 um, and are 1.6 um wide. The top's grid connects to
every one of them.

====== ======= ================================================
Net    Straps  Centres (um from the west edge of the die)
====== ======= ================================================
VSS    12      4.16 + 10.8 k, k = 0 to 11
VDD    11      9.56 + 10.8 k, k = 0 to 10
====== ======= ================================================

The static IR-drop limit of 3% of the supply on each rail holds at a cell, from the shader
engine's supply. The drops of the top's grid and of the block's grid add, so the two levels share
the 3%. The block's drop was measured with ideal supplies on these straps, each held at the supply
along its whole length, and those straps are where the block expects to be fed. The top's grid
must hold every strap within the rest of the budget at its worst point.

=============================== ================ ================ =================
Figure                          Limit            Block            Left to the top
=============================== ================ ================ =================
block power, typical corner     -                92.0 mW          -
macro power                     1.5 mW each      6.8 to 6.9 mW    -
                                (assumed)        each
VDD drop                        3% (21 mV)       0.96% (6.74 mV)  2.04% (14.26 mV)
VSS drop                        3% (21 mV)       0.92% (6.46 mV)  2.08% (14.54 mV)
=============================== ================ ================ =================

Power and drop come from the sign-off power and ir checks of run release-1 (commit b54c2a2), at
0.7 V with the activity of the workload run. The worst drop of both rails lies at the staging
macros of lane group 1. Of the 92.0 mW, the sequential cells draw 15.0 mW, the combinational cells
9.9 mW, the clock network 5.7 mW and the nine macros 61.4 mW. Sign-off charges each macro the
kit's Liberty figure, 1.345 pJ on every edge of rclk and of wclk, 5.31 to 5.37 mW an instance at
this clock, and the sign-off limits add the requirements' 1.5 mW to each instance on top of it,
13.5 mW of the 61.4. With the macros at 1.5 mW each, as the requirements assume, the block would
draw 44.1 mW, so the power above is pessimistic by a factor of 2.1 and the drop is higher than
the requirements' assumption would give. The drop with the macros at 1.5 mW was not computed
(Galjoen-PIS specification, section IR drop).

Clocks
------

pix_clk is built inside the block from the corner pin to every register and macro clock pin. The
rasterizer, the register file and the sequencer are balanced at 350 ps of insertion delay, and
the port budgets count from the mean clock arrival at the block's registers. The top balances
the block's pix_clk pin as a sink whose mean insertion delay is the block's own, so that this mean
arrival lines up with the neighbours' clock. The block's tree is held between 300 and 350 ps at
SS, because a tree faster than its neighbours takes time from wc_ready and launches the write port
early against the register file's capture.

============ ========== ============ ===================== ===================== ===============
Clock        Pin        Period (ps)  Insertion at SS (ps)  Measured at SS (ps)   Skew (ps)
============ ========== ============ ===================== ===================== ===============
pix_clk      southwest  1,042        300 to 350            313.5 to 343.2,       29.7, at most
             corner                                        mean 327.6            80
fab_clk      south      2,500        not balanced to       337 to 339            2, no target
                                     pix_clk
============ ========== ============ ===================== ===================== ===============

The measured figures come from the project's clock check (``make checks``) on the finished
layout of run route-2, with extracted parasitics, over 12,258 pix_clk register and macro clock
pins.

The two clocks are asynchronous in the func mode. In the shift mode (scan_en = 1) both clock pins
must be driven at 10,000 ps and in phase, from one source.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, and the Liberty views give
the arcs against the clock pin. The top's share is the time that the path outside the block may
take, and the block's share is the rest of the period less 31 ps of setup uncertainty. The block
is timed with a BUFx4_ASAP7_75t_R driving each input and a load of 4 fF on each output. The
minimum delay outside is 0 on every port, so the write port's hold is checked against a register
file that captures at once.

=========================================== ======= ========= ============= ===============
Ports                                       Edge    Clock     Top's share   Block's share
=========================================== ======= ========= ============= ===============
quad_tvalid, quad_tdata in, quad_tready out west    pix_clk   417           594
rf_busy in                                  east    pix_clk   573           438
rfw_* out                                   east    pix_clk   573           438
wc_* out                                    east    pix_clk   521           490
wc_ready in                                 east    pix_clk   521           490
ahb_* in and out                            south   fab_clk   1,100         1,369
scan_en, scan_in in, scan_out out           south   shift     2,500         7,469
=========================================== ======= ========= ============= ===============

Times are in ps. In the shift mode every port is timed at 2,500 ps from the 10,000 ps clock, as
the tester drives and strobes it. In the func mode the chains are idle, but their ends are still
timed, each scan port at a quarter of the period of the clock of the register at its end of the
chain. The reset inputs are asynchronous and are bounded to 1,042 ps of wire and logic.

wc_ready is used inside the block in the cycle in which it arrives. It feeds the next state of
wc_valid, the message buffer advance and the slot release, and must settle within 521 ps of the
clock edge. It can come from a register or from logic on the sequencer's own state, but it must
not depend on wc_valid or the message in the same cycle, because that round trip does not fit in
the period. wc_ready may change in any cycle, and a message is taken once at the edge at which
wc_valid and wc_ready are both 1.

Resets
------

pix_rst_n and fab_rst_n are active low, asserted asynchronously and released by the block's
synchronizers on the second rising edge of their clock, so the clock must run for a release to
take effect. They may be asserted and released in any order, and each acts on its own domain
alone. Neither handshake port accepts a transfer while the logic behind it is in reset.

========== =========================================================== =========================
Reset      Stops                                                       Continues
========== =========================================================== =========================
pix_rst_n  quad_tready falls at once and stays low after the release   AHB accesses, registers
           until a configuration copy arrives. Open waves, queued      and COMMIT on fab_clk
           half-rows and pending messages are dropped, and rfw_valid
           and wc_valid are 0 from the first pix_clk edge in reset. A
           write or message on the port in the cycle of the assertion
           may or may not be taken. The ERROR bits are cleared.
fab_rst_n  ahb_hreadyout falls at once and stays low until the         quads, writes and
           release. The AHB registers return to their reset values.    messages on pix_clk
           A transfer caught by the reset ends with the two-cycle
           ERROR response after the release. The reset configuration
           is then sent to the pix side, which keeps its old copy
           until it lands.
========== =========================================================== =========================

At power-up both resets are asserted while the clocks start. After both are released the fab
side sends the reset configuration, and quad_tready rises when it lands, about 10 fab_clk cycles
later. An access in the first cycle after either release is served normally.

Configuration
-------------

The registers on fab_clk are written over AHB, and waves use a copy on the pix side that changes
only by a transfer. Writing 1 to COMMIT takes a snapshot of SAMPLE_POS0, SAMPLE_POS1 and PRIORITY
and sends it across. The pix side captures it between two waves, with quad_tready low for one
cycle, so every wave uses one configuration from its first quad to its last. Quads keep flowing
while a transfer is in progress.

1. Write SAMPLE_POS0, SAMPLE_POS1 and PRIORITY with word accesses (ahb_hsize = 2).
2. Write 1 to bit 0 of COMMIT.
3. Read STATUS until COMMIT_PENDING is 0.

Waves that open after the capture use the new configuration, and waves already open finish with
the old one. Register writes between the COMMIT and its capture do not change the transfer in
progress. STATUS.CONFIG_VALID is 1 while the pix side holds a copy, and STATUS.COMMIT_PENDING is
also 1 after a fab reset until the reset configuration has landed. After a pix reset alone the fab
side sends its last snapshot again without a COMMIT.

Scan
----

The block has 16 scan chains. Chain i runs from scan_in[i] to scan_out[i], and every flip-flop is
on a chain except the four reset synchronizer flip-flops. To shift, the top drives scan_en to 1,
which also enables every clock gate, and drives pix_clk and fab_clk from one 100 MHz source in
phase. In functional operation scan_en must be 0.

The chains hold ASAP7's SDFH scan flip-flops, which have an inverting output only, so a chain of
odd length returns the complement of the data shifted in. A chain that holds fab_clk and pix_clk
flip-flops takes its fab_clk flip-flops first and passes to pix_clk through one lockup latch, which
holds the data for half a cycle and adds no shift cycle.

========================== ======= ============= ================= ============
Chains                     Length  scan_out      Clocks            Lockup latch
========================== ======= ============= ================= ============
0, 2 to 4, 6 to 8, 14, 15  780     as shifted in pix_clk           none
1, 5                       781     inverted      pix_clk           none
9, 13                      781     inverted      fab_clk, pix_clk  one
10 to 12                   780     as shifted in fab_clk, pix_clk  one
========================== ======= ============= ================= ============

The lengths are those of the layout of run route-2, 12,484 flip-flops in all. The layout flow
writes the order of each chain, with the clock of every flip-flop, when it stitches the chains,
and the top's test patterns take the order from that record. The project's scan shift check
(``make checks``) shifts a random pattern through all 16 chains of the routed netlist at 10 ns and
compares each output at its length and parity.

Figures that rest on the register-file model
--------------------------------------------

The nine fakeregfile_128x64 macros are the kit's stand-in register files. They have a timing view
at the typical corner only and no drawn layout. That typical view stands in at SS, TT and FF,
and the constraints derate the macros' own delays by 10% (0.90 early, 1.10 late) instead of the
5% of the cells. Sign-off treats the macros as black boxes at their LEF pins. The following are
therefore estimates:

- setup and hold at the macro pins, which includes the grant loop that ends on the macro address
  pins and the read data that leaves them, at every corner,
- the hold repair at the macro inputs, made against the 50 ps of hold that the typical view asks
  for,
- the block power and the IR drop, which charge each macro its Liberty figure (5.31 to 5.37 mW
  in run release-1) plus 1.5 mW, and are pessimistic against the requirements' 1.5 mW for each
  macro.

The GDS holds an empty cell for each macro, so no DRC or LVS of the block or the top reaches
inside them.

Every port except wc_ready starts or ends at a flip-flop next to its pin, so the arcs of those
ports in the Liberty views do not pass a macro.

Timing model correlation
------------------------

The Liberty views are written from the finished layout, each with its own corner alone in the
timer and from the func constraints without their driving cells. Every arc counts from the
block's clock pin with the clock tree inside the block. An input's setup is therefore the
period less the setup uncertainty and less the block's required time at the port, measured from
the clock edge at the pin, and a negative setup means that data may arrive after that edge. Hold
is the block's early required time at the port less the hold uncertainty. Clock-to-output is the
block's arrival at the output port after the edge at the pin, so it includes the tree's
insertion, which the views also give as clock-tree arcs on pix_clk (288 ps early and 335 ps late
at SS, 170 and 199 ps at FF).

The setup and hold arcs carry the block's own derates (5% on cells and nets, 10% on the
register-file macros), because the top applies no derate to a timing check. The delay arcs carry
none, because the top's own 5% cell derate applies to them as to any cell. Read without a derate
they lie 5% below the block's late arrival and 5% above its early one (705 against 740 ps on
quad_tready at SS). Setup and hold leave out the clock uncertainty, which the top adds.

The SDC views hold the constraints of each mode at the ports alone, as read before the clock
tree, so each budget counts from the clock edge at the registers and names no register of the
block. The exceptions between pix_clk and fab_clk and the macro derate act inside the block, and
the timing views were written with them. ``make check-views`` fails on an SDC view that sources a
file or names a path, or that gives a warning or leaves a port untimed when it is read with the
block's LEF and SS Liberty view and the kit's buffer library alone.

Against an ideal clock the timer moves the block's clock pin early by the views' clock-tree arcs,
the early arc for capture and the late one for launch, and not by the arrival of the register that
the budgets count from. Port slack read that way differs from the block's own, so the top times
the block with its clocks propagated to the pins.

``make check-model-correlation`` times every port of each interface both ways, in one session for
each corner and side. The block is timed on its routed layout with its extracted parasitics and
the constraints that the views were written from. Each view is timed as one instance in a wrapper
of the same ports, with the SDC view less its driving cells and with the clocks propagated to the
pin, so that both sides carry the same derates and the same 4 fF load on each output. The check
fails when any port differs by more than 2 ps, and it fails on the FF view put in place of the SS
one (``make check-model-correlation-bad``).

The table gives the worst port of each interface as view / block, in ps, with the largest
difference of any one port of the interface. It was made by ``make check-model-correlation`` on
the finished layout of run route-2, rebuilt at commit 03b5e91 with the same figures, and that
commit's views, and the same check in run release-1 (commit b54c2a2) gave the same table.

=========  ======  ===============  =============  =====================  ======================  ==========
Interface  Corner  Setup            Hold           Clock to output, late  Clock to output, early  Difference
=========  ======  ===============  =============  =====================  ======================  ==========
quad_*     SS      164.4 / 164.4    255.9 / 255.9  740.3 / 739.9          544.1 / 544.4           0.4
rf_busy*   SS      -115.2 / -115.2  224.9 / 224.9  -                      -                       0.0
rfw_*      SS      -                -              596.5 / 595.9          419.2 / 419.2           0.7
wc_*       SS      21.3 / 21.3      230.1 / 230.1  680.5 / 679.7          439.3 / 439.4           0.8
ahb_*      SS      278.6 / 278.6    259.6 / 259.6  618.4 / 617.7          445.7 / 445.8           0.7
quad_*     TT      107.5 / 107.5    186.1 / 186.1  541.5 / 541.2          391.4 / 391.5           0.3
rf_busy*   TT      -104.1 / -104.1  177.5 / 177.5  -                      -                       0.0
rfw_*      TT      -                -              415.5 / 415.1          299.5 / 299.5           0.5
wc_*       TT      4.2 / 4.2        173.1 / 173.1  487.9 / 487.3          314.0 / 314.1           0.6
ahb_*      TT      171.1 / 171.1    183.1 / 183.1  422.5 / 421.7          307.1 / 307.1           0.7
quad_*     FF      81.7 / 81.7      154.3 / 154.3  431.7 / 431.6          301.9 / 302.1           0.3
rf_busy*   FF      -88.7 / -88.7    149.9 / 149.9  -                      -                       0.0
rfw_*      FF      -                -              312.9 / 312.6          231.9 / 231.9           0.4
wc_*       FF      -3.1 / -3.1      142.6 / 142.6  378.2 / 377.7          242.9 / 242.9           0.5
ahb_*      FF      118.6 / 118.6    140.2 / 140.2  311.2 / 310.7          227.9 / 228.0           0.5
=========  ======  ===============  =============  =====================  ======================  ==========

=========  =======================  ========================================
Interface  Largest difference (ps)  Port and figure
=========  =======================  ========================================
quad_*     0.4                      quad_tready, late clock-to-output, SS
rf_busy*   0.0                      rf_busy[1], hold, TT
rfw_*      0.7                      rfw_data[260], late clock-to-output, SS
wc_*       0.8                      wc_quads[0], late clock-to-output, SS
ahb_*      0.7                      ahb_hreadyout, late clock-to-output, TT
=========  =======================  ========================================

No difference exceeds 1 ps, so nothing in the model step was changed for it. The largest ones
are all on the late clock-to-output, where the view is up to 0.8 ps slower than the block. The
views give each output's delay at a few loads, the first at the port's own wire and the next at
5.76 fF, and the 4 fF load falls between them, where the timer interpolates in a straight line.
The fast views carry fast delays at every port, as the FF rows show.
