source flow/settings.tcl
source flow/views.tcl
read_db $::env(PREVIOUS_DB)

set views $::env(VIEWS_DIR)
set header $::env(VIEW_HEADER)

# abstract
write_abstract_lef -bloat_occupied_layers $views/$design.abstract.lef
set in [open $views/$design.abstract.lef]
set out [open $views/$design.lef w]
puts $out "# $header"
while {[gets $in line] >= 0} {
  if {[string match "# generated-by:*" $line]} continue
  puts $out $line
}
close $in
close $out
file delete $views/$design.abstract.lef

# port constraints of each mode
# The constraints are read as before the tree, so that each port budget counts from the clock edge
# at the registers and names no register of the block. Only commands on ports and clocks are kept.
# The exceptions between the two clocks and the macro derate act inside the block, and the timing
# views were written with them, so the top needs no copy.
set ::clock_tree_built 0
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

proc write_port_sdc {mode file} {
  set written $file.written
  write_sdc -mode $mode $written
  set in [open $written]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  set out [open $file w]
  puts $out "# $::header"
  set kept 0
  foreach line [split $text \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} continue
    if {[regexp {get_(cells|pins|nets|lib_cells)|all_registers} $line]} continue
    # a driving cell is named without its library, which belongs to one corner
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    puts $out [regsub -all {\s+} $line " "]
    incr kept
  }
  close $out
  file delete $written
  if {$kept == 0} {
    error "no port constraint of mode $mode was written"
  }
}

write_port_sdc func $views/$design.func.sdc
write_port_sdc shift $views/$design.shift.sdc
