Galjoen-PIS integration notes
=============================

Galjoen-PIS is delivered to the shader-engine top as one hard macro, placed once in each of the
eight shader engines. The block takes its quads from the rasterizer on the west edge, writes the
vector register file and sends wave-complete messages to the sequencer on the east edge, and is
configured over AHB-Lite on the south edge. Its ports, registers and behaviour are defined in
the Galjoen-PIS interface, and its design, floorplan and clocking in the Galjoen-PIS
specification. Figures not yet measured are marked as pending.

Hand-off views
--------------

The Makefile builds the views below from the routed database of a signed-off run. Until the
block signs off they come from the best routed database, and the README says so.

============== =================================================================== ==========
View           Content                                                             Status
============== =================================================================== ==========
GDS            layout of the block with the nine macros                            written   
LEF            outline, pins, obstructions and the M9 supply pins                  written   
Liberty        timing model at SS, TT and FF, one file a corner                    written   
netlist        final Verilog netlist with the scan chains stitched                 written   
SPEF           parasitics of the final layout (ASAP7 has one RC set)               written   
SDC            constraints of the func and shift modes                             written   
============== =================================================================== ==========

Each Liberty view is written with only its own corner loaded in the timer, because with several
corners loaded the fast view takes the slow clock-to-output and hides hold misses at the top.
The views are written from an SDC without a driving cell on the clock ports, which would
otherwise be counted into every arc.

The kit's fakeregfile_128x64 has no drawn layout and only a typical timing view. The macros
therefore appear in the GDS as empty cells, and all figures that rest on their model are
estimates.

Clocks
------

============ ========== ============ ================================ ============ ==========
Clock        Pin        Period (ps)  Insertion delay at SS (ps)       Skew (ps)    Measured
============ ========== ============ ================================ ============ ==========
pix_clk      southwest  1,042        300 to 350, built to 350         80           313-343/30
             corner
fab_clk      south      2,500        not balanced to pix_clk          -            337-339/2
============ ========== ============ ================================ ============ ==========

The two clocks are asynchronous in functional mode. In shift mode (scan_en = 1) both clock pins
must be driven at 10,000 ps and in phase. The pix_clk tree is built to match the rasterizer, the
register file and the sequencer, which are balanced at 350 ps. The top must deliver pix_clk to
the corner pin with the same phase as at those neighbours' clock roots, so that the port budgets
below hold.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, and the Liberty views give
the arcs against the clock pin. The top's share is the time that the path outside the block may
take, and the block's share is the rest of the period less 31 ps of setup uncertainty. The block
is timed with a BUFx4_ASAP7_75t_R driving each input and a load of 4 fF on each output.

=========================================== ======= ========= ============= ===============
Ports                                       Edge    Clock     Top's share   Block's share
=========================================== ======= ========= ============= ===============
quad_tvalid, quad_tdata in, quad_tready out west    pix_clk   417           594
rf_busy in                                  east    pix_clk   573           438
rfw_* out                                   east    pix_clk   573           438
wc_valid, wc_slot, wc_quads, wc_mask,       east    pix_clk   521           490
wc_sample out
wc_ready in                                 east    pix_clk   521           490
ahb_* in and out                            south   fab_clk   1,100         1,369
scan_in in, scan_out out                    south   shift     2,500         7,469
=========================================== ======= ========= ============= ===============

The write port's hold at the register file is checked with a minimum output delay of 0. A pix_clk
tree faster than its neighbours launches the write port early against the register file's
capture, which is why insertion has a lower bound of 300 ps.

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
alone.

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

Configuration sequence
----------------------

1. Write SAMPLE_POS0, SAMPLE_POS1 and PRIORITY with word accesses (ahb_hsize = 2).
2. Write 1 to bit 0 of COMMIT.
3. Read STATUS until COMMIT_PENDING is 0.

Waves that open after the capture use the new configuration, and waves already open finish with
the old one. Register writes between the COMMIT and its capture do not change the transfer in
progress. STATUS.CONFIG_VALID is 1 while the pix side holds a copy, and STATUS.COMMIT_PENDING is
also 1 after a fab reset until the reset configuration has landed.

Pins
----

========== =========================================================================
Edge       Pins
========== =========================================================================
west       quad_tvalid, quad_tready, quad_tdata, in pixel order (434 pins)
east       rfw_*, rf_busy, wc_*, with rfw_data in bit order (896 pins)
south      ahb_*, pix_rst_n, fab_rst_n, fab_clk, scan_en, scan_in, scan_out (122 pins)
southwest  pix_clk
========== =========================================================================

The pin layers and positions are those of the LEF (pending). The block routes its signals on M1
to M7 and its power mesh on M8 and M9.

Power
-----

The supply pins VDD and VSS are the M9 straps of the block's mesh, and the top connects its grid
to them. The block holds its static IR drop within 3% of the supply on each rail, fed at these
pins, with 1.5 mW assumed for each of the nine macros. The drop in the top's grid above the pins
adds to the block's at every cell, so the top must budget its own grid for the rest of the
chip's drop limit.

=============================== ============ ==========
Figure                          Limit        Measured
=============================== ============ ==========
block power, typical corner     -            92.0 mW   
macro power                     1.5 mW each  estimate
VDD drop inside the block       3%           0.96%     
VSS drop inside the block       3%           0.92%     
core outline, plan 108 x 163 um -            121 x 184 
=============================== ============ ==========

The measured figures come from the finished layout of run route-2 (runs/): the clock figures
from the project's clock check at SS (insertion range in ps / skew in ps), power and drop from
its sign-off run. ``make views`` writes the views to build/views/ from that layout, each
Liberty view in a session of its own corner.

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
commit's views.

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
