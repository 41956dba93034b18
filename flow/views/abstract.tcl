set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../top/procs.tcl
set_thread_count 4

read_db $env(VIEW_LAYOUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# The rectangles of the die outside the given holes, cut into columns at
# every hole edge, so that each column holds whole holes only.
proc die_outside {holes} {
  set die [[ord::get_db_block] getDieArea]
  set edges [list [$die xMin] [$die xMax]]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    lappend edges [expr {max($x0, [$die xMin])}] [expr {min($x1, [$die xMax])}]
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} {
        lappend boxes [list $left $bottom $right $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < [$die yMax]} {
      lappend boxes [list $left $bottom $right [$die yMax]]
    }
  }
  return $boxes
}

# free M6 bands
# The bands are derived from the partition abstract as the floorplan derives
# them, and the floorplan's own M6 blockages are taken out of this session,
# or the writer would close the bands with them.
set bands {}
foreach band [concat [partition_bands u_part0 u_part1] [partition_bands u_part2 u_part3]] {
  lappend bands [lmap value $band { ord::microns_to_dbu $value }]
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# bump pins on M9
set bumps {}
set m9 [$tech findLayer M9]
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m9} {
        lappend bumps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {![llength $bumps]} {
  error "no VDD or VSS pin on M9 in $env(VIEW_LAYOUT)"
}

# The M9 straps and their vias lie under the bump pins, so they are left
# out of this session to keep the pins open.
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set top [$via getTopLayer]
      } else {
        set top [$box getTechLayer]
      }
      if {$top eq $m9} {
        lappend straps $box
      }
    }
  }
}
foreach box $straps {
  odb::dbSBox_destroy $box
}

# The pad layer above M9 stays open for the bumps.
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  switch $name {
    M6 { set holes $bands }
    M9 { set holes $bumps }
    default { set holes {} }
  }
  foreach box [die_outside $holes] {
    odb::dbObstruction_create $block [$tech findLayer $name] {*}$box
  }
}

write_abstract_lef $env(VIEW_LEF)
