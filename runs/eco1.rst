eco1, revision 1.1 as an ECO on the release layout
==================================================

Revision 1.1 adds CONTROL.FORCE_CENTER (Galjoen-PIS specification, section Revision 1.1). It
was made on the finished database of release 1.0 (run release-1, commit b54c2a2), which ``make``
rebuilds unchanged from the frozen RTL and scripts. The RTL, model and bench changes are the
patch eco/rev1_1.patch, applied to a copy under build/eco1/src. Synthesis of that copy with the
frozen settings gave 60,665 cells, and that netlist is the equivalence reference. It is not
placed, since its structure differs from that of 1.0 well beyond the change (63,058 cells). The
stage flow/eco1.tcl derives the edit from the patched logic and applies it to the database of
1.0 by query, then places, repairs and reroutes only what it touched.

What the change needs
---------------------

Three registers and the logic in front of them are new, and three existing cones change. Each
new register takes the output inverter that every register of the design has, since the scan
flip-flop gives only QN.

========================================= ===================================================== =====
Part                                      Cells                                                 Count
========================================= ===================================================== =====
u_ahb.control, its write and read-back    SDFHx1, INVx1 (Q), OR4x1 and NOR2x1 (write of word       8
                                          7 at the end of its data phase), INVx1 (hready),
                                          NOR2x1 and AO21x1 (next value), AND2x2 (fab reset)
word 7 mapped                             TIELOx1 on the decoder's index-7 term                    1
read data bits 0, 1 and 2                 AND3x1, NAND3x1, NOR3x1 and OR3x1 (words 7 and 0),       7
                                          AO32x1 (bit 0: CONTROL in word 7, 0 in word 0),
                                          AO21x1 (bit 1: 1 in word 0), AND2x2 (bit 2: 0 in
                                          word 7)
u_cdc.holding_control                     SDFHx1, INVx1, AO32x1 (copy of the load gate of          3
                                          holding_priority[0])
u_cdc.pix_force_center                    SDFHx1, INVx1, AO32x1 (copy of the capture gate of       3
                                          pix_priority[0])
use_center of pis_select                  OR2x2 (SLVT) of FORCE_CENTER and the inverse of the      1
                                          centroid mode, which feeds the four use_center terms
                                          and nothing else
total                                                                                           23
========================================= ===================================================== =====

No cell of 1.0 is removed or resized. The index-7 term is tied low rather than the decoder
replaced, and FORCE_CENTER joins the selection after the existing inverter rather than in its
place. The sign-off configuration therefore keeps placement frozen with no exception and bounds
cells_added at 23, cells_removed at 0 and cells_moved at 0.

A first pass tied off the index-7 term and rebuilt bits 0 and 1 only. Sign-off's equivalence
check against the patched synthesis then failed on u_ahb.read_data[2] alone: word 7 was outside
the map in 1.0, so the decoder left its read value free there, and bit 2 is not 0 in word 7. The
AND2x2 of bit 2 was added, and the check passed on every register.

Placement, clocks and scan
--------------------------

Each new cell was put at the mean place of the cells it joins and legalized with every cell of
1.0 locked. u_ahb.control hangs on clknet_leaf_0_fab_clk, u_cdc.holding_control on
clknet_leaf_1_fab_clk and u_cdc.pix_force_center on clknet_leaf_24_pix_clk, the leaves of the
nearest registers of their clocks. Each joined the scan chain after that register, where the
next register has the same clock: chain 10 after u_ahb.write_pending, and chain 11 after
u_cdc.holding_sample_pos[44] and after u_cdc.pix_sample_pos[0]. The chains are now 780 to 782
flip-flops long. The stage writes the new chain record, and the scan shift check reads it.

The first chain record kept the old positions of the registers after each insertion, and
check-scan-shift failed on it ("position 5 out of order in chain 10"). The stage now numbers
each chain again, and the record passed the floorplan and scan check and the shift check.

Timing repair
-------------

The repair runs with every cell of 1.0 held (dont_touch), at the ECO margins of 5 ps for setup
and hold. In runs eco-1 and eco-2 (record eco) the older ECO stage's hold repair padded 1,627
endpoints that met hold by more than its margin, an allowance of the router's own for coupling
and variation (RSZ-9495), and inserted 967 buffers and resized 248 cells, where no endpoint
missed. Here the repair keeps nothing in hand at ends that meet the margin and moves no cell
(tools/README.rst). On the same layout with the 23 new cells it found no setup or hold
violation and inserted and resized nothing.

========================================= =========== ===========
Hold repair on the release layout         eco-2       eco1
========================================= =========== ===========
endpoints padded that met the margin      1,627       0
hold buffers inserted                     967         0
cells resized                             248         0
========================================= =========== ===========

The stage's own figures (changes.txt): 23 cells added, 0 removed, 0 resized, 0 moved, 49 nets
rerouted. Sign-off counts 59 nets rerouted. The difference was not examined, and the router can
also move the wires of neighbouring nets. The router ended with 0 violations after four
passes (19, 2, 1, then 0) and the antenna check found none.

Sign-off
--------

Sign-off slack, worst setup and hold in ps, before (release-1) and after (eco1):

====== ======== ================== ==================
Mode   Corner   release-1          eco1
====== ======== ================== ==================
func   SS       +37.0 / +27.2      +37.0 / +27.2
func   TT       +236.1 / +16.6     +236.1 / +16.6
func   FF       +295.3 / +7.1      +295.5 / +7.1
shift  SS       +4,788.9 / +22.9   +4,789.2 / +23.5
shift  TT       +4,867.6 / +16.6   +4,867.8 / +16.6
shift  FF       +4,908.0 / +7.1    +4,908.2 / +7.1
====== ======== ================== ==================

No new register or gate lies on a worst path. The pix_clk insertion stayed at 313.5 to 343.2 ps
and the skew at 29.7 ps. Power (92.03 mW) and IR drop (VDD 0.96%, VSS 0.92%) are those of 1.0
to the second decimal.

The first whole sign-off of galjoen_pis-eco1, on a patch that held only the first of the bench
changes, failed on bench, coverage, mutants and gatesim, all on the ahb run, which still expected
ID 0x50495301 and an ERROR at 0x01C. Every other check passed, and that run recorded the
figures of runs/signoff.csv for galjoen_pis-eco1. The patch with the whole bench passed the
design and bench checks.

A second whole sign-off from the working checkout at commit 089c25d, with the whole patch, gave
SIGNOFF PASS: 31 checks passed, and antenna, levels and faults had nothing to judge. The record
check passed 17 of 17 against the figures of the first run. Mutants caught 29 of 30 and 19 of 20;
the survivors are lane 1's pair count and lane 5's input valid stuck at 1, as in 1.0, and no
mutant drawn in the new logic survived. Coverage reached all 853 lines and 325 branches. The
project's eight checks on the ECO layout, the LEF pin check and the floorplan and scan check
passed. Run release-2 (record release-1) repeated it from a clean checkout.
