source [file dirname [file normalize [info script]]]/../common/kit.tcl
set_thread_count 8
set results $env(RESULTS_DIR)

read_kit ss
read_verilog $results/synth.v
link_design tle_part

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# utilization figures, counting every plain flop at its scan twin's area
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    set macro_height [expr {$macro_height + [um [$master getHeight]]}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Taps are counted from the row and tap pitch of a square core, which
# converges in a few rounds.
set utilization 0.52
set tap_distance 25.0
set tap_area [expr {0.108 * $row_height}]
set core_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
for {set round 0} {$round < 4} {incr round} {
  set rows [expr {ceil($core_side / $row_height)}]
  set taps [expr {$rows * (ceil($core_side / (2 * $tap_distance)) + 2)}]
  set core_side [expr {sqrt(($cell_area + $taps * $tap_area + $macro_area) / $utilization)}]
}

# Two columns of four macros each stand along the west edge, so their height
# is the least core height.
set macro_gap 0.54
set macro_halo 1.08
set column_height [expr {$macro_height / 2 + 3 * $macro_gap + $macro_halo}]
if {$core_side < $column_height} {
  puts [format "outline: core raised from %.3f um to the macro column's %.3f um" $core_side $column_height]
  set core_side $column_height
}

# Core sides are whole rows and whole pairs of sites, and the margin leaves
# room for pin access along the edges. The outline was fixed from these
# figures at the RTL freeze of release 1.0 and is kept, so that the top's
# floorplan and the die-area goals stay as they were. Release 1.3's RTL
# would have made the core one pair of sites wider; the stage stops if the
# RTL ever needs more than a point over the starting utilization.
set margin 1.08
set computed_width [expr {ceil($core_side / (2 * $site_width)) * 2 * $site_width}]
set computed_height [expr {ceil($core_side / (2 * $row_height)) * 2 * $row_height}]
set core_width 116.208
set core_height 116.640
puts [format "outline: frozen core %.3f x %.3f um, the RTL alone would give %.3f x %.3f um" \
  $core_width $core_height $computed_width $computed_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set util_figure [expr {100.0 * ($cell_area + $taps * $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2 (%d flops at scan area), taps %.1f um2, macros %.1f um2" \
  $cell_area $flop_count [expr {$taps * $tap_area}] $macro_area]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height $util_figure]
if {$util_figure > 100.0 * $utilization + 1.0} {
  error [format "the frozen outline holds the cells at %.1f%%, over a point above the starting %.0f%%" \
    $util_figure [expr {100.0 * $utilization}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macro columns
# Each lane's levels are found from the netlist: a level's read data reaches
# the next level's address through logic alone, and level 10 is the deep
# macro. The lane is the half of res_data that the level-10 data reaches.
proc fanout_cells {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend found [$load getInst]
      }
    }
  }
  lsort -unique $found
}

proc output_ports {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc next_macros {macro} {
  set seen [dict create]
  set front [fanout_cells $macro]
  set reached {}
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend reached $inst
      } elseif {![$master isSequential]} {
        lappend next {*}[fanout_cells $inst]
      }
    }
    set front $next
  }
  lsort -unique $reached
}

proc result_lane {macro} {
  set seen [dict create]
  set front [list $macro]
  for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
    set next {}
    foreach inst $front {
      if {[dict exists $seen $inst]} continue
      dict set seen $inst 1
      foreach port [output_ports $inst] {
        if {[regexp {^res_data\[(\d+)\]$} $port -> bit]} {
          return [expr {$bit / 60}]
        }
      }
      lappend next {*}[fanout_cells $inst]
    }
    set front $next
  }
  error "no res_data port is reached from [$macro getName]"
}

set column {}
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "fakeram_256x64"} continue
  set chain [list $macro]
  for {set level 9} {$level >= 7} {incr level -1} {
    set head [lindex $chain 0]
    set feeders {}
    foreach other $macros {
      if {[[$other getMaster] getName] eq "fakeram7_128x64" && $head in [next_macros $other]} {
        lappend feeders $other
      }
    }
    if {[llength $feeders] != 1} {
      error "level $level of [$macro getName] has [llength $feeders] feeding macros"
    }
    set chain [linsert $chain 0 [lindex $feeders 0]]
  }
  dict set column [result_lane $macro] $chain
}
if {[lsort [dict keys $column]] ne {0 1}} {
  error "macro columns found for lanes [dict keys $column], expected 0 and 1"
}

# Lane 0 stands at the west edge and lane 1 east of it, with a channel
# between them for lane 0's SRAM-level logic. Levels 7 to 10 run from the
# north (port) end down. MY turns the pins, which are on the west edge in
# R0, to face east.
set lane_channel 10.8
set core_left $margin
set core_top [expr {$margin + $core_height}]
set macro_width [um [[[lindex [dict get $column 0] 0] getMaster] getWidth]]
set column_x(0) $core_left
set column_x(1) [expr {$core_left + $macro_width + $lane_channel}]
foreach lane {0 1} {
  set top $core_top
  foreach macro [dict get $column $lane] level {7 8 9 10} {
    set height [um [[$macro getMaster] getHeight]]
    # fakeram pins sit on the M4 track grid when y is a multiple of 0.048
    set y [expr {floor(($top - $height) / 0.048) * 0.048}]
    place_macro -macro_name [$macro getName] -location [list $column_x($lane) $y] -orientation MY -exact
    $macro setPlacementStatus FIRM
    puts [format "macro lane %d level %d %s at %.3f %.3f" $lane $level [$macro getName] $column_x($lane) $y]
    set top [expr {$y - $macro_gap}]
  }
}

# taps; TAPCELL serves as the endcap too, so every row piece beside a macro
# has a tap at its end
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr tap_count
  }
}
set util_figure [expr {100.0 * ($cell_area + $tap_count * $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization with scan flops and %d taps: %.1f%%" $tap_count $util_figure]

# pins
# Buses sit on the north and east edges next to the north-east corner, which
# meets the centre of the top. Key and result buses take the north edge on
# M5 toward the crossbar, and clock, reset, scan and ring pins the east edge
# on M4 toward the channel.
proc bus_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend ports {*}[lsort -dictionary $names]
  }
  return $ports
}

# Pins take every step-th track of their layer, counting down from start.
proc place_edge {ports edge layer start step} {
  global block die_width die_height
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge eq "north"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set tracks [lsort -integer -decreasing [lmap track $tracks { expr {$track <= [dbu $start] ? $track : [continue]} }]]
  set length 0.16
  set index 0
  foreach port $ports {
    set position [um [lindex $tracks $index]]
    if {$edge eq "north"} {
      set centre [list $position [expr {$die_height - $length / 2}]]
      place_pin -pin_name $port -layer $layer -location $centre -pin_size [list 0.024 $length]
    } else {
      set centre [list [expr {$die_width - $length / 2}] $position]
      place_pin -pin_name $port -layer $layer -location $centre -pin_size [list $length 0.024]
    }
    incr index $step
  }
  um [lindex $tracks $index]
}

set key_ports [bus_ports {key_valid* key_found* key_level* key_data* key_credit*}]
set res_ports [bus_ports {res_valid* res_data* res_credit*}]
set control_ports [bus_ports {clk rst_n scan_en test_mode scan_in* scan_out* part_id* ring_clk ring_rst_n}]
set ring_ports [bus_ports {ring_in* ring_out*}]

set group_gap 1.0
set corner_gap 1.2
set x [expr {$die_width - $corner_gap}]
set x [place_edge $key_ports north M5 $x 2]
set x [place_edge $res_ports north M5 [expr {$x - $group_gap}] 2]
set y [expr {$die_height - $corner_gap}]
set y [place_edge $control_ports east M4 $y 4]
set y [place_edge $ring_ports east M4 [expr {$y - $group_gap}] 2]

set placed [llength [concat $key_ports $res_ports $control_ports $ring_ports]]
if {$placed != [llength [$block getBTerms]]} {
  error "$placed of [llength [$block getBTerms]] ports have a place"
}
puts [format "pins: north edge from x %.1f, east edge from y %.1f" $x $y]

write_db $results/floorplan.odb
write_def $results/floorplan.def
