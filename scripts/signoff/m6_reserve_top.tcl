source [file dirname [file normalize [info script]]]/layout.tcl
set check_name M6_RESERVE_TOP

set abstract [need_file [need_env M6_ABSTRACT]]
set reserve_share [need_env M6_SHARE]
set layout [need_env M6_DEF]
if {[catch {read_layout $layout [list $abstract]} message]} {
  cannot_run "$layout could not be read: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set die [$block getDieArea]

set file [open $abstract]
set abstract_text [read $file]
close $file
if {![regexp -line {^\s*MACRO\s+(\S+)} $abstract_text -> macro]} {
  cannot_run "$abstract holds no macro"
}
set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} {
  cannot_run "the macro $macro of $abstract was not read"
}

proc is_m6 {layer} {
  return [expr {$layer ne "NULL" && [$layer getName] eq "M6"}]
}

# The bands are the rows that the abstract's M6 obstruction leaves open. An
# obstruction narrower than the partition still closes its whole row.
set blocked {}
foreach box [$master getObstructions] {
  if {[is_m6 [$box getTechLayer]]} {
    lappend blocked [list [$box yMin] [$box yMax]]
  }
}
if {![llength $blocked]} {
  cannot_run "the abstract of $macro has no M6 obstruction, so it marks no bands"
}
set openings {}
set covered 0
foreach row [lsort -integer -index 0 $blocked] {
  lassign $row low high
  if {$low > $covered} {
    lappend openings [list $covered $low]
  }
  set covered [expr {max($covered, $high)}]
}
if {$covered < [$master getHeight]} {
  lappend openings [list $covered [$master getHeight]]
}
if {![llength $openings]} {
  cannot_run "the abstract of $macro leaves no M6 band open"
}

# the bands over each placement
set placements {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro} {
    lappend placements [$inst getName]
  }
}
set placements [lsort $placements]
if {[llength $placements] != 4} {
  cannot_run "expected four placements of $macro in $layout, found [llength $placements]"
}
set regions {}
foreach name $placements {
  set inst [$block findInst $name]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    cannot_run "$name is turned to [$inst getOrient], which sets its bands across the M6 tracks"
  }
  set box [$inst getBBox]
  set area($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set transform [$inst getTransform]
  set bands($name) {}
  foreach opening $openings {
    set rect [odb::Rect 0 [lindex $opening 0] [$master getWidth] [lindex $opening 1]]
    $transform apply $rect
    lappend bands($name) [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  set bands($name) [lsort -integer -index 1 $bands($name)]
  lappend regions $name
}

# rows of placements, and the channel between neighbours in a row
set rows {}
foreach placed [lsort -integer -index 2 [lmap name $placements {list $name {*}$area($name)}]] {
  if {[llength $rows] && [lindex $placed 2] < [lindex $rows end 0 4]} {
    lset rows end end+1 $placed
  } else {
    lappend rows [list $placed]
  }
}
set misaligned {}
foreach row $rows {
  set row [lsort -integer -index 1 $row]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lassign $west west_name west_x0 west_y0 west_x1 west_y1
    lassign $east east_name east_x0 east_y0 east_x1 east_y1
    if {$east_x0 <= $west_x1} continue
    set name "channel $west_name-$east_name"
    set area($name) [list $west_x1 [expr {max($west_y0, $east_y0)}] $east_x0 [expr {min($west_y1, $east_y1)}]]
    set west_rows [lmap band $bands($west_name) {list [lindex $band 1] [lindex $band 3]}]
    if {$west_rows ne [lmap band $bands($east_name) {list [lindex $band 1] [lindex $band 3]}]} {
      lappend misaligned "$west_name and $east_name"
    }
    set bands($name) {}
    foreach west_band $bands($west_name) {
      foreach east_band $bands($east_name) {
        set low [expr {max([lindex $west_band 1], [lindex $east_band 1])}]
        set high [expr {min([lindex $west_band 3], [lindex $east_band 3])}]
        if {$high > $low} {
          lappend bands($name) [list $west_x1 $low $east_x0 $high]
        }
      }
    }
    lappend regions $name
  }
}

# M6 shapes of the top, then of the abstract at each placement
set shapes {}

proc add_shape {kind owner box_x0 box_y0 box_x1 box_y1} {
  lappend ::shapes [list $kind $owner $box_x0 $box_y0 $box_x1 $box_y1]
}

proc add_via {kind owner via x y} {
  foreach box [$via getBoxes] {
    if {[is_m6 [$box getTechLayer]]} {
      add_shape $kind $owner [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}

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
        if {$via eq "NULL"} {
          cannot_run "a via of net [$net getName] has no definition"
        }
        lassign [$shape getViaXY] x y
        add_via via "net [$net getName]" $via $x $y
      } elseif {[is_m6 [$shape getTechLayer]]} {
        add_shape wire "net [$net getName]" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          if {[is_m6 [$part getTechLayer]]} {
            add_shape "special via" "net [$net getName]" [$part xMin] [$part yMin] [$part xMax] [$part yMax]
          }
        }
      } elseif {[is_m6 [$box getTechLayer]]} {
        add_shape "special wire" "net [$net getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[is_m6 [$box getTechLayer]]} {
        add_shape pin "port [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# cells of the top that draw on M6, the partitions included
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  set cell_name [$cell getName]
  if {![info exists cell_boxes($cell_name)]} {
    set cell_boxes($cell_name) {}
    foreach box [$cell getObstructions] {
      if {[is_m6 [$box getTechLayer]]} {
        lappend cell_boxes($cell_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach mterm [$cell getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[is_m6 [$box getTechLayer]]} {
            lappend cell_boxes($cell_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  if {![llength $cell_boxes($cell_name)]} continue
  set kind [expr {$cell_name eq $macro ? "abstract" : "cell"}]
  set transform [$inst getTransform]
  foreach box $cell_boxes($cell_name) {
    set rect [odb::Rect {*}$box]
    $transform apply $rect
    add_shape $kind "instance [$inst getName]" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# M6 tracks, and the reach of a minimum-width wire on one
set grid [$block findTrackGrid $m6]
if {$grid eq "NULL"} {
  cannot_run "$layout has no M6 tracks"
}
set tracks {}
foreach y [lsort -integer -unique [$grid getGridY]] {
  if {$y >= [$die yMin] && $y <= [$die yMax]} {
    lappend tracks $y
  }
}
if {![llength $tracks]} {
  cannot_run "$layout has no M6 tracks inside its die"
}
set reach [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set area(engine) [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set bands(engine) {}
lappend regions engine

# index of the first track at or above a height
proc track_index {y} {
  return [expr {[lsearch -integer -sorted -bisect $::tracks [expr {$y - 1}]] + 1}]
}

foreach region $regions {
  lassign $area($region) x0 y0 x1 y1
  set first($region) [track_index $y0]
  set last($region) [expr {[track_index [expr {$y1 + 1}]] - 1}]
}

# A track is taken in a region when a minimum-width wire on it would come
# closer than the minimum spacing to any M6 shape above that region.
array set taken {}
set intrusions {}
set top_count 0
foreach shape $shapes {
  lassign $shape kind owner x0 y0 x1 y1
  if {$kind ne "abstract"} {
    incr top_count
    incr kind_count($kind)
  }
  set low [track_index [expr {$y0 - $reach + 1}]]
  set high [expr {[track_index [expr {$y1 + $reach}]] - 1}]
  foreach region $regions {
    lassign $area($region) region_x0 region_y0 region_x1 region_y1
    if {$x1 <= $region_x0 || $x0 >= $region_x1 || $y1 + $reach <= $region_y0 || $y0 - $reach >= $region_y1} continue
    for {set index [expr {max($low, $first($region))}]} {$index <= min($high, $last($region))} {incr index} {
      set taken($region,$index) 1
    }
    if {$kind eq "abstract"} continue
    set number 0
    foreach band $bands($region) {
      incr number
      lassign $band band_x0 band_y0 band_x1 band_y1
      if {$x0 < $band_x1 && $x1 > $band_x0 && $y0 < $band_y1 && $y1 > $band_y0} {
        lappend intrusions [list $region $number $kind $owner $x0 $y0 $x1 $y1]
      }
    }
  }
}

# free tracks and band tracks in each region
say [format "M6 tracks on a %.3f um pitch, a wire reaching %.3f um from its track" \
  [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]] [microns $reach]]
set band_rows(engine) {}
foreach region $regions {
  if {$region ne "engine"} {
    set band_rows($region) $bands($region)
    foreach band $bands($region) {
      lappend band_rows(engine) [list [$die xMin] [lindex $band 1] [$die xMax] [lindex $band 3]]
    }
  }
}
set band_rows(engine) [lsort -unique $band_rows(engine)]
say [format "%-24s %7s %7s %6s %11s %10s %7s" region tracks free bands "band tracks" "band free" share]
set short {}
set crowded {}
foreach region $regions {
  set count [expr {$last($region) - $first($region) + 1}]
  set free 0
  set band_tracks 0
  set band_free 0
  for {set index $first($region)} {$index <= $last($region)} {incr index} {
    set y [lindex $tracks $index]
    set open [expr {![info exists taken($region,$index)]}]
    incr free $open
    foreach band $band_rows($region) {
      if {$y - $reach >= [lindex $band 1] && $y + $reach <= [lindex $band 3]} {
        incr band_tracks
        incr band_free $open
        break
      }
    }
  }
  set share [expr {$count ? double($band_free) / $count : 0.0}]
  say [format "%-24s %7d %7d %6d %11d %10d %6.1f%%" $region $count $free [llength $band_rows($region)] \
    $band_tracks $band_free [expr {100 * $share}]]
  if {$region in $placements && $share < $reserve_share} {
    lappend short $region
  }
  if {$region ne "engine" && $band_free < $band_tracks} {
    lappend crowded [list $region [expr {$band_tracks - $band_free}] $band_tracks]
  }
  if {$region ne "engine" && $band_tracks == 0} {
    cannot_run "no M6 track fits in the bands over $region"
  }
}
say "The share counts the free tracks inside the bands. A track over the engine is free only where"
say "nothing on M6 lies along the whole die width."

set summary {}
foreach kind [lsort [array names kind_count]] {
  lappend summary "$kind $kind_count($kind)"
}
say "top M6 shapes $top_count ([join $summary {, }])"

say "top M6 shapes inside the bands: [llength $intrusions]"
set shown 0
foreach intrusion $intrusions {
  lassign $intrusion region number kind owner x0 y0 x1 y1
  if {[incr shown] > 200} {
    say "  and [expr {[llength $intrusions] - 200}] more"
    break
  }
  say [format "  %s band %d: %s of %s, (%.3f %.3f) (%.3f %.3f)" $region $number $kind $owner \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}
foreach pair $misaligned {
  say "bands of $pair do not line up across their channel"
}
foreach entry $crowded {
  lassign $entry region lost band_tracks
  say "$lost of the $band_tracks band tracks over $region are taken"
}
foreach region $short {
  say [format "%s keeps less than %.1f%% of its M6 tracks free" $region [expr {100 * $reserve_share}]]
}
say [format "target: every band track free, and at least %.1f%% of the tracks over each partition free" \
  [expr {100 * $reserve_share}]]
verdict [expr {[llength $intrusions] + [llength $misaligned] + [llength $crowded] + [llength $short]}]
