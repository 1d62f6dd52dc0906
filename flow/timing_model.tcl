source flow/settings.tcl
set corner $::env(VIEW_CORNER)
source flow/views.tcl
read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

set views $::env(VIEWS_DIR)

extract_parasitics -ext_model_file $rc_rules
write_spef $views/$design.$corner.spef
read_spef $views/$design.$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.model.lib

# the file names the make target that writes it in place of the writer's own stamp
set in [open $views/$design.$corner.model.lib]
set out [open $views/$design.$corner.lib w]
puts $out "/* $::env(VIEW_HEADER) */"
while {[gets $in line] >= 0} {
  if {[string match {/\* generated-by:*} $line]} continue
  puts $out $line
}
close $in
close $out
file delete $views/$design.$corner.model.lib
