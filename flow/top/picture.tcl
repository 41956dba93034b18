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

# cells, macros and pins, without the M6 bands, and the grid only if asked
set grid [expr {[info exists env(PICTURE_GRID)] && $env(PICTURE_GRID)}]
save_image -resolution $resolution \
  -display_option [list Nets/Power $grid] -display_option [list Nets/Ground $grid] \
  -display_option {Blockages/Routing false} -display_option {Tracks/Pref false} \
  $env(PICTURE_PNG)
