source flow/settings.tcl
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not $corner"
}
set side $::env(SIDE)

# The block is timed on its routed layout with the constraints that its timing model was written
# from. The model is timed as one instance in a wrapper of the same ports, with the hand-off
# constraints less their driving cells, as the model was written without them.
if {$side eq "block"} {
  source flow/views.tcl
  read_db $::env(DB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
} elseif {$side eq "model"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(LEF)
  read_liberty $::env(MODEL)

  source scripts/view_wrapper.tcl
  link_view_wrapper $design $::env(WORK)/wrapper_$corner.v

  set in [open $::env(HANDOFF_SDC)]
  set out [open $::env(WORK)/undriven_$corner.sdc w]
  foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell *" $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
  read_sdc $::env(WORK)/undriven_$corner.sdc

  # Against an ideal clock the timer moves the model's clock pin early by the tree's insertion
  # in the view. Propagated, the clock reaches the pin at the edge, as in the block's own timing.
  set_propagated_clock [all_clocks]
} else {
  error "SIDE must be block or model, not $side"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# pin properties come in ps, and an untimed transition reads as infinite
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

# The timing checks of each clock: the period less the setup uncertainty, and the hold
# uncertainty, taken from one path to a register or to the model.
proc check_window {clock ports} {
  foreach port $ports {
    set setup [find_timing_paths -from $port -path_delay max -group_path_count 1 -sort_by_slack]
    set hold [find_timing_paths -from $port -path_delay min -group_path_count 1 -sort_by_slack]
    if {$setup eq "" || $hold eq ""} continue
    set setup [lindex $setup 0]
    set hold [lindex $hold 0]
    if {[get_name [$setup target_clk]] ne $clock} continue
    set window [expr {[ps [$setup data_required_time]] + [ps [$setup margin]] - [ps [$setup target_clk_delay]] \
      - [ps [$setup check_crpr]]}]
    set uncertainty [expr {[ps [$hold data_required_time]] - [ps [$hold target_clk_time]] - [ps [$hold target_clk_delay]] \
      - [ps [$hold margin]] + [ps [$hold check_crpr]]}]
    return [list $window $uncertainty]
  }
  error "no input of $clock reaches a timing check"
}

# interfaces and their clocks
set interfaces {
  quad_* pix_clk
  rf_busy* pix_clk
  rfw_* pix_clk
  wc_* pix_clk
  ahb_* fab_clk
}

# An output that an input also reaches through logic (a reset's fall through its synchronizer's
# clear) is timed by path: its clock-to-output from the paths that registers launch, and apart
# from it the delay from the input, since the block counts input delays from its mean clock
# arrival and the model from the clock's edge.
proc path_arrivals {port min_max} {
  set clocked {}
  set through {}
  foreach end [find_timing_paths -to $port -path_delay $min_max -group_path_count 16 -endpoint_path_count 16] {
    set points [get_property $end points]
    set arrival [get_property [lindex $points end] arrival]
    if {[get_property [get_property $end startpoint] is_port]} {
      lappend through [expr {$arrival - [get_property [lindex $points 0] arrival]}]
    } else {
      lappend clocked $arrival
    }
  }
  if {[llength $clocked] == 0 || [llength $through] == 0} {
    error "[get_name $port] has no clocked or no input path among its worst $min_max paths"
  }
  set pick [expr {$min_max eq "max" ? "max" : "min"}]
  return [list [tcl::mathfunc::$pick {*}$clocked] [tcl::mathfunc::$pick {*}$through]]
}

set through_ports {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay max -group_path_count 100 \
    -endpoint_path_count 1] {
  lappend through_ports [get_name [get_property $end endpoint]]
}

# Inputs give the setup and hold that the model must show against its clock pin, from the
# required times at the port. Outputs give the clock-to-output, from the arrivals at the port.
set lines [list [join {interface port direction setup hold output_max output_min through_max through_min} \t]]
dict for {pattern clock} $interfaces {
  set inputs {}
  set outputs {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "no port matches $pattern"
  }
  if {[llength $inputs] > 0} {
    lassign [check_window $clock $inputs] window hold_uncertainty
  }
  foreach port $inputs {
    set pin [sta::get_port_pin $port]
    set setup ""
    set hold ""
    foreach edge {rise fall} {
      set arrival [pin_time $pin arrival_max_$edge]
      set slack [pin_time $pin slack_max_$edge]
      if {$arrival ne "" && $slack ne ""} {
        set value [expr {$window - ($arrival + $slack)}]
        set setup [expr {$setup eq "" ? $value : max($setup, $value)}]
      }
      set arrival [pin_time $pin arrival_min_$edge]
      set slack [pin_time $pin slack_min_$edge]
      if {$arrival ne "" && $slack ne ""} {
        set value [expr {$arrival - $slack - $hold_uncertainty}]
        set hold [expr {$hold eq "" ? $value : max($hold, $value)}]
      }
    }
    lappend lines [join [list $pattern [get_name $port] input $setup $hold "" "" "" ""] \t]
  }
  foreach port $outputs {
    if {[get_name $port] in $through_ports} {
      lassign [path_arrivals $port max] late through_late
      lassign [path_arrivals $port min] early through_early
      lappend lines [join [list $pattern [get_name $port] output "" "" $late $early $through_late $through_early] \t]
      continue
    }
    set pin [sta::get_port_pin $port]
    set late ""
    set early ""
    foreach edge {rise fall} {
      set value [pin_time $pin arrival_max_$edge]
      if {$value ne ""} {
        set late [expr {$late eq "" ? $value : max($late, $value)}]
      }
      set value [pin_time $pin arrival_min_$edge]
      if {$value ne ""} {
        set early [expr {$early eq "" ? $value : min($early, $value)}]
      }
    }
    lappend lines [join [list $pattern [get_name $port] output "" "" $late $early "" ""] \t]
  }
}

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts "info  $side ports at $corner written to $::env(REPORT)"
