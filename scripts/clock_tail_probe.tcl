# Probe of the narrow outline's clock tail on a tree-stage database, as the project's clock check
# judges it (SS, derates off, placement estimates). It prints the mean and latest register clock
# pin, the pins more than TAIL_MARGIN ps above the mean, how many of those lie behind a clock gate,
# and the same figures again after the gates named by the pattern GATES take each faster
# threshold flavour in turn. It changes no file.
#   make narrow_clock_tail_probe (DB, GATES and TAIL_MARGIN may be given)
source flow/settings.tcl
source flow/views.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
unset_timing_derate

set block [ord::get_db_block]
set pins [all_registers -clock [get_clocks pix_clk] -edge_triggered -clock_pins]
if {[llength $pins] == 0} {
  error "pix_clk reaches no register in $::env(DB)"
}
set margin $::env(TAIL_MARGIN)

# a pin is gated when a clock gate lies between it and the clock port
proc gated {pin} {
  set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[regexp $::macro_gate_pattern [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return 0
}

proc figures {label} {
  set total 0.0
  set latest 0.0
  set arrivals {}
  foreach pin $::pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
    set total [expr {$total + $arrival}]
    set latest [expr {max($latest, $arrival)}]
  }
  set mean [expr {$total / [llength $::pins]}]
  set over 0
  set over_gated 0
  foreach pin $::pins arrival $arrivals {
    if {$arrival > $mean + $::margin} {
      incr over
      incr over_gated [gated $pin]
    }
  }
  puts [format "%-28s mean %.1f ps, latest %.1f ps (%+.1f), %d of %d pins more than %.1f ps above the mean, %d of them gated" \
    $label $mean $latest [expr {$latest - $mean}] $over [llength $::pins] $::margin $over_gated]
}

figures "as built"
set gates {}
foreach inst [$block getInsts] {
  if {[regexp $macro_gate_pattern [[$inst getMaster] getName]] && [regexp $::env(GATES) [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "no clock gate matches $::env(GATES)"
}
foreach flavor {L SL} {
  foreach inst $gates {
    regsub {_(R|L|SL)$} [[$inst getMaster] getName] _$flavor master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  figures "[llength $gates] gates in flavour $flavor"
}
