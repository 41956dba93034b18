# The clock port that reaches a register's clock pin, through clock gates,
# buffers and inverters.
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set iterm ""
    foreach input [$source getITerms] {
      set name [[$input getMTerm] getName]
      if {[$input isInputSignal] && $name in {CLK A}} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Swaps each plain flop for its scan twin of the same drive. The twin's SE
# goes to the enable port, and SI loops back to the flop's own QN until the
# chains are stitched, so no net of thousands of pins pulls the placement.
proc scan_swap {enable_port} {
  global scan_twin
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} {
    error "no net $enable_port for the scan enable"
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr count
  }
  return $count
}

# The flop that drives a net, through buffers and inverters, or nothing.
proc driving_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return ""
    }
    if {[[$source getMaster] isSequential]} {
      return $source
    }
    set inputs [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The scan flops of one clock, with a mark on the first stage of each
# synchronizer: a flop whose data comes from a flop of another clock
# through nothing but buffers and inverters.
proc scan_flops {clock} {
  global scan_twin
  set twins [dict values $scan_twin]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $twins} continue
    if {[clock_source $inst] ne $clock} continue
    set crossing 0
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source ne ""} {
      set other [clock_source $source]
      if {$other ne "" && $other ne $clock} {
        set crossing 1
      }
    }
    lappend flops [list $inst $crossing]
  }
  return $flops
}

# Orders flops along horizontal bands from the north edge down, each band
# walked the other way from the one above it.
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    set box [[lindex $flop 0] getBBox]
    set row [expr {-int(([$box yMin] + [$box yMax]) / 2 / $band)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Cuts an order of flops into equal chains, one for each name given. A
# chain must not end on a synchronizer's first stage, so the nearest flop
# before the cut that is none moves to the end. The ends are set from the
# last chain back, because the tree-storage flops, which the ring loads
# straight from another clock, can fill the whole span of the last chains.
proc chain_cut {order chains} {
  set total [llength $order]
  set count [llength $chains]
  if {$total < $count} {
    error "$total flops for $count chains"
  }
  for {set index $count} {$index >= 1} {incr index -1} {
    set last [expr {$index * $total / $count - 1}]
    set at $last
    while {$at >= 0 && [lindex $order $at 1]} {
      incr at -1
    }
    if {$at < 0} {
      error "chain [lindex $chains [expr {$index - 1}]] can end only on a synchronizer's first stage"
    }
    if {$at != $last} {
      set end [lindex $order $at]
      set order [linsert [lreplace $order $at $at] $last $end]
    }
  }
  set cuts {}
  set first 0
  for {set index 1} {$index <= $count} {incr index} {
    set last [expr {$index * $total / $count - 1}]
    lappend cuts [lrange $order $first $last]
    set first [expr {$last + 1}]
  }
  return $cuts
}

# Stitches the flops of one clock into the chains named, each from its
# scan_in bit to its scan_out bit, cut from one serpentine so that every
# chain covers its own part of the block. SDFH has only QN, so each flop
# inverts the shifted data.
proc scan_stitch {clock chains band} {
  global port_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]
  set order [serpentine [scan_flops $clock] [expr {round($band * [$block getDbUnitsPerMicron])}]]
  set lengths {}
  foreach chain $chains flops [chain_cut $order $chains] {
    set previous [$block findNet "scan_in\[$chain\]"]
    if {$previous eq "NULL"} {
      error "no port scan_in\[$chain\]"
    }
    foreach flop $flops {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out off. That driver goes, with a tie cell that is
    # left without loads, and a new buffer drives the port from the chain's
    # end.
    set port [$block findNet "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
      error "no port scan_out\[$chain\]"
    }
    set drivers {}
    foreach iterm [$port getITerms] {
      set old [$iterm getInst]
      set outputs [lmap pin [$old getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
      if {![$iterm isOutputSignal] || [llength $outputs] != 1} {
        error "scan_out\[$chain\] shares its net with [$old getName]"
      }
      lappend drivers $old
    }
    set inputs {}
    foreach old $drivers {
      foreach pin [$old getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $old
    }
    foreach net [lsort -unique $inputs] {
      set loads [llength [$net getBTerms]]
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
          incr loads
        }
      }
      if {$loads} continue
      foreach pin [$net getITerms] {
        set tie [$pin getInst]
        if {![llength [lmap other [$tie getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]]} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port
    set box [[lindex $flops end 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $flops]
  }
  return $lengths
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pins_of {inst type} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm getIoType] eq $type && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }
}

proc pins_of_net {net type} {
  lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq $type ? $iterm : [continue]} }
}

# Walks the clock tree below a net depth first, through buffers and clock
# gates. At each net the flops and the cells that drive further clock nets
# are taken nearest first from where the walk stands, and a cell's whole
# subtree comes before the walk moves on, so the flops of one leaf net come
# out together.
proc tree_walk {net members position order_name} {
  upvar $order_name order
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [dict exists $members $inst]} {
      lappend items [list flop $inst]
    } elseif {$pin eq "A" || ($pin eq "CLK" && [$inst findITerm GCLK] ne "NULL")} {
      lappend items [list node $inst]
    }
  }
  while {[llength $items]} {
    lassign $position x y
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      lassign [inst_centre [lindex $item 1]] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind inst
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order [dict get $members $inst]
      set position [inst_centre $inst]
    } else {
      foreach output [pins_of $inst OUTPUT] {
        set position [tree_walk [$output getNet] $members $position order]
      }
    }
  }
  return $position
}

# The net that the chain's first flop takes its scan data from: the scan_in
# port's own net, or the net behind the buffers on it.
proc chain_head {port} {
  set net [[ord::get_db_block] findNet $port]
  if {$net eq "NULL"} {
    error "no port $port"
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads [pins_of_net $net INPUT]
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set outputs [pins_of $inst OUTPUT]
    if {[llength [pins_of $inst INPUT]] != 1 || [llength $outputs] != 1} break
    set net [[lindex $outputs 0] getNet]
  }
  error "no scan input found behind $port"
}

# Stitches the chains of one clock again once its tree is built, in the
# tree's order, so that consecutive flops mostly share their last clock
# buffer and the shift path between them sees no skew. Each chain keeps its
# ports and its scan_out buffer, which moves to the new last flop. Buffers
# that fed only the old scan inputs are removed.
proc scan_restitch {clock chains} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach flop [scan_flops $clock] {
    dict set members [lindex $flop 0] $flop
  }
  set root [$block findNet $clock]
  if {$root eq "NULL"} {
    error "no net $clock"
  }
  set pin [[lindex [$root getBTerms] 0] getBBox]
  set order {}
  tree_walk $root $members [list [$pin xMin] [$pin yMin]] order
  if {[llength $order] != [dict size $members]} {
    error "the tree of $clock reaches [llength $order] of its [dict size $members] scan flops"
  }

  set heads {}
  foreach chain $chains {
    lappend heads [chain_head "scan_in\[$chain\]"]
  }
  set old_nets {}
  set lengths {}
  foreach chain $chains head $heads flops [chain_cut $order $chains] {
    set previous $head
    foreach flop $flops {
      set si [[lindex $flop 0] findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        lappend old_nets $old
        $si disconnect
        $si connect $previous
      }
      set previous [[[lindex $flop 0] findITerm QN] getNet]
    }
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      error "no scan_out_buffer_$chain"
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne $previous} {
      lappend old_nets [$input getNet]
      $input disconnect
      $input connect $previous
    }
    set box [[lindex $flops end 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $flops]
  }

  return [list $lengths [remove_unloaded_buffers $old_nets]]
}

# Removes the buffers left without loads on the given nets, and then those
# that fed only them, and returns how many went.
proc remove_unloaded_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign [lsort -unique $nets] net]
    if {[llength [pins_of_net $net INPUT]] || [llength [$net getBTerms]]} continue
    set drivers [pins_of_net $net OUTPUT]
    if {[llength $drivers] != 1} continue
    set inst [[lindex $drivers 0] getInst]
    set inputs [pins_of $inst INPUT]
    if {[llength $inputs] != 1 || [llength [pins_of $inst OUTPUT]] != 1 || [[$inst getMaster] isSequential]} continue
    set feeding [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend nets $feeding
    incr removed
  }
  return $removed
}
