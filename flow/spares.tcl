source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
run_hook spares

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# free sites
# Each row is cut into bins of ten sites. A bin is free when it lies inside a row and under no
# fixed cell, macro halo or channel blockage; its fill is what global placement has put there.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bin [expr {10 * $site_width}]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_count [expr {[$core dy] / $row_height}]
set bin_count [expr {[$core dx] / $bin}]

proc bin_range {x0 x1} {
  return [list [expr {max(0, ($x0 - $::core_x0) / $::bin)}] \
    [expr {min($::bin_count - 1, ($x1 - 1 - $::core_x0) / $::bin)}]]
}

proc row_range {y0 y1} {
  return [list [expr {max(0, ($y0 - $::core_y0) / $::row_height)}] \
    [expr {min($::row_count - 1, ($y1 - 1 - $::core_y0) / $::row_height)}]]
}

proc block_box {x0 y0 x1 y1} {
  lassign [row_range $y0 $y1] r0 r1
  lassign [bin_range $x0 $x1] b0 b1
  for {set r $r0} {$r <= $r1} {incr r} {
    for {set b $b0} {$b <= $b1} {incr b} {
      set ::free($r,$b) 0
    }
  }
}

for {set r 0} {$r < $row_count} {incr r} {
  for {set b 0} {$b < $bin_count} {incr b} {
    set free($r,$b) 0
    set fill($r,$b) 0.0
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set r [expr {([$box yMin] - $core_y0) / $row_height}]
  set row_orient($r) [$row getOrient]
  set b0 [expr {([$box xMin] - $core_x0 + $bin - 1) / $bin}]
  set b1 [expr {([$box xMax] - $core_x0) / $bin - 1}]
  for {set b $b0} {$b <= $b1} {incr b} {
    set free($r,$b) 1
  }
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    block_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } elseif {[$inst isFixed]} {
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    lassign [row_range [$box yMin] [$box yMax]] r0 r1
    lassign [bin_range [$box xMin] [$box xMax]] b0 b1
    for {set r $r0} {$r <= $r1} {incr r} {
      set y0 [expr {$core_y0 + $r * $row_height}]
      set dy [expr {min([$box yMax], $y0 + $row_height) - max([$box yMin], $y0)}]
      for {set b $b0} {$b <= $b1} {incr b} {
        set x0 [expr {$core_x0 + $b * $bin}]
        set dx [expr {min([$box xMax], $x0 + $bin) - max([$box xMin], $x0)}]
        if {$dx > 0 && $dy > 0} {
          set fill($r,$b) [expr {$fill($r,$b) + double($dx) * $dy / ($bin * $row_height)}]
        }
      }
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# group layout
# The two flops, the inverters and the tie of the flops' inputs fill the lower row, the gates,
# the buffers and the tie of the gates' inputs the upper one.
set lower {}
set upper {}
foreach {kind master count} $spare_cells {
  for {set i 0} {$i < $count} {incr i} {
    if {$kind in {flop inv}} {
      lappend lower [list ${kind}_$i $master]
    } else {
      lappend upper [list ${kind}_$i $master]
    }
  }
}
lappend lower [list flop_tie $spare_tie]
lappend upper [list tie $spare_tie]

proc row_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[$::db findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}
set window_bins [expr {(max([row_width $lower], [row_width $upper]) + $bin - 1) / $bin}]

# window search
# A window is two rows by window_bins bins, all free. Near its target the emptiest one wins,
# each quarter pitch of distance counting as one full window.
set pitch [expr {round($spare_pitch * $dbu)}]

proc window_fill {r b} {
  set total 0.0
  for {set row $r} {$row <= $r + 1} {incr row} {
    for {set k $b} {$k < $b + $::window_bins} {incr k} {
      if {$row >= $::row_count || $k >= $::bin_count || !$::free($row,$k)} {
        return -1
      }
      set total [expr {$total + $::fill($row,$k)}]
    }
  }
  return [expr {$total / (2 * $::window_bins)}]
}

proc find_window {x y x0 y0 x1 y1} {
  set best ""
  lassign [row_range $y0 $y1] r0 r1
  lassign [bin_range $x0 $x1] b0 b1
  for {set r $r0} {$r < $r1} {incr r} {
    for {set b $b0} {$b <= $b1 - $::window_bins + 1} {incr b} {
      set window [window_fill $r $b]
      if {$window < 0} continue
      set wx [expr {$::core_x0 + ($b + $::window_bins / 2.0) * $::bin}]
      set wy [expr {$::core_y0 + ($r + 1) * $::row_height}]
      set score [expr {$window + 4.0 * hypot($wx - $x, $wy - $y) / $::pitch}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $r $b]
      }
    }
  }
  return $best
}

# A taken window and one bin around it leave the free map, so groups never abut.
proc take_window {r b} {
  for {set row [expr {$r - 1}]} {$row <= $r + 2} {incr row} {
    for {set k [expr {$b - 1}]} {$k <= $b + $::window_bins} {incr k} {
      if {$row >= 0 && $row < $::row_count && $k >= 0 && $k < $::bin_count} {
        set ::free($row,$k) 0
      }
    }
  }
}

# groups beside the units
# A unit's cells are cut into as many runs along x as it gets groups, and each group aims at
# the middle cell of its run.
set groups {}
foreach {unit count clock} $spare_units {
  set points {}
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [string map {\\ ""} [$inst getName]]]} continue
    if {[[$inst getMaster] isBlock]} continue
    lappend points [$inst getLocation]
  }
  if {[llength $points] < $count} {
    error "$unit has [llength $points] cells for $count spare groups"
  }
  set points [lsort -integer -index 0 $points]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * [llength $points] / $count}]
    set last [expr {($k + 1) * [llength $points] / $count - 1}]
    set run [lsort -integer -index 1 [lrange $points $first $last]]
    set x [lindex $points [expr {($first + $last) / 2}] 0]
    set y [lindex $run [expr {[llength $run] / 2}] 1]
    set found [find_window $x $y [expr {$x - $pitch / 2}] [expr {$y - $pitch / 2}] \
      [expr {$x + $pitch / 2}] [expr {$y + $pitch / 2}]]
    if {$found eq ""} {
      error "no free window within half a pitch of $unit ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    take_window [lindex $found 1] [lindex $found 2]
    lappend groups [list $unit $clock [lindex $found 1] [lindex $found 2]]
  }
}

# groups on the grid
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
set grid {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x0 [expr {$core_x0 + $i * [$core dx] / $columns}]
    set x1 [expr {$core_x0 + ($i + 1) * [$core dx] / $columns}]
    set y0 [expr {$core_y0 + $j * [$core dy] / $lines}]
    set y1 [expr {$core_y0 + ($j + 1) * [$core dy] / $lines}]
    lassign [row_range $y0 $y1] r0 r1
    lassign [bin_range $x0 $x1] b0 b1
    set open 0
    for {set r $r0} {$r <= $r1} {incr r} {
      for {set b $b0} {$b <= $b1} {incr b} {
        incr open $free($r,$b)
      }
    }
    set share [expr {double($open) / (($r1 - $r0 + 1) * ($b1 - $b0 + 1))}]
    if {$share < $spare_free_share} {
      puts [format "grid square %d,%d: %.0f%% free, no group" $i $j [expr {100 * $share}]]
      continue
    }
    set found [find_window [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
    if {$found eq ""} {
      puts "grid square $i,$j: no free window"
      continue
    }
    take_window [lindex $found 1] [lindex $found 2]
    lappend grid [list grid pix_clk [lindex $found 1] [lindex $found 2]]
  }
}
set groups [concat $grid $groups]

# instances
# Logic spares and their ties are dont_touch, so that repair neither removes nor resizes them.
# The flops stay free for the tree builder and join the chains in the next stage.
set scan_enable [[$block findBTerm scan_en] getNet]
set record [open $::env(STAGE_DIR)/spares.txt w]
set number 0
foreach group $groups {
  lassign $group region clock r b
  set prefix [format spare_%02d $number]
  set clock_net [[$block findBTerm $clock] getNet]
  set low [odb::dbNet_create $block ${prefix}_low]
  set flop_low [odb::dbNet_create $block ${prefix}_flop_low]
  foreach {cells row} [list $lower $r $upper [expr {$r + 1}]] {
    set x [expr {$core_x0 + $b * $bin}]
    set y [expr {$core_y0 + $row * $row_height}]
    foreach cell $cells {
      lassign $cell name master
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
      $inst setOrient $row_orient($row)
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
      if {[string match flop_? $name]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $flop_low
        [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_${name}_qn]
      } elseif {$name eq "flop_tie"} {
        [$inst findITerm L] connect $flop_low
        $inst setDoNotTouch 1
      } elseif {$name eq "tie"} {
        [$inst findITerm L] connect $low
        $inst setDoNotTouch 1
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $low setDoNotTouch 1
  set x [expr {double($core_x0 + $b * $bin) / $dbu}]
  set y [expr {double($core_y0 + $r * $row_height) / $dbu}]
  puts $record [format "%s %s %s %.3f %.3f" $prefix $region $clock $x $y]
  incr number
}
close $record
global_connect

set on_fab [llength [lsearch -all -index 1 $groups fab_clk]]
puts "spare groups $number: [llength $grid] on the grid, [expr {$number - [llength $grid]}] beside units, $on_fab on fab_clk"

write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def
