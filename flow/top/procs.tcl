# notes of the tool that runs these stages, kept with the other tool files
source [file join [file dirname [file normalize [info script]]] .. .. tools pnr_hooks.tcl]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# The cross centre, where the four partition clock pins meet, in microns.
proc cross_centre {} {
  lassign [inst_box u_part0] sw_x0 sw_y0 sw_x1 sw_y1
  lassign [inst_box u_part3] ne_x0 ne_y0 ne_x1 ne_y1
  return [list [expr {($sw_x1 + $ne_x0) / 2}] [expr {($sw_y1 + $ne_y0) / 2}]]
}

# The spot at the cross centre that holds the clock root and the taps
# below it, 6 um wide and eight rows high, in database units.
proc clock_centre_box {} {
  lassign [cross_centre] x y
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y0 [expr {(round($y * $units) / $row_height - 4) * $row_height}]
  set x0 [expr {round(($x - 3.0) * $units)}]
  return [list $x0 $y0 [expr {$x0 + 6 * $units}] [expr {$y0 + 8 * $row_height}]]
}

# the partition's abstract, and its timing view once the partition flow has written one
proc read_partition {} {
  global part_timed
  if {[ord::get_db_block] eq "NULL"} {
    read_lef $::env(PART_LEF)
  }
  set part_timed [expr {[info exists ::env(PART_LIB)] && [file exists $::env(PART_LIB)]}]
  if {$part_timed} {
    read_liberty $::env(PART_LIB)
  } else {
    puts "no timing view of the partition: paths into and out of it are not timed"
  }
}

# any warning while the constraints are read means an object that they name is missing
proc read_constraints {sdc} {
  with_output_to_variable text [list read_sdc $sdc]
  puts -nonewline $text
  if {[regexp -line {^.*(WARNING|ERROR).*$} [drop_tool_notes $text] line]} {
    error "constraints do not read cleanly: $line"
  }
}

proc check_constrained {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
  set text [drop_tool_notes $text]
  if {[string trim $text] ne ""} {
    puts $text
    error "timing constraints leave gaps"
  }
}

# the bands are the gaps in the partition's own M6 blockage, as its abstract states it
proc m6_blocked_rows {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set transform [$inst getTransform]
  set rows {}
  foreach box [[$inst getMaster] getObstructions] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $transform apply $rect
    lappend rows [list [$rect yMin] [$rect yMax]]
  }
  return [lsort -integer -index 0 $rows]
}

proc partition_bands {west east} {
  set rows [m6_blocked_rows $west]
  if {$rows ne [m6_blocked_rows $east]} {
    error "M6 bands of $west and $east do not line up across the channel"
  }
  set box [[[ord::get_db_block] findInst $west] getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [[[[ord::get_db_block] findInst $east] getBBox] xMax]]
  set bands {}
  set top [$box yMin]
  foreach row $rows {
    lassign $row low high
    if {$low > $top} {
      lappend bands [list $x0 [microns $top] $x1 [microns $low]]
    }
    set top [expr {max($top, $high)}]
  }
  if {[llength $bands] < 2} {
    error "$west leaves [llength $bands] M6 bands open, expected narrow bands between its straps"
  }
  return $bands
}

# every port once, on the layer and edge stretch given for it
proc check_pins_placed {regions layer_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set listed {}
  foreach {names edge x0 x1} $regions {
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name"
      }
      lappend listed $name
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
          set on_edge [expr {$edge eq "bottom" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
          if {[[$box getTechLayer] getName] ne $layer_name || !$on_edge || $x < $x0 || $x > $x1} {
            error "port $name lies outside its place on the $edge edge"
          }
        }
      }
    }
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  if {[lsort $ports] ne [lsort $listed]} {
    error "placed ports differ from the design's ports"
  }
}

proc pin_summary {regions layer_name} {
  set block [ord::get_db_block]
  set pitch [microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
  set lines {}
  foreach {names edge x0 x1} $regions {
    set low 1e9
    set high -1e9
    foreach name $names {
      foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
          set low [expr {min($low, [microns [$box xMin]])}]
          set high [expr {max($high, [microns [$box xMax]])}]
        }
      }
    }
    lappend lines [format "%-14s to %-14s %3d ports, room for %4d, on %-6s %7.3f to %7.3f, pins %7.3f to %7.3f, pitch %.3f" \
      [lindex $names 0] [lindex $names end] [llength $names] [expr {int(($x1 - $x0) / (2 * $pitch))}] \
      $edge $x0 $x1 $low $high [expr {($x1 - $x0) / [llength $names]}]]
  }
  return [join $lines \n]
}

# the tracks of a layer across its preferred direction, as a set of positions
proc track_positions {layer} {
  global track_cache
  set name [$layer getName]
  if {![info exists track_cache($name)]} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set positions [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    set track_cache($name) [dict create]
    foreach position $positions {
      dict set track_cache($name) $position 1
    }
  }
  return $track_cache($name)
}

# fixed, inside the die, apart from each other, and every signal pin on a track of its layer
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
          set layer [$pin_box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          set rect [odb::Rect [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
          $transform apply $rect
          if {[$layer getDirection] eq "VERTICAL"} {
            set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
          } else {
            set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
          }
          if {![dict exists [track_positions $layer] $centre]} {
            error "pin [$mterm getName] of macro $name is off the [$layer getName] tracks"
          }
        }
      }
    }
  }
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
  }
}

# top supply metal stays off the partitions below M7 and out of the M6 bands, and clear of signal pins
proc check_grid_clear {} {
  set block [ord::get_db_block]
  set keep_out {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tle_part"} {
      set box [$inst getBBox]
      lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {M1 M2 M3 M4 M5 M6}]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        foreach area $keep_out {
          lassign $area x0 y0 x1 y1 layers
          if {$layer in $layers && [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "[$net getName] $layer strap at ([microns [$box xMin]] [microns [$box yMin]]) enters a keep-out"
          }
        }
      }
    }
  }
}

proc arm_usage {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set arm_y0 [$die yMin]
  set arm_y1 [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tle_part"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [$die yMin]} {
      set arm_y0 [expr {max($arm_y0, [$box yMax])}]
    } else {
      set arm_y1 [expr {min($arm_y1, [$box yMin])}]
    }
  }
  set arm_area [expr {[microns [$die dx]] * [microns [expr {$arm_y1 - $arm_y0}]]}]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set outside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "tle_part"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
    set box [$inst getBBox]
    if {[$box yMin] < $arm_y0 || [$box yMax] > $arm_y1} {
      incr outside
    }
  }
  set used [expr {$cell_area + $tap_area + $macro_area}]
  return [join [list \
    [format "arm %.3f x %.3f um, %.0f um2" [microns [$die dx]] [microns [expr {$arm_y1 - $arm_y0}]] $arm_area] \
    [format "cells %d, %.1f um2; taps and end caps %.1f um2; buffer macros %.1f um2" $cells $cell_area $tap_area $macro_area] \
    [format "arm utilization %.1f%%, of the area beside the macros %.1f%%" \
      [expr {100 * $used / $arm_area}] [expr {100 * ($cell_area + $tap_area) / ($arm_area - $macro_area)}]] \
    "instances outside the arm: $outside"] \n]
}

# The top's flops of one clock are split in each chain named into segments.
# A head segment runs from the scan_in port (or its buffer) into the chain's
# head register, which the RTL puts ahead of u_part0, a gap segment from
# u_part1's scan_out into the gap register ahead of u_part2, and a tail
# segment from u_part3's scan_out to the scan_out port (or its buffer). A
# segment joins its register at the register's scan input, and the
# register's data input keeps its RTL net, so every partition pin stays
# wired as the RTL wires it. No segment ends on a synchronizer's first
# stage.
proc segment_end_fixed {flops chain} {
  set end [expr {[llength $flops] - 1}]
  for {set at $end} {$at >= 0 && [lindex $flops $at 1]} {incr at -1} {}
  if {$at < 0} {
    error "a segment of chain $chain holds only synchronizer first stages"
  }
  set swap [lindex $flops $at]
  lset flops $at [lindex $flops $end]
  lset flops $end $swap
  return $flops
}

# Threads the flops from a net and returns the last flop's output net.
proc scan_thread {flops net} {
  foreach flop $flops {
    set si [[lindex $flop 0] findITerm SI]
    $si disconnect
    $si connect $net
    set net [[[lindex $flop 0] findITerm QN] getNet]
  }
  return $net
}

# Moves every load of a net but one, ports included, onto another net.
proc move_loads {from to keep} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {$iterm eq $keep || [$iterm getIoType] ne "INPUT"} continue
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  foreach port [$from getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} continue
    $port disconnect
    $port connect $to
    incr moved
  }
  return $moved
}

# Threads a segment from the net at a register's data input into its scan
# input.
proc segment_into {flops register} {
  set data [$register findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    error "[$register getName] has no data input net"
  }
  set si [$register findITerm SI]
  set last [scan_thread $flops [$data getNet]]
  $si disconnect
  $si connect $last
}

# The scan flop of an RTL register, by its name before the flop suffix.
proc scan_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $name [string map {\\ {}} [$inst getName]]] == 0 && [$inst findITerm SI] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] scan flops found for $name"
  }
  return [lindex $found 0]
}

# The chain registers, each given by chain as a list of RTL names.
proc scan_stitch_around {clock chains band registers last} {
  set block [ord::get_db_block]
  set ends {}
  foreach chain $chains {
    dict set ends $chain [lmap name [dict get $registers $chain] { scan_register $name }]
  }
  set pool {}
  foreach flop [scan_flops $clock] {
    set held 0
    dict for {chain insts} $ends {
      if {[lindex $flop 0] in $insts} {
        set held 1
      }
    }
    if {!$held} {
      lappend pool $flop
    }
  }
  set order [serpentine $pool [expr {round($band * [$block getDbUnitsPerMicron])}]]
  set total [llength $order]
  set count [llength $chains]
  set exit_inst [$block findInst $last]
  set lengths {}
  set index 0
  foreach chain $chains {
    set insts [dict get $ends $chain]
    set parts [expr {[llength $insts] + 1}]
    if {$total < $parts * $count} {
      error "$total flops on $clock for $count chains of $parts segments"
    }
    set flops [lrange $order [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    incr index
    set segments {}
    for {set part 0} {$part < $parts} {incr part} {
      set from [expr {$part * [llength $flops] / $parts}]
      set to [expr {($part + 1) * [llength $flops] / $parts - 1}]
      lappend segments [segment_end_fixed [lrange $flops $from $to] $chain]
    }

    # head and gap segments, each into its register
    foreach segment [lrange $segments 0 end-1] register $insts {
      segment_into $segment $register
    }

    # tail: the partition's net feeds the first flop, the last flop the port
    set tail [lindex $segments end]
    set exit [$exit_inst findITerm "scan_out\[$chain\]"]
    if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
      error "$last/scan_out\[$chain\] is not connected"
    }
    set link [$exit getNet]
    set tail_out [scan_thread $tail $link]
    if {[move_loads $link $tail_out [[lindex $tail 0 0] findITerm SI]] == 0} {
      error "$last/scan_out\[$chain\] drives nothing"
    }
    lappend lengths [join [lmap segment $segments { llength $segment }] +]
  }
  return $lengths
}

# The pin that a chain's last flop drives towards a scan_out port, behind
# the buffers on the way: a buffer's input, or the port itself. The walk
# stops at a net with other loads, because repair may have put one buffer
# on the last flop's output for the port and for its logic both, and that
# buffer must keep its logic.
proc chain_exit {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set load $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set drivers [pins_of_net $net OUTPUT]
    if {[llength $drivers] != 1} {
      error "$port_name has [llength $drivers] drivers on [$net getName]"
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || [llength [pins_of_net $net INPUT]] + [llength [$net getBTerms]] > 1} {
      return $load
    }
    set inputs [pins_of $inst INPUT]
    if {![regexp {^(BUF|HB)} $master] || [llength $inputs] != 1} {
      error "$port_name is driven through [$inst getName] ($master), not a buffer"
    }
    set load [lindex $inputs 0]
    set net [$load getNet]
  }
  error "no flop found behind $port_name"
}

# Stitches the top's segments again once the tree is built. The flops are
# taken in the tree's order, so that consecutive flops mostly share a leaf
# buffer, and the later branches come first: a shift hop from a flop on the
# early port branch into one on the register tree needs some 60 ps of delay
# at FF, while the other way round it needs none. Each segment then changes
# branch at most where its slice of the order does. The segments and their
# registers are those of scan_stitch_around.
proc scan_restitch_around {clock chains registers last ranks} {
  set block [ord::get_db_block]
  set held {}
  set ends {}
  foreach chain $chains {
    set insts [lmap name [dict get $registers $chain] { scan_register $name }]
    dict set ends $chain $insts
    lappend held {*}$insts
  }
  set members [dict create]
  foreach flop [scan_flops $clock] {
    if {[lindex $flop 0] ni $held} {
      dict set members [lindex $flop 0] $flop
    }
  }
  set root [$block findNet $clock]
  set pin [[lindex [$root getBTerms] 0] getBBox]
  set walked {}
  tree_walk $root $members [list [$pin xMin] [$pin yMin]] walked
  if {[llength $walked] != [dict size $members]} {
    error "the tree of $clock reaches [llength $walked] of its [dict size $members] scan flops"
  }
  set keyed {}
  foreach flop $walked {
    set name [[lindex $flop 0] getName]
    lappend keyed [list [expr {[dict exists $ranks $name] ? [dict get $ranks $name] : 0}] $flop]
  }
  set order [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]

  # old scan nets, for the buffers that they leave behind
  set old_nets {}
  foreach flop $order {
    lappend old_nets [[[lindex $flop 0] findITerm SI] getNet]
  }
  foreach inst $held {
    lappend old_nets [[$inst findITerm SI] getNet]
  }

  set total [llength $order]
  set count [llength $chains]
  set exit_inst [$block findInst $last]
  set lengths {}
  set rises 0
  set index 0
  foreach chain $chains {
    set insts [dict get $ends $chain]
    set parts [expr {[llength $insts] + 1}]
    set flops [lrange $order [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    incr index
    set segments {}
    for {set part 0} {$part < $parts} {incr part} {
      set from [expr {$part * [llength $flops] / $parts}]
      set to [expr {($part + 1) * [llength $flops] / $parts - 1}]
      lappend segments [segment_end_fixed [lrange $flops $from $to] $chain]
    }
    foreach segment [lrange $segments 0 end-1] register $insts {
      segment_into $segment $register
    }

    # tail: the partition's net feeds the first flop, the last flop the exit
    set tail [lindex $segments end]
    set link [[$exit_inst findITerm "scan_out\[$chain\]"] getNet]
    if {$link eq "NULL"} {
      error "$last/scan_out\[$chain\] is not connected"
    }
    set exit [chain_exit "scan_out\[$chain\]"]
    set tail_out [scan_thread $tail $link]
    lappend old_nets [$exit getNet]
    $exit disconnect
    $exit connect $tail_out

    # hops from an earlier branch into a later one, up to each segment's
    # register or port, which stand on the register tree's side
    foreach segment $segments {
      set previous 0
      foreach flop $segment {
        set name [[lindex $flop 0] getName]
        set rank [expr {[dict exists $ranks $name] ? [dict get $ranks $name] : 0}]
        if {$rank < $previous} {
          incr rises
        }
        set previous $rank
      }
      if {$previous > 0} {
        incr rises
      }
    }
    lappend lengths [join [lmap segment $segments { llength $segment }] +]
  }
  return [list $lengths $rises [remove_unloaded_buffers $old_nets]]
}

# A tie cell of its own for each register file's constant pins (the write
# masks, held at 1), kept out of repair. One tie cell drove all 906 pins of
# the 14 macros, and repair then put 944 buffers behind it.
proc macro_ties {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "tle_part"} continue
    set groups [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [pins_of_net $net OUTPUT] {
        set master [[$driver getInst] getMaster]
        if {[string match TIE* [$master getName]]} {
          dict lappend groups [$master getName] $iterm
        }
      }
    }
    dict for {tie_master pins} $groups {
      set name "tie_[string map {. _ \\ {} [ _ ] _} [$inst getName]]_[string tolower [string range $tie_master 3 4]]"
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [expr {[string match TIEHI* $tie_master] ? "H" : "L"}]] connect $net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
      set x 0
      set y 0
      foreach iterm $pins {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set_dont_touch [get_cells $name]
      set_dont_touch [get_nets ${name}_net]
      incr count
    }
  }
  return $count
}

# The nets from the output buffers to the output ports are kept out of
# repair. Hold repair otherwise put its delay cells at the port, where they
# drove the wire to the south edge (run T6e: 240 ports at 0.41 ns of slew
# against 0.32), and the buffer in front now drives that wire alone.
proc hold_port_nets {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    [$bterm getNet] setDoNotTouch 1
    incr count
  }
  return $count
}
