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

# Stitches the flops of one clock into the chains named, each from its
# scan_in bit to its scan_out bit, cut from one serpentine so that every
# chain covers its own part of the block. SDFH has only QN, so each flop
# inverts the shifted data.
proc scan_stitch {clock chains band} {
  global port_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]
  set order [serpentine [scan_flops $clock] [expr {round($band * [$block getDbUnitsPerMicron])}]]
  set total [llength $order]
  set count [llength $chains]
  if {$total < $count} {
    error "$total flops on $clock for $count chains"
  }
  set lengths {}
  set index 0
  foreach chain $chains {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set flops [lrange $order $first $last]
    incr index

    # A chain must not end on a synchronizer's first stage.
    set end [expr {[llength $flops] - 1}]
    for {set at $end} {$at >= 0 && [lindex $flops $at 1]} {incr at -1} {}
    if {$at < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    if {$at != $end} {
      set swap [lindex $flops $at]
      lset flops $at [lindex $flops $end]
      lset flops $end $swap
    }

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
