source flow/settings.tcl
set timing_corners $corners
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
source flow/modes.tcl
source flow/timing_summary.tcl
source flow/macro_pins.tcl

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set setup_repair_options {}
set hold_repair_options {}
run_hook eco

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# parasitics of the routed layout
# The finish stage extracted them after writing its database. Extracting here would drop the
# router's patches from the database that this stage edits and writes.
read_spef [file rootname $::env(PREVIOUS_DB)].spef
write_timing_summary $stage_dir/before.rpt

# state before the edits
# Every net keeps the count of its pins and every cell its master and place, so that the nets
# whose pins change or move can be found afterwards.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# repair
remove_fillers
set guards [guard_macro_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options

# placement of new and resized cells alone
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# touched nets
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
puts "eco: [dict size $touched] nets touched"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# reroute and fill
if {[dict size $touched] > 0} {
  detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
  set report [open $stage_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$violations > 0} {
    error "the ECO route leaves $violations violations (see route_drc.rpt)"
  }
}
clear_macro_pin_guards $guards
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "antenna violations $antennas"
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $stage_dir/$design.v
write_verilog -include_pwr_gnd $stage_dir/$design.pg.v

extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
write_timing_summary $stage_dir/after.rpt
