source [file dirname [file normalize [info script]]]/../common/kit.tcl
set_thread_count 8
set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)

set corners {ss ff}
define_corners {*}$corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach corner $corners {
  foreach lib [kit_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $results/cts.odb
set ::clock_tree_built 1
foreach sdc $env(SDC_FILE) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_kit_rc
set_dont_use $dont_use

# The block routes on M2 to M6 and leaves M7 to the top. The M6 bands are
# blockages in the database, so the router keeps out of them. M6 already
# loses a third of its tracks to the bands, so it keeps a smaller reserve
# than the layers below.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.10

proc stop_on {faults} {
  if {![llength $faults]} return
  foreach fault $faults {
    puts "Error: $fault"
  }
  exit 1
}

# Routes globally and stops on any gcell edge over its adjusted capacity,
# which the router itself lets pass while real tracks are free. A count
# may be allowed: the first route only gives repair its wires, and one M2
# edge over the flop tree's level-4 flops stays a track over at any M2
# derating (0.25 and 0.20 gave the same), which the detailed router then
# clears and its own check confirms.
proc route_report {name {allowed 0}} {
  global reports
  with_output_to_variable log {global_route -verbose}
  puts -nonewline $log
  set report [open $reports/$name w]
  puts -nonewline $report $log
  close $report
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) / +(\d+) / +(\d+)\s*$} $log -> horizontal vertical total]} {
    stop_on [list "no congestion table in the global route, see $name"]
  }
  if {$total > $allowed} {
    stop_on [list "global route overflow of $total tracks, see $name"]
  } elseif {$total} {
    puts "global route: $total tracks over in $name, left to the next route"
  }
}

# global route
route_report route_global_first.rpt 10

# repair on the global routes
# Setup is repaired with the scan controls at 0 and hold with them free, as
# in the clock tree stage, and the delay cells serve hold repair alone.
set scan_controls [get_ports {scan_en test_mode}]
set hold_cells [get_lib_cells {*/HB*_ASAP7_75t_L}]
estimate_parasitics -global_routing
repair_design
set_case_analysis 0 $scan_controls
repair_timing -setup -setup_margin 5
unset_case_analysis $scan_controls
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 18
set_dont_use $hold_cells
detailed_placement
check_placement
global_connect

# the repaired design routed again
route_report route_global.rpt 2
estimate_parasitics -global_routing
set report [open $reports/route_global_wns.rpt w]
set_case_analysis 0 $scan_controls
foreach corner $corners {
  with_output_to_variable text [list report_checks -path_delay max -scenes $corner -format slack_only]
  puts $report "$corner max\n$text"
}
with_output_to_variable text {report_tns}
puts $report $text
unset_case_analysis $scan_controls
foreach corner $corners {
  with_output_to_variable text [list report_checks -path_delay min -scenes $corner -format slack_only]
  puts $report "$corner min\n$text"
}
with_output_to_variable text {report_tns -min}
puts $report $text
close $report

# antennas
# The kit's technology LEF holds no antenna rules, so nothing is repaired
# and the check finds nothing.
set antenna_faults [check_antennas -report_file $reports/route_antenna.rpt]
if {$antenna_faults} {
  stop_on [list "$antenna_faults antenna violations, see route_antenna.rpt"]
}

# detailed route
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M6 \
  -verbose 1
detailed_route -check_only -output_drc $reports/route_drc_check.rpt
set report [open $reports/route_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "detailed route: $violations violations"
if {$violations} {
  stop_on [list "$violations routing violations, see route_drc_check.rpt"]
}

write_db $results/routed.odb
write_def $results/routed.def
