# Links a top of the same ports around one instance of the block's abstract, so that its timing
# view can be timed and its constraints read without the block's netlist.
proc link_view_wrapper {design file} {
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "no LEF macro $design"
  }
  set ports [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      if {[dict exists $ports $bus]} {
        lassign [dict get $ports $bus] direction low high
        dict set ports $bus [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
      } else {
        dict set ports $bus [list $direction $bit $bit]
      }
    } else {
      dict set ports $name [list $direction {} {}]
    }
  }

  set out [open $file w]
  puts $out "module ${design}_wrapper ([join [dict keys $ports] {, }]);"
  dict for {name port} $ports {
    lassign $port direction low high
    puts $out [expr {$low eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
  }
  puts $out "  $design u_block ([join [lmap name [dict keys $ports] {string cat . $name ( $name )}] {, }]);"
  puts $out "endmodule"
  close $out

  read_verilog $file
  link_design ${design}_wrapper
}
