source flow/settings.tcl
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not $corner"
}

# libraries of the corner
# The fast corner also ships a newer SIMPLE RVT file; the dated set keeps all three corners on one
# release. The register-file macro has a typical view only, which every corner reads.
set lib_dir $platform/lib/NLDM
foreach flavor $vt_flavors {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      error "no single $group ${flavor}VT library for $corner in $lib_dir"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/$macro_master.lib
read_db $::env(DB)

# loop registers and their ends
set starts [get_cells -filter "is_sequential == true" $grant_loop_start]
set macros [get_cells -filter "ref_name == $macro_master"]
set register_ends [get_pins -of_objects $starts -filter "lib_pin_name == D"]
set ends $register_ends
set macro_pins 0
set staging_macros {}
foreach pin [get_pins -of_objects $macros] {
  if {[regexp $grant_loop_end [get_full_name $pin]]} {
    lappend ends $pin
    incr macro_pins
    set macro [get_cells -of_objects $pin]
    if {[get_full_name $macro] ni [lmap item $staging_macros {get_full_name $item}]} {
      lappend staging_macros $macro
    }
  }
}
if {[llength $starts] == 0 || $macro_pins == 0} {
  error "the grant loop has [llength $starts] registers and $macro_pins macro pins"
}

# read clock gates
# From revision 2.0 on, the read enable of each staging macro also enables the gate on its rclk,
# so the gate's setup ends the loop as well. READ_GATES=0 times a layout of 1.0, which has none.
set gates_required [expr {![info exists ::env(READ_GATES)] || $::env(READ_GATES) ne "0"}]
set grant_loop_gate u_read_gate.u_icg
set gate_ends {}
foreach macro $staging_macros {
  set name [regsub {u_macro$} [get_full_name $macro] $grant_loop_gate]
  set gate [get_cells -quiet $name]
  if {!$gates_required} {
    if {[llength $gate] > 0} {
      error "$name exists, but READ_GATES=0 leaves the read gates out"
    }
    continue
  }
  if {[llength $gate] != 1} {
    error "[get_full_name $macro] has no read gate $name"
  }
  # the clock tree may put buffers between the gate and the macro
  set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == rclk"]
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  while {[llength $driver] == 1 && [get_full_name [get_cells -of_objects $driver]] ne $name} {
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} break
    set driver [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
  }
  if {[llength $driver] != 1 || [get_full_name [get_cells -of_objects $driver]] ne $name} {
    error "$name does not drive [get_full_name $clock_pin]"
  }
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  if {[llength $enable] != 1} {
    error "$name has no enable pin ENA"
  }
  lappend gate_ends $enable
}
set ends [concat $ends $gate_ends]

# clocks
# A clock pin on a net of more than 64 loads has no tree above it. Such a placed database is timed
# with ideal clocks only when asked for, so that an ideal-clock table never stands for a built one.
set untreed 0
foreach pin [get_pins -of_objects [concat $starts $macros] -filter "direction == input"] {
  if {![get_property $pin is_register_clock] && [get_property $pin lib_pin_name] ni {wclk rclk}} continue
  set fanout [llength [get_pins -of_objects [get_nets -of_objects $pin]]]
  if {$fanout > 65} {
    set untreed 1
  }
}
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS) eq "1"}]
if {$untreed && !$ideal} {
  error "the grant loop's clock pins have no tree; set IDEAL_CLOCKS=1 to time a placed database"
}
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(SDC)

# parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "read from $::env(SPEF)"
} elseif {$routed} {
  # the timer takes extracted parasitics only through a SPEF
  set spef [file rootname $::env(REPORT)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc launch_clock_pin {start} {
  foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "[get_full_name $start] has no clock pin"
}

# A point on a driver pin closes a cell arc and a point on a load pin closes a wire. Any other
# sequence means that the path holds a point of another kind, which would be misfiled. With ideal
# clocks the launch edge is at 0, whatever the clock pin's own arrival reads.
proc path_row {path_end} {
  set start [$path_end startpoint]
  set clock_pin [launch_clock_pin $start]
  set launch 0.0
  if {!$::ideal} {
    set launch [get_property $clock_pin arrival_max_rise]
  }
  if {![string is double -strict $launch]} {
    error "no clock arrival at [get_full_name $clock_pin]"
  }
  set previous_pin $clock_pin
  set previous_time $launch
  set cell 0.0
  set wire 0.0
  foreach point [$path_end points] {
    set pin [$point pin]
    set time [ps [$point arrival]]
    set delay [expr {$time - $previous_time}]
    set same_cell [expr {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous_pin]]}]
    if {[sta::Pin_is_driver $pin] && $same_cell} {
      set cell [expr {$cell + $delay}]
    } elseif {![sta::Pin_is_driver $pin] && [sta::Pin_is_driver $previous_pin] && !$same_cell} {
      set wire [expr {$wire + $delay}]
    } else {
      error "unexpected point [get_full_name $pin] after [get_full_name $previous_pin]"
    }
    set previous_pin $pin
    set previous_time $time
  }
  set arrival [ps [$path_end data_arrival_time]]
  if {abs($launch + $cell + $wire - $arrival) > 0.05} {
    error "the parts of the path to [get_full_name [$path_end pin]] do not add up to its arrival"
  }
  set capture [ps [$path_end target_clk_delay]]
  set setup [ps [$path_end margin]]
  set crpr [ps [$path_end check_crpr]]
  set required [ps [$path_end data_required_time]]
  set uncertainty [expr {[ps [$path_end target_clk_time]] + $capture + $crpr - $setup - $required}]
  return [list [get_full_name [get_cells -of_objects $start]] [get_full_name [$path_end pin]] \
    $launch $cell $wire $arrival $capture $crpr $setup $uncertainty [ps [$path_end slack]]]
}

# ten worst paths of the loop
set path_ends [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $path_ends] < 10} {
  error "only [llength $path_ends] grant-loop paths found"
}
set rows [lmap path_end [lrange $path_ends 0 9] {path_row $path_end}]

# The return to the head and pointer registers seldom ranks among the ten, so its worst path is
# listed below them.
set path_ends [find_timing_paths -from $starts -to $register_ends -path_delay max -group_path_count 1 \
  -endpoint_path_count 1]
if {[llength $path_ends] != 1} {
  error "no grant-loop path returns to the head and pointer registers"
}
set return_row [path_row [lindex $path_ends 0]]
set extra_rows [list R $return_row]

# The timer takes the gate's setup as a clock-gating check. An enable that it does not check
# would drop out of the ten unseen, so every gate must have a checked path, and the worst is
# listed below the ten.
if {[llength $gate_ends] > 0} {
  foreach enable $gate_ends {
    set path_ends [find_timing_paths -from $starts -to $enable -path_delay max]
    if {[llength $path_ends] != 1 || ![[lindex $path_ends 0] is_check]} {
      error "no checked grant-loop path ends on [get_full_name $enable]"
    }
  }
  set path_ends [find_timing_paths -from $starts -to $gate_ends -path_delay max -group_path_count 1 \
    -endpoint_path_count 1]
  lappend extra_rows G [path_row [lindex $path_ends 0]]
}
set worst [tcl::mathfunc::min {*}[lmap row [concat $rows [dict values $extra_rows]] {lindex $row end}]]

# table
set lines [list "corner      $corner" "database    $::env(DB)" \
  "clocks      [expr {$ideal ? "ideal" : "propagated"}]" "parasitics  $parasitics" ""]
set format "%-2s  %-36s  %-48s  %7s  %7s  %7s  %7s  %7s  %6s  %6s  %6s  %7s"
lappend lines [format $format # startpoint endpoint launch cell wire arrival capture crpr setup uncert slack]
set rank 0
foreach row $rows {
  incr rank
  set figures [lmap value [lrange $row 2 end] {format %.1f $value}]
  lappend lines [format $format $rank {*}[lrange $row 0 1] {*}$figures]
}
dict for {label row} $extra_rows {
  set figures [lmap value [lrange $row 2 end] {format %.1f $value}]
  lappend lines [format $format $label {*}[lrange $row 0 1] {*}$figures]
}
if {[dict exists $extra_rows G]} {
  lappend lines "" "R is the worst path back to the head and pointer registers, G the worst to the enable of a read\
    clock gate. Times in ps."
} else {
  lappend lines "" "R is the worst path back to the head and pointer registers. Times in ps."
}
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$worst < 0} {
  puts [format "FAIL  grant loop at %s: worst slack %.1f ps" $corner $worst]
  exit 1
}
puts [format "pass  grant loop at %s: worst slack %.1f ps" $corner $worst]
