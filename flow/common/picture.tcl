source [file dirname [file normalize [info script]]]/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

set resolution 0.1
if {[info exists env(PICTURE_RESOLUTION)]} {
  set resolution $env(PICTURE_RESOLUTION)
}

# cells, macros and pins, without the grid and the M6 bands
set view {
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution $::resolution $env(PICTURE_PNG)
}
gui::show $view false
