source [file dirname [file normalize [info script]]]/../common/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $env(PART_LEF)]] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

set resolution 0.25
if {[info exists env(PICTURE_RESOLUTION)]} {
  set resolution $env(PICTURE_RESOLUTION)
}

# cells, macros and pins, without the grid and the M6 bands
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} -display_option {Tracks/Pref false} \
  $env(PICTURE_PNG)
