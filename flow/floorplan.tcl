source flow/settings.tcl
source flow/views.tcl

read_verilog $::env(NETLIST)
link_design $design
set_dont_use $dont_use
run_hook floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(STAGE_DIR)/floorplan.rpt w]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc note {text} {
  puts $text
  puts $::report $text
}

# scan flop areas
proc placed_area {master} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set master [$::db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc unit_of {inst} {
  regexp {^\\?([A-Za-z0-9_]+)} [$inst getName] -> unit
  return $unit
}

# unit areas by fan-in cone
# Gates are named by synthesis without their module, so each gate is given to the unit of the
# nearest register, macro or port that it feeds.
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set unit $inst [unit_of $inst]
    lappend queue $inst
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && ![dict exists $unit [$driver getInst]]} {
    dict set unit [$driver getInst] ports
    lappend queue [$driver getInst]
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set owner [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $unit $source] || [[$source getMaster] isSequential]} continue
      dict set unit $source $owner
      lappend next $source
    }
  }
  set queue $next
}

set cell_area 0.0
set macro_area 0.0
set unit_area [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set area [placed_area $master]
  set cell_area [expr {$cell_area + $area}]
  set owner [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "ports"}]
  if {![dict exists $unit_area $owner]} {
    dict set unit_area $owner 0.0
  }
  dict set unit_area $owner [expr {[dict get $unit_area $owner] + $area}]
}

note "standard cells after scan replacement [format %.1f $cell_area] um2"
note "macros [llength $macros] [format %.1f $macro_area] um2"
foreach owner [lsort [dict keys $unit_area]] {
  note "unit $owner [format %.1f [dict get $unit_area $owner]] um2"
}

# outline
foreach library [$db getLibs] {
  set site_master [$library findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]
lassign $die_size die_width die_height
set die_width [dbu $die_width]
set die_height [dbu $die_height]
lassign [lmap value $core_box {dbu $value}] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {$core_width % $site_width != 0 || $core_height % $row_height != 0} {
  error "the core [um $core_width] x [um $core_height] um is not whole sites and rows"
}
set utilization [expr {($cell_area + $macro_area) / ([um $core_width] * [um $core_height])}]

initialize_floorplan -site $site \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
source $platform/openRoad/make_tracks.tcl

note "die [um $die_width] x [um $die_height] um, aspect [format %.4f [expr {double($die_height) / $die_width}]]"
note "core [um $core_width] x [um $core_height] um at ([um $core_x0], [um $core_y0])"
note "starting utilization [format %.4f $utilization] against [format %.2f $target_utilization] at freeze"

# macro geometry
set macro [$db findMaster $macro_master]
set macro_width [$macro getWidth]
set macro_height [$macro getHeight]
set data_inputs 0
set data_outputs 0
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" || [string match *clk* [$mterm getName]]} continue
  if {[$mterm getIoType] eq "INPUT"} { incr data_inputs } else { incr data_outputs }
}
set halo [dbu $macro_halo]
set hold_area [placed_area [$db findMaster $hold_buffer]]
set capture_area [placed_area [$db findMaster DFFHQNx1_ASAP7_75t_R]]
set pin_side_area [expr {$data_inputs * $hold_buffers_per_input * $hold_area + $data_outputs * $capture_area}]

proc on_sites {length} {
  set step $::site_width
  return [expr {int(ceil(double($length) / $step)) * $step}]
}

proc on_rows {length} {
  set step $::row_height
  return [expr {int(ceil(double($length) / $step)) * $step}]
}

# Each channel serves the pin edges of two macros, so it holds their hold buffers and the
# read-data capture flops at the channel density.
set channel_rows [on_sites [dbu [expr {2 * $pin_side_area / ([um $macro_height] * $channel_density)}]]]
set channel [expr {$channel_rows + 2 * $halo}]
set block_width [expr {4 * $macro_width + 2 * $channel + 2 * $halo}]

# The mid-height gap holds the scheduler, whose grant loop ends on the address pins of all
# eight macros, across the width of the block.
set sched_area [dict get $unit_area u_sched]
set gap_rows [on_rows [dbu [expr {$sched_area / ([um $block_width] * $region_density)}]]]
set gap [expr {$gap_rows + 2 * $halo}]
set block_height [expr {2 * $macro_height + $gap}]

set export_area [dict get $unit_area u_export]
set export_band [on_sites [dbu [expr {$export_area / ([um $block_height] * $region_density)}]]]

set block_x1 [expr {$core_x1 - $export_band - $halo}]
set block_x0 [expr {$block_x1 - $block_width}]
set middle [expr {($core_y0 + $core_y1) / 2}]
set south_y [expr {$middle - $gap / 2 - $macro_height}]
set north_y [expr {$middle + $gap / 2}]
set west_band [expr {$block_x0 - $halo - $core_x0}]
set north_band [expr {$core_y1 - $north_y - $macro_height}]
if {$north_band < $macro_height + 2 * $halo} {
  error "the mask macro does not fit in the [um $north_band] um north of the staging block"
}

note "pin-side cells per macro [format %.1f $pin_side_area] um2 ($data_inputs inputs, $data_outputs outputs)"
note "channel [um $channel] um, rows [um $channel_rows] um"
note "mid-height gap [um $gap] um for u_sched [format %.1f $sched_area] um2"
note "export band [um $export_band] um for u_export [format %.1f $export_area] um2"
note "macro block [um $block_width] x [um $block_height] um at ([um $block_x0], [um $south_y])"
note "west band [um $west_band] um, north band [um $north_band] um"

# staging macros
# Columns 0 and 2 are mirrored so that each pair faces across its channel. The north row is
# flipped about x so that both rows bring their address and clock pins to mid-height.
proc on_site_grid {x} {
  return [expr {$::core_x0 + (($x - $::core_x0) / $::site_width) * $::site_width}]
}
set column_x [list [on_site_grid $block_x0] \
  [on_site_grid [expr {$block_x0 + $macro_width + $channel}]] \
  [on_site_grid [expr {$block_x0 + 2 * $macro_width + $channel + 2 * $halo}]] \
  [on_site_grid [expr {$block_x0 + 3 * $macro_width + 2 * $channel + 2 * $halo}]]]
set orient(low,0) MY
set orient(low,1) R0
set orient(high,0) R180
set orient(high,1) MX

set staging {}
set mask_macro {}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {gen_group\W*(\d+)\W+u_(low|high)\W} $name -> group half]} {
    lappend staging $inst
    set x [lindex $column_x $group]
    set y [expr {$half eq "low" ? $south_y : $north_y}]
    set orientation $orient($half,[expr {$group % 2}])
  } elseif {[regexp {^u_complete\W.*u_mask\W} $name]} {
    # centred in the band north of the block, over column 3
    set mask_macro $inst
    set x [lindex $column_x 3]
    set y [expr {($north_y + $core_y1) / 2}]
    set orientation R0
  } else {
    error "macro $name matches no placement rule"
  }
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation
  set box [$inst getBBox]
  note "macro $name $orientation ([um [$box xMin]], [um [$box yMin]])"
}
if {[llength $staging] != 8 || $mask_macro eq ""} {
  error "expected 8 staging macros and one mask macro, found [llength $staging] and [llength $mask_macro]"
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scheduler region
set region [odb::dbRegion_create $block scheduler]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $block_x0 [expr {$south_y + $macro_height + $halo}] \
  [expr {$block_x0 + $block_width}] [expr {$north_y - $halo}]
set group [odb::dbGroup_create $region scheduler]
set members 0
dict for {inst owner} $unit {
  if {$owner eq "u_sched"} {
    $group addInst $inst
    incr members
  }
}
note "scheduler region [um $block_width] x [um $gap_rows] um, $members cells"

# pins
proc ports_matching {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[regexp [format {^%s(\[(\d+)\])?$} $pattern] $name -> - bit]} {
      lappend found [list [expr {$bit eq "" ? -1 : $bit}] $name]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return $names
}

# Pins go on free tracks of one layer, spread evenly over a span of their edge in the order given.
proc spread_pins {names side low high} {
  set vertical_edge [expr {$side in {west east}}]
  set layer_name [expr {$vertical_edge ? $::pin_layer_horizontal : $::pin_layer_vertical}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set tracks {}
  foreach track [expr {$vertical_edge ? [$grid getGridY] : [$grid getGridX]}] {
    if {$track >= $low && $track <= $high && ![info exists ::used_track($side,$track)]} {
      lappend tracks $track
    }
  }
  set count [llength $names]
  if {[llength $tracks] < $count} {
    error "$count pins do not fit on $side between [um $low] and [um $high] um"
  }
  set width [um [$layer getWidth]]
  set size [expr {$vertical_edge ? [list $::pin_length $width] : [list $width $::pin_length]}]
  set step [expr {double([llength $tracks]) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    set track [lindex $tracks [expr {int(($k + 0.5) * $step)}]]
    set ::used_track($side,$track) 1
    set inset [expr {$::pin_length / 2}]
    switch $side {
      west  { set location [list $inset [um $track]] }
      east  { set location [list [expr {[um $::die_width] - $inset}] [um $track]] }
      south { set location [list [um $track] $inset] }
    }
    place_pin -pin_name [lindex $names $k] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
}

proc pin_y {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return [[$iterm getBBox] yMin]
    }
  }
  error "[$inst getName] has no pin $pin"
}

# quad input, pixel order from the south
set quad [ports_matching quad_tdata]
set quad_west [concat [lrange $quad 0 127] \
  [lrange $quad 256 431] [ports_matching quad_tvalid] [ports_matching quad_tready] \
  [lrange $quad 128 255]]
spread_pins $quad_west west $core_y0 $core_y1

# register-file write port, by the height of the staging read-data pins
foreach inst $staging {
  regexp {gen_group\W*(\d+)\W+u_(low|high)\W} [string map {\\ ""} [$inst getName]] -> group half
  set staging_macro($group,$half) $inst
}
set rfw_data [ports_matching rfw_data]
foreach half {low high} {
  set keyed {}
  foreach name $rfw_data {
    regexp {\[(\d+)\]} $name -> bit
    set word_bit [expr {$bit % 128}]
    if {($word_bit < 64) != ($half eq "low")} continue
    set y [pin_y $staging_macro(3,$half) "rdata_out\[[expr {$word_bit % 64}]\]"]
    lappend keyed [list $y [expr {$bit / 128}] $name]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  set band($half) $ordered
}
set rfw_control [concat [ports_matching rfw_valid] [ports_matching rfw_slot] \
  [ports_matching rfw_half] [ports_matching rfw_reg]]
spread_pins $rfw_control east [expr {$south_y - [llength $rfw_control] * $row_height}] $south_y
spread_pins $band(low) east $south_y [expr {$south_y + $macro_height}]
spread_pins [ports_matching rf_busy] east [expr {$south_y + $macro_height}] $north_y
spread_pins $band(high) east $north_y [expr {$north_y + $macro_height}]

# wave complete, beside the mask macro
set wave_complete [concat [ports_matching wc_valid] [ports_matching wc_ready] \
  [ports_matching wc_slot] [ports_matching wc_quads] [ports_matching wc_mask] \
  [ports_matching wc_sample]]
spread_pins $wave_complete east [expr {$north_y + $macro_height + $halo}] $core_y1

# clock entry and south edge
# pix_clk enters at the southwest corner, where the shader engine drops its clock spine.
set corner [dbu $corner_offset]
spread_pins [ports_matching pix_clk] south $corner [expr {$corner + 2 * $site_width}]
spread_pins [ports_matching pix_rst_n] south [expr {$corner + 4 * $site_width}] [expr {$corner + 8 * $site_width}]

# Chain i starts and ends at the south end of the i-th strip of the core, where stitching
# takes its flops from.
set scan_in [ports_matching scan_in]
set scan_out [ports_matching scan_out]
set strip [expr {$core_width / double($chain_count)}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set center [expr {round($core_x0 + ($chain + 0.5) * $strip)}]
  spread_pins [list [lindex $scan_in $chain] [lindex $scan_out $chain]] south \
    [expr {$center - 4 * $site_width}] [expr {$center + 4 * $site_width}]
}

set ahb [concat [ports_matching fab_clk] [ports_matching fab_rst_n] \
  [ports_matching ahb_hsel] [ports_matching ahb_htrans] [ports_matching ahb_hwrite] \
  [ports_matching ahb_hsize] [ports_matching ahb_hready] [ports_matching ahb_haddr] \
  [ports_matching ahb_hwdata] [ports_matching ahb_hreadyout] [ports_matching ahb_hresp] \
  [ports_matching ahb_hrdata] [ports_matching scan_en]]
spread_pins $ahb south [expr {$core_x0 + $core_width * 3 / 10}] [expr {$core_x0 + $core_width * 7 / 10}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# released pin order
# An outline of other proportions spreads its pins over other lengths, and rounding can put two
# neighbours on an edge the other way round. The places found above are therefore handed out
# again, edge by edge, in the order of the released LEF.
proc edge_of {x0 y0 x1 y1 width height} {
  set distances [list west $x0 east [expr {$width - $x1}] south $y0 north [expr {$height - $y1}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set along [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
  return [list $edge $along]
}

set lef [open $pin_order_reference]
set reference [dict create]
set name ""
while {[gets $lef line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE { lassign [list [lindex $words 1] [lindex $words 3]] reference_width reference_height }
    PIN { if {$name eq ""} { set name [lindex $words 1]; set shape 0 } }
    USE { if {$name ne "" && [lindex $words 1] in {POWER GROUND}} { set name "" } }
    RECT {
      if {$name ne "" && !$shape} {
        dict set reference $name [edge_of {*}[lrange $words 1 4] $reference_width $reference_height]
        set shape 1
      }
    }
    END { if {[lindex $words 1] eq $name} { set name "" } }
  }
}
close $lef

set slots [dict create]
foreach bterm [$block getBTerms] {
  if {![dict exists $reference [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [edge_of [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [um $die_width] [um $die_height]] edge along
  dict lappend slots $edge [list $along [$bterm getName] [[$box getTechLayer] getName] \
    [list [um [$box xCenter]] [um [$box yCenter]]] [list [um [$box dx]] [um [$box dy]]]]
}
set reordered 0
dict for {edge placed} $slots {
  set placed [lsort -real -index 0 $placed]
  set wanted [lsort -real -index 1 [lmap slot $placed {list [lindex $slot 1] [lindex [dict get $reference [lindex $slot 1]] 1]}]]
  foreach slot $placed pin $wanted {
    lassign $slot - held layer location size
    set name [lindex $pin 0]
    if {$name eq $held} continue
    if {[lindex [dict get $reference $name] 0] ne $edge} {
      error "$name lies on the $edge edge, but on the [lindex [dict get $reference $name] 0] edge of $pin_order_reference"
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr reordered
  }
}
note "pins in the order of $pin_order_reference, [dict size $reference] compared, $reordered placed again"

# hold room in the channels
# The blockages stop short of the endcaps at both row ends, which the legalizer refuses to
# find under a blockage.
set channel_share [expr {1.0 - $data_inputs * $hold_buffers_per_input * $hold_area * 2 / ($channel_density * [um $channel_rows] * [um $macro_height])}]
set channel_limit [expr {round(100 * $channel_density * $channel_share)}]
set endcap [[$db findMaster $tap_master] getWidth]
foreach group {0 2} {
  set channel_x0 [expr {[lindex $column_x $group] + $macro_width}]
  set channel_x1 [lindex $column_x [expr {$group + 1}]]
  foreach y [list $south_y $north_y] {
    set x0 $channel_x1
    set x1 $channel_x0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 &&
          [$box yMin] >= $y && [$box yMax] <= $y + $macro_height} {
        set x0 [expr {min($x0, [$box xMin] + $endcap)}]
        set x1 [expr {max($x1, [$box xMax] - $endcap)}]
      }
    }
    create_blockage -region [list [um $x0] [um $y] [um $x1] [um [expr {$y + $macro_height}]]] \
      -max_density $channel_limit
  }
}
note "channel placement limit $channel_limit%"

close $report
write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
