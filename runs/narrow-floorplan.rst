narrow-1, the first layout in the narrow outline
================================================

Revision 4.1 lays the netlist of 4.0 out in the derivative engine's outline, 108.864 x 217.728 um
(level galjoen_pis_narrow). narrow-1 (commit ed8be35) ran the unchanged floorplan, grid, spare,
scan and tree scripts with the outline taken from the level's settings, on four threads, from
synthesis to the finished layout. galjoen_pis's floorplan, global placement, spares and detailed
placement DEFs built from the same commit were byte-identical to those of the scripts before the
levels were introduced (commit 9a8049c).

The floorplan report gave the regions that the specification expects:

::

    core 104.544 x 213.3 um at (2.16, 2.16)
    starting utilization 0.5565 against 0.54 at freeze
    macro block 56.336 x 93.66 um at (42.268, 61.98)
    west band 39.028 um, north band 59.82 um
    export band 7.02 um for u_export 392.8 um2

The lanes' regions (west band, and the bands north and south of the block less the mask macro)
hold 15,787 um2 against 15,841 um2 in 4.0's outline. The six lanes placed in compact groups, three
south and three north of the block, as in 4.0. The global router's estimate after detailed
placement had no overflow after its extra iterations, and its tightest window lay over the west
staging column at 122% (4.0: 117% over the same column), where the write rotate crosses the
macros on M5 to M7. The path classes with ideal clocks at SS showed nothing new:

====================== ==================== ====================
Class (worst, ps)      galjoen_pis          galjoen_pis_narrow
====================== ==================== ====================
lane_stage_1           -0.1 (403 ends)      +6.0 (202 ends)
lane_stage_4           +3.1                 -15.2 (lane 4)
lane_stage_5           +14.6                -0.4
input ports            +6.8                 +12.0 (quad_tvalid)
grant loop             +157.8               +140.5
====================== ==================== ====================

The lane-4 adder path lies inside one lane in the north part of the west band and was closed by
the tree stage's repair, and the grant loop lost 17 ps to the longer reach of the block's
mid-height. The regions were kept. The floorplan and scan check, run on narrow-2's placement, met every
target, with 40 spare groups (30 on the grid of 4 by 9 squares, against 29 in 4.0) and 16 chains
of 893 to 896 flip-flops.

Timing closed at the finished layout, and sign-off's slack and electrical checks passed (setup
+21.3 ps at SS, hold +6.4 ps at FF). The clock check failed on the latest pin:

::

    FAIL  pix_clk insertion at most 350 ps: latest 354.0 ps
    info  pix_clk mean insertion 333.2 ps over 14069 clock pins

The latest pins were the staging read-data registers in the pin channels, behind the read clock
gate at mid-height. 4.0's outline, built from the scripts of commit 9a8049c, reached 353.7 ps on
the same registers, so the narrow outline was no worse, but both missed. The clock is taken up in record
narrow-clock.
