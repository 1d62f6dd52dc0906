source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
read_sdc $::env(SDC)

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
run_hook detail_place

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design

# macro clock gates beside their pins
# The gate's own delay puts its clock pin ahead of the macro's, and its enable must also meet the
# gate's setup, so each gate goes into the channel next to the pin that it drives. The legalizer
# then takes it to the nearest free site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    set driver [[$iterm getNet] getFirstOutput]
    set gate [$driver getInst]
    if {![regexp $macro_gate_pattern [[$gate getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set pin_box [$iterm getBBox]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set x [expr {[$macro_box xMin] - $halo - $width}]
    } else {
      set x [expr {[$macro_box xMax] + $halo}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend macro_gates [list $gate $iterm]
  }
}
puts "macro clock gates placed beside their pins: [llength $macro_gates]"

# legalization
# The legalizer treats a partial blockage as a full one and would empty the channels, so the
# channel blockages go once global placement has kept their share free. Legalizing also moves
# cells far enough to break a few slew limits again, so those nets are repaired once more.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

set farthest 0.0
foreach entry $macro_gates {
  lassign $entry gate iterm
  set gate_box [$gate getBBox]
  set pin_box [$iterm getBBox]
  set distance [expr {(abs([$gate_box xCenter] - [$pin_box xCenter]) + abs([$gate_box yCenter] - [$pin_box yCenter])) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "macro clock gates: farthest %.2f um from its pin" $farthest]
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
write_db $::env(STAGE_DIR)/$design.odb
write_def $::env(STAGE_DIR)/$design.def

# reports
set reports $::env(STAGE_DIR)
report_worst_slack -max > $reports/timing.rpt
report_tns >> $reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} >> $reports/timing.rpt

set macro_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"]] {
  if {[regexp $grant_loop_end [get_full_name $pin]]} {
    lappend macro_pins $pin
  }
}
set loop_start [get_cells -filter "is_sequential == true" $grant_loop_start]
if {[llength $loop_start] == 0 || [llength $macro_pins] == 0} {
  error "the grant loop has [llength $loop_start] start registers and [llength $macro_pins] macro pins"
}
report_checks -path_delay max -from $loop_start -to $macro_pins -group_path_count 10 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} > $reports/grant_loop.rpt

# scan enable tree
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set buffers 0
set widest 0
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  if {[llength $next] > 0} {
    incr depth
  }
  set level $next
}
set summary [open $reports/scan_enable.rpt w]
puts $summary "scan_en tree: $buffers buffers and inverters, $depth levels, largest fanout $widest"
close $summary

# static drop estimate
# The platform leaves M8 and M9 without resistance, which stops the grid analysis, so they take
# the values of the extraction rules. Macros draw the power that the specification assumes.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
report_power > $reports/power.rpt
analyze_power_grid -net VDD -source_type STRAPS -voltage_file $reports/VDD.voltage.csv
analyze_power_grid -net VSS -source_type STRAPS -voltage_file $reports/VSS.voltage.csv

# congestion estimate
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
