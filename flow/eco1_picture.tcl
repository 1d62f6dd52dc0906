source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $::env(PICTURE_DEF)

# the whole die, so that make can mark the ECO's cells at known pixels
save_image -area [list 0 0 {*}$die_size] -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(PICTURE)
