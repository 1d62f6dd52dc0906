source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
run_hook scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ ""} $name]
}

# The clock of a flop is the port reached from its clock pin through clock gates, buffers
# and inverters.
proc clock_port {net} {
  while {1} {
    if {[info exists ::clock_of($net)]} {
      return $::clock_of($net)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set clock [clock_port $net]
  set ::clock_of($net) $clock
  if {$clock eq ""} {
    error "no clock port found for [plain [$inst getName]]"
  }
  set flop_clock($inst) $clock
  lappend flops $inst
}

# synchronizer pairs
# A first stage is stitched straight into its own second stage, so that its output reaches
# nothing else and no chain ends on it.
proc data_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set second_of [dict create]
foreach inst $flops {
  if {![regexp $sync_first_stage [plain [$inst getName]]]} continue
  set sinks [data_sinks [[$inst findITerm QN] getNet]]
  if {[llength $sinks] == 1 && [[lindex $sinks 0] getMTerm] ne "NULL"
      && [[[lindex $sinks 0] getMTerm] getName] ne "D"} {
    set sinks [data_sinks [[output_pin [[lindex $sinks 0] getInst]] getNet]]
  }
  set found ""
  foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] eq "D" && [info exists flop_clock([$iterm getInst])]} {
      set found [$iterm getInst]
    }
  }
  if {$found eq "" || [llength $sinks] != 1} {
    error "[plain [$inst getName]] does not feed exactly one second stage"
  }
  dict set second_of $inst $found
}
puts "synchronizer first stages [dict size $second_of]"

# A spare group's two flops are stitched as a pair too, so that the pair can later serve as a
# synchronizer whose first stage feeds only its second.
set spare_pairs 0
foreach inst $flops {
  if {![regexp $spare_pair [plain [$inst getName]] -> group]} continue
  set second [$block findInst spare_${group}_flop_1]
  if {$second eq "NULL" || ![info exists flop_clock($second)] || $flop_clock($second) ne $flop_clock($inst)} {
    error "spare group $group has no second flop on $flop_clock($inst)"
  }
  dict set second_of $inst $second
  incr spare_pairs
}
puts "spare flop pairs $spare_pairs"

set paired [dict create]
dict for {first second} $second_of {
  dict set paired $second 1
}

# units in x order
set units {}
foreach inst $flops {
  if {[dict exists $paired $inst]} continue
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  lassign [$inst getLocation] x y
  lappend units [list $x $y $flop_clock($inst) $members]
}
set units [lsort -integer -index 0 $units]
set total [llength $flops]

# chains by strip
# Each chain takes the next strip of flops from west to east, runs north through the west half
# of its strip and back south through the east half, one clock domain after the other.
set chains {}
set current {}
set count 0
set chain 0
foreach unit $units {
  lappend current $unit
  incr count [llength [lindex $unit 3]]
  if {$count >= round(($chain + 1) * double($total) / $chain_count) && $chain < $chain_count - 1} {
    lappend chains $current
    set current {}
    incr chain
  }
}
lappend chains $current
if {[llength $chains] != $chain_count} {
  error "built [llength $chains] chains, not $chain_count"
}

proc snake {units} {
  set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set north {}
  set south {}
  foreach unit $units {
    if {[lindex $unit 0] < $middle} {
      lappend north $unit
    } else {
      lappend south $unit
    }
  }
  return [concat [lsort -integer -index 1 $north] [lsort -integer -decreasing -index 1 $south]]
}

set lockup [$db findMaster $lockup_master]
set record [open $::env(STAGE_DIR)/chains.txt w]
set lockups 0
set lengths {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set by_clock [dict create]
  foreach unit [lindex $chains $chain] {
    dict lappend by_clock [lindex $unit 2] $unit
  }
  set domains [lsort -command {apply {{a b} {
    expr {[llength [dict get $::by_clock $a]] - [llength [dict get $::by_clock $b]]}
  }}} [dict keys $by_clock]]
  if {[llength $domains] > 2} {
    error "chain $chain holds flops of [llength $domains] clocks"
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set position 0
  set previous ""
  foreach domain $domains {
    foreach unit [snake [dict get $by_clock $domain]] {
      foreach inst [lindex $unit 3] {
        if {$previous ne "" && $flop_clock($previous) ne $flop_clock($inst)} {
          set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
          [$latch findITerm D] connect $net
          [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
          set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
          [$latch findITerm Q] connect $net
          lassign [$previous getLocation] x0 y0
          lassign [$inst getLocation] x1 y1
          $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
          $latch setPlacementStatus PLACED
          puts $record "$chain $position scan_lockup_$chain $lockup_master $flop_clock($previous)"
          incr position
          incr lockups
        }
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        puts $record "$chain $position [plain [$inst getName]] [[$inst getMaster] getName] $flop_clock($inst)"
        incr position
        set previous $inst
      }
    }
  }

  # chain output
  # The RTL ties scan_out low behind the port buffer of synthesis, whose input moves to the chain.
  set driver [[$scan_out getNet] getFirstOutput]
  set inputs {}
  if {$driver ne "NULL"} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  if {[llength $inputs] != 1 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  [lindex $inputs 0] disconnect
  [lindex $inputs 0] connect $net
  lappend lengths [expr {$position - [llength $domains] + 1}]
}
close $record

global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "chains $chain_count, lengths $shortest to $longest, lockup latches $lockups"

write_db $::env(STAGE_DIR)/$design.odb
