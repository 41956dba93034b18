set common [file dirname [file normalize [info script]]]/../common
source $common/kit.tcl
source $common/scan.tcl
source $common/spares.tcl
set_thread_count 8
set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)

read_kit ss
read_db $results/grid.odb
set block [ord::get_db_block]

proc stop_on {faults} {
  if {![llength $faults]} return
  foreach fault [lrange $faults 0 49] {
    puts "Error: $fault"
  }
  puts "Error: [llength $faults] faults in the placed design"
  exit 1
}

# macro legality, before anything is placed around them
set faults {}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$macro getOrient] ne "MY"} {
    lappend faults "macro $name is in [$macro getOrient], not MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$box yMin] % 48} {
    lappend faults "macro $name has its pins off the M4 tracks"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}
stop_on $faults

# Constraints are read with their messages kept, so that a name that
# matches nothing stops the stage.
set sdc_log ""
foreach sdc $env(SDC_FILE) {
  with_output_to_variable text "read_sdc $sdc"
  append sdc_log $text
}
puts -nonewline $sdc_log
set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing|matches no).*$} $sdc_log]
set_kit_rc
set_dont_use $dont_use
set_routing_layers -signal M2-M6 -clock M4-M6

# scan flops
set swapped [scan_swap scan_en]
global_connect
puts "scan: $swapped flops swapped for scan flops"

# input buffers
# Some inputs reach clock gates and logic straight from the pin. Each gets
# one buffer of its own, so the top drives a single known load, and the
# buffers are placed with the rest of the logic.
buffer_ports -inputs

# output buffers
# At the top an output drives up to about 170 um of wire, some 31 fF on
# estimated wires. BUFx6f gives 65 ps into that at SS, a fifth of the kit's
# 320 ps slew limit, and leaves the rest to the wire, so the top has no slew
# to repair. The buffers are kept from later repair, which would size them
# for the constraints' 5 fF or take them out.
proc buffer_outputs {} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  buffer_ports -outputs -buffer_cell BUFx6f_ASAP7_75t_L
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  if {[llength $added]} {
    set_dont_touch [get_cells [lmap inst $added { $inst getName }]]
  }
  return $added
}

# The buffers stand fixed at their pins through global placement, which
# would otherwise pull them inward, away from the wire that they drive.
set port_buffers [buffer_outputs]
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}
# Timing-driven placement holds scan_en and test_mode at 0, as func is
# signed off, since no mode times a path from them. Left free, their paths
# at the functional period weighed on the placement as the real ones did
# (run P8: 51 ps of setup after routing, against 86 ps with them held).
# Design repair below still sees them free and buffers their trees.
set scan_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $scan_controls
global_placement -timing_driven -routability_driven -density 0.62
unset_case_analysis $scan_controls
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}
# The partition's rows hold only its own cells, and the tree stage puts hold
# buffers in the strips beside its SRAMs where placement leaves none, so the
# clusters cover every row. With the 10 um fringe one such buffer ended 34.6
# um from the nearest cluster (run P8).
set spare_fringe -1
insert_spares clk 0.015

# scan chains
# The scan_in ports have no loads until the chains are stitched, so their
# buffers come afterwards.
set clk_chains [scan_stitch clk {0 1 2 3 4 5 6 7} 5.0]
set ring_chains [scan_stitch ring_clk {8} 5.0]
buffer_ports -inputs
buffer_outputs
global_connect
puts "scan: clk chains [join $clk_chains {, }] flops, ring_clk chain $ring_chains flops"

# every output on a buffer of its own
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getName] ne "BUFx6f_ASAP7_75t_L"} {
      lappend faults "output [$bterm getName] is driven by [$inst getName], not by a port buffer"
    }
  }
}
stop_on $faults

# The chains' own scan_out buffers now lie behind the port buffers, where
# repair would take them out. They are held until the database is written,
# because the clock tree stage restitches the chains by them.
set scan_out_buffers [get_cells scan_out_buffer_*]
set_dont_touch $scan_out_buffers

# repair at the slow corner
# Setup is repaired and reported with scan_en and test_mode at 0 too.
estimate_parasitics -placement
repair_design
set_case_analysis 0 $scan_controls
repair_timing -setup
unset_case_analysis $scan_controls
# Rebuffering can move every load off a driver and leave the driver
# behind, driving nothing.
eliminate_dead_logic
detailed_placement
optimize_mirroring
check_placement
global_connect
unset_dont_touch $scan_out_buffers
stop_on [check_spares $reports/place_spares.rpt]

write_db $results/placed.odb
write_def $results/placed.def

# reports
estimate_parasitics -placement
set_case_analysis 0 $scan_controls
report_worst_slack -max > $reports/place_wns.rpt
report_tns >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_paths.rpt
unset_case_analysis $scan_controls
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
with_output_to_variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
set report [open $reports/place_checks.rpt w]
puts $report $setup_log
close $report

# Congestion is judged from a global route on the placed cells, which is
# not kept.
set_global_routing_layer_adjustment M2-M6 0.25
with_output_to_variable route_log {global_route -allow_congestion -verbose}
puts -nonewline $route_log
set report [open $reports/place_congestion.rpt w]
puts -nonewline $report $route_log
close $report

# constraints and supplies
set faults {}
foreach line $unmatched {
  lappend faults "constraint matches nothing: $line"
}
if {[regexp {unconstrained endpoints|unclocked} $setup_log]} {
  lappend faults "unconstrained endpoints or unclocked registers, see place_checks.rpt"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "power grid of $net: $message"
  }
}
stop_on $faults
