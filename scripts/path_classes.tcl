source flow/settings.tcl
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not $corner"
}

# libraries of the corner, the oldest of each group as sign-off takes them
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*]]
    if {[llength $files] == 0} {
      error "no $group ${flavor}VT library for $corner"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/$macro_master.lib

# a layout database, or a synthesized netlist timed with ideal clocks and no wires
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  read_db $::env(DB)
  # a placed database has no tree yet and is timed with ideal clocks
  set ::clock_tree_built [expr {!([info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1")}]
  set source "layout $::env(DB)[expr {$::clock_tree_built ? "" : ", ideal clocks"}]"
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/$macro_master.lef
  read_verilog $::env(NETLIST)
  link_design $design
  set ::clock_tree_built 0
  set source "netlist $::env(NETLIST), ideal clocks"
}
read_sdc $::env(SDC)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  append source ", parasitics from $::env(SPEF)"
} elseif {[info exists ::env(DB)] && $::env(DB) ne ""} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # the timer takes extracted parasitics only through a SPEF
    set spef [file rootname $::env(REPORT)].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
    append source ", parasitics extracted from the routed wires"
  } else {
    estimate_parasitics -placement
    append source ", parasitics estimated from placement"
  }
}

# path classes
# The first rule that matches a path's start and end names its class. Lane stages are named by
# the register that ends them. LANE_STAGES=5 names those of revision 2.1's lane.
if {[info exists ::env(LANE_STAGES)] && $::env(LANE_STAGES) == 5} {
  set stage_registers {sorted_ summed_ added_ normalized_ out_value}
} else {
  set stage_registers {sorted_ aligned_ summed_ added_ normalized_ out_value}
}
set lane_rules {}
foreach register $stage_registers {
  lappend lane_rules [list lane_stage_[expr {[llength $lane_rules] + 1}] {.} "^u_eval\\.g_lane\\\[\\d+\\\]\\.u_lane\\.$register"]
}
set rules [list \
  {wc_ready          {^wc_ready$}                      {.}} \
  {grant_loop        {^u_sched\.(busy_q|last_q|head)}  {^(u_sched\.|u_stage\W.*(u_macro|u_read_gate))}} \
  {input_ports       {^[a-z_]+(\[\d+\])?$}             {.}} \
  {output_ports      {.}                               {^[a-z_]+(\[\d+\])?$}} \
  {macro_reads       {u_macro$}                        {.}} \
  {*}$lane_rules \
  {lane_clock_gates  {.}                               {^u_eval\.g_lane\[\d+\]\.u_lane\.u_gate}} \
  {eval_array        {.}                               {^u_eval\.}} \
  {selector          {.}                               {^u_select\.}} \
  {staging_rotates   {.}                               {^u_stage\.}} \
  {completion_unit   {.}                               {^u_complete\.}} \
  {scheduler         {.}                               {^u_sched\.}} \
  {export            {.}                               {^u_export\.}} \
  {input_stage       {.}                               {^(u_input|u_alloc)\.}} \
  {configuration     {.}                               {^(u_ahb|u_cdc)\.}} \
  {other             {.}                               {.}} \
]
proc path_class {start end} {
  foreach rule $::rules {
    lassign $rule name start_pattern end_pattern
    if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} {
      return $name
    }
  }
  return other
}

proc point_name {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return $name
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# SLACK_MAX widens the table to endpoints that pass by less than that many ps
set limit 200000
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set counts [dict create]
set worst [dict create]
set total [dict create]
set examples [dict create]
set report [open $::env(REPORT) w]
puts $report "source: $source"
puts $report "corner: $corner"
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $slack_max]
  if {[llength $ends] >= $limit} {
    error "more than $limit $check endpoints under $slack_max ps"
  }
  foreach path_end $ends {
    set start [point_name [get_property $path_end startpoint]]
    set end [point_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set key "$check [path_class $start $end]"
    dict incr counts $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
      dict set examples $key "$start -> $end"
    }
    dict set total $key [expr {([dict exists $total $key] ? [dict get $total $key] : 0) + $slack}]
  }
  puts $report "$check: [llength $ends] endpoints under $slack_max ps, worst [format %.1f [worst_slack -$delay]] ps"
}
puts $report ""
puts $report [format "%-6s %-18s %8s %10s %12s  %s" check class endpoints worst_ps tns_ps "worst path"]
foreach key [lsort [dict keys $counts]] {
  lassign $key check class
  puts $report [format "%-6s %-18s %8d %10.1f %12.1f  %s" $check $class [dict get $counts $key] \
    [dict get $worst $key] [dict get $total $key] [dict get $examples $key]]
}
close $report
puts "pass  path classes at $corner written to $::env(REPORT)"
