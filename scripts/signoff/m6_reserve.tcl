source [file dirname [file normalize [info script]]]/layout.tcl
set check_name M6_RESERVE

set abstract [need_file [need_env M6_ABSTRACT]]
read_layout [need_env M6_DEF] [list $abstract]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set reserve_share [need_env M6_SHARE]

set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  cannot_run "the abstract $abstract holds no macro [$block getName]"
}
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  cannot_run "the abstract's size differs from the layout's die"
}

# A track is free when a minimum-width wire on it keeps the minimum spacing
# to every M6 shape of the partition and of its abstract.
set tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
  if {$y >= [$die yMin] && $y <= [$die yMax]} {
    lappend tracks $y
  }
}
set track_count [llength $tracks]
if {!$track_count} {
  cannot_run "no M6 tracks in [need_env M6_DEF]"
}
set reach [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
array set taken {}
array set taken_by {}

proc take {low high source} {
  global tracks reach taken taken_by
  set index 0
  foreach y $tracks {
    if {$y + $reach > $low && $y - $reach < $high} {
      set taken($index) 1
      set taken_by($source) 1
    }
    incr index
  }
}

proc is_m6 {layer} {
  return [expr {$layer ne "NULL" && [$layer getName] eq "M6"}]
}

proc via_on_m6 {via} {
  return [expr {$via ne "NULL" && ([is_m6 [$via getTopLayer]] || [is_m6 [$via getBottomLayer]])}]
}

# signal wires and their vias
set signal_shapes 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {![via_on_m6 $via]} continue
      } elseif {![is_m6 [$shape getTechLayer]]} {
        continue
      }
      incr signal_shapes
      take [$shape yMin] [$shape yMax] signal
    }
  }
}

# supply straps and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {![via_on_m6 $via]} continue
      } elseif {![is_m6 [$box getTechLayer]]} {
        continue
      }
      take [$box yMin] [$box yMax] supply
    }
  }
}

# pins of the layout
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[is_m6 [$box getTechLayer]]} {
        take [$box yMin] [$box yMax] pins
      }
    }
  }
}

# the abstract, as the top reads it
foreach box [$master getObstructions] {
  if {[is_m6 [$box getTechLayer]]} {
    take [$box yMin] [$box yMax] abstract
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[is_m6 [$box getTechLayer]]} {
        take [$box yMin] [$box yMax] abstract
      }
    }
  }
}

# the partition's own routing blockages mark the bands
set band_tracks 0
set band_free 0
set band_height 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {![is_m6 [$box getTechLayer]]} continue
  incr band_height [$box dy]
  set index 0
  foreach y $tracks {
    if {$y - $reach >= [$box yMin] && $y + $reach <= [$box yMax]} {
      incr band_tracks
      if {![info exists taken($index)]} {
        incr band_free
      }
    }
    incr index
  }
}

set free [expr {$track_count - [array size taken]}]
set share [expr {double($free) / $track_count}]
say [format "M6 tracks %d, free %d (%.1f%%), inside the bands %d, of them free %d" \
  $track_count $free [expr {100 * $share}] $band_tracks $band_free]
say [format "bands %.1f%% of the partition's height" [expr {100.0 * $band_height / [$die dy]}]]
say "M6 shapes of signal nets $signal_shapes, tracks taken by: [lsort [array names taken_by]]"
say [format "target: at least %.1f%% of the tracks free" [expr {100 * $reserve_share}]]
verdict [expr {$share < $reserve_share}]
