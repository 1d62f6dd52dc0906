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
run_hook route

set reports $::env(STAGE_DIR)

# global route
set guards [guard_macro_pins]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# The router accepts edges over their adjusted capacity while they have free tracks, and it
# lists each such edge in the congestion report, so the stage stops on any entry there.
proc overflow_edges {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set edges [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $edges
}
if {[set edges [overflow_edges $reports/congestion.rpt]] > 0} {
  error "global route overflows on $edges gcell edges (see congestion.rpt)"
}

# The estimates from the routes are kept, so that the clock tree can be judged on them against
# the tree stage's database, whose netlist is the same until the repair below.
estimate_parasitics -global_routing -spef_file $reports/global_route.spef
write_timing_summary $reports/global_route.rpt

# repair on global routes
# Sign-off found the scan enable's last inverters 4% over the slew limit after extraction, and
# hold buffers put in after the electrical repair over it as well, so the repair keeps a 10%
# margin and runs again after the hold repair.
# Case analysis holds scan_en at 0 in func, so its nets carry no slew there, and sign-off found
# its inverter tree 40% over the limit; the electrical repair therefore runs with the case lifted.
set slew_margin 10
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
  set_case_analysis 0 [get_ports scan_en]
}
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_electrical
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
if {[set edges [overflow_edges $reports/congestion_repaired.rpt]] > 0} {
  error "global route after repair overflows on $edges gcell edges (see congestion_repaired.rpt)"
}
global_connect

estimate_parasitics -global_routing
write_timing_summary $reports/repaired.rpt
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]

# Detailed routing takes most of the stage, so it starts only on a design that is close to
# closing at global route.
if {$worst_setup < $detail_route_setup_floor || $worst_hold < $detail_route_hold_floor} {
  error "global route leaves setup [format %.1f $worst_setup] ps and hold [format %.1f $worst_hold] ps, short of $detail_route_setup_floor and $detail_route_hold_floor"
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1
clear_macro_pin_guards $guards
set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "detailed route leaves $violations violations (see route_drc.rpt)"
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations $antennas"

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
