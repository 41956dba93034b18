# Each cluster holds one cell of every kind below, named
# spare_<cluster>_<kind>. Gate inputs and the flop's data input hang on the
# cluster's tie cell (net spare_<cluster>_low), and gate outputs are open.
# The flop is clocked by the root clock and joins a scan chain like any
# other scan flop, because a flop with a tied clock counts as an unclocked
# register and stops the constraint checks. Until the chains are stitched
# its scan input loops back from its own output, as scan_swap leaves the
# others.
set spare_kit {
  tie     TIELOx1_ASAP7_75t_L
  inv_x2  INVx2_ASAP7_75t_L
  inv_x4  INVx4_ASAP7_75t_L
  buf_x2  BUFx2_ASAP7_75t_L
  buf_x4  BUFx4_ASAP7_75t_L
  nand2   NAND2x1_ASAP7_75t_L
  nor2    NOR2x1_ASAP7_75t_L
  and2    AND2x2_ASAP7_75t_L
  or2     OR2x2_ASAP7_75t_L
  aoi21   AOI21x1_ASAP7_75t_L
  oai21   OAI21x1_ASAP7_75t_L
  xor2    XOR2x2_ASAP7_75t_L
  flop    SDFHx1_ASAP7_75t_L
}

# Clusters stand on a square lattice over the row area, and the pitch is
# set so that the spares come to the share of the level's cells that the
# flow asks for. The placement stage and the floorplan record hold them
# within this range.
set spare_share_range {0.010 0.020}

# Distance is Manhattan, from a cell's centre to the mean of its nearest
# cluster's cell centres. Clusters are laid out for the aim over the row
# area within the fringe of the placed cells, which leaves room for
# legalization to move them and for the cells of later stages. A negative
# fringe takes every row site.
set spare_limit 30.0
set spare_aim 24.0
set spare_fringe 10.0

proc spare_cluster_of {inst} {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
    return [list $cluster $kind]
  }
  return {}
}

# the level's own standard cells, without taps, fill and spares
proc spare_function_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} continue
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    if {[llength [spare_cluster_of $inst]]} continue
    lappend cells $inst
  }
  return $cells
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Points along the middle of every row, a step apart, that lie within the
# fringe of a placed cell in x and y. The rows are cut around the macros,
# so the points avoid them and their halos, and the fringe keeps them off
# row area that holds no logic.
proc spare_sites {step fringe} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($step * $dbu)}]
  set reach [expr {int(ceil($fringe * $dbu / $step))}]
  set near [dict create]
  set every [expr {$fringe < 0}]
  foreach inst [expr {$every ? {} : [spare_function_cells]}] {
    lassign [spare_centre $inst] x y
    set column [expr {$x / $step}]
    set row [expr {$y / $step}]
    if {[dict exists $near [list $column $row]]} continue
    for {set i -$reach} {$i <= $reach} {incr i} {
      for {set j -$reach} {$j <= $reach} {incr j} {
        dict set near [list [expr {$column + $i}] [expr {$row + $j}]] 1
      }
    }
  }
  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      if {$every || [dict exists $near [list [expr {$x / $step}] [expr {$y / $step}]]]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Points are taken into the lattice square around each point. A square with
# points gets a cluster at its point nearest the mean of its points, which
# is always on a row.
proc spare_anchors {points pitch} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tiles [dict create]
  foreach point $points {
    lassign $point x y
    set key [list [expr {int(($x - [$core xMin]) / $pitch)}] [expr {int(($y - [$core yMin]) / $pitch)}]]
    dict lappend tiles $key $point
  }
  set anchors {}
  dict for {key members} $tiles {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $members {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set mean_x [expr {$sum_x / [llength $members]}]
    set mean_y [expr {$sum_y / [llength $members]}]
    set best ""
    set best_distance 0
    foreach point $members {
      set distance [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend anchors $best
  }
  return $anchors
}

# Nearest anchor of every point, and the farthest point from its own.
proc spare_coverage {points anchors} {
  set worst 0
  set worst_point ""
  foreach point $points {
    lassign $point x y
    set nearest ""
    foreach anchor $anchors {
      set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point $point
    }
  }
  list $worst $worst_point
}

# Creates the clusters over the placed cells of the block, about the share
# of its cells given, with the flops on the clock net given. Run after
# global placement and before the scan chains are stitched, so that every
# spare flop joins a chain.
proc insert_spares {clock share} {
  global spare_kit spare_aim spare_fringe scan_twin
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [$block findNet $clock]
  if {$clock_net eq "NULL"} {
    error "spares: no clock net $clock"
  }

  # the scan enable as the other scan flops take it, behind its port buffer
  set enable ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twin]} {
      set enable [[$inst findITerm SE] getNet]
      break
    }
  }
  if {$enable eq "" || $enable eq "NULL"} {
    error "spares: no scan flop with a scan enable"
  }

  # The clusters cover the row area around the cells placed so far and not
  # only the cells, so that the tree and repair cells of later stages are
  # within reach too.
  set points [spare_sites 2.0 $spare_fringe]
  set kinds [expr {[llength $spare_kit] / 2}]
  set wanted [expr {max(1, round($share * [llength [spare_function_cells]] / $kinds))}]

  # lattice pitch for the wanted cluster count, from the core's side
  set core [$block getCoreArea]
  set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $wanted)}]
  for {set round 0} {$round < 8} {incr round} {
    set anchors [spare_anchors $points $pitch]
    set pitch [expr {$pitch * sqrt(double([llength $anchors]) / $wanted)}]
  }
  set anchors [spare_anchors $points $pitch]
  set lattice [llength $anchors]

  # further clusters on the farthest points until all are within the aim
  set aim [expr {$spare_aim * $dbu}]
  while {1} {
    lassign [spare_coverage $points $anchors] worst point
    if {$worst <= $aim} break
    lappend anchors $point
  }

  # each cluster as one run of cells on the row under its anchor
  set width 0
  set masters [dict create]
  dict for {kind name} $spare_kit {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    dict set masters $kind $master
    incr width [$master getWidth]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set cluster 0
  foreach anchor $anchors {
    lassign $anchor x y
    set row ""
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
        set row $candidate
        break
      }
    }
    if {$row eq ""} {
      error "spares: no row under cluster $cluster"
    }
    set box [$row getBBox]
    set left [expr {max([$box xMin], min([$box xMax] - $width, $x - $width / 2))}]
    set left [expr {[$box xMin] + ($left - [$box xMin]) / $site_width * $site_width}]

    set low [odb::dbNet_create $block spare_${cluster}_low]
    set chain [odb::dbNet_create $block spare_${cluster}_scan]
    dict for {kind master} $masters {
      set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus PLACED
      incr left [$master getWidth]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "tie"} {
          if {[$iterm isOutputSignal]} {
            $iterm connect $low
          }
        } elseif {$kind eq "flop" && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$kind eq "flop" && $pin eq "SE"} {
          $iterm connect $enable
        } elseif {$kind eq "flop" && $pin in {SI QN}} {
          $iterm connect $chain
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    incr cluster
  }
  puts [format "spares: %d clusters of %d cells on a %.1f um lattice, %d added for reach" \
    $cluster $kinds [expr {$pitch / $dbu}] [expr {$cluster - $lattice}]]
}

# Clusters as placed, by number: the mean of their cell centres and their
# cells by kind.
proc spare_clusters {} {
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set found [spare_cluster_of $inst]
    if {![llength $found]} continue
    lassign $found cluster kind
    dict set clusters $cluster cells $kind $inst
  }
  dict for {cluster entry} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    dict for {kind inst} [dict get $entry cells] {
      lassign [spare_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [dict size [dict get $entry cells]]
    dict set clusters $cluster centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $clusters
}

# Every cluster whole, the share within its range and every cell within
# reach, and with held set the gates and ties dont_touch, which a DEF does
# not carry. Gives the faults, a summary line, and for each cluster its
# centre, cell count, the cells nearest to it and the farthest of those.
proc spare_review {held} {
  global spare_kit spare_limit spare_share_range
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clusters [spare_clusters]
  if {![dict size $clusters]} {
    return [dict create faults [list "no spare cells in the design"] summary "spares: none" rows {}]
  }

  set faults {}
  set spare_cells 0
  set spare_area 0.0
  set numbers [lsort -integer [dict keys $clusters]]
  if {[lindex $numbers end] != [llength $numbers] - 1} {
    lappend faults "spare clusters are numbered up to [lindex $numbers end], but [llength $numbers] are present"
  }
  dict for {cluster entry} $clusters {
    set cells [dict get $entry cells]
    dict for {kind name} $spare_kit {
      if {![dict exists $cells $kind]} {
        lappend faults "spare_${cluster}_$kind is missing"
      } elseif {$held && $kind ne "flop" && ![[dict get $cells $kind] isDoNotTouch]} {
        lappend faults "spare_${cluster}_$kind is not dont_touch"
      }
    }
    dict for {kind inst} $cells {
      set master [$inst getMaster]
      incr spare_cells
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }

  # nearest cluster of every cell
  set served [dict create]
  set farthest [dict create]
  foreach cluster $numbers {
    dict set served $cluster 0
    dict set farthest $cluster 0
  }
  set cells [spare_function_cells]
  set worst 0
  set worst_cell ""
  foreach inst $cells {
    lassign [spare_centre $inst] x y
    set nearest ""
    foreach cluster $numbers {
      lassign [dict get $clusters $cluster centre] cluster_x cluster_y
      set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set owner $cluster
      }
    }
    dict incr served $owner
    if {$nearest > [dict get $farthest $owner]} {
      dict set farthest $owner $nearest
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  set worst [expr {$worst / $dbu}]
  if {$worst > $spare_limit} {
    lappend faults [format "cell %s is %.1f um from the nearest spare cluster, over %.1f um" $worst_cell $worst $spare_limit]
  }
  set total [expr {[llength $cells] + $spare_cells}]
  set share [expr {double($spare_cells) / $total}]
  lassign $spare_share_range low high
  if {$share < $low || $share > $high} {
    lappend faults [format "spares are %.2f%% of the cells, outside %.0f%% to %.0f%%" [expr {100 * $share}] \
      [expr {100 * $low}] [expr {100 * $high}]]
  }

  set rows {}
  foreach cluster $numbers {
    lassign [dict get $clusters $cluster centre] x y
    lappend rows [list $cluster [expr {$x / $dbu}] [expr {$y / $dbu}] [dict size [dict get $clusters $cluster cells]] \
      [dict get $served $cluster] [expr {[dict get $farthest $cluster] / $dbu}]]
  }
  set summary [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of %d cells; farthest cell %s at %.1f um" \
    [llength $numbers] $spare_cells $spare_area [expr {100 * $share}] $total $worst_cell $worst]
  dict create faults $faults summary $summary rows $rows clusters [llength $numbers] cells $spare_cells \
    area $spare_area share $share worst $worst total $total
}

# The flow's check: prints the summary, writes the clusters to a report and
# returns the faults.
proc check_spares {report} {
  set review [spare_review 1]
  puts [dict get $review summary]
  set handle [open $report w]
  puts $handle [dict get $review summary]
  puts $handle "cluster   centre x  centre y  cells  served  farthest"
  foreach row [dict get $review rows] {
    puts $handle [format "spare_%-4d %8.3f  %8.3f  %5d  %6d  %8.1f" {*}$row]
  }
  foreach fault [dict get $review faults] {
    puts $handle "fault: $fault"
  }
  close $handle
  dict get $review faults
}
