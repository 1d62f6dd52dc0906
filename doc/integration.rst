Galjoen-PIS integration notes
=============================

Galjoen-PIS is delivered to the shader-engine top as one hard macro, placed once in each of the
eight shader engines. The block takes its quads from the rasterizer on the west edge, writes the
vector register file and sends wave-complete messages to the sequencer on the east edge, and is
configured over AHB-Lite on the south edge. Its ports, registers and behaviour are defined in
the Galjoen-PIS interface, and its design, floorplan and clocking in the Galjoen-PIS
specification. Unless a section names its own run, the figures below come from the signed-off layout of revision 2.0, run release-4
(commit d25cbcd), whose layout is byte-identical to that of run r20-4, unless a figure names
release-1 (commit b54c2a2), the layout of 1.0.

Changes for the top in revision 4.2
-----------------------------------

Revision 4.2 mends three faults of 4.0 and 4.1 and times the assertion of each reset at the
handshake ports (Galjoen-PIS specification, section Revision 4.2). Its ports, pins, register
map, ID and both outlines are 4.1's, and both LEF views are byte-identical to 4.0's and 4.1's. A
top takes it in place of either outline without a change of floorplan or wiring, but must meet
two rules that 4.1 did not state:

- pix_rst_n must fall from a pix_clk register and fab_rst_n from a fab_clk register while that
  clock runs, within the top's shares of section Resets, and may fall at any time while that
  clock is stopped. Their release may still come at any time.
- The Liberty views now carry an arc from pix_rst_n to quad_tready and from fab_rst_n to
  ahb_hreadyout and ahb_hresp, and the SDC views the input delays of both resets, so the top's
  timing of these paths uses them.

The configuration capture, the ERROR events and the ERROR clear behave as the Galjoen-PIS
interface states them (sections Quad input and Error bits). In 4.0 and 4.1 a wave could take a
configuration committed after it opened, an event could be set too late for a clear to reach it,
and a clear written during a pix reset could wipe a later event. The ten worst grant-loop paths of the release run of
4.2, release-17, at each corner, split into cell delay, wire delay and clock arrival, are in the records
grant_paths (galjoen_pis) and grant_paths_narrow (galjoen_pis_narrow).

The narrow outline of revision 4.1
----------------------------------

Revision 4.1 is the netlist of revision 4.0 laid out in a second outline, for a derivative shader
engine whose channel between rasterizer and register file is narrower (Galjoen-PIS specification,
section Revision 4.1: the narrow outline). A chip takes one outline or the other. Both are the
macro galjoen_pis with the same ports, function, register map and ID, and the two are kept apart
by folder: the narrow outline's views are in views/narrow and are written by ``make
narrow_views``.

=========================== ============================ ============================
Figure                      galjoen_pis (4.0)            galjoen_pis_narrow (4.1)
=========================== ============================ ============================
die (um)                    125.712 x 188.568            108.864 x 217.728
die area (um2)              23,705                       23,703
views                       views/                       views/narrow/
=========================== ============================ ============================

The pins keep their edges, layers and order: quad pins on the west edge on M4 in pixel order,
the write port, busy mask and wave-complete pins on the east edge on M4, and AHB, resets, scan
and fab_clk on the south edge on M5, with pix_clk at the southwest corner. Their places follow
the longer west and east edges and the shorter south edge, so a top routes to the narrow
outline's LEF, not to 4.0's. The supply pins are the M9 straps on the same 10.8 um pitch over the
narrower, taller core.

The port budgets and the top's shares are those of 4.0. The derivative's top balances its
neighbours at 350 ps like the shader engine's, so each interface's mean clock arrival at its port
registers is held within 10 ps of release-6's in both outlines:

============================== ============ ============ ============ ============
Port registers (mean, SS, ps)  release-6    galjoen_pis  narrow       Change
                                            (4.0)        (4.1)        (narrow)
============================== ============ ============ ============ ============
quad_* inputs                  325.8        327.7        329.4        +3.6
quad_tready                    328.5        326.0        332.8        +4.3
rf_busy                        325.9        325.6        323.3        -2.6
rfw_* outputs                  324.7        322.7        330.2        +5.5
wc_ready                       323.1        323.7        328.3        +5.2
wc_* outputs                   324.9        323.6        326.6        +1.7
============================== ============ ============ ============ ============

The narrow column comes from the project's clock check on the finished layout of run narrow-7,
the 4.0 column from the same check in release-13; the release run release-14 gave the same
figures for both outlines. In the narrow outline pix_clk reaches its pins at 315.1 to 347.6 ps
with 32.5 ps of skew, and its long nets between the corner pin and the registers run on M6 and
M7.

The narrow outline draws 83.42 mW on the workload at 909 ps, against the goal of 83.8 mW, and its
own static drop is 0.79% on VDD and 0.86% on VSS with ideal supplies at its M9 pins, within the
block's 1.5% a rail. The top's grid keeps the other 1.5% as in `Power`_. The scan chains hold 894
or 895 flip-flops each, the spares counted, and are stitched for this layout, so a top's test
patterns take the chain order of the narrow outline's own layout. Chains 2, 7 and 13 return the
complement of the data shifted in.

Changes for the top in revision 4.0
-----------------------------------

Revision 4.0 carries 3.2's function in the RTL and is laid out again from synthesis for the next
base-layer tape-out. Its ports, pins, pin order, register map, reset values and cycles are 3.2's:
STATUS bit 2 is IDLE and ID reads 0x50495303. The LEF is byte-identical to 3.1's and 3.2's, the
outline, macros, supply straps and clock plan are 3.1's, and a top takes 4.0 in place of 3.2
without a change of floorplan or wiring. IDLE is now built from ordinary cells in the base layers,
and all 39 spare groups are free for a later metal-only change of 4.0, whose base layers are
kept as a digest in views/release-4.0. The spare groups stand where the same placement rules put
them, so their places differ from those of 3.1 given above.

The figures of this section come from the layout of commit 8b3f503, run r40-2. The tree is
aimed 7 ps lower than 3.1's (Galjoen-PIS specification, section Clock insertion at 4.0), and
pix_clk reaches its pins at 313.5 to 346.9 ps with 33.4 ps of skew at SS.

============================== ============ ============ ============ ==========
Port registers (mean, SS, ps)  release-6    3.1          4.0          Change
============================== ============ ============ ============ ==========
quad_* inputs                  325.8        327.8        327.7        +1.9
quad_tready                    328.5        323.9        326.0        -2.5
rf_busy                        325.9        326.9        325.6        -0.3
rfw_* outputs                  324.7        326.5        322.7        -2.0
wc_ready                       323.1        327.9        323.7        +0.6
wc_* outputs                   324.9        329.5        323.6        -1.3
============================== ============ ============ ============ ==========

The change is against release-6. Setup holds with 30.2 ps at SS and hold with 7.6 ps at FF in
sign-off's timing, and the block draws 83.11 mW on the workload at 909 ps against the goal of 83.8
mW (sign-off run of r40-2).

Scan stitching runs anew, so the chains hold 894 or 895 flip-flops, the spares counted, and a
top's test patterns take the chain order of the 4.0 layout. Chain 7 has odd length and returns the
complement of the data shifted in. Chain 14 now starts on a pix_clk flop, so the func SDC view
times scan_in[14] against pix_clk (fab_clk in 3.1 and 3.2). The Liberty views are the new
layout's.

Changes for the top in revision 3.2
-----------------------------------

Revision 3.2 is the first metal-only change of the block. STATUS bit 2, IDLE, reads 1 when the pix
side holds no wave, and ID reads 0x50495303 (Galjoen-PIS interface, section Idle status (revision
3.2)). The driver polls IDLE after it has stopped the rasterizer and before it asserts pix_rst_n
or stops pix_clk. No port, pin, other register or reset value changes, and a top takes 3.2 in
place of 3.1 without a change of floorplan or wiring.

3.2 is 3.1's finished layout with 21 spare cells connected in the metal and via layers. Every
cell keeps its master, place and orientation, fill included, and the base layers are those of
3.1's released layout (the digest in views/release-3.1). Only M1 to M7 and V1 to V6 differ from
3.1's GDS: M1 and V1 where the new wires land on the cells' pins, and the upper layers along
them.

========================= =================================================== ==================
Function                  Spares                                              Group place (um)
========================= =================================================== ==================
idle_q and its zero test  spare_34: flop_1, inv_0, nand_0, nand_1, nor_0,     82.6, 44.6, beside
                          nor_1, aoi22_0                                      the slot allocator
IDLE's synchronizer       spare_30: flop_0, flop_1, nor_0, nor_1 (fab_clk)    86.4, 6.5
STATUS bit 2 read term    spare_31: inv_0, inv_1, nand_0, nand_1, nor_0,      91.3, 4.1
                          oai22_0
ID bit 0 read term        spare_29: inv_0, nand_0, nand_1, oai22_0            81.0, 5.7
========================= =================================================== ==================

The synchronizer's first stage, spare_30_flop_0, feeds only the gate at its second stage's input
and that stage's scan input. The used spare flops stay on their chains in their places, so the
chain order and lengths of 3.1 stand, and a top's test patterns of 3.1 serve 3.2. The 35 groups
that remain are free for a later change, and groups 29, 30 and 31 keep their unused cells.

The clock figures of 3.1 stand: the ECO adds no clock sink and moves no clock wire. The views of
3.2 are committed in views/release-3.2. The LEF differs from 3.1's in its header line only, and
the Liberty views are those of the ECO layout.

Changes for the top in revision 3.1
-----------------------------------

Revision 3.1 is revision 3.0 laid out again with spare cells in its base layers, so that a later
revision can change a few gates in the metal and via masks alone. The RTL, function, ports, pins,
register map and ID (0x50495302), outline, supply straps, clock plan and sign-off limits are those
of 3.0, and a top takes 3.1 in place of 3.0 without a change of floorplan or wiring. The LEF and
both SDC views are byte-identical to 3.0's, and the Liberty views are those of the new layout.
The figures of this section come from the layout of commit f32ed40, run r31-2, which the release
run rebuilds.

Spare cells
~~~~~~~~~~~

The block holds 39 spare groups, each of two SDFHx1 scan flops, two each of NAND2x1, NOR2x1, INVx1
and BUFx2, one AOI22x1 and one OAI22x1, all RVT, with two TIELOx1 cells that tie their inputs low.
Their outputs are open, and the logic spares and ties are dont_touch. The groups, the grid they
stand on and the reasons for their contents are given in the Galjoen-PIS specification, section
Spare cells. doc/images/spares.png maps them over the macros.

A spare is found by its name, spare_NN_KIND_I, where NN is the group (00 to 38), KIND one of flop,
nand, nor, inv, aoi22, oai22 and buf, and I the cell within its kind (0 or 1, and 0 alone for
aoi22 and oai22). spare_NN_tie ties the gates' inputs through the net spare_NN_low, and
spare_NN_flop_tie ties the flops' data inputs through spare_NN_flop_low. Each group takes two
rows of 3.24 um, whose lower left corner is given below. The lower row holds the flops, the
inverters and the flops' tie, the upper row the gates, the buffers and the gates' tie.

The spare flops are clocked by their region's clock (fab_clk for groups 29 to 32, pix_clk for the
rest), their scan enable is scan_en and they sit on the scan chains. A group's flop_0 drives only
flop_1's scan input, and flop_1 drives the next scan input of its chain. A change that uses a flop
moves its data input from the flop tie to the new logic and leaves clock, scan enable, scan input
and output as they are, so the chains keep their order and length. A pair becomes a two-flop
synchronizer when flop_1's data input is moved onto the net of flop_0's output, which then feeds
only flop_1. Since SDFH has an inverting output only, the synchronized value is flop_1's output
and has the polarity of flop_0's input. A gate that a change uses is taken off its tie net, and
the gates of a group that stay unused keep their ties.

======== ============ ======= ======== ========
Group    Region       Clock     x (um)   y (um)
======== ============ ======= ======== ========
spare_00 grid         pix_clk   13.500   14.580
spare_01 grid         pix_clk   36.180   15.390
spare_02 grid         pix_clk   61.020   15.120
spare_03 grid         pix_clk   85.860   17.010
spare_04 grid         pix_clk  109.620   15.120
spare_05 grid         pix_clk   12.960   41.580
spare_06 grid         pix_clk   36.720   41.040
spare_07 grid         pix_clk   61.020   41.580
spare_08 grid         pix_clk   85.320   40.770
spare_09 grid         pix_clk  110.160   41.580
spare_10 grid         pix_clk   12.960   66.960
spare_11 grid         pix_clk   36.180   67.500
spare_12 grid         pix_clk   12.960   93.960
spare_13 grid         pix_clk   36.720   93.420
spare_14 grid         pix_clk   60.480   95.040
spare_15 grid         pix_clk   85.860   93.690
spare_16 grid         pix_clk  109.620   94.230
spare_17 grid         pix_clk   12.420  120.150
spare_18 grid         pix_clk   37.800  119.610
spare_19 grid         pix_clk   12.420  146.610
spare_20 grid         pix_clk   36.180  145.530
spare_21 grid         pix_clk   61.020  146.340
spare_22 grid         pix_clk   85.320  146.340
spare_23 grid         pix_clk  109.620  144.180
spare_24 grid         pix_clk   12.960  171.990
spare_25 grid         pix_clk   37.260  172.530
spare_26 grid         pix_clk   61.560  173.340
spare_27 grid         pix_clk   85.320  175.230
spare_28 grid         pix_clk  102.600  175.770
spare_29 u_ahb        fab_clk   81.000    5.670
spare_30 u_ahb        fab_clk   86.400    6.480
spare_31 u_ahb        fab_clk   91.260    4.050
spare_32 u_ahb        fab_clk   97.200    5.940
spare_33 u_alloc      pix_clk   77.220  148.500
spare_34 u_alloc      pix_clk   82.620   44.550
spare_35 u_sched      pix_clk   70.200   93.420
spare_36 u_sched      pix_clk  102.060   94.500
spare_37 u_complete   pix_clk   88.020  166.590
spare_38 u_complete   pix_clk  102.600  164.160
======== ============ ======= ======== ========

Clock arrival and power of 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 78 spare flops are clock sinks of their own (70 on pix_clk, 8 on fab_clk). pix_clk reaches its
pins at 317.6 to 348.2 ps with 30.5 ps of skew, and every interface's port registers stay within
10 ps of release-6's mean arrival.

============================== ============ ============ ============ ==========
Port registers (mean, SS, ps)  release-6    3.0          3.1          Change
============================== ============ ============ ============ ==========
quad_* inputs                  325.8        328.5        327.8        +2.0
quad_tready                    328.5        322.9        323.9        -4.6
rf_busy                        325.9        327.3        326.9        +1.0
rfw_* outputs                  324.7        329.6        326.5        +1.8
wc_ready                       323.1        329.3        327.9        +4.8
wc_* outputs                   324.9        331.5        329.5        +4.6
============================== ============ ============ ============ ==========

The change is against release-6. The block draws 83.55 mW on the workload at 909 ps against 3.0's
83.15 mW and the goal of 83.8 mW, and the static drop is 0.82% on VDD and 0.79% on VSS, within the
block's 1.5% a rail.

The scan chains hold 893 or 894 flip-flops each, the spares counted, and are stitched anew, so a
top's test patterns take the chain order of the 3.1 layout. Chains 4 and 12 have odd length and
return the complement of the data shifted in.

Changes for the top in revision 3.0
-----------------------------------

Revision 3.0 runs pix_clk at 909 ps (1.1 GHz at SS, 0.63 V, 100 C), the faster speed grade of the
shader engine, with the function, ports, pins, register map, outline and supply straps of
revision 2.1. A top takes it in place of 2.1 without a change of floorplan or wiring (Galjoen-PIS
specification, section Revision 3.0). Figures of 2.1 below are those of its release run,
release-6 (commit f7a124c), whose layout is that of release-4, and figures of 3.0 those of its
release run, release-8 (commit 5716dbf), which signed it off under the release bars. Its layout is
byte-identical to that of release-7 and r30-3, whose views are those in views/, and the release
run's rebuilt check held them to the committed ones.

Port timing at 909 ps
~~~~~~~~~~~~~~~~~~~~~

The top's share of every port stays at its figure in ps, because the neighbours' clock-to-q and
the wires between blocks do not shrink with the period. The block takes the whole 133 ps out of
its own share.

=========================================== ========= ============= ================ ================
Ports                                       Clock     Top's share   Block's share    Block's share
                                                                    at 1,042         at 909
=========================================== ========= ============= ================ ================
quad_tvalid, quad_tdata in, quad_tready out pix_clk   417           594              461
rf_busy in                                  pix_clk   573           438              305
rfw_* out                                   pix_clk   573           438              305
wc_* out                                    pix_clk   521           490              357
wc_ready in                                 pix_clk   521           490              357
ahb_* in and out                            fab_clk   1,100         1,369            1,369
scan_en, scan_in in, scan_out out           shift     2,500         7,469            7,469
=========================================== ========= ============= ================ ================

The top re-times its own paths at 909 ps with the 3.0 Liberty views, since every arc of the block
moves, but its boundary budgets stay as they are. wc_ready must still settle within 521 ps of the
clock edge and must not depend on wc_valid or the message in the same cycle. The reset inputs are
timed from their own clocks (see `Resets`_), and the configuration crossing works with pix_clk at
any frequency up to 1.1 GHz within the clock range of the specification.

Clock arrival at 909 ps
~~~~~~~~~~~~~~~~~~~~~~~

The insertion window of 300 to 350 ps at SS and the 80 ps skew are those of 2.1, and the block's
pix_clk pin is balanced as before. Each interface's mean arrival at its port registers stays
within 10 ps of release-6's, so that the top's balance of the block's clock pin still holds.

============================== ============ ============ ==========
Port registers (mean, SS, ps)  release-6    3.0          Change
============================== ============ ============ ==========
quad_* inputs                  325.8        328.5        +2.7
quad_tready                    328.5        322.9        -5.6
rf_busy                        325.9        327.3        +1.4
rfw_* outputs                  324.7        329.6        +4.9
wc_ready                       323.1        329.3        +6.2
wc_* outputs                   324.9        331.5        +6.6
============================== ============ ============ ==========

The release-6 column is that of the 2.0 layout in `Clocks`_, which release-6 rebuilt byte for
byte. The 3.0 column comes from the project's clock check (``make checks``) on the finished layout
of the 3.0 release run. pix_clk reaches its pins at 319.1 to 348.6 ps with 29.5 ps of skew.

Power and drop at 909 ps
~~~~~~~~~~~~~~~~~~~~~~~~

At the same activity per cycle the block draws more power at 909 ps, because only the macros'
added 13.5 mW and the 1.2 mW of leakage stay fixed. The specification expects about 82 mW with the
added lane stage, and the sign-off goal is at most 83.8 mW at TT on the workload. The drop rises
with the current and must stay within the block's 1.5% a rail, and the top's grid keeps the other
1.5% as in `Power`_.

=============================== ================ ================ ================== =================
Figure                          Limit            release-6        3.0                Left to the top
=============================== ================ ================ ================== =================
block power, typical corner     83.8 mW (goal)   71.9 mW          83.0 mW            -
VDD drop                        1.5% (10.5 mV)   0.73% (5.12 mV)  0.86% (6.05 mV)    1.5% (10.5 mV)
VSS drop                        1.5% (10.5 mV)   0.70% (4.89 mV)  0.79% (5.54 mV)    1.5% (10.5 mV)
=============================== ================ ================ ================== =================

The supply pins are the M9 straps of `Power`_, unchanged in number, width and place.

Views of 3.0
~~~~~~~~~~~~

``make views`` writes the views of 3.0 in the same way as those of 2.0 (see `Hand-off views`_),
and they have replaced 2.1's in views/. The LEF is byte-identical to 2.1's.

============== ===========================================================================
View           Revision 3.0
============== ===========================================================================
GDS            the 3.0 layout, top cell galjoen_pis, outline 125.712 x 188.568 um
LEF            pins equal to 2.1's in direction, use and shape, held by ``make
               check-lef-pins`` against 1.0's released LEF, which 2.0 and 2.1 kept
Liberty        SS, TT and FF, each written in a session with its own corner alone, from the
               func constraints at 909 ps
netlist        routed netlist of 3.0, with its own scan chain order
SPEF           parasitics of the 3.0 layout, one file a corner
SDC            func at 909 ps for pix_clk, with the crossings bounded to 909 ps and the reset
               inputs timed from their own clocks (see `Resets`_), and shift unchanged at
               10,000 ps
============== ===========================================================================

The layout stitches its scan chains anew, so a top's test patterns take the chain order of the
3.0 layout. The timing model correlation of `Timing model correlation`_ was redone on the 3.0 views
by ``make check-model-correlation``, and every port of the Liberty views lies within 2 ps of the
block timed flat, at each corner. The power and drop figures rest on the register files' typical
view and are estimates, as in 2.1.

Changes for the top in revision 2.0
-----------------------------------

Revision 2.0 replaces the views of 1.0 and 1.1 in views/. Its ports, pins, LEF and SDC views are
those of 1.0: ``make check-lef-pins`` holds every pin of the LEF equal to that of 1.0's released
LEF in direction, use and shape, and the two SDC views came out byte-identical. Inside the block
each macro clock pin now has its own clock gate (Galjoen-PIS specification, section Revision
2.0), so the following change for the top:

- Power at TT on the workload falls from 92.0 mW to 71.9 mW (see `Power`_).
- The block holds its own static drop within 1.5% of the supply on each rail, and the top's grid
  has the other 1.5% of the requirements' 3% (see `Power`_).
- pix_clk arrival at the port registers at SS stays within 10 ps of release-1's for each
  interface (see `Clocks`_), so the top's balance of the block's clock pin still holds.
- The Liberty views are rewritten from the new layout and correlate with the block within 1 ps
  (see `Timing model correlation`_). The top must re-run its timing with them, since every arc
  moved by a few ps.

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
the 3%: the block holds its own drop within 1.5% a rail, which is its sign-off limit, and the
top's grid must hold every strap within the other 1.5% at its worst point (Galjoen-PIS design
review, finding 13). The block's drop was measured with ideal supplies on these straps, each held
at the supply along its whole length, and those straps are where the block expects to be fed.

=============================== ================ ================ ================== =================
Figure                          Limit            release-1        revision 2.0       Left to the top
=============================== ================ ================ ================== =================
block power, typical corner     -                92.0 mW          71.9 mW            -
macro power                     1.5 mW each      6.8 to 6.9 mW    4.47 mW a staging  -
                                (assumed)        each             macro, 5.95 mW the
                                                                  mask macro
VDD drop                        1.5% (10.5 mV)   0.96% (6.74 mV)  0.73% (5.12 mV)    1.5% (10.5 mV)
VSS drop                        1.5% (10.5 mV)   0.92% (6.46 mV)  0.70% (4.89 mV)    1.5% (10.5 mV)
=============================== ================ ================ ================== =================

Power and drop come from the sign-off power and ir checks, at 0.7 V with the activity of the
workload run. Of the 71.9 mW of revision 2.0, the sequential cells draw 14.8 mW, the combinational
cells 9.7 mW, the clock network 5.7 mW and the nine macros 41.7 mW. Sign-off charges each
macro the kit's Liberty figure, 1.345 pJ on every edge of rclk and of wclk, which the gates now
let through only in the cycles that access the port, and the sign-off limits add the
requirements' 1.5 mW to each instance on top of it, 13.5 mW of the 41.7. With the macros at
1.5 mW each, as the requirements assume, the block would draw about 43.7 mW, so the power above
is pessimistic and the drop is higher than the requirements' assumption would give. The drop
with the macros at 1.5 mW was not computed (Galjoen-PIS specification, section IR drop).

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
pix_clk      southwest  1,042        300 to 350            314.3 to 342.4,       28.1, at most
             corner                                        mean 328.1            80
fab_clk      south      2,500        not balanced to       332 to 334            2, no target
                                     pix_clk
============ ========== ============ ===================== ===================== ===============

The top balanced the block's clock pin against the port registers of release-1, so revision 2.0
holds each interface's mean arrival at its port registers within 10 ps of release-1's.

============================== ========== ============ ============ ==========
Port registers (mean, SS, ps)  Registers  release-1    revision 2.0 Change
============================== ========== ============ ============ ==========
quad_* inputs                  884        326.2        325.8        -0.4
quad_tready                    2          325.7        328.5        +2.8
rf_busy                        4          323.9        325.9        +2.0
rfw_* outputs                  530        328.1        324.7        -3.4
wc_ready                       155        319.5        323.1        +3.6
wc_* outputs                   1,099      323.7        324.9        +1.2
============================== ========== ============ ============ ==========

The measured figures come from the project's clock check (``make checks``) on the finished
layout, with extracted parasitics and derates off, over 12,259 pix_clk register and macro clock
pins, of which 18 are the gated macro pins.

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
chain. The reset inputs are timed from their own clocks, as `Resets`_ gives.

wc_ready is used inside the block in the cycle in which it arrives. It feeds the next state of
wc_valid, the message buffer advance and the slot release, and must settle within 521 ps of the
clock edge. It can come from a register or from logic on the sequencer's own state, but it must
not depend on wc_valid or the message in the same cycle, because that round trip does not fit in
the period. wc_ready may change in any cycle, and a message is taken once at the edge at which
wc_valid and wc_ready are both 1.

Resets
------

pix_rst_n and fab_rst_n are active low. Each must be asserted from a register on its own
domain's clock while that clock runs (pix_rst_n from a pix_clk register, fab_rst_n from a fab_clk
register), and may be asserted at any time while that clock is stopped; the other side of its
handshake port may keep running. The release may come at any time and is
synchronized inside the block, which releases each domain on the second rising edge of its clock
after the input rises, so the clock must run for a release to take effect. The resets may be
asserted and released in any order, and each acts on its own domain alone.

quad_tready is masked by pix_rst_n, and ahb_hreadyout and ahb_hresp by fab_rst_n, through the
asynchronous clear of each domain's reset synchronizer, within the cycle of the assertion. The
func constraints time these paths through the synchronizers' clear arcs. The rasterizer, the AHB
master, the interconnect and the slave's own pending-phase register therefore all see 0 at the
first edge after the assertion, so neither handshake port accepts a transfer while the logic
behind it is in reset, and a transfer that meets the assertion has one outcome on both sides.

========== =========================================================== =========================
Reset      Stops                                                       Continues
========== =========================================================== =========================
pix_rst_n  quad_tready falls at once and stays low after the release   AHB accesses, registers
           until a configuration copy arrives. Open waves, queued      and COMMIT on fab_clk
           half-rows and pending messages are dropped, and rfw_valid
           and wc_valid are 0 from the first pix_clk edge in reset. A
           write or message on the port in the cycle of the assertion
           may or may not be taken. The ERROR bits are cleared.
fab_rst_n  ahb_hreadyout and ahb_hresp fall at once and stay low       quads, writes and
           until the release. The AHB registers return to their reset  messages on pix_clk
           values. A transfer caught by the reset ends with the
           two-cycle ERROR response after the release. The reset
           configuration is then sent to the pix side, which keeps its
           old copy until it lands.
========== =========================================================== =========================

At power-up both resets are asserted while the clocks start. After both are released the fab
side sends the reset configuration, and quad_tready rises when it lands, about 10 fab_clk cycles
later. An access in the first cycle after either release is served normally.

The func constraints time the fall of each reset input from its own clock, counted like the other
port budgets from the mean clock arrival at the block's registers, with a minimum delay of 0:

========== ========= =========== ============================== ==================
Input      Clock     Top's share Output it masks, and budget    Block's share
========== ========= =========== ============================== ==================
pix_rst_n  pix_clk   150         quad_tready, 417               311
fab_rst_n  fab_clk   400         ahb_hreadyout, ahb_hresp,      969
                                 1,100
========== ========= =========== ============================== ==================

Times are in ps. The top's share holds the clock-to-output of the register that asserts the
reset and the wire to the block's pin. The block's share is the time left for the path from the
reset pin through the clear arc of the reset synchronizer to the masked output pin, the period
less both budgets and the 31 ps of setup uncertainty (909 - 150 - 417 - 31 = 311 and 2,500 -
400 - 1,100 - 31 = 969). The release is asynchronous. It is bounded, the top's share included,
to one pix_clk period of wire and logic to the reset synchronizers u_pix_reset and u_fab_reset,
whose first stage alone takes it, and has no recovery or removal check. The SDC views carry
these input delays, and the Liberty views the arcs from each reset pin to the outputs it masks.

Configuration
-------------

The registers on fab_clk are written over AHB, and waves use a copy on the pix side that changes
only by a transfer. Writing 1 to COMMIT takes a snapshot of SAMPLE_POS0, SAMPLE_POS1 and PRIORITY
and sends it across. The pix side captures it between two waves at the quad port, once the
quads accepted before have left the input stage, so every wave uses one configuration from its
first quad to its last. quad_tready is low from the last quad of a wave until the capture, one
cycle when no earlier quad is held up (Galjoen-PIS interface, section Quad input). Quads keep
flowing while a transfer is in progress.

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

Functional operation after a scan load must begin with both resets, pix_rst_n and fab_rst_n, each
asserted and released as in section Clocks and resets of the Galjoen-PIS interface. A scan load
can leave any state in the flip-flops, and the safety of the completion unit's message read, which
never passes the three entries of its buffer_quads array, is proved only from a reset (make
proof-head-buffer). The reset synchronizers are not on a chain, so a reset applied after shifting
clears the block as at power-up.

The chains hold ASAP7's SDFH scan flip-flops, which have an inverting output only, so a chain of
odd length returns the complement of the data shifted in. A chain that holds fab_clk and pix_clk
flip-flops takes its fab_clk flip-flops first and passes to pix_clk through one lockup latch, which
holds the data for half a cycle and adds no shift cycle.

========================== ======= ============= ================= ============
Chains                     Length  scan_out      Clocks            Lockup latch
========================== ======= ============= ================= ============
0, 2, 4, 6, 8, 15          780     as shifted in pix_clk           none
1, 3, 5, 7, 14             781     inverted      pix_clk           none
9, 11, 13                  780     as shifted in fab_clk, pix_clk  one
10, 12                     781     inverted      fab_clk, pix_clk  one
========================== ======= ============= ================= ============

The lengths are those of the layout of revision 2.0, 12,487 flip-flops in all. Each layout
stitches its chains anew, so a top's patterns must take the order of the release that it uses. The layout flow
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
- the block power and the IR drop, which charge each macro its Liberty figure for the edges that
  its gates let through (2.97 mW a staging macro and 4.45 mW the mask macro in revision
  2.0, 5.31 to 5.37 mW each in release-1) plus 1.5 mW, and are pessimistic against the
  requirements' 1.5 mW for each macro.

The GDS holds an empty cell for each macro, so no DRC or LVS of the block or the top reaches
inside them.

Every port except wc_ready starts or ends at a flip-flop next to its pin, so the arcs of those
ports in the Liberty views do not pass a macro. quad_tready, ahb_hreadyout and ahb_hresp also
have an arc from their reset input, through the clear of the reset synchronizer.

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
the finished layout of revision 2.0 and its views, in run r20-4 (views of commit b57f60c), and
the same check in run release-4 (commit d25cbcd) gave the same table. Release-1's table differed
from the block by at most 0.8 ps as well.

=========  ======  ===============  =============  =====================  ======================  ==================
Interface  Corner  Setup            Hold           Clock to output, late  Clock to output, early  Largest difference
=========  ======  ===============  =============  =====================  ======================  ==================
quad_*     SS      163.1 / 163.1    249.9 / 249.9  677.9 / 677.5          524.0 / 524.0           0.5
rf_busy*   SS      -118.5 / -118.5  227.2 / 227.2  -                      -                       0.0
rfw_*      SS      -                -              611.1 / 610.6          417.6 / 417.6           0.7
wc_*       SS      36.4 / 36.4      221.9 / 221.9  673.0 / 672.2          440.4 / 440.5           0.8
ahb_*      SS      267.6 / 267.6    256.5 / 256.5  564.1 / 563.7          443.6 / 443.6           0.7
quad_*     TT      103.4 / 103.4    187.0 / 187.0  474.9 / 474.5          377.2 / 377.4           0.4
rf_busy*   TT      -105.3 / -105.3  180.5 / 180.5  -                      -                       0.0
rfw_*      TT      -                -              434.1 / 433.6          299.7 / 299.7           0.6
wc_*       TT      12.2 / 12.2      172.6 / 172.6  484.1 / 483.6          316.3 / 316.4           0.6
ahb_*      TT      168.9 / 168.9    181.3 / 181.3  384.8 / 384.3          305.6 / 305.6           0.6
quad_*     FF      75.1 / 75.1      156.5 / 156.5  360.1 / 359.7          291.5 / 291.6           0.3
rf_busy*   FF      -93.1 / -93.1    153.3 / 153.3  -                      -                       0.0
rfw_*      FF      -                -              344.4 / 344.0          232.7 / 232.7           0.4
wc_*       FF      3.8 / 3.8        145.4 / 145.3  388.1 / 387.7          246.4 / 246.5           0.5
ahb_*      FF      120.4 / 120.4    138.6 / 138.6  282.7 / 282.3          226.6 / 226.7           0.5
=========  ======  ===============  =============  =====================  ======================  ==================

=========  =======================  =============================
Interface  Largest difference (ps)  Port and figure
=========  =======================  =============================
quad_*     0.5                      quad_tready output_max at SS
rf_busy*   0.0                      rf_busy[3] setup at SS
rfw_*      0.7                      rfw_data[12] output_max at SS
wc_*       0.8                      wc_mask[185] output_max at SS
ahb_*      0.7                      ahb_hsel setup at SS
=========  =======================  =============================

No difference exceeds 1 ps, so nothing in the model step was changed for it. The largest ones
are on the late clock-to-output, where the view is up to 0.8 ps slower than the block. The
views give each output's delay at a few loads, the first at the port's own wire and the next at
5.76 fF, and the 4 fF load falls between them, where the timer interpolates in a straight line.
The fast views carry fast delays at every port, as the FF rows show.
