source flow/settings.tcl
set timing_corners $corners
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
read_sdc $::env(SDC)

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set tree_options {}
run_hook cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(STAGE_DIR)

# macro clock gates off the tree
# The builder would put the nine macros on a tree of their own, clocked well ahead of the
# registers around them. Each macro clock pin is driven by its own clock gate beside the macro,
# so the clock pins of those gates leave the net here and join the register tree below.
proc macro_clock_gates {} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $::macro_clock_pins} continue
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![regexp $::macro_gate_pattern [[[$driver getInst] getMaster] getName]]} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
      }
      lappend gates [$driver getInst]
    }
  }
  return $gates
}

set macro_gates {}
foreach gate [macro_clock_gates] {
  set clock_pin [$gate findITerm CLK]
  lappend macro_gates [list $gate [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "macro clock gates taken off the tree: [llength $macro_gates]"

# clock tree
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -balance_levels {*}$tree_options

# macro clock gates onto the register tree
# The two gates of a macro share a feed buffer, which hangs on the register tree near the macro
# and stands beside the driver of the net that it taps, so that the long wire to the gates is
# its own load. Hung on the tree directly, the gates' wires loaded the net that also clocks the
# scheduler next to the macros and made its registers 10 to 30 ps late.
proc flop_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
      set flops 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::scan_flop_pattern $master]} {
          incr flops
        } elseif {$master in $::tree_buffers || $master eq $::tree_root_buffer} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
              lappend next [$pin getNet]
            }
          }
        }
      }
      if {$flops > 0} {
        lappend leaves [[$net getFirstOutput] getInst]
      }
    }
    set queue $next
  }
  return $leaves
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

set macro_feeds {}
set gates_of [dict create]
foreach entry $macro_gates {
  lassign $entry gate net_name
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend gates_of [list [[$iterm getInst] getName] $net_name] $gate
    }
  }
}
dict for {key gates} $gates_of {
  lassign $key macro_name net_name
  set x 0
  set y 0
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set x [expr {$x / [llength $gates]}]
  set y [expr {$y / [llength $gates]}]
  set best ""
  foreach leaf [flop_leaves [$block findNet $net_name]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  if {$best eq ""} {
    error "no flip-flop leaf under $net_name for $macro_name"
  }
  set parent [input_net [lindex $best 0]]
  set loads {}
  foreach gate $gates {
    [$gate findITerm CLK] connect $parent
    lappend loads "[$gate getName]/CLK"
  }
  set feed [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads -buffer_name macro_clock \
    -net_name macro_clock -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  lappend macro_feeds [list [$block findInst [get_full_name $feed]] $gates $parent [lindex $best 0]]
}

# timing with the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# macro clock feed levels
# A feed and a gate are slower than a leaf buffer, so each feed takes the net, from its leaf's
# parent up to three levels above, and the size at which the macro's clock pins land nearest the
# registers of that leaf. A choice that lands more than macro_feed_late_limit after them is kept
# only when none lands earlier, because a gate fed that way finished about 20 ps later than its
# estimate, past the end of the insertion window.
proc pin_arrival {iterm} {
  set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [$iterm getName]"
  }
  return $arrival
}

proc macro_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  error "[$gate getName] drives no macro clock pin"
}

proc leaf_arrival {leaf} {
  set total 0.0
  set count 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set total [expr {$total + [pin_arrival $iterm]}]
    incr count
  }
  return [expr {$total / $count}]
}

foreach entry $macro_feeds {
  lassign $entry feed gates net leaf
  set input [$feed findITerm A]
  set target [leaf_arrival $leaf]
  set choice ""
  for {set level 0} {$level < 4} {incr level} {
    $input connect $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    lassign [[$driver getInst] getLocation] driver_x driver_y
    $feed setLocation $driver_x $driver_y
    foreach master $macro_feed_buffers {
      $feed swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set miss 0.0
      foreach gate $gates {
        set miss [expr {$miss + ([pin_arrival [macro_pin $gate]] - $target) / [llength $gates]}]
      }
      set late [expr {$miss > $macro_feed_late_limit}]
      if {$choice eq "" || $late < [lindex $choice 5]
          || ($late == [lindex $choice 5] && abs($miss) < abs([lindex $choice 1]))} {
        set choice [list $net $miss $level $master [list $driver_x $driver_y] $late]
      }
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master ni $tree_buffers && $master ne $tree_root_buffer} break
    set net [input_net [$driver getInst]]
  }
  lassign $choice net miss level master location
  $input connect $net
  $feed setLocation {*}$location
  $feed swapMaster [[ord::get_db] findMaster $master]
  puts [format "%s fed from %s by %s, %d levels above its leaf, %+.1f ps from the leaf's registers" \
    [[[$feed findITerm Y] getNet] getName] [$net getName] $master $level $miss]
}
estimate_parasitics -placement

# port register branches
# The top balanced each port interface against release 2.1's tree, so the leaves whose registers
# are mostly one interface's port registers are sized, a step at a time, until the interface's
# mean arrival lies within port_offset_window of port_offset below the tree's mean. Its
# parents are sized next where all of their leaves are the interface's.
proc mean_of {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc port_registers {inputs outputs} {
  set cells {}
  if {$inputs ne ""} {
    lappend cells {*}[get_fanout -from [get_ports $inputs] -endpoints_only -only_cells]
  }
  if {$outputs ne ""} {
    lappend cells {*}[get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]
  }
  return [get_pins -of_objects [get_cells $cells -filter "is_sequential == true"] -filter "is_register_clock == true"]
}

proc step_master {inst step} {
  set master [[$inst getMaster] getName]
  set index [lsearch -exact $::tree_buffers $master]
  if {$index < 0} {
    return ""
  }
  return [lindex $::tree_buffers [expr {$index + $step}]]
}

set tree_pins [all_registers -clock [get_clocks pix_clk] -edge_triggered -clock_pins]
foreach {interface inputs outputs} $port_interfaces {
  set pins [port_registers $inputs $outputs]
  set on_leaf [dict create]
  foreach pin $pins {
    dict incr on_leaf [get_full_name [get_nets -of_objects $pin]]
  }
  set leaves {}
  dict for {net count} $on_leaf {
    set db_net [$block findNet $net]
    set loads 0
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {2 * $count >= $loads} {
      lappend leaves [[$db_net getFirstOutput] getInst]
    }
  }

  set parents [dict create]
  foreach inst $leaves {
    set parent [[input_net $inst] getFirstOutput]
    if {$parent ne "NULL"} {
      dict set parents [[$parent getInst] getName] [$parent getInst]
    }
  }
  set own_parents {}
  dict for {name parent} $parents {
    set exclusive 1
    foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $leaves} {
        set exclusive 0
      }
    }
    if {$exclusive} {
      lappend own_parents $parent
    }
  }

  set start [expr {[mean_of $pins] - [mean_of $tree_pins]}]
  set offset $start
  for {set round 0} {$round < 3 && abs($offset - $port_offset) > $port_offset_window} {incr round} {
    set step [expr {$offset > $port_offset ? 1 : -1}]
    set stepped {}
    foreach inst $leaves {
      set master [step_master $inst $step]
      if {$master ne ""} {
        lappend stepped [list $inst [[$inst getMaster] getName]]
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    }
    if {[llength $stepped] == 0} break
    estimate_parasitics -placement
    set next [expr {[mean_of $pins] - [mean_of $tree_pins]}]
    # a step that overshoots further than it started is taken back
    if {abs($next - $port_offset) > abs($offset - $port_offset)} {
      foreach entry $stepped {
        lassign $entry inst master
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      estimate_parasitics -placement
      break
    }
    set offset $next
  }

  # A branch that is a tree level deeper than the rest stays late whatever its leaves' size, so
  # its own parents may also hang one level higher, at the size that lands nearest the target.
  set moved 0
  if {abs($offset - $port_offset) > $port_offset_window && [llength $own_parents] > 0} {
    set nets {}
    set masters {}
    foreach parent $own_parents {
      lappend nets [input_net $parent]
      lappend masters [[$parent getMaster] getName]
    }
    set choice [list 0 "" $offset]
    foreach level {0 1} {
      foreach parent $own_parents net $nets {
        set target_net $net
        if {$level == 1} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} continue
          set target_net [input_net [$driver getInst]]
        }
        [$parent findITerm A] connect $target_net
      }
      foreach master $tree_buffers {
        foreach parent $own_parents {
          $parent swapMaster [[ord::get_db] findMaster $master]
        }
        estimate_parasitics -placement
        set miss [expr {[mean_of $pins] - [mean_of $tree_pins]}]
        if {abs($miss - $port_offset) < abs([lindex $choice 2] - $port_offset)} {
          set choice [list $level $master $miss]
        }
      }
    }
    lassign $choice level master miss
    foreach parent $own_parents net $nets old $masters {
      set target_net $net
      if {$level == 1} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tree_buffers} {
          set target_net [input_net [$driver getInst]]
        }
      }
      [$parent findITerm A] connect $target_net
      $parent swapMaster [[ord::get_db] findMaster [expr {$master eq "" ? $old : $master}]]
    }
    set moved $level

    # a tree buffer left without loads goes, with its net
    foreach net [lsort -unique $nets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        set inst [$driver getInst]
        puts "[$inst getName] drives nothing now and is removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
    }
    estimate_parasitics -placement
    set offset [expr {[mean_of $pins] - [mean_of $tree_pins]}]
  }

  # A few registers that share their leaves with other registers get a leaf of their own. It
  # hangs on the first one's old leaf net or on the net above it, at the size that lands nearest the
  # target, and stays only if it lands nearer than they were.
  set own_leaf 0
  if {abs($offset - $port_offset) > $port_offset_window && [llength $leaves] == 0} {
    set old_net [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
    set old_leaf [[$old_net getFirstOutput] getInst]
    set x 0
    set y 0
    set loads {}
    foreach pin $pins {
      lassign [[[$block findITerm [get_full_name $pin]] getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      lappend loads [get_full_name $pin]
    }
    set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
    set old_nets [lmap pin $loads {[$block findITerm $pin] getNet}]
    foreach pin $loads {
      [$block findITerm $pin] connect $old_net
    }
    set leaf [insert_buffer -buffer_cell [lindex $tree_buffers 0] -load_pins $loads \
      -buffer_name ${interface}_clock -net_name ${interface}_clock -location $location]
    set leaf [$block findInst [get_full_name $leaf]]
    set choice [list "" "" $offset]
    foreach net [list $old_net [input_net $old_leaf]] {
      [$leaf findITerm A] connect $net
      foreach master $tree_buffers {
        $leaf swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set miss [expr {[mean_of $pins] - [mean_of $tree_pins]}]
        if {abs($miss - $port_offset) < abs([lindex $choice 2] - $port_offset)} {
          set choice [list $net $master $miss]
        }
      }
    }
    lassign $choice net master miss
    if {$net eq ""} {
      foreach pin $loads old $old_nets {
        [$block findITerm $pin] connect $old
      }
      set own_net [[$leaf findITerm Y] getNet]
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $own_net
    } else {
      [$leaf findITerm A] connect $net
      $leaf swapMaster [[ord::get_db] findMaster $master]
      set own_leaf 1
    }
    estimate_parasitics -placement
    set offset [expr {[mean_of $pins] - [mean_of $tree_pins]}]
  }

  puts [format "%s registers: %d, %d leaves and %d parents of their own (moved up %d, own leaf %d), %+.1f ps from the tree's mean, was %+.1f" \
    $interface [llength $pins] [llength $leaves] [llength $own_parents] $moved $own_leaf $offset $start]
}

# late leaves
# A placement can leave a group of registers one buffer deeper than the rest of the tree, and in
# one layout the scheduler's base table finished 29 ps above the mean, past the window's end. The
# driver of each leaf whose registers lie more than late_leaf_limit above the tree's mean, or its
# parent where the driver is at the largest size, is sized up a step a round, for up to three
# rounds, and a round stays only if the latest register comes earlier.
proc latest_of {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set leaf_pins [dict create]
foreach pin $tree_pins {
  set driver [[$block findNet [get_full_name [get_nets -of_objects $pin]]] getFirstOutput]
  if {$driver ne "NULL"} {
    dict lappend leaf_pins [[$driver getInst] getName] $pin
  }
}
set late_sized 0
for {set round 0} {$round < 3} {incr round} {
  set tree_mean [mean_of $tree_pins]
  set latest [latest_of $tree_pins]
  set stepped {}
  dict for {name pins} $leaf_pins {
    if {[mean_of $pins] - $tree_mean <= $late_leaf_limit} continue
    set inst [$block findInst $name]
    set master [step_master $inst 1]
    if {$master eq ""} {
      set parent [[input_net $inst] getFirstOutput]
      if {$parent eq "NULL"} continue
      set inst [$parent getInst]
      set master [step_master $inst 1]
    }
    if {$master eq "" || [lsearch -exact -index 0 $stepped $inst] >= 0} continue
    lappend stepped [list $inst [[$inst getMaster] getName]]
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  if {[llength $stepped] == 0} break
  estimate_parasitics -placement
  if {[latest_of $tree_pins] >= $latest} {
    foreach entry $stepped {
      lassign $entry inst master
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    break
  }
  incr late_sized [llength $stepped]
}
puts [format "late leaves: %d buffers sized up, latest register %.1f ps, %.1f ps above the tree's mean" \
  $late_sized [latest_of $tree_pins] [expr {[latest_of $tree_pins] - [mean_of $tree_pins]}]]

# insertion padding
# A tree that comes out faster than the target takes buffers between its pin and its root, and
# the size of the last one trims the mean arrival. pix_clk is padded to balance with the
# neighbours, and fab_clk to pix_clk's own arrival, since both ports are driven in phase in
# shift mode, where the chains and the crossings are timed across the two trees.
proc pad_clock {clock target} {
  set port [$::block findBTerm $clock]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {max([$box xMin] / double($::dbu), $::core_margin + 1.0)}]
  set location [list $x [expr {$::core_margin + 1.0}]]
  set pads 0
  set pad ""
  set before ""
  while {[set insertion [mean_clock_arrival $clock $::corner]] < $target} {
    if {$pads >= $::pad_limit} {
      error "$clock insertion [format %.1f $insertion] ps is short of $target ps after $pads pad buffers"
    }
    set before $insertion
    set pad [insert_buffer -net [[$port getNet] getName] -buffer_cell $::pad_buffer \
      -buffer_name ${clock}_pad -net_name ${clock}_pad -location $location]
    estimate_parasitics -placement
    incr pads
  }

  # The last pad goes back out, or takes the size that brings the mean nearest the target.
  if {$pad ne ""} {
    set name [get_full_name $pad]
    set pad [$::block findInst $name]
    set best [list "" [expr {abs($before - $target)}]]
    foreach master $::pad_trims {
      $pad swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set miss [expr {abs([mean_clock_arrival $clock $::corner] - $target)}]
      if {$miss < [lindex $best 1]} {
        set best [list $master $miss]
      }
    }
    if {[lindex $best 0] eq ""} {
      remove_buffers [get_cells $name]
      incr pads -1
    } else {
      $pad swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
    estimate_parasitics -placement
    set insertion [mean_clock_arrival $clock $::corner]
  }
  puts "$clock mean insertion at $::corner [format %.1f $insertion] ps with $pads pad buffers"
  return [list $insertion $pads]
}

lassign [pad_clock pix_clk $insertion_target] pix_insertion pix_pads
lassign [pad_clock fab_clk $pix_insertion] fab_insertion fab_pads
detailed_placement

# clock trunk
# The long nets of pix_clk that reach no register, from the corner pin up the core and on
# through the clock gates, take the rule trunk_rule; the clock layers put them on the upper
# signal layers.
if {$trunk_rule ne ""} {
  create_ndr -name clock_trunk -spacing $trunk_rule
  set trunk_nets 0
  set trunk_length 0.0
  set queue [list [[$block findBTerm pix_clk] getNet]]
  while {[llength $queue] > 0} {
    set next {}
    foreach net $queue {
      set register 0
      set boxes [lmap bterm [$net getBTerms] {$bterm getBBox}]
      foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
      }
      set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
      set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
      set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
      set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {([$master isSequential] && ![regexp $macro_gate_pattern [$master getName]]) || [$master isBlock]} {
          set register 1
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
      set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
      if {!$register && $span >= $trunk_span} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
        set trunk_length [expr {$trunk_length + $span}]
      }
    }
    set queue $next
  }
  puts [format "clock trunk: %d nets on %s, %.0f um of net spans" $trunk_nets $clock_layers $trunk_length]
}

# timing repair
source flow/modes.tcl
source flow/timing_summary.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# hold buffers at the macros
# The channels beside the macro pins hold room for a few hold buffers on each macro input, so
# the stage stops when repair has put more than that before them on average.
set macro_inputs 0
set chained 0
set longest 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $macro_clock_pins} continue
    incr macro_inputs
    set chain 0
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"
           && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      incr chain
      set net [[[$driver getInst] findITerm A] getNet]
    }
    incr chained $chain
    set longest [expr {max($longest, $chain)}]
  }
}
set macro_buffers [expr {double($chained) / $macro_inputs}]
puts "buffers before macro inputs: $chained on $macro_inputs inputs, [format %.2f $macro_buffers] each, longest chain $longest"
if {$macro_buffers > $hold_buffers_per_input} {
  error "hold repair put [format %.2f $macro_buffers] buffers before each macro input, over the floorplan's $hold_buffers_per_input"
}

estimate_parasitics -placement
report_clock_latency -corner $corner > $reports/clock_tree.rpt
report_clock_skew -corner $corner >> $reports/clock_tree.rpt
report_clock_skew -hold -corner FF >> $reports/clock_tree.rpt
set summary [open $reports/clock_tree.rpt a]
puts $summary "buffers before macro inputs [format %.2f $macro_buffers] each, longest chain $longest"
puts $summary "pix_clk mean register arrival at $corner [format %.1f [mean_clock_arrival pix_clk $corner]] ps, $pix_pads pad buffers"
puts $summary "fab_clk mean register arrival at $corner [format %.1f [mean_clock_arrival fab_clk $corner]] ps, $fab_pads pad buffers"
close $summary

write_timing_summary $reports/timing.rpt

write_db $::env(STAGE_DIR)/$design.odb
