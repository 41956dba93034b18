set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/procs.tcl
source $flow_dir/timing.tcl
set_thread_count 4
set build $env(TOP_BUILD)

set modes {func shift}
set corners {ss ff tt}
read_db $build/routed.odb
repair_to_limits
set ::clock_tree_built 1

# Sign-off times one corner a session, and the port budgets count from the
# register nearest the mean clock arrival at that corner, on extracted
# wires. With every corner in one mode the constraints pick the register
# nearest at all of them, which at SS lay 23 ps later on the rsp_ready
# paths. Each mode and corner is therefore a mode of its own, the slow
# corner's constraints are read before any other scene exists, and the
# parasitics are read before the constraints and again after them. Every
# port check then takes the harsher of the top's mean and both levels' mean
# (place_port_budgets), and the parasitics are read once more.
proc read_corner_scenes {modes corners sdc spef} {
  global part_liberty
  foreach corner $corners {
    set files($corner) [kit_liberty $corner]
    set part_liberty($corner) $::env(PART_LIB_[string toupper $corner])
    lappend files($corner) $part_liberty($corner)
    foreach lib $files($corner) {
      read_liberty $lib
    }
  }
  set scenes {}
  foreach corner $corners {
    foreach mode $modes {
      set scene ${mode}_$corner
      set_mode $scene
      define_scene $scene -mode $scene -liberty $files($corner)
      read_spef $spef
      read_mode_constraints $scene $sdc $mode
      set_propagated_clock [all_clocks]
      lappend scenes $scene
    }
  }
  read_spef $spef
  place_port_budgets $scenes $sdc
  read_spef $spef
}

proc worst_slacks {modes corners} {
  set slacks {}
  foreach mode $modes {
    foreach corner $corners {
      dict set slacks ${mode}_$corner [list [worst_slack ${mode}_$corner max] [worst_slack ${mode}_$corner min]]
    }
  }
  return $slacks
}

# Every signal net by the pins on it, to find the nets that repair rewired.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] { $iterm getName }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc stop_on {faults} {
  if {![llength $faults]} return
  foreach fault $faults {
    puts "Error: $fault"
  }
  exit 1
}

# timing before
extract_kit $build/eco_before.spef
read_corner_scenes $modes $corners $env(TOP_SDC) $build/eco_before.spef
set_kit_rc
set_dont_use $dont_use

set before [worst_slacks $modes $corners]
dict for {scene slacks} $before {
  puts [format "before %s: setup %.1f ps, hold %.1f ps" $scene {*}$slacks]
}

# cells and nets before repair
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] \
    [$inst getOrient]]
}
set wired [net_pins]

# The layers and adjustments are those of the route stage.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.0
set_global_routing_layer_adjustment M7 0.10
global_route -start_incremental

# repair
# On the T3 layout this extraction read hold at most 3.8 ps better than
# sign-off's at any endpoint within 40 ps of a miss (median under 1 ps),
# and setup at most 4.1 ps better. Hold is repaired to 14 ps, which keeps
# the 10 ps that sign-off and flat timing must show at FF, and setup to
# 34 ps, which keeps the 30 ps that both must show at SS (run T8 reached
# the ECO at 29.0 ps on a root compare, which a margin of 5 ps left alone).
set hold_aim 10
set hold_margin 14
set setup_margin 34
set worst_setup [tcl::mathfunc::min {*}[lmap {scene slacks} $before { lindex $slacks 0 }]]
set worst_hold [tcl::mathfunc::min {*}[lmap {scene slacks} $before { lindex $slacks 1 }]]

# The constraints again in every scene, with the parasitics after them.
set scenes [concat {*}[lmap corner $corners { lmap mode $modes { string cat ${mode}_$corner } }]]
proc read_again {scenes sdc spef} {
  foreach scene $scenes {
    read_mode_constraints $scene $sdc
    set_mode $scene
    set_propagated_clock [all_clocks]
  }
  read_spef $spef
}

# Only flat timing, on this flow's own extraction, judges hold at the
# outputs: sign-off read it 35 ps higher on release 1.1, as its timer takes
# the reference's early arrival. While repair runs, the outputs' hold is
# relieved by the part of the margin that covers sign-off's extraction, less
# the shortfall of the reference register behind both levels' late mean, so
# that repair leaves them at the aim in flat timing's reading. The
# constraints are read in full again after it.
foreach scene $scenes {
  set output_hold_relief($scene) [expr {$hold_margin - $hold_aim
    - max($budget_shortfall($scene,clk), $budget_shortfall($scene,ring_clk))}]
}
puts "output hold relieved while repair runs, ps: [join [lmap scene $scenes { format "%s %.1f" $scene $output_hold_relief($scene) }] {, }]"
read_again $scenes $env(TOP_SDC) $build/eco_before.spef

# output ports
# Hold repair spent a new cell or more on each output under the margin. An
# output port first takes its hold from the hold buffers that earlier
# stages put on its path: each that drives nothing else, from the port
# buffer's input back, becomes in turn the first of the kit's delay cells,
# fastest first, that lifts the port to the margin, or the slowest one. A
# port still short then gets a new delay cell ahead of its port buffer,
# chosen the same way, because the port nets stay out of repair. Hold
# repair sees what is left.
set delay_cells [lsort -unique [lmap cell [get_lib_cells */HB*xp67_ASAP7_75t_L] { get_name $cell }]]
proc port_hold {port modes} {
  set worst ""
  foreach mode $modes {
    foreach path [find_timing_paths -to $port -path_delay min -scenes ${mode}_ff -group_path_count 1] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Swaps an instance through the delay cells until the port meets the floor;
# returns 1 when it does.
proc delay_until {inst port modes floor cells} {
  foreach cell $cells {
    replace_cell $inst $cell
    if {[port_hold $port $modes] >= $floor} {
      return 1
    }
  }
  return 0
}

set port_swaps 0
set port_cells 0
foreach port [get_ports -filter "direction == output"] {
  set worst [port_hold $port $modes]
  if {$worst eq "" || $worst >= $hold_margin} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set buffer_input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
  if {[llength $buffer_input] != 1} continue
  set met 0
  set net [get_nets -of_objects $buffer_input]
  while {!$met} {
    set pins [get_pins -of_objects $net]
    set source [lindex [lmap pin $pins { expr {[get_property $pin direction] eq "output" ? $pin : [continue]} }] 0]
    if {$source eq "" || [llength $pins] != 2} break
    set inst [get_property $source instance]
    if {![string match hold* [get_full_name $inst]]} break
    if {[delay_until $inst $port $modes $hold_margin $delay_cells]} {
      set met 1
    }
    incr port_swaps
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  }
  if {!$met} {
    set delay [insert_buffer -load_pins $buffer_input -buffer_cell [lindex $delay_cells 0] -buffer_name port_delay \
      -net_name port_delay]
    delay_until $delay $port $modes $hold_margin [lrange $delay_cells 1 end]
    incr port_cells
  }
}
puts "output ports: $port_swaps buffers made delay cells, $port_cells delay cells added"

# Hold repair otherwise also pads endpoints that already meet its margin:
# on the T3 layout it added 593 delay cells where 66 served, and the
# padding's coupling put one clock leaf 0.006 ps over the port skew limit.
# It is limited to the failing endpoints, and runs only if there are any.
if {$worst_hold < $hold_margin} {
  repair_hold $hold_margin [hold_missed_only]
}
set worst_setup [tcl::mathfunc::min {*}[lmap {scene slacks} [worst_slacks $modes $corners] { lindex $slacks 0 }]]
if {$worst_setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}

# threshold swaps
# rsp_ready ends on the output register's clock gates, whose 38 to 43 ps of
# setup left about 22 ps at SS after the repair above with LVT cells alone.
# Those gates become SLVT, and setup repair may then swap the cells of any
# path still under the margin to SLVT, and nothing else.
set slvt_gates 0
foreach gate [get_cells u_egress.g_output*.u_gate.u_icg] {
  set inst [sta::sta_to_db_inst $gate]
  set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} [[$inst getMaster] getName]]]
  $inst swapMaster $twin
  incr slvt_gates
}
set worst_setup [tcl::mathfunc::min {*}[lmap {scene slacks} [worst_slacks $modes $corners] { lindex $slacks 0 }]]
if {$worst_setup < $setup_margin} {
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
  set_dont_use $slvt_cells
}
set slvt 0
foreach inst [$block getInsts] {
  if {[string match $slvt_cells [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts "threshold swaps: $slvt_gates clock gates made SLVT, $slvt SLVT cells in all"

# partition budgets
# The partition's view holds a pin to the partition's own hold, and flat
# timing holds it to the partition's budget of 0 after its mean register
# clock, which is stricter where the pin's register is clocked early. A pin
# that comes within 5 ps of its hold budget gets a delay cell beside it, on
# its side of the net, and is judged again, for at most three rounds. The
# routed layout's extraction can take up to 3.2 ps more off a pin than this
# stage's judgement, so 3 ps was not enough (run T11).
set budget_floor 5.0
set delay_cell HB1xp67_ASAP7_75t_L
set budget_cells 0
for {set round 1} {1} {incr round} {
  set short {}
  foreach miss [partition_budget_report $build/eco_budgets_$round.rpt $modes $corners $budget_floor] {
    lassign $miss scene check pin margin
    if {$check eq "min"} {
      dict set short $pin 1
    }
  }
  puts "partition budgets, round $round: [dict size $short] pins within $budget_floor ps of their hold budget"
  if {![dict size $short]} break
  if {$round > 3} {
    stop_on [list "[dict size $short] partition pins stay within $budget_floor ps of their hold budget, see eco_budgets_$round.rpt"]
  }
  foreach name [dict keys $short] {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "input"} {
      set loads $pin
    } else {
      set loads {}
      foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $load direction] eq "input"} {
          lappend loads $load
        }
      }
    }
    insert_buffer -load_pins $loads -buffer_cell $delay_cell -buffer_name budget_delay -net_name budget_delay
    incr budget_cells
  }
}
puts "partition budgets: $budget_cells delay cells added"

# constraints in full again
array unset output_hold_relief
read_again $scenes $env(TOP_SDC) $build/eco_before.spef

# limits of the new cells' nets
repair_design

# Only new and resized cells move. Repair may shift or flip other cells to
# make room, so those go back to where and how they were routed (a cell
# put back without its orientation broke the row check in run T8), and all
# of them are locked while the rows are legalized and placed again
# afterwards.
set locked {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} continue
  lassign [dict get $cells $name] master location status orient
  if {$status ne "PLACED" || $master ne [[$inst getMaster] getName]} continue
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr moved
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# changed cells and their nets
set added 0
set resized 0
set added_masters {}
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    dict incr added_masters [[$inst getMaster] getName]
  } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] 1
    }
  }
}
set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
dict for {name pins} [net_pins] {
  if {![dict exists $wired $name] || [dict get $wired $name] ne $pins} {
    dict set changed_nets $name 1
  }
}
puts "repair: $added cells added, $resized resized, $removed removed; $moved others put back in place"
puts "repair: [dict size $changed_nets] nets to route again"

# reroute
proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires [dict keys $changed_nets]
with_output_to_variable log {global_route -end_incremental -verbose}
puts -nonewline $log
set report [open $build/eco_global.rpt w]
puts -nonewline $report $log
close $report
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) / +(\d+) / +(\d+)\s*$} $log -> horizontal vertical total]} {
  stop_on [list "no congestion table in the global route, see eco_global.rpt"]
}
if {$total} {
  stop_on [list "global route overflow of $total tracks, see eco_global.rpt"]
}

# A routed block's incremental route can stop on a pin without an access
# point, on a net that repair did not touch. The nets of the pins that the
# router names then lose their wires too, and the route is run again.
for {set round 1} {1} {incr round} {
  set failed [catch {
    detailed_route \
      -output_drc $build/eco_drc.rpt \
      -bottom_routing_layer M2 \
      -top_routing_layer M7 \
      -verbose 1
  } message]
  if {!$failed} break
  set names {}
  foreach word [split $message] {
    set iterm [$block findITerm [string map {\\ {}} [string trim $word {.,:;'"()}]]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  if {$round == 3 || ![llength $names]} {
    stop_on [list "detailed route: $message"]
  }
  puts "detailed route, round $round: wires of [llength $names] nets at the pins named destroyed"
  destroy_wires $names
}
detailed_route -check_only -output_drc $build/eco_drc_check.rpt
set report [open $build/eco_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "detailed route: $violations violations"

# timing after, on a fresh extraction
extract_kit $build/eco_after.spef
read_spef $build/eco_after.spef
set after [worst_slacks $modes $corners]
set report [open $build/eco_timing.rpt w]
puts $report [format "%-10s %12s %12s %12s %12s" scene "setup before" "hold before" "setup after" "hold after"]
set faults {}
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    lassign [dict get $before $scene] setup_before hold_before
    lassign [dict get $after $scene] setup_after hold_after
    puts $report [format "%-10s %12.1f %12.1f %12.1f %12.1f" $scene $setup_before $hold_before $setup_after $hold_after]
    if {$setup_after < 0} {
      lappend faults [format "setup of %s is missed by %.1f ps, see eco_timing.rpt" $scene [expr {-$setup_after}]]
    }
    if {$hold_after < 0} {
      lappend faults [format "hold of %s is missed by %.1f ps, see eco_timing.rpt" $scene [expr {-$hold_after}]]
    }
  }
}
puts $report "\ncells added $added, resized $resized, removed $removed; nets routed again [dict size $changed_nets]"
dict for {master count} $added_masters {
  puts $report "  $count $master"
}
puts $report "hold margin $hold_margin ps, setup margin $setup_margin ps; router violations $violations"
with_output_to_variable text {
  foreach mode $modes {
    report_checks -path_delay max -scenes ${mode}_ss -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout}
    report_checks -path_delay min -scenes ${mode}_ff -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout}
  }
}
puts $report $text
close $report
if {$violations} {
  lappend faults "$violations routing violations, see eco_drc_check.rpt"
}

# The database is written ahead of the verdict, so that a miss can be
# looked at. The make rule removes it when the stage fails.
write_db $build/eco.odb
write_def $build/eco.def
stop_on $faults
