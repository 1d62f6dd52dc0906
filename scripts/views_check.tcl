source flow/settings.tcl
source scripts/view_wrapper.tcl

# A fresh session with the views alone: the kit's technology LEF, the block's LEF and timing
# view, and the kit's library of the ports' driving cell.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)
foreach file $::env(LIBERTY) {
  read_liberty $file
}
link_view_wrapper $design $::env(WORK)/wrapper.v

puts "constraints begin"
read_sdc $::env(SDC)
puts "constraints end"

# every functional port of the block is constrained
set missing {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in {pix_clk fab_clk scan_en}} continue
  if {[get_property $port direction] eq "input"} {
    set delays [get_property [sta::get_port_pin $port] arrival_max_rise]
  } else {
    set delays [get_property [sta::get_port_pin $port] slack_max_rise]
  }
  if {![string is double -strict $delays] || abs($delays) > 1e9} {
    lappend missing $name
  }
}
if {[llength [all_clocks]] != 2} {
  puts "FAIL  views: [file tail $::env(SDC)] defines [llength [all_clocks]] clocks, not 2"
  exit 1
}
if {[llength $missing] > 0} {
  puts "FAIL  views: [file tail $::env(SDC)] leaves [llength $missing] ports untimed, as [lrange $missing 0 4]"
  exit 1
}
puts "pass  views: [file tail $::env(SDC)] reads on the views alone and times every port"
