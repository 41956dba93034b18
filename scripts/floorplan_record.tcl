source [file dirname [file normalize [info script]]]/../flow/common/kit.tcl
source [file dirname [file normalize [info script]]]/../flow/common/spares.tcl

proc stop {message} {
  puts stderr "floorplan record: $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    stop "missing file $path"
  }
  return $path
}

set level [need_env RECORD_LEVEL]
if {$level ni {part top}} {
  stop "RECORD_LEVEL is $level, not part or top"
}
set run [need_env RECORD_RUN]
set def [need_file [need_env RECORD_DEF]]
set out [need_env RECORD_OUT]

# layout
read_lef [need_file $tech_lef]
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef [need_file $lef]
}
set abstract [need_file [need_env RECORD_ABSTRACT]]
read_lef $abstract
read_def $def
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $def"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc point {x y} {
  return "([um $x], [um $y])"
}

proc plain_name {name} {
  return "``[string map {\\ {}} $name]``"
}

# the most frequent step between sorted positions
proc pitch_of {positions} {
  set positions [lsort -integer -unique $positions]
  if {[llength $positions] < 2} {
    return none
  }
  set steps {}
  foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
    dict incr steps [expr {$b - $a}]
  }
  set best 0
  set best_count 0
  dict for {step count} $steps {
    if {$count > $best_count || ($count == $best_count && $step < $best)} {
      set best $step
      set best_count $count
    }
  }
  return [um $best]
}

proc table {title header rows} {
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    if {[llength $row] != [llength $header]} {
      stop "table $title: row {$row} does not match its header"
    }
    set index 0
    foreach cell $row {
      if {$cell eq ""} {
        stop "table $title: empty cell in row {$row}"
      }
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set format [join [lmap width $widths { string cat %-$width s }] "  "]
  set lines [list ".. table:: $title" "" "   $rule" "   [string trimright [format $format {*}$header]]" "   $rule"]
  foreach row $rows {
    lappend lines "   [string trimright [format $format {*}$row]]"
  }
  lappend lines "   $rule" ""
  return [join $lines \n]
}

proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return "[join $lines \n]\n"
}

proc heading {text} {
  return "$text\n[string repeat - [string length $text]]\n"
}

# the edge of a box that lies on the outline, else inside
proc edge_of {box outline} {
  foreach {edge test} {
    north {[$box yMax] >= [$outline yMax]}
    south {[$box yMin] <= [$outline yMin]}
    east {[$box xMax] >= [$outline xMax]}
    west {[$box xMin] <= [$outline xMin]}
  } {
    if $test {
      return $edge
    }
  }
  return inside
}

# Pin shapes of one port group: edges, layers, count, range of centres
# along the edge and the pitch between them.
proc pin_row {label shapes outline} {
  set edges {}
  set layers {}
  set along {}
  foreach shape $shapes {
    lassign $shape layer box
    set edge [edge_of $box $outline]
    if {$edge eq "inside"} {
      stop "pin of $label on $layer at [point [$box xMin] [$box yMin]] is not on the outline"
    }
    dict set edges $edge 1
    dict set layers $layer 1
    if {$edge in {north south}} {
      lappend along [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      lappend along [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set along [lsort -integer $along]
  set axis [expr {[lindex [dict keys $edges] 0] in {north south} ? "x" : "y"}]
  return [list $label [join [dict keys $edges] ", "] [join [dict keys $layers] ", "] [llength $shapes] \
    "$axis [um [lindex $along 0]]" "$axis [um [lindex $along end]]" [pitch_of $along]]
}

proc bus_name {name} {
  regsub {\[\d+\]$} $name {} bus
  return $bus
}

set port_header {Port Edge Layer Pins From To Pitch}

# signal ports by bus, in the given order, and every other port after them
proc port_rows {order} {
  global block die
  set shapes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bus [bus_name [$bterm getName]]
    set placed 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes $bus [list [[$box getTechLayer] getName] $box]
        set placed 1
      }
    }
    if {!$placed} {
      stop "port [$bterm getName] has no pin shape"
    }
  }
  foreach bus $order {
    if {![dict exists $shapes $bus]} {
      stop "no port $bus in the layout"
    }
  }
  set rows {}
  foreach bus [concat $order [lsort [lmap name [dict keys $shapes] { expr {$name in $order ? [continue] : $name} }]]] {
    lappend rows [pin_row [plain_name $bus] [dict get $shapes $bus] $die]
  }
  return $rows
}

# placed macros of the expected masters, and their count
proc macro_rows {expected} {
  global block
  set found {}
  set rows {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] $inst
    }
  }
  foreach name [lsort -dictionary [dict keys $macros]] {
    set inst [dict get $macros $name]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      stop "macro [$inst getName] is not placed"
    }
    dict incr found $master
    set box [$inst getBBox]
    lappend rows [list [plain_name [$inst getName]] [plain_name $master] \
      [point [$box xMin] [$box yMin]] [$inst getOrient] [point [$box xMax] [$box yMax]]]
  }
  dict for {master count} $expected {
    set seen [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$seen != $count} {
      stop "$seen macros of $master in the layout, expected $count"
    }
  }
  return $rows
}

set macro_header {Instance Master Origin Orientation {Far corner}}

# supply straps and rails of the special nets, by net, layer and width
proc strap_rows {} {
  global block
  set groups {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set shape [$box getWireShapeType]
        if {$shape ni {STRIPE FOLLOWPIN RING}} continue
        set horizontal [expr {[$box getDX] > [$box getDY]}]
        set width [expr {min([$box getDX], [$box getDY])}]
        set position [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        set key [list [$net getName] [[$box getTechLayer] getName] $width $horizontal [expr {$shape eq "FOLLOWPIN" ? "rail" : "strap"}]]
        dict lappend groups $key $position
      }
    }
  }
  if {![dict size $groups]} {
    stop "no supply straps in the special nets"
  }
  set rows {}
  foreach key [lsort -command {apply {{a b} {
      set order [string compare [lindex $a 1] [lindex $b 1]]
      if {$order == 0} { set order [string compare [lindex $a 0] [lindex $b 0]] }
      if {$order == 0} { set order [expr {[lindex $a 2] - [lindex $b 2]}] }
      return $order }}} [dict keys $groups]] {
    lassign $key net layer width horizontal use
    set positions [lsort -integer -unique [dict get $groups $key]]
    set axis [expr {$horizontal ? "y" : "x"}]
    lappend rows [list $net $layer $use [expr {$horizontal ? "horizontal" : "vertical"}] [um $width] \
      [pitch_of $positions] [llength $positions] "$axis [um [lindex $positions 0]]" "$axis [um [lindex $positions end]]"]
  }
  return $rows
}

set strap_header {Net Layer Use Direction Width Pitch Count First Last}

# Supply pins: count, size, and the pitch of one net along rows and
# columns. A bump is one pin over several straps, and a strap pin is one
# shape of a pin that covers them all.
proc supply_pin_rows {unit} {
  global block
  set rows {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      stop "no $net supply pins"
    }
    set layers {}
    set sizes {}
    set row_x {}
    set column_y {}
    set pins {}
    foreach bpin [$bterm getBPins] {
      if {$unit eq "pin"} {
        lappend pins [$bpin getBoxes]
      } else {
        foreach box [$bpin getBoxes] {
          lappend pins [list $box]
        }
      }
    }
    foreach boxes $pins {
      set x0 1e12
      set y0 1e12
      set x1 -1e12
      set y1 -1e12
      foreach box $boxes {
        dict set layers [[$box getTechLayer] getName] 1
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
      if {$x0 > $x1} {
        stop "a $net supply pin has no shape"
      }
      dict incr sizes "[um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]]"
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      dict lappend row_x $y $x
      dict lappend column_y $x $y
    }
    set size_text [join [lmap {size count} [lsort -stride 2 -index 1 -integer -decreasing $sizes] { string cat "$count of $size" }] ", "]
    lappend rows [list $net [join [dict keys $layers] ", "] [llength $pins] $size_text \
      [dict size $row_x] [dict size $column_y] [lane_pitch $row_x] [lane_pitch $column_y]]
  }
  return $rows
}

# The pitch within rows (or columns) that hold more than one pin. A bump
# pin covers only the straps under its pad, so its centre can stand off
# the bump's, and unequal steps are given as their mean.
proc lane_pitch {lanes} {
  set steps {}
  dict for {lane positions} $lanes {
    set positions [lsort -integer -unique $positions]
    foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
      lappend steps [expr {$b - $a}]
    }
  }
  if {![llength $steps]} {
    return none
  }
  if {[llength [lsort -unique $steps]] == 1} {
    return [um [lindex $steps 0]]
  }
  set mean [expr {double([tcl::mathop::+ {*}$steps]) / [llength $steps]}]
  return [format "about %.1f" [expr {$mean / $::dbu}]]
}

set supply_header {Net Layer Pins {Pin extent} Rows Columns {Pitch in a row} {Pitch in a column}}

# M6 tracks and the interval that a wire on each one needs
set m6 [$tech findLayer M6]
set m6_tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
  if {$y >= [$die yMin] && $y <= [$die yMax]} {
    lappend m6_tracks $y
  }
}
if {![llength $m6_tracks]} {
  stop "no M6 tracks in $def"
}
set m6_reach [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
array set m6_taken {}

proc take_m6 {low high} {
  global m6_tracks m6_reach m6_taken
  set index 0
  foreach y $m6_tracks {
    if {$y + $m6_reach > $low && $y - $m6_reach < $high} {
      set m6_taken($index) 1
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

# Every M6 shape of the level takes the tracks it comes near: wires,
# straps, vias, pins, and the shapes of the masters placed in it. The
# level's own M6 routing blockages mark the bands and take nothing.
proc take_level_m6 {} {
  global block
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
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
          take_m6 [$shape yMin] [$shape yMax]
        }
      }
    }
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
        take_m6 [$box yMin] [$box yMax]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[is_m6 [$box getTechLayer]]} {
          take_m6 [$box yMin] [$box yMax]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    foreach box [master_m6 [$inst getMaster]] {
      set rect [odb::Rect {*}$box]
      [$inst getTransform] apply $rect
      take_m6 [$rect yMin] [$rect yMax]
    }
  }
}

# M6 obstructions and pins of a master, once per master
proc master_m6 {master} {
  global master_m6_cache
  set name [$master getName]
  if {![info exists master_m6_cache($name)]} {
    set boxes {}
    foreach box [$master getObstructions] {
      if {[is_m6 [$box getTechLayer]]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[is_m6 [$box getTechLayer]]} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set master_m6_cache($name) $boxes
  }
  return $master_m6_cache($name)
}

# free tracks, all and between two heights
proc free_tracks {{low ""} {high ""}} {
  global m6_tracks m6_taken
  set total 0
  set free 0
  set index 0
  foreach y $m6_tracks {
    if {$low eq "" || ($y >= $low && $y <= $high)} {
      incr total
      if {![info exists m6_taken($index)]} {
        incr free
      }
    }
    incr index
  }
  return [list $free $total]
}

proc share_text {counts} {
  lassign $counts free total
  return [format "%d of %d (%.1f%%)" $free $total [expr {100.0 * $free / $total}]]
}

# tracks that fit wholly inside a band
proc band_tracks {low high} {
  global m6_tracks m6_reach
  set count 0
  foreach y $m6_tracks {
    if {$y - $m6_reach >= $low && $y + $m6_reach <= $high} {
      incr count
    }
  }
  return $count
}

proc port_driven {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    stop "port $name is not connected"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    return "[plain_name [$inst getName]] ([plain_name [[$inst getMaster] getName]])"
  }
  return "[llength $loads] pins"
}

# pin position of a port, by the centre of its first shape
proc port_point {name} {
  global block die
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stop "no port $name in the layout"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [edge_of $box $die] \
        [point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  stop "port $name has no pin shape"
}

set entry_ports {clk ring_clk rst_n ring_rst_n}
set entry_header {Port Layer Edge Position Drives}

proc entry_rows {} {
  global entry_ports
  set rows {}
  foreach name $entry_ports {
    lappend rows [concat [list [plain_name $name]] [port_point $name] [list [port_driven $name]]]
  }
  return $rows
}

# Spare clusters as routed. A cluster that has lost a cell, or a cell out
# of reach, stops the record.
proc spare_text {label} {
  global spare_kit
  set review [spare_review 0]
  if {[llength [dict get $review faults]]} {
    stop [join [dict get $review faults] "; "]
  }
  set rows {}
  foreach row [dict get $review rows] {
    lassign $row cluster x y cells served farthest
    lappend rows [list "``spare_${cluster}_*``" [format "(%.3f, %.3f)" $x $y] $cells $served [format %.1f $farthest]]
  }
  set text [table "$label spare clusters" {Cluster Centre Cells {Cells served} {Farthest cell}} $rows]
  append text \n [paragraph [format "The %d clusters hold %d spare cells (%.1f um2), %.2f%% of the level's %d\
placed cells without taps and fill. Each holds one cell of every kind (%s). The centre is the mean of the\
cluster's cell centres. A cell is served by the cluster whose centre is nearest to its own centre in\
Manhattan distance, and the farthest cell of the level stands %.1f um from it." \
    [dict get $review clusters] [dict get $review cells] [dict get $review area] [expr {100 * [dict get $review share]}] \
    [dict get $review total] [join [lmap kind [dict keys $spare_kit] { string cat ``$kind`` }] ", "] [dict get $review worst]]]
  return $text
}

set core [$block getCoreArea]
set die_width [$die dx]
set die_height [$die dy]
set aspect [format %.3f [expr {double(max($die_width, $die_height)) / min($die_width, $die_height)}]]

set text {}

if {$level eq "part"} {
  lappend text [heading Partition]
  lappend text [paragraph "The partition ``[$block getName]`` is measured in its own R0 frame, with the origin at\
its south-west corner. Positions and sizes are in um."]
  lappend text [table "Partition outline" {Item Value} [list \
    [list Die "[um $die_width] x [um $die_height]"] \
    [list Core "[um [$core dx]] x [um [$core dy]], from [point [$core xMin] [$core yMin]]\
to [point [$core xMax] [$core yMax]]"] \
    [list {Aspect ratio} $aspect]]]

  lappend text [table "Partition ports" $port_header [port_rows {
    key_valid key_found key_level key_data key_credit
    res_valid res_data res_credit
    ring_in ring_out
    scan_in scan_out scan_en test_mode
    clk ring_clk rst_n ring_rst_n part_id}]]

  lappend text [table "Partition macros" $macro_header [macro_rows {fakeram7_128x64 6 fakeram_256x64 2}]]

  # the bands are the partition's own M6 routing blockages
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[is_m6 [$box getTechLayer]]} {
      lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  if {![llength $bands]} {
    stop "no M6 bands (routing blockages on M6) in $def"
  }
  # the top sees the partition through its abstract
  set part_master [[ord::get_db] findMaster [$block getName]]
  if {$part_master eq "NULL"} {
    stop "the abstract $abstract holds no macro [$block getName]"
  }
  if {[$part_master getWidth] != $die_width || [$part_master getHeight] != $die_height} {
    stop "the abstract's size differs from the layout's die"
  }
  take_level_m6
  foreach box [master_m6 $part_master] {
    take_m6 [lindex $box 1] [lindex $box 3]
  }
  set rows {}
  set index 0
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high x0 x1
    lassign [free_tracks $low $high] free total
    lappend rows [list $index "y [um $low]" "y [um $high]" [um [expr {$high - $low}]] "x [um $x0] to [um $x1]" \
      [band_tracks $low $high] $free]
    incr index
  }
  lappend text [table "M6 bands of the partition" {Band From To Height Across Tracks Free} $rows]
  lappend text [paragraph "Of the partition's M6 tracks [share_text [free_tracks]] are free. A track is free when no\
M6 shape of the partition or of its abstract comes within a wire's spacing of it."]

  lappend text [table "Partition supply straps" $strap_header [strap_rows]]
  lappend text [table "Partition supply pins" $supply_header [supply_pin_rows shape]]

  lappend text [table "Partition clock and reset pins" $entry_header [entry_rows]]

  lappend text [spare_text Partition]
}

if {$level eq "top"} {
  set part_master [[ord::get_db] findMaster tle_part]
  if {$part_master eq "NULL"} {
    stop "the abstract $abstract holds no macro tle_part"
  }
  set parts {}
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getMaster] ne $part_master} {
      stop "no partition $name in $def"
    }
    dict set parts $name $inst
  }
  proc part_box {name} {
    return [[dict get $::parts $name] getBBox]
  }

  lappend text [heading Top]
  lappend text [paragraph "The top ``[$block getName]`` is measured in its own frame, with the origin at its\
south-west corner, and the partitions as their abstract. Positions and sizes are in um."]
  lappend text [table "Top outline" {Item Value} [list \
    [list Die "[um $die_width] x [um $die_height]"] \
    [list {Rows (arm)} "[um [$core dx]] x [um [$core dy]], from [point [$core xMin] [$core yMin]]\
to [point [$core xMax] [$core yMax]]"] \
    [list {Aspect ratio} $aspect]]]

  set rows {}
  dict for {name inst} $parts {
    set box [$inst getBBox]
    lappend rows [list [plain_name $name] [point [$box xMin] [$box yMin]] [$inst getOrient] [point [$box xMax] [$box yMax]]]
  }
  lappend text [table "Partition placements" {Instance Origin Orientation {Far corner}} $rows]

  # Gaps between the partitions: the channel of each row and the arm
  # between the rows. Cells with signal pins inside them are counted.
  proc cells_inside {x0 y0 x1 y1} {
    global block
    set cells 0
    set macros 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getName] eq "tle_part"} continue
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
          break
        }
      }
      if {!$signals} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        if {[$master isBlock]} {
          incr macros
        } else {
          incr cells
        }
      }
    }
    return [list $cells $macros]
  }
  set rows {}
  foreach {label west east} {{South channel} u_part0 u_part1 {North channel} u_part2 u_part3} {
    set a [part_box $west]
    set b [part_box $east]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {[$b xMin] <= [$a xMax]} {
      stop "$west and $east overlap"
    }
    lassign [cells_inside [$a xMax] $y0 [$b xMin] $y1] cells macros
    lappend rows [list $label "[plain_name $west] and [plain_name $east]" "[um [$a xMax]] to [um [$b xMin]]" \
      "[um $y0] to [um $y1]" [um [expr {[$b xMin] - [$a xMax]}]] [um [expr {$y1 - $y0}]] $cells $macros]
  }
  set arm_y0 [expr {max([[part_box u_part0] yMax], [[part_box u_part1] yMax])}]
  set arm_y1 [expr {min([[part_box u_part2] yMin], [[part_box u_part3] yMin])}]
  if {$arm_y1 <= $arm_y0} {
    stop "the south and north partitions overlap"
  }
  lassign [cells_inside [$die xMin] $arm_y0 [$die xMax] $arm_y1] cells macros
  lappend rows [list Arm "south and north rows" "[um [$die xMin]] to [um [$die xMax]]" "[um $arm_y0] to [um $arm_y1]" \
    [um [$die dx]] [um [expr {$arm_y1 - $arm_y0}]] $cells $macros]
  lappend text [table "Channels and arm" {Gap Between x y Width Height Cells Macros} $rows]

  lappend text [table "Top ports" $port_header [port_rows {
    req_valid req_ready req_keep req_data
    rsp_valid rsp_ready rsp_keep rsp_data
    ring_in ring_out ring_ready
    scan_in scan_out scan_en test_mode
    clk ring_clk rst_n ring_rst_n}]]

  # partition pins as placed in the top, grouped by bus family
  set families {
    {``key_*``} {^key_}
    {``res_*``} {^res_}
    {``ring_in``, ``ring_out``} {^ring_(in|out)$}
    {clocks, resets, scan, ``part_id``} {^(clk|ring_clk|rst_n|ring_rst_n|scan_.*|test_mode|part_id)$}
  }
  set rows {}
  dict for {name inst} $parts {
    set shapes {}
    foreach mterm [$part_master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set bus [bus_name [$mterm getName]]
      set family ""
      foreach {label pattern} $families {
        if {[regexp $pattern $bus]} {
          set family $label
          break
        }
      }
      if {$family eq ""} {
        stop "partition pin [$mterm getName] belongs to no group"
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          [$inst getTransform] apply $rect
          dict lappend shapes $family [list [[$box getTechLayer] getName] $rect]
        }
      }
    }
    foreach {label pattern} $families {
      if {![dict exists $shapes $label]} {
        stop "the abstract has no pins of $label"
      }
      lappend rows [concat [list [plain_name $name]] [pin_row $label [dict get $shapes $label] [$inst getBBox]]]
    }
  }
  lappend text [table "Partition pins in the top" [concat Instance {Group Edge Layer Pins From To Pitch}] $rows]
  lappend text [paragraph "The edge is that of the partition's placed outline."]

  lappend text [table "Top macros" $macro_header [macro_rows {fakeregfile_64x64 14 tle_part 4}]]

  # The bands over each row are the gaps in the abstract's M6 blockage,
  # as each placement turns them. The top keeps its own M6 blockage over
  # them across the row.
  proc abstract_bands {inst} {
    set outline [$inst getBBox]
    set rows {}
    foreach box [master_m6 [$inst getMaster]] {
      set rect [odb::Rect {*}$box]
      [$inst getTransform] apply $rect
      lappend rows [list [$rect yMin] [$rect yMax]]
    }
    set bands {}
    set edge [$outline yMin]
    foreach row [lsort -integer -index 0 $rows] {
      lassign $row low high
      if {$low > $edge} {
        lappend bands [list $edge $low]
      }
      set edge [expr {max($edge, $high)}]
    }
    return $bands
  }
  set top_blockages {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[is_m6 [$box getTechLayer]]} {
      lappend top_blockages $box
    }
  }
  proc kept_by_top {low high} {
    foreach box $::top_blockages {
      if {[$box yMin] <= $low && [$box yMax] >= $high} {
        return "x [um [$box xMin]] to [um [$box xMax]]"
      }
    }
    return "not kept"
  }
  take_level_m6
  set band_rows {}
  set row_shares {}
  foreach {row west east} {South u_part0 u_part1 North u_part2 u_part3} {
    set bands [abstract_bands [dict get $parts $west]]
    if {![llength $bands]} {
      stop "the abstract leaves no M6 band open in $west"
    }
    if {$bands ne [abstract_bands [dict get $parts $east]]} {
      stop "the M6 bands of $west and $east do not line up"
    }
    set index 0
    foreach band $bands {
      lassign $band low high
      lassign [free_tracks $low $high] free total
      lappend band_rows [list "$row $index" "y [um $low]" "y [um $high]" [um [expr {$high - $low}]] \
        [kept_by_top $low $high] [band_tracks $low $high] $free]
      incr index
    }
    set box [part_box $west]
    lappend row_shares [list "$row row, y [um [$box yMin]] to [um [$box yMax]]" [share_text [free_tracks [$box yMin] [$box yMax]]]]
  }
  lappend text [table "M6 bands in the top" {Band From To Height {Top blockage} Tracks Free} $band_rows]
  lappend row_shares [list "Whole die" [share_text [free_tracks]]]
  lappend text [table "Free M6 tracks in the top" {Span {Free tracks}} $row_shares]
  lappend text [paragraph "A track is free in the top when no M6 shape of the top or of a placed master, the\
partitions' abstracts included, comes within a wire's spacing of it anywhere across the die."]

  lappend text [table "Top supply straps" $strap_header [strap_rows]]
  lappend text [paragraph "The 0.544 um M7 rows count the core's straps, 10.8 um apart, together with two\
pairs over each buffer macro, tied to M6 below and M8 above. Those pairs were added for the 1.2 GHz grade\
(release 1.4). The drop analysis joins each macro's current at its centre, and with the core's M7 alone\
the top's worst drop at the grade's power was estimated at 2.2% of the supply, beside the buffer macros,\
over the top's 2% share."]
  lappend text [table "Bump pins" $supply_header [supply_pin_rows pin]]
  lappend text [paragraph "A bump pin covers only the M9 straps of its net under the pad, so its\
extent across the straps is less than the pad, and its centre in x can stand off the bump's. The pitch\
in a row is then the mean step."]

  lappend text [table "Top clock and reset pins" $entry_header [entry_rows]]

  # the clock root buffer, which the layout names clk_root with a number
  set roots {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_root\d*$} [$inst getName]]} {
      lappend roots $inst
    }
  }
  if {[llength $roots] != 1} {
    stop "[llength $roots] clock root buffers (clk_root) in the layout, expected 1"
  }
  set clock_root [lindex $roots 0]
  set root_box [$clock_root getBBox]
  set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
  set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]
  set centre_x [expr {([[part_box u_part0] xMax] + [[part_box u_part3] xMin]) / 2}]
  set centre_y [expr {([[part_box u_part0] yMax] + [[part_box u_part3] yMin]) / 2}]
  lappend text [paragraph "The clock root buffer [plain_name [$clock_root getName]] ([plain_name [[$clock_root getMaster] getName]])\
stands with its centre at [point $root_x $root_y], and the centre of the cross is at [point $centre_x $centre_y]."]

  set rows {}
  dict for {name inst} $parts {
    set row [list [plain_name $name]]
    foreach port $entry_ports {
      set mterm [$part_master findMTerm $port]
      if {$mterm eq "NULL"} {
        stop "the abstract has no pin $port"
      }
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      [$inst getTransform] apply $rect
      set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
      lappend row [point $x $y]
      if {$port eq "clk"} {
        lappend row [um [expr {abs($x - $root_x) + abs($y - $root_y)}]]
      }
    }
    lappend rows $row
  }
  lappend text [table "Partition clock and reset pins in the top" \
    {Instance clk {From the root} ring_clk rst_n ring_rst_n} $rows]
  lappend text [paragraph "The distance from the root is the Manhattan distance from the centre of the clock\
root buffer to the partition's ``clk`` pin."]

  lappend text [spare_text Top]
}

set text [join $text \n]
if {$level eq "top"} {
  set part_section [need_file [need_env RECORD_PART_SECTION]]
  set handle [open $part_section]
  set part_text [read $handle]
  close $handle
  set header [list \
    ".. Generated by scripts/floorplan_record.tcl (make floorplan-record) from the" \
    "   routed layouts of the partition and the top and from the partition's" \
    "   abstract. Not edited by hand: rerun the target after a layout changes." \
    "" \
    "These tables are measured from the routed layouts of run $run." \
    ""]
  set text "[join $header \n]\n$part_text\n$text"
}
set temporary $out.[pid]
set handle [open $temporary w]
puts -nonewline $handle "[string trimright $text]\n"
close $handle
file rename -force $temporary $out
puts "floorplan record: $level written to $out"
