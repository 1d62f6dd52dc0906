set design galjoen_pis
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t

# views
set vt_flavors {R L SL}
set corner SS
set macro_master fakeregfile_128x64
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}

# level
# One netlist is laid out in two outlines, each a level of its own, and FLOW_LEVEL picks one.
# galjoen_pis was fixed at RTL freeze from 54% starting utilization at 1.5:1, so later netlists
# keep it and only the utilization that they give moves. galjoen_pis_narrow has the same die
# area at 2:1 and the same margins, with the core cut to whole sites and rows as before.
# Its far corner lies 12 um further from the clock pin, so the long clock nets near the root
# take M6 and M7 under a rule of their own (trunk_rule), and the tree is padded to its own
# target (see the clock tree settings).
set levels {
  galjoen_pis {
    die_size {125.712 188.568}
    core_box {2.16 2.16 123.552 186.3}
    die_aspect 1.5
    clock_layers M4-M7
    trunk_rule {}
    insertion_target 331
  }
  galjoen_pis_narrow {
    die_size {108.864 217.728}
    core_box {2.16 2.16 106.704 215.46}
    die_aspect 2.0
    clock_layers M6-M7
    trunk_rule {M6:M7 *2}
    insertion_target 323
  }
}
set level_name galjoen_pis
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne ""} {
  set level_name $::env(FLOW_LEVEL)
}
if {![dict exists $levels $level_name]} {
  error "FLOW_LEVEL $level_name is none of [dict keys $levels]"
}
dict with levels $level_name {}

# floorplan
set target_utilization 0.54
# cells of the synthesized netlist at the RTL freeze of 1.0 (commit 99e66d6), from which the
# outline was derived
set freeze_cell_area 12069.6
set utilization_tolerance 0.005
# Revision 3.0 adds a lane stage inside the frozen outline, which its plan puts at about 55%;
# a later netlist may fill the outline up to one point above that.
set netlist_fill_limit 0.56
set core_margin 2.16
set macro_halo 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers_per_input 5
set channel_density 0.55
set region_density 0.60

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.2
set corner_offset 0.5
# the pin order that every outline keeps, that of the released 1.0 LEF
set pin_order_reference views/release-1.0/galjoen_pis.lef
set signal_layers M2-M7

# power grid
set rail_width 0.018
set strap_m5_pitch 2.7
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_offset 0.3
set strap_m6_pitch 5.4
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_offset 0.513
set mesh_width 1.6
# M8 straps stay within M6's widest shape, because the stacks from M5 leave M6 pads as tall as the M8 strap
set mesh_m8_width 0.544
set mesh_pitch 10.8
set mesh_m9_offset 2.0
set cut_pitch_m5_m8 0.078
set cut_pitch_m8_m9 0.114

# placement
set clock_wire_layer M5
set density_margin 0.12
set port_buffer BUFx4_ASAP7_75t_R

# spare cells
# A group holds what a small control change needs: a register pair, gates for its next-state
# and select terms, and buffers to carry a new wire across a region.
set spare_cells {
  flop  SDFHx1_ASAP7_75t_R  2
  nand  NAND2x1_ASAP7_75t_R 2
  nor   NOR2x1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R   2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  buf   BUFx2_ASAP7_75t_R   2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch 25
# a grid square whose free rows are less than this share holds no group of its own
set spare_free_share 0.5
set spare_units {
  u_ahb      4 fab_clk
  u_alloc    2 pix_clk
  u_sched    2 pix_clk
  u_complete 2 pix_clk
}
set spare_pair {^spare_(\d+)_flop_0$}

# scan
set chain_count 16
set chain_tolerance 0.05
set scan_flop_pattern {^SDFHx[0-9]+_ASAP7_75t_(R|L|SL)$}
set lockup_master DLLx1_ASAP7_75t_R
set sync_first_stage {\.first_stage\$}

# placement reports
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set macro_power 1.5e-3
set supply_voltage 0.63
set grant_loop_start {u_sched.busy_q* u_sched.last_q* u_sched.head*}
set grant_loop_end {u_stage\W.*\W(raddr_in\[\d+\]|ren_in)$}

# clock tree
set corners {SS TT FF}
set tree_root_buffer BUFx24_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_clock_pins {wclk rclk}
set macro_gate_pattern {^ICGx[0-9]+_ASAP7_75t_(R|L|SL)$}
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_feed_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_feed_late_limit 8.0
set late_leaf_limit 20.0
# The tree is aimed at the level's insertion_target, an estimate from placement. In the shader
# engine's outline the routed tree comes out about 5 ps faster than its estimate and its latest
# pins about 20 ps after the mean, so the estimate is aimed to keep those pins under 350 ps and
# the port interfaces near release 6's arrivals. The narrow outline's finished tree lands a few
# ps after its estimate instead, so its target lies lower still.
# A clock net that reaches no register and spans at least trunk_span um is part of the trunk.
set trunk_span 40
set pad_buffer BUFx2_ASAP7_75t_R
# A pad's delay is mostly its own, whatever its drive, so the last one is trimmed across the
# threshold flavours.
set pad_trims [concat {*}[lmap flavor $vt_flavors {lmap drive {2 4 8 12f} {string cat BUFx $drive _ASAP7_75t_ $flavor}}]]
set pad_limit 12
# Release 2.1 had each port interface's registers 2 to 5 ps below its tree's mean.
set port_interfaces {
  quad     {quad_tvalid quad_tdata[*]}  {quad_tready}
  busy     {rf_busy[*]}                 {}
  write    {}                           {rfw_valid rfw_slot[*] rfw_half rfw_reg[*] rfw_data[*]}
  complete {wc_ready}                   {wc_valid wc_slot[*] wc_quads[*] wc_mask[*] wc_sample[*]}
}
set port_offset -3.5
set port_offset_window 3.0
set shift_corners {SS FF}
set setup_margin 10
set hold_margin 10

# routing
set route_adjustments {M2-M7 0.25 M4 0.15 M6 0}
set route_setup_margin 5
set detail_route_setup_floor -20
set detail_route_hold_floor -5
set route_bottom_layer M2
set route_top_layer M7
set macro_pin_guard_layer M5
set macro_pin_guard_reach 0.024

# finish and hand-off
# every flavour has its own fillers, since the implant must match the cells beside them
set fill_cells [concat {*}[lmap flavor $vt_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
set rc_rules $platform/rcx_patterns.rules

# eco
set eco_setup_margin 5
set eco_hold_margin 5
