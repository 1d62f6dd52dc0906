source flow/settings.tcl
set corner $::env(CORNER)
source flow/views.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The power of a routed layout is only judged with its extracted parasitics.
if {$::env(SPEF) eq "" || ![file exists $::env(SPEF)]} {
  error "no parasitics: SPEF '$::env(SPEF)' is missing"
}
read_spef $::env(SPEF)

# activity of the workload run, from its dump or from a file of pin activities
if {$::env(ACTIVITY) ne ""} {
  # The file sets each pin through OpenSTA's own setters, which the layout tool lacks, and keeps
  # its table in the namespace so. The setters take transitions per second, set_power_activity
  # per time unit.
  if {[info commands sta::set_power_pin_activity] eq ""} {
    proc sta::set_power_pin_activity {pin density duty} {
      set_power_activity -pins $pin -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
    }
    proc sta::set_power_input_port_activity {port density duty} {
      set_power_activity -input_ports $port -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
    }
  }
  namespace eval ::so {}
  source $::env(ACTIVITY)
} else {
  read_vcd -scope $::env(SCOPE) -nets $::env(VCD)
}
set work $::env(WORK)
report_activity_annotation > $work/annotation.txt

# power by group and by instance
report_power -format json -digits 6 > $work/groups.json
report_power -instances [get_cells *] -format json -digits 6 > $work/instances.json

# kind of each cell
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set flops [get_full_name $cell] 1
}
set latches [dict create]
foreach cell [all_registers -level_sensitive -cells] {
  dict set latches [get_full_name $cell] 1
}

set cells [open $work/cells.tsv w]
puts $cells "instance\tmaster\tkind\tclock_network\toutput_density"
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set kind logic
  set clock_network 0
  set density -
  # fill, tap and decap cells have no signal pin
  if {[get_property $cell liberty_cell] eq "" || [llength [get_pins -quiet -of_objects $cell]] == 0} {
    set kind physical
  } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {[get_property $cell is_clock_gate]} {
    set kind clock_gate
  } elseif {[dict exists $flops $name]} {
    set kind flop
  } elseif {[dict exists $latches $name]} {
    set kind latch
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  }
  if {$kind ne "physical"} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $pin clocks]] > 0} {
        set clock_network 1
      }
      if {$kind eq "flop"} {
        set pin_density [lindex [get_property $pin activity] 0]
        if {$density eq "-" || $pin_density > $density} {
          set density $pin_density
        }
      }
    }
  }
  puts $cells "$name\t[get_property $cell ref_name]\t$kind\t$clock_network\t$density"
}
close $cells

# connectivity: driver and loads of each signal net, with the clock pins of registers and macros
set nets [open $work/nets.tsv w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers {}
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers "port:[$bterm getName]"
    } else {
      lappend loads "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  puts $nets "[$net getName]\t[join $drivers " "]\t[join $loads " "]"
}
close $nets

set clock_pins [open $work/clock_pins.tsv w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  puts $clock_pins "[get_full_name [get_cells -of_objects $pin]]\t[get_property $pin lib_pin_name]"
}
foreach cell [get_cells -quiet -filter "ref_name == $macro_master"] {
  foreach pin_name $macro_clock_pins {
    puts $clock_pins "[get_full_name $cell]\t$pin_name"
  }
}
close $clock_pins
puts "power session done"
