source [file dirname [file normalize [info script]]]/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef] $macro_lefs] {
  read_lef $lef
}
if {[info exists env(PICTURE_LEFS)]} {
  foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $env(PICTURE_DEF)

set width 1600
if {[info exists env(PICTURE_WIDTH)]} {
  set width $env(PICTURE_WIDTH)
}
set names true
if {[info exists env(PICTURE_NAMES)] && !$env(PICTURE_NAMES)} {
  set names false
}

# The supply grid, the wiring and the fill are hidden, so that cells,
# macros and the partitions show. Macros keep their blockages drawn, and
# a partition's abstract then shows its free M6 bands as gaps in its M6
# blockage.
set view {
  foreach {control visible} [list \
    "Nets/Power" false \
    "Nets/Ground" false \
    "Shape Types/Routing/Segments" false \
    "Shape Types/Routing/Vias" false \
    "Shape Types/Special Routing/Segments" false \
    "Shape Types/Special Routing/Vias" false \
    "Layers/M8" false \
    "Layers/M9" false \
    "Layers/Pad" false \
    "Blockages/*" false \
    "Tracks/*" false \
    "Instances/Physical/*" false \
    "Misc/Instances/Pins" false \
    "Misc/Instances/Blockages" true \
    "Misc/Instances/Names" $::names] {
    gui::set_display_controls $control visible $visible
  }
  save_image -width $::width $::env(PICTURE_PNG)
}
gui::show $view false
