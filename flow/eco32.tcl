source flow/settings.tcl
set timing_corners $corners
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
source flow/modes.tcl
source flow/timing_summary.tcl
source flow/macro_pins.tcl

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook eco32

set db [ord::get_db]
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# state of 3.1's layout
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# queries
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc register {rtl_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$rtl_name\$" [plain [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco32: [llength $found] registers named $rtl_name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco32: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc location {inst} {
  return [$inst getLocation]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the net behind an input port's buffer, and an inverted copy of it from an inverter already there
proc port_net {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match BUF* [master_of [$iterm getInst]]]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  error "eco32: $port has no input buffer"
}

proc inverted_net {net near} {
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match INV* [master_of $inst]] || ![$iterm isInputSignal]} continue
    set far [distance [location $inst] $near]
    if {$best eq "" || $far < [lindex $best 1]} {
      set best [list [pin_net $inst Y] $far]
    }
  }
  if {$best eq ""} {
    error "eco32: nothing inverts [$net getName]"
  }
  return [lindex $best 0]
}

# The net of a buffer tree with the root's polarity, or the opposite one, whose driver lies
# nearest, so that a new gate taps a leaf of the tree rather than its root.
proc tree_net {root near {inverted_wanted 0}} {
  set best [expr {$inverted_wanted ? "" : [list $root [distance [location [driver $root]] $near]]}]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set next {}
    foreach entry $queue {
      lassign $entry net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [master_of $inst]
        if {[string match BUF* $master]} {
          set flip $inverted
        } elseif {[string match INV* $master]} {
          set flip [expr {!$inverted}]
        } else {
          continue
        }
        set output [pin_net $inst Y]
        lappend next [list $output $flip]
        set far [distance [location $inst] $near]
        if {$flip == $inverted_wanted && ($best eq "" || $far < [lindex $best 1])} {
          set best [list $output $far]
        }
      }
    }
    set queue $next
  }
  if {$best eq ""} {
    error "eco32: no net of that polarity under [$root getName]"
  }
  return [lindex $best 0]
}

# the read load enable, the one AND term that the next states of read_data[0] to [2] share, the
# bits of STATUS and of ID's low byte that the change touches
proc read_enable {} {
  set common {}
  for {set bit 0} {$bit < 3} {incr bit} {
    set inputs {}
    set gate [driver [pin_net [register "u_ahb.read_data\[$bit\]"] D]]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    if {$bit == 0} {
      set common [lsort -unique $inputs]
    } else {
      set kept {}
      foreach name $common {
        if {$name in $inputs} {
          lappend kept $name
        }
      }
      set common $kept
    }
  }
  set found {}
  foreach name $common {
    set net [$::block findNet $name]
    if {[string match AND* [master_of [driver $net]]]} {
      lappend found $net
    }
  }
  if {[llength $found] != 1} {
    error "eco32: [llength $found] AND terms common to read_data\[0\] to \[2\]"
  }
  return [lindex $found 0]
}

# spare groups
# A group is free while every input of its gates sits on its tie. A cell is taken once, and its
# inputs leave the tie as they are connected.
proc group_of {name} {
  regexp {^(spare_\d+)_} $name -> group
  return $group
}

# the clock port of a net, up through the tree's buffers
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set inst [driver $net]
    if {$inst eq "NULL" || ![string match BUF* [master_of $inst]]} {
      return ""
    }
    set net [pin_net $inst A]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_flop_0$} [$inst getName] -> group]} continue
  dict set groups $group [list [location $inst] [clock_port [pin_net $inst CLK]]]
}
set taken [dict create]

proc free_group {near clock} {
  set best ""
  dict for {group entry} $::groups {
    lassign $entry place group_clock
    if {[dict exists $::taken $group] || ($clock ne "" && $clock ne $group_clock)} continue
    set far [distance $place $near]
    if {$best eq "" || $far < [lindex $best 1]} {
      set best [list $group $far]
    }
  }
  if {$best eq ""} {
    error "eco32: no free spare group on $clock"
  }
  dict set ::taken [lindex $best 0] 1
  return [lindex $best 0]
}

set new_nets {}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] ne [$net getName]} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch 1
    } else {
      $iterm disconnect
    }
  }
  $iterm connect $net
}

# A spare gate drives a new net of its own, named after the function that it takes.
proc gate {group kind pins name} {
  set inst [$::block findInst ${group}_$kind]
  if {$inst eq "NULL"} {
    error "eco32: no spare ${group}_$kind"
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  dict for {pin net} $pins {
    connect $inst $pin $net
  }
  set output [odb::dbNet_create $::block eco32_$name]
  [$inst findITerm Y] connect $output
  lappend ::new_nets $output
  lappend ::used [list [$inst getName] $name]
  return $output
}

proc flop {group index data name} {
  set inst [$::block findInst ${group}_flop_$index]
  connect $inst D $data
  lappend ::used [list [$inst getName] $name]
  return $inst
}
set used {}

# idle_q beside the slot allocator
# idle_q takes "the wave count's next state is zero" while pix reset is released. The reserved
# flops' inputs carry that next state with the reset already applied, so their zero test is ored
# with the reset: idle_d = !(d4 | !(!(d2 | d3) & !(d1 | !(!d0 & rst_n)))). The count's bits come
# from the quad port through its adder, the top bit last and bit 0 first, so each takes as many
# gates as its slack allows (one for d4, three for d1 to d3, five for d0), with the early reset
# beside d0. An AOI22 with both inputs of each pair tied together serves as a NOR2.
set count {}
set centre {0 0}
for {set bit 0} {$bit < 5} {incr bit} {
  set reserved [register "u_alloc.reserved\[$bit\]"]
  lappend count [pin_net $reserved D]
  lassign [location $reserved] x y
  set centre [list [expr {[lindex $centre 0] + $x / 5}] [expr {[lindex $centre 1] + $y / 5}]]
}
set pix_group [free_group $centre pix_clk]
set pix_released [tree_net [pin_net [register u_pix_reset.rst_out_n] QN] \
  [location [$block findInst ${pix_group}_flop_1]] 1]
lassign $count d0 d1 d2 d3 d4
set low0 [gate $pix_group inv_0 [dict create A $d0] count_low0]
set high0r [gate $pix_group nand_1 [dict create A $low0 B $pix_released] count_high0_in_reset]
set low01r [gate $pix_group aoi22_0 [dict create A1 $d1 A2 $d1 B1 $high0r B2 $high0r] count_low01_released]
set low23 [gate $pix_group nor_1 [dict create A $d2 B $d3] count_low23]
set high03 [gate $pix_group nand_0 [dict create A $low01r B $low23] count_high03_in_reset]
set idle_d [gate $pix_group nor_0 [dict create A $d4 B $high03] idle_d]
set idle_q [flop $pix_group 1 $idle_d u_alloc.idle_q]
set idle_qn [pin_net $idle_q QN]

# synchronizer beside the AHB registers
# pis_sync clears both stages with fab reset through a gate at each data input, as the other
# synchronizers do. The first stage feeds only its gate and the second stage's scan input.
set read_data2 [register {u_ahb.read_data[2]}]
set read_data0 [register {u_ahb.read_data[0]}]
set sync_group [free_group [location $read_data2] fab_clk]
set sync_place [location [$block findInst ${sync_group}_flop_0]]
set fab_reset [tree_net [pin_net [register u_fab_reset.rst_out_n] QN] $sync_place]
set first_d [gate $sync_group nor_0 [dict create A $idle_qn B $fab_reset] idle_sync_first_d]
set first [flop $sync_group 0 $first_d u_cdc.u_idle_sync.first_stage]
set second_d [gate $sync_group nor_1 [dict create A [pin_net $first QN] B $fab_reset] idle_sync_q_d]
set second [flop $sync_group 1 $second_d u_cdc.u_idle_sync.q]
set idle_sync_n [pin_net $second QN]

# STATUS bit 2
# read_data[2] takes its old next state or'ed with load & index == 1 & idle:
# d2 = !((!(h2 & load) | !(!h3 & !h4 & idle)) & !d2_old)
set load [read_enable]
set address2 [port_net {ahb_haddr[2]}]
set address3_n [inverted_net [port_net {ahb_haddr[3]}] [location $read_data2]]
set address4_n [inverted_net [port_net {ahb_haddr[4]}] [location $read_data2]]
set address2_n [inverted_net $address2 [location $read_data0]]
set status_group [free_group [location $read_data2] ""]
set old2 [pin_net $read_data2 D]
set miss2 [gate $status_group nand_0 [dict create A $address2 B $load] status_load_n]
set upper_n [gate $status_group nand_1 [dict create A $address3_n B $address4_n] status_upper_n]
set status_idle [gate $status_group nor_0 [dict create A $upper_n B $idle_sync_n] status_idle]
set status_idle_n [gate $status_group inv_0 [dict create A $status_idle] status_idle_n]
set old2_n [gate $status_group inv_1 [dict create A $old2] read_data2_old_n]
set new2 [gate $status_group oai22_0 [dict create A1 $miss2 A2 $status_idle_n B1 $old2_n B2 $old2_n] read_data2_d]
connect $read_data2 D $new2

# ID bit 0
# ID 0x50495303 sets bit 0 on a read of word 0: d0 = !((!(!h2 & !h3) | !(!h4 & load)) & !d0_old)
set id_group [free_group [location $read_data0] ""]
set old0 [pin_net $read_data0 D]
set id_low [gate $id_group nand_0 [dict create A $address2_n B $address3_n] id_low_n]
set id_load [gate $id_group nand_1 [dict create A $address4_n B $load] id_load_n]
set old0_n [gate $id_group inv_0 [dict create A $old0] read_data0_old_n]
set new0 [gate $id_group oai22_0 [dict create A1 $id_low A2 $id_load B1 $old0_n B2 $old0_n] read_data0_d]
connect $read_data0 D $new0

# the spares that stand for the patched RTL's new registers
set patched [read [set file [open $::env(PATCHED_NETLIST)]]]
close $file
foreach name {u_alloc.idle_q u_cdc.u_idle_sync.first_stage u_cdc.u_idle_sync.q} {
  if {[string first "\\$name\$" $patched] < 0} {
    error "eco32: the patched netlist has no register $name"
  }
}

# changes
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "eco32: cell $name was added"
  }
  set now [list [master_of $inst] [location $inst] [$inst getOrient]]
  if {[dict get $cells_before $name] ne $now} {
    error "eco32: cell $name changed from [dict get $cells_before $name] to $now"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco32: [expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells were removed"
}

# route
# Only the changed nets are routed. Every other signal net is held as special wiring, which the
# router keeps as fixed shapes, so it moves no neighbouring wire or clock trunk.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $changed} continue
  $net setSpecial
  lappend held $net
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect

set guards [guard_macro_pins]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1
clear_macro_pin_guards $guards
foreach net $held {
  $net clearSpecial
}
set report [open $stage_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "eco32: detailed route leaves $violations violations (see route_drc.rpt)"
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# record
set record [open $stage_dir/changes.txt w]
puts $record "spares used: [llength $used]"
foreach entry [lsort -index 0 $used] {
  puts $record "  [lindex $entry 0] [lindex $entry 1]"
}
puts $record "nets changed and rerouted: [llength $changed]"
foreach net [lsort [lmap net $changed {$net getName}]] {
  puts $record "  $net"
}
puts $record "nets held: [llength $held]"
puts $record "cells added 0, moved 0, removed 0, resized 0"
puts $record "antenna violations $antennas"
close $record

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $stage_dir/$design.v
write_verilog -include_pwr_gnd $stage_dir/$design.pg.v
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
write_timing_summary $stage_dir/timing.rpt
