# A spare is free while every input of it hangs on its cluster's tie net.
proc spare_free {inst} {
  lassign [spare_cluster_of $inst] cluster kind
  if {$kind in {tie flop}} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} {
      return 0
    }
  }
  return 1
}

# Centre of a pin, or of a port's pins, in database units.
proc pin_point {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

# Manhattan distance from a point to the nearest pin of a net
proc net_distance {point net} {
  lassign $point x y
  set best ""
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    lassign [pin_point $pin] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# The free spare of the given kinds nearest to the nets that it will join,
# by the sum of the Manhattan distances from its centre to the nearest pin
# of each. A kind listed earlier wins a tie. Gives the spare and its
# distance to each net in microns.
proc nearest_spare {kinds nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  foreach inst [$block getInsts] {
    set found [spare_cluster_of $inst]
    if {![llength $found] || [lindex $found 1] ni $kinds || ![spare_free $inst]} continue
    set centre [spare_centre $inst]
    set distances [lmap net $nets { net_distance $centre $net }]
    set sum [tcl::mathop::+ {*}$distances]
    set rank [lsearch $kinds [lindex $found 1]]
    if {$best eq "" || $sum < $best_sum || ($sum == $best_sum && $rank < $best_rank)} {
      set best $inst
      set best_sum $sum
      set best_rank $rank
      set best_distances $distances
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of kinds $kinds"
  }
  list $best [lmap distance $best_distances { expr {$distance / double($dbu)} }]
}

# Routing levels that a net's wire uses.
proc wire_levels {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set levels [dict create]
  while {1} {
    set step [$decoder next]
    if {$step == $odb::dbWireDecoder_END_DECODE} break
    if {$step == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$step == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict set levels [[$decoder getLayer] getRoutingLevel] 1
      continue
    } else {
      continue
    }
    dict set levels [[$via getBottomLayer] getRoutingLevel] 1
    dict set levels [[$via getTopLayer] getRoutingLevel] 1
  }
  lsort -integer [dict keys $levels]
}

# highest routing level of a pin's shapes
proc pin_level {iterm} {
  set level 0
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set level [expr {max($level, [$layer getRoutingLevel])}]
      }
    }
  }
  return $level
}

# Places on the way into a pin where an inverter does the same: the pin's
# own net, and back through buffers and inverters while a net has no other
# load. Each place is a net with the load pin on the way.
proc chain_places {iterm} {
  set places {}
  while {1} {
    set net [$iterm getNet]
    lappend places [list $net $iterm]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    if {[catch {[net_driver $net] getInst} inst]} break
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} break
  }
  return $places
}

# What drives a pin, through buffers and pairs of inverters: a port's name,
# or a pin's as instance/pin, with a mark where an inverter is left over.
proc pin_source {iterm} {
  set inverted 0
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {[catch {$driver getInst} inst]} {
      set source [$driver getName]
      break
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      set source [string map {\\ {}} "[$inst getName]/[[$driver getMTerm] getName]"]
      break
    }
    set iterm [$inst findITerm A]
  }
  expr {$inverted ? "!$source" : $source}
}

# The input of the gate that drives a register's pin whose source is the
# one given.
proc gate_input {iterm source} {
  set gate [[net_driver [$iterm getNet]] getInst]
  set found {}
  foreach input [$gate getITerms] {
    if {[$input isInputSignal] && [pin_source $input] eq $source} {
      lappend found $input
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] inputs of [$gate getName] come from $source"
  }
  return [lindex $found 0]
}

# the other input of a two-input gate
proc other_input {iterm} {
  foreach input [[$iterm getInst] getITerms] {
    if {[$input isInputSignal] && $input ne $iterm} {
      return $input
    }
  }
  error "eco: [[$iterm getInst] getName] has one input"
}

# A pin moved to another net, with no cell.
proc rewire {iterm net} {
  global eco_nets eco_rewires
  set old [$iterm getNet]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
  $iterm connect $net
  dict set eco_nets [$old getName] 1
  dict set eco_nets [$net getName] 1
  lappend eco_rewires [list $pin [$old getName] [$net getName]]
}

# The place whose net is rerouted on the fewest layers: the levels of its
# old wire and of the pin that the new net reaches, then the shorter wire.
proc cheapest_place {places} {
  set best ""
  foreach place $places {
    lassign $place net iterm
    set level [expr {max(3, [pin_level $iterm], [lindex [concat 0 [wire_levels $net]] end])}]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    if {$best eq "" || $level < $best_level || ($level == $best_level && $length < $best_length)} {
      set best $place
      set best_level $level
      set best_length $length
    }
  }
  return $best
}

# A gate from the spares ahead of a load pin: the gate's first input joins
# the pin's net, the other inputs the nets given, and the pin moves to the
# gate's output on a new net.
proc gate_ahead {kinds iterm others name} {
  global eco_nets eco_spares
  set block [ord::get_db_block]
  set net [$iterm getNet]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set joined [concat [list $net] $others]
  lassign [nearest_spare $kinds $joined] inst distances
  lassign [spare_cluster_of $inst] cluster kind
  lassign [spare_centre $inst] x y
  lassign [pin_point $iterm] pin_x pin_y
  lappend distances [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double([$block getDbUnitsPerMicron])}]
  set low [$block findNet spare_${cluster}_low]

  set inputs {}
  foreach spare_pin [$inst getITerms] {
    if {[$spare_pin isInputSignal]} {
      lappend inputs $spare_pin
    } elseif {[$spare_pin isOutputSignal]} {
      set output $spare_pin
    }
  }
  if {[llength $inputs] != [llength $others] + 1} {
    error "eco: [$inst getName] has [llength $inputs] inputs"
  }
  $inst setDoNotTouch 0
  $low setDoNotTouch 0
  foreach spare_pin $inputs input $joined {
    $spare_pin disconnect
    $spare_pin connect $input
  }
  set driven [odb::dbNet_create $block $name]
  $output connect $driven
  $iterm disconnect
  $iterm connect $driven
  foreach touched [concat $joined [list $driven $low]] {
    dict set eco_nets [$touched getName] 1
  }
  lappend eco_spares [list [$inst getName] $cluster $kind $pin [lmap net $joined { $net getName }] $name $distances]
}

# A register's pin by the register's name in the RTL. The database keeps
# the escapes of bus brackets in instance names.
proc register_pin {pattern pin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern"
  }
  set iterm [[lindex $found 0] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[lindex $found 0] getName] has no pin $pin"
  }
  return $iterm
}

# Slack at each pin given, late and early at SS and at FF.
proc pin_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set row [list $pin]
    foreach scene {func_ss func_ss func_ff func_ff} side {max min max min} {
      with_output_to_variable text [list report_checks -to [get_pins $pin] -path_delay $side -scenes $scene \
        -format slack_only]
      if {![regexp -line {^\S.*\s(-?[0-9.]+)$} $text -> slack]} {
        error "eco: no $side path to $pin in $scene"
      }
      lappend row $slack
    }
    lappend slacks $row
  }
  return $slacks
}

# The final top with every scene and its extracted wires, as the timing
# stages read it.
proc eco_open {base} {
  global eco_nets eco_spares eco_rewires
  read_db $base/final.odb
  set ::clock_tree_built 1
  read_scenes {func shift} {ss tt ff} $::env(TOP_SDC)
  propagate_clocks {func shift}
  set_kit_rc
  read_spef $base/tle_top.spef
  set eco_nets [dict create]
  set eco_spares {}
  set eco_rewires {}
  global_route -start_incremental
  llength [[ord::get_db_block] getInsts]
}

# Every net that the change touched is routed again from nothing, because
# the router takes a net with an open pin anew. Each keeps to M2 up to the
# lowest layer its pins allow (M3 at least). Returns the nets, with their
# old and allowed layers in eco_levels.
proc eco_route {} {
  global eco_nets eco_levels
  set block [ord::get_db_block]
  set nets {}
  set eco_levels [dict create]
  dict for {name -} $eco_nets {
    set net [$block findNet $name]
    set level 3
    foreach iterm [$net getITerms] {
      set level [expr {max($level, [pin_level $iterm])}]
    }
    dict set eco_levels $name [list [wire_levels $net] M2-M$level]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set_net_routing -layers M2-M$level $name
    lappend nets $net
  }
  global_route -end_incremental -verbose
  detailed_route -skip_antennas -verbose 1
  foreach net $nets {
    if {[string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $nets
}

# Stops on a changed cell count, router violations, open wiring, antennas
# or a touched net left without a wire.
proc eco_check {build nets cells_before} {
  set block [ord::get_db_block]
  set faults {}
  if {[llength [$block getInsts]] != $cells_before} {
    lappend faults "the design holds [llength [$block getInsts]] cells, $cells_before before the change"
  }
  detailed_route -check_only -output_drc $build/eco_drc.rpt
  set report [open $build/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  if {$violations} {
    lappend faults "$violations router violations, see eco_drc.rpt"
  }
  if {[check_wiring]} {
    lappend faults "the wiring has opens or dead ends"
  }
  set antenna_faults [check_antennas -report_file $build/eco_antenna.rpt]
  if {$antenna_faults} {
    lappend faults "$antenna_faults antenna violations, see eco_antenna.rpt"
  }
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      lappend faults "net [$net getName] has no wire"
    }
  }
  foreach fault $faults {
    puts "Error: $fault"
  }
  if {[llength $faults]} {
    exit 1
  }
}

# The DEF is written ahead of extraction, which drops the router's patches
# from the database. Then the netlist, the extracted wires and the timing.
proc eco_write {build} {
  global tap_cell
  write_db $build/final.odb
  write_def $build/final.def
  set fill_cells {}
  foreach flavour {L R} {
    foreach size {10 6 4 2 1} {
      lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour
    }
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/final.v
  extract_kit $build/tle_top.spef
  read_spef $build/tle_top.spef
  stage_report $build/final_timing.rpt {func shift} {ss tt ff}
  set misses [partition_budget_report $build/final_budgets.rpt {func shift} {ss tt ff}]
  puts "partition pin checks over budget on the extracted wires: [llength $misses]"
}

# The record of the change, with the slack at the changed pins before and
# after, and the cells and nets to mark in the picture.
proc eco_report {build nets slacks_before slacks_after} {
  global eco_spares eco_rewires eco_levels
  set report [open $build/eco.rpt w]
  puts $report "spares used: spare, cluster, kind, pin fed, nets joined, new net, distance in um to each joined net and to the pin"
  foreach row $eco_spares {
    lassign $row name cluster kind pin joined driven distances
    puts $report [format "%s %s %s %s %s %s %s" $name $cluster $kind $pin [join $joined ,] $driven \
      [join [lmap distance $distances { format %.1f $distance }] ,]]
  }
  puts $report "\npins moved to another net without a cell: pin, old net, new net"
  foreach row $eco_rewires {
    puts $report [join $row " "]
  }
  puts $report "\nnets routed again: net, layers allowed, routing levels before, routing levels after, wire length in um"
  foreach net $nets {
    set name [$net getName]
    lassign [dict get $eco_levels $name] old allowed
    puts $report [format "%s %s %s %s %.1f" $name $allowed [join [concat $old -] ,] [join [wire_levels $net] ,] \
      [ord::dbu_to_microns [[$net getWire] getLength]]]
  }
  puts $report "\nslack in ps, before and after: pin, setup at SS, hold at SS, setup at FF, hold at FF"
  foreach before $slacks_before after $slacks_after {
    puts $report "[lindex $before 0] before [lrange $before 1 end] after [lrange $after 1 end]"
  }
  close $report
  set marks [open $build/marks.txt w]
  foreach row $eco_spares {
    puts $marks "inst [lindex $row 0]"
  }
  foreach net $nets {
    if {![string match spare_*_low [$net getName]]} {
      puts $marks "net [$net getName]"
    }
  }
  close $marks
}
