source [file dirname [file normalize [info script]]]/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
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
set area {}
if {[info exists env(PICTURE_AREA)]} {
  set area [list -area $env(PICTURE_AREA)]
}

# spare clusters, each labelled with its number at the mean of its cells
set spare_centres {}
if {[info exists env(PICTURE_SPARES)] && $env(PICTURE_SPARES)} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
      set box [$inst getBBox]
      dict lappend members $cluster [list \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  if {[dict size $members] == 0} {
    error "no spare cells in $env(PICTURE_DEF)"
  }
  dict for {cluster centres} $members {
    set x 0.0
    set y 0.0
    foreach centre $centres {
      set x [expr {$x + [lindex $centre 0]}]
      set y [expr {$y + [lindex $centre 1]}]
    }
    set count [llength $centres]
    dict set spare_centres $cluster [list [expr {$x / $count}] [expr {$y / $count}]]
  }
}

# cells and nets of a change, one name a line after 'inst' or 'net'
set marked_insts {}
set marked_nets {}
if {[info exists env(PICTURE_MARK)]} {
  set file [open $env(PICTURE_MARK)]
  foreach line [split [read $file] \n] {
    if {[regexp {^inst (\S+)$} $line -> name]} {
      lappend marked_insts $name
    } elseif {[regexp {^net (\S+)$} $line -> name]} {
      lappend marked_nets $name
    } elseif {[string trim $line] ne ""} {
      error "unreadable line in $env(PICTURE_MARK): $line"
    }
  }
  close $file
  if {![llength $marked_insts] && ![llength $marked_nets]} {
    error "nothing to mark in $env(PICTURE_MARK)"
  }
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
  if {[dict size $::spare_centres] > 0} {
    select -type Inst -name spare_* -highlight 4
    dict for {cluster centre} $::spare_centres {
      lassign $centre x y
      add_label -position [list $x [expr {$y + 1.0}]] -anchor "bottom center" -color white -size 13 $cluster
    }
  }
  foreach name $::marked_insts {
    select -type Inst -name $name -highlight 4
  }
  foreach name $::marked_nets {
    select -type Net -name $name -highlight 1
  }
  save_image {*}$::area -width $::width $::env(PICTURE_PNG)
}
gui::show $view false
