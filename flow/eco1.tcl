source flow/settings.tcl
set timing_corners $corners
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
source flow/macro_pins.tcl

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set setup_repair_options {}
set hold_repair_options {}
run_hook eco1

set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set units [$block getDbUnitsPerMicron]

# state of the frozen layout
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# queries
# a register by its RTL name; the database escapes the brackets of its bit
proc find_one {register} {
  set prefix "[string map {\[ \\\[ \] \\\]} $register]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] registers named $register"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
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

# the net behind an input port's buffer
proc port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [master_of $inst]]} {
      return [pin_net $inst Y]
    }
  }
  error "eco1: $port has no input buffer"
}

# the true output of a QN register, from an inverter already on it
proc true_output {register} {
  set qn [pin_net $register QN]
  foreach iterm [$qn getITerms] {
    set inst [$iterm getInst]
    if {[string match INV* [master_of $inst]] && [[$iterm getMTerm] getName] eq "A"} {
      return [pin_net $inst Y]
    }
  }
  error "eco1: nothing inverts [$register getName]/QN"
}

# the first cell behind a chain of hold buffers
proc logic_driver {net} {
  set inst [driver $net]
  while {[string match BUF* [master_of $inst]]} {
    set inst [driver [pin_net $inst A]]
  }
  return $inst
}

# new cells and nets
set new_cells {}
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] eco1_${name}_net]
}

proc new_cell {master name pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] eco1_$name]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $master"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc gate {master name pins} {
  set output [new_net $name]
  new_cell $master $name [dict merge $pins [dict create Y $output]]
  return $output
}

# registers of the revised RTL, by the names that synthesis of the patched copy gives
set patched [read [open $::env(PATCHED_NETLIST)]]
proc patched_register {pattern} {
  set names [lsort -unique [regexp -all -inline "${pattern}\\\$_\[A-Z0-9_\]+" $::patched]]
  if {[llength $names] != 1} {
    error "eco1: [llength $names] registers match $pattern in the patched netlist"
  }
  return [lindex $names 0]
}

set scan_master [master_of [find_one {u_ahb.priority_value[0]}]]

# CONTROL register
# FORCE_CENTER is loaded by a write to word 7 at the end of its data phase, and cleared by fab
# reset, as the other configuration registers are.
set write_pending [find_one {u_ahb.write_pending}]
set reset_register [find_one {u_fab_reset.rst_out_n}]
set fab_reset_n [true_output $reset_register]
set hready [port_net ahb_hready]
set hwdata0 [port_net {ahb_hwdata[0]}]
set address4 [port_net {ahb_haddr[4]}]
set address3 [port_net {ahb_haddr[3]}]
set address2 [port_net {ahb_haddr[2]}]
set index_qn {}
foreach bit {0 1 2} {
  lappend index_qn [pin_net [find_one "u_ahb.write_index\[$bit\]"] QN]
}

set control_name [patched_register {u_ahb\.control}]
set control_q_net [new_net control_q]
set control_qn [new_net control_qn]
set control_d [new_net control_d]
set control [new_cell $scan_master control [dict create QN $control_qn D $control_d]]
$control rename $control_name
new_cell INVx1_ASAP7_75t_R control_q [dict create A $control_qn Y $control_q_net]

set not_write7 [gate OR4x1_ASAP7_75t_R not_write7 [dict create A [pin_net $write_pending QN] \
  B [lindex $index_qn 0] C [lindex $index_qn 1] D [lindex $index_qn 2]]]
set hready_n [gate INVx1_ASAP7_75t_R hready_n [dict create A $hready]]
set write7 [gate NOR2x1_ASAP7_75t_R write7 [dict create A $not_write7 B $hready_n]]
set control_kept [gate NOR2x1_ASAP7_75t_R control_kept [dict create A $write7 B $control_qn]]
set control_next [gate AO21x1_ASAP7_75t_R control_next [dict create A1 $write7 A2 $hwdata0 B $control_kept]]
new_cell AND2x2_ASAP7_75t_R control_d [dict create A $fab_reset_n B $control_next Y $control_d]

# word 7 becomes a legal address
# The address decoder's AND term for index 7 made the access an error. Its first input is tied
# low, which leaves the read-only and size terms of the same cell as they were.
set decoder {}
foreach iterm [$address4 getITerms] {
  set inst [$iterm getInst]
  if {![string match AO331* [master_of $inst]]} continue
  set inputs [lsort [lmap pin {A1 A2 A3} {[pin_net $inst $pin] getName}]]
  if {$inputs eq [lsort [lmap net [list $address4 $address3 $address2] {$net getName}]]} {
    lappend decoder $inst
  }
}
if {[llength $decoder] != 1} {
  error "eco1: [llength $decoder] decoders of index 7"
}
set decoder [lindex $decoder 0]
set tie [new_net unmapped_tie]
new_cell TIELOx1_ASAP7_75t_R unmapped_tie [dict create L $tie]
[$decoder findITerm A1] disconnect
[$decoder findITerm A1] connect $tie

# read data
# Word 7 reads FORCE_CENTER in bit 0 and 0 above it, and ID changes from 0x50495301 to
# 0x50495302. The read value of each bit is the input of its capture gate that the other bits'
# gates don't share.
set read_registers {}
set read_gates {}
foreach bit {0 1 2} {
  lappend read_registers [find_one "u_ahb.read_data\[$bit\]"]
  lappend read_gates [driver [pin_net [lindex $read_registers end] D]]
}
proc own_input {register gate others} {
  set own_qn [pin_net $register QN]
  set shared {}
  foreach other $others {
    foreach iterm [$other getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend shared [[$iterm getNet] getName]
      }
    }
  }
  set own {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getNet] getName] in $shared} continue
    set source [driver [$iterm getNet]]
    if {[$iterm getNet] eq $own_qn ||
        ($source ne "NULL" && [string match INV* [master_of $source]] && [pin_net $source A] eq $own_qn)} continue
    lappend own $iterm
  }
  if {[llength $own] != 1} {
    error "eco1: [$gate getName] has [llength $own] inputs of its own"
  }
  return [lindex $own 0]
}
set read0 [own_input [lindex $read_registers 0] [lindex $read_gates 0] [lrange $read_gates 1 2]]
set read1 [own_input [lindex $read_registers 1] [lindex $read_gates 1] [list [lindex $read_gates 0] [lindex $read_gates 2]]]
set read2 [own_input [lindex $read_registers 2] [lindex $read_gates 2] [lrange $read_gates 0 1]]
set read0_old [$read0 getNet]
set read1_old [$read1 getNet]
set read2_old [$read2 getNet]

set word7 [gate AND3x1_ASAP7_75t_R word7 [dict create A $address4 B $address3 C $address2]]
set not_word7 [gate NAND3x1_ASAP7_75t_R not_word7 [dict create A $address4 B $address3 C $address2]]
set word0 [gate NOR3x1_ASAP7_75t_R word0 [dict create A $address4 B $address3 C $address2]]
set not_word0 [gate OR3x1_ASAP7_75t_R not_word0 [dict create A $address4 B $address3 C $address2]]
$read0 disconnect
$read0 connect [gate AO32x1_ASAP7_75t_R read0 [dict create A1 $read0_old A2 $not_word7 A3 $not_word0 \
  B1 $word7 B2 $control_next]]
$read1 disconnect
$read1 connect [gate AO21x1_ASAP7_75t_R read1 [dict create A1 $read1_old A2 $not_word7 B $word0]]

# Word 7 was outside the map, so the 1.0 decoder left its read value free, and bit 2 is not 0
# there. The equivalence proof against the patched synthesis found that bit alone.
$read2 disconnect
$read2 connect [gate AND2x2_ASAP7_75t_R read2 [dict create A $read2_old B $not_word7]]

# configuration crossing
# Each new bit takes a copy of the load or capture gate of the bit beside it in the snapshot,
# with that bit's own output and source swapped for the new ones.
proc copy_capture {template source new_name new_source_q} {
  set gate [logic_driver [pin_net $template D]]
  if {![string match AO32* [master_of $gate]]} {
    error "eco1: [$template getName] is loaded by [master_of $gate]"
  }
  set own_q [true_output $template]
  set source_q [true_output $source]
  set q [new_net ${new_name}_q]
  set qn [new_net ${new_name}_qn]
  set d [new_net ${new_name}_d]
  set register [new_cell $::scan_master $new_name [dict create QN $qn D $d]]
  $register rename [patched_register [string map {. \\.} $new_name]]
  new_cell INVx1_ASAP7_75t_R ${new_name}_q [dict create A $qn Y $q]
  set pins [dict create Y $d]
  foreach pin {A1 A2 A3 B1 B2} {
    set net [pin_net $gate $pin]
    if {$net eq $own_q} {
      dict set pins $pin $q
    } elseif {$net eq $source_q} {
      dict set pins $pin $new_source_q
    } else {
      dict set pins $pin $net
    }
  }
  if {[llength [lsearch -all [dict values $pins] $q]] == 0 || [lsearch [dict values $pins] $new_source_q] < 0} {
    error "eco1: [$gate getName] is not the capture gate of [$template getName]"
  }
  new_cell [master_of $gate] ${new_name}_load $pins
  return [list $register $q]
}
lassign [copy_capture [find_one {u_cdc.holding_priority[0]}] [find_one {u_ahb.priority_value[0]}] \
  u_cdc.holding_control $control_q_net] holding holding_q
lassign [copy_capture [find_one {u_cdc.pix_priority[0]}] [find_one {u_cdc.holding_priority[0]}] \
  u_cdc.pix_force_center $holding_q] pix_force pix_force_q

# centroid selection
# The inverse of the wave's centroid mode reaches only the use_center, offset and sample
# registers, each pixel's as the first term of its use_center. FORCE_CENTER is ORed into it.
set use_center_gate [driver [pin_net [find_one {u_select.eval_use_center[0]}] D]]
set centroid_gate [driver [pin_net [find_one {u_select.eval_centroid}] D]]
set centroid_inputs [lmap iterm [$centroid_gate getITerms] {
  expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}
}]
set not_centroid ""
foreach iterm [[driver [pin_net $use_center_gate A1]] getITerms] {
  if {![$iterm isInputSignal]} continue
  set inverter [driver [$iterm getNet]]
  if {$inverter ne "NULL" && [string match INV* [master_of $inverter]] &&
      [[pin_net $inverter A] getName] in $centroid_inputs} {
    set not_centroid [$iterm getNet]
  }
}
if {$not_centroid eq ""} {
  error "eco1: no inverse of the centroid mode found"
}
set loads [lmap iterm [$not_centroid getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set use_center_n [gate OR2x2_ASAP7_75t_SL use_center [dict create A $not_centroid B $pix_force_q]]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $use_center_n
}
puts "eco1: [llength $loads] selection gates take FORCE_CENTER"

# clocks and scan
# Each new register hangs on the clock leaf of the nearest register of its clock, and joins the
# scan chain after that register where the chain's next register is of the same clock.
set chains {}
set file [open $::env(CHAINS)]
while {[gets $file line] >= 0} {
  lappend chains $line
}
close $file

proc placed {inst} {
  return [expr {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}}]
}

proc place_near {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![placed $neighbour]} continue
      lassign [$neighbour getLocation] nx ny
      incr x $nx
      incr y $ny
      incr count
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

proc stitch {register clock} {
  lassign [$register getLocation] x y
  set best ""
  set best_distance inf
  set lines $::chains
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    lassign [lindex $lines $index] chain position name master domain
    lassign [lindex $lines [expr {$index + 1}]] next_chain next_position next_name next_master next_domain
    if {$domain ne $clock || $next_chain ne $chain || $next_domain ne $clock} continue
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
  }
  lassign [lindex $lines $best] chain position name
  lassign [lindex $lines [expr {$best + 1}]] next_chain next_position next_name
  set previous [[ord::get_db_block] findInst $name]
  set next [[ord::get_db_block] findInst $next_name]
  [$register findITerm CLK] connect [pin_net $previous CLK]
  [$register findITerm SE] connect [pin_net $previous SE]
  set scan_in [pin_net $next SI]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [pin_net $register QN]
  [$register findITerm SI] connect $scan_in
  set ::chains [linsert $::chains [expr {$best + 1}] \
    [list $chain $next_position [$register getName] [master_of $register] $clock]]
  puts "eco1: [$register getName] on [[pin_net $previous CLK] getName], chain $chain after $name"
}

# gates first, each beside the placed cells that it joins, then the registers beside their gates
set waiting $new_cells
while {[llength $waiting] > 0} {
  set left {}
  foreach inst $waiting {
    if {![place_near $inst]} {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $waiting]} {
    error "eco1: [llength $left] new cells join no placed cell"
  }
  set waiting $left
}
stitch $control fab_clk
stitch $holding fab_clk
stitch $pix_force pix_clk

# renumber the chains
set renumbered {}
set previous_chain ""
foreach line $chains {
  lassign $line chain old_position name master domain
  if {$chain ne $previous_chain} {
    set position 0
    set previous_chain $chain
  }
  lappend renumbered [list $chain $position $name $master $domain]
  incr position
}
set file [open $stage_dir/chains.txt w]
foreach line $renumbered {
  puts $file [join $line " "]
}
close $file

# placement of the new cells alone
proc place_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::cells_before [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The constraints are read once the new registers stand, since they group the registers by clock.
source flow/modes.tcl
source flow/timing_summary.tcl
read_spef [file rootname $::env(PREVIOUS_DB)].spef

remove_fillers
set guards [guard_macro_pins]
global_route -start_incremental
place_new_cells
write_timing_summary $stage_dir/edited.rpt

# timing repair
# Every cell of the frozen layout is held, so that repair works only with new buffers and the
# new cells.
set frozen_cells [lmap inst [$block getInsts] {
  expr {[dict exists $cells_before [$inst getName]] ? $inst : [continue]}
}]
foreach inst $frozen_cells {
  $inst setDoNotTouch 1
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
place_new_cells

# touched nets
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [master_of $inst] [$inst getLocation]]} continue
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
puts "eco1: [dict size $touched] nets touched"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1
set report [open $stage_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "eco1: the route leaves $violations violations (see route_drc.rpt)"
}
clear_macro_pin_guards $guards
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "antenna violations $antennas"
filler_placement $fill_cells
global_connect
check_placement -verbose

# what changed
set added {}
set resized 0
set moved 0
set removed 0
dict for {name before} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[lindex $before 0] ni $fill_cells} {
      incr removed
    }
    continue
  }
  if {[lindex $before 0] in $fill_cells} continue
  if {[lindex $before 0] ne [master_of $inst]} {
    incr resized
  } elseif {[lindex $before 1] ne [$inst getLocation]} {
    incr moved
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && [master_of $inst] ni $fill_cells} {
    dict incr added [master_of $inst]
  }
}
set file [open $stage_dir/changes.txt w]
puts $file "cells_added [tcl::mathop::+ 0 {*}[dict values $added]]"
dict for {master count} [lsort -stride 2 $added] {
  puts $file "  $master $count"
}
puts $file "cells_removed $removed"
puts $file "cells_resized $resized"
puts $file "cells_moved $moved"
puts $file "nets_rerouted [dict size $touched]"
close $file

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $stage_dir/$design.v
write_verilog -include_pwr_gnd $stage_dir/$design.pg.v

extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
write_timing_summary $stage_dir/after.rpt
