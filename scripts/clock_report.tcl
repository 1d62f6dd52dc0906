source flow/settings.tcl
source flow/views.tcl
read_db $::env(DB)
set ::clock_tree_built 1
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

# The targets are nominal figures, so the OCV derates of the SDC are taken off.
unset_timing_derate

# register and macro clock pins
# Lockup latches are left out, because they act only in shift mode, which sign-off times.
proc clock_sinks {clock} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master"]] {
    if {[get_property $pin lib_pin_name] ni {wclk rclk}} continue
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] < 0} continue
    dict set sinks [get_full_name $pin] $pin
  }
  return $sinks
}

set figures [dict create]
foreach clock {pix_clk fab_clk} {
  set sinks [clock_sinks $clock]
  if {[dict size $sinks] == 0} {
    error "$clock reaches no register or macro clock pin"
  }
  set source [get_property [sta::get_port_pin [get_ports $clock]] arrival_max_rise]
  if {![string is double -strict $source]} {
    error "$clock has no arrival at its port"
  }
  dict set sources $clock $source

  # Without a tree the flops hang on the port net or on clock-gate outputs in groups of hundreds.
  # The tree builder's clusters and the x4 clock gates drive about 32 pins at most.
  set leaf_count [dict create]
  set macro_pins 0
  set latencies {}
  foreach {name pin} $sinks {
    dict incr leaf_count [get_full_name [get_nets -of_objects $pin]]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} {
      incr macro_pins
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at $name"
    }
    lappend latencies [list [expr {$arrival - $source}] $name]
  }
  set largest_leaf [tcl::mathfunc::max {*}[dict values $leaf_count]]
  if {$largest_leaf > 64} {
    error "$clock has no clock tree: one net carries $largest_leaf of its clock pins"
  }

  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set total 0.0
  foreach item $latencies {
    set total [expr {$total + [lindex $item 0]}]
  }
  dict set figures $clock [list [dict size $sinks] $macro_pins [dict size $leaf_count] \
    $earliest [expr {$total / [llength $latencies]}] $latest [expr {$latest - $earliest}]]
  puts [format "%s: %d clock pins (%d of macros) on %d leaf nets, earliest %.1f ps at %s, latest %.1f ps at %s" \
    $clock [dict size $sinks] $macro_pins [dict size $leaf_count] $earliest $earliest_pin $latest $latest_pin]
}

# port registers of each pix_clk interface
# An interface is the ports of one direction whose names share the prefix before the first
# underscore, and whose delays in the SDC refer to pix_clk. Its registers are those that an
# input reaches first and those that drive an output through logic alone.
proc interface_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set path_ends [find_timing_paths -from $port -path_delay max]
    set property startpoint_clock
  } else {
    set path_ends [find_timing_paths -to $port -path_delay max]
    set property endpoint_clock
  }
  if {[llength $path_ends] == 0} {
    return ""
  }
  set clock [get_property [lindex $path_ends 0] $property]
  return [expr {$clock eq "" ? "" : [get_name $clock]}]
}

proc capture_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == true"]
  if {[llength $clock_pins] == 1} {
    return [lindex $clock_pins 0]
  }
  if {[get_property $cell ref_name] eq $::macro_master} {
    # the macro's write pins are captured by wclk and its read pins by rclk
    set port_clock [string index [get_property $pin lib_pin_name] 0]clk
    return [get_pins -of_objects $cell -filter "lib_pin_name == $port_clock"]
  }
  error "no single clock pin captures [get_full_name $pin]"
}

# The reset inputs are timed from their clocks only for their fall to the handshake outputs.
# They reach nothing but their synchronizers, which no top balances as a bus.
set reset_ports {pix_rst_n fab_rst_n}
set interfaces [dict create]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output} || [get_property $port is_clock]} continue
  if {[get_name $port] in $reset_ports} continue
  if {[interface_clock $port] ne "pix_clk"} continue
  set interface "[regsub {_.*} [get_name $port] {}]_* [expr {$direction eq "input" ? "in" : "out"}]"
  dict lappend interfaces $interface $port
}
if {[dict size $interfaces] == 0} {
  error "the SDC gives no port a delay on pix_clk"
}

set port_figures [dict create]
dict for {interface ports} $interfaces {
  if {[string match "* in" $interface]} {
    set found [lmap pin [get_fanout -from $ports -endpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      capture_clock_pin $pin
    }]
  } else {
    set found [lmap pin [get_fanin -to $ports -startpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      set pin
    }]
  }
  set arrivals [dict create]
  foreach pin $found {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin], a register of $interface"
    }
    dict set arrivals [get_full_name $pin] [expr {$arrival - [dict get $sources pix_clk]}]
  }
  if {[dict size $arrivals] == 0} {
    error "the ports of $interface reach no register"
  }
  set values [dict values $arrivals]
  dict set port_figures $interface [list [llength $ports] [dict size $arrivals] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# The top balanced each interface as one bus, so the mean arrival of its registers is held to
# release-6's. The spread inside an interface is bounded by the skew limit already. Scan ports
# are listed but not held, because their chain ends move with every stitching and shift runs at
# 100 MHz.
set port_arrival_tolerance 10.0
set reference_run release-6
# means of release 2.1's layout (run release-6, commit f7a124c, rebuilt by make finish there)
set release_port_arrival {
  {quad_* in}  325.8
  {quad_* out} 328.5
  {rf_* in}    325.9
  {rfw_* out}  324.7
  {wc_* in}    323.1
  {wc_* out}   324.9
}

# report
set report [open $::env(REPORT) w]
puts $report "database    $::env(DB)"
puts $report "corner      $corner, late arrivals, derates off"
puts $report "parasitics  $parasitics"
puts $report ""
puts $report [format "%-8s %7s %7s %7s %9s %8s %8s %8s" clock pins macros leaves earliest mean latest skew]
dict for {clock values} $figures {
  lassign $values pins macro_pins leaves earliest mean latest skew
  puts $report [format "%-8s %7d %7d %7d %9.1f %8.1f %8.1f %8.1f" \
    $clock $pins $macro_pins $leaves $earliest $mean $latest $skew]
}
puts $report ""
puts $report [format "%-12s %6s %9s %9s %8s %8s %9s %7s" "pix_clk port" ports registers earliest mean latest $reference_run change]
foreach interface [lsort [dict keys $port_figures]] {
  set values [dict get $port_figures $interface]
  if {[dict exists $release_port_arrival $interface]} {
    set reference [dict get $release_port_arrival $interface]
    set compared [format "%9.1f %+7.1f" $reference [expr {[lindex $values 3] - $reference}]]
  } else {
    set compared [format "%9s %7s" - -]
  }
  puts $report [format "%-12s %6d %9d %9.1f %8.1f %8.1f %s" $interface {*}$values $compared]
}
close $report

# pix_clk targets at SS
set failures 0

proc verdict {passed text} {
  global failures
  if {$passed} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

set insertion_min 300.0
set insertion_max 350.0
set skew_max 80.0
lassign [dict get $figures pix_clk] pins macro_pins leaves earliest mean latest skew
verdict [expr {$earliest >= $insertion_min}] [format "pix_clk insertion at least %.0f ps: earliest %.1f ps" $insertion_min $earliest]
verdict [expr {$latest <= $insertion_max}] [format "pix_clk insertion at most %.0f ps: latest %.1f ps" $insertion_max $latest]
verdict [expr {$skew <= $skew_max}] [format "pix_clk skew at most %.0f ps: %.1f ps" $skew_max $skew]
puts [format "info  pix_clk mean insertion %.1f ps over %d clock pins" $mean $pins]
lassign [dict get $figures fab_clk] pins macro_pins leaves earliest mean latest skew
puts [format "info  fab_clk insertion %.1f to %.1f ps, skew %.1f ps (no target)" $earliest $latest $skew]

# port registers at SS
set checks 3
foreach interface [lsort [dict keys $port_figures]] {
  set values [dict get $port_figures $interface]
  lassign $values ports registers earliest mean latest
  if {[string match "scan_* *" $interface]} {
    puts [format "info  %s: %d registers at %.1f to %.1f ps, mean %.1f ps (not held)" $interface $registers $earliest $latest $mean]
    continue
  }
  incr checks
  if {![dict exists $release_port_arrival $interface]} {
    verdict 0 [format "%s registers: mean %.1f ps, but %s has no figure for this interface" $interface $mean $reference_run]
    continue
  }
  set reference [dict get $release_port_arrival $interface]
  verdict [expr {abs($mean - $reference) <= $port_arrival_tolerance}] \
    [format "%s registers within %.0f ps of %s's mean %.1f ps: mean %.1f ps (%+.1f) over %d registers" \
    $interface $port_arrival_tolerance $reference_run $reference $mean [expr {$mean - $reference}] $registers]
}
dict for {interface reference} $release_port_arrival {
  if {![dict exists $port_figures $interface]} {
    incr checks
    verdict 0 "$interface registers: $reference_run has $reference ps, but the SDC has no such pix_clk interface"
  }
}

if {$failures > 0} {
  puts "clock report: $failures of $checks checks failed"
  exit 1
}
puts "clock report: $checks checks passed"
