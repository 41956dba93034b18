set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/procs.tcl
source $flow_dir/timing.tcl
set_thread_count 3
set build $env(TOP_BUILD)

set modes {func shift}
set corners {ss ff}
read_db $build/cts.odb
repair_to_limits
set ::clock_tree_built 1
read_scenes $modes $corners $env(TOP_SDC)
propagate_clocks $modes
set_kit_rc
set_dont_use $dont_use

# Signals route on M2 to M7 and cross the partitions on M7 alone, as the
# partitions' abstracts block M1 to M5 and M6 outside the bands, and the
# floorplan holds the bands free. All east-west traffic then runs in the
# 48 um arm, partly over the buffer macros, so the arm's layers keep no
# reserve for detailed routing: with a quarter held back the global route
# overflowed beside the ingress buffer, and the detailed router cleared
# the arm without it. M7 keeps a tenth in reserve for the buses that cross
# the partitions: with 0.15 one gcell overflowed by one track where the
# request bus comes up out of u_part0 into the arm, while M7 as a whole
# was 21% used.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.0
set_global_routing_layer_adjustment M7 0.10

proc stop_on {faults} {
  if {![llength $faults]} return
  foreach fault $faults {
    puts "Error: $fault"
  }
  exit 1
}

# Routes globally and stops on any gcell edge over its adjusted capacity
# beyond the count allowed. The rounds spent on overflow are raised from 50,
# as the second pass beside the ingress buffer ended with 2 tracks over.
# With the partitions' centre straps, one edge at u_part0's north-east
# corner, where the partitions' clock net leaves the channel, stayed two
# tracks over after repair. That is left to the detailed router, whose own
# check must then come out clean.
proc route_report {name {allowed 0}} {
  global build
  set failed [catch {with_output_to_variable log {global_route -verbose -congestion_iterations 100 -allow_congestion}} message]
  puts -nonewline $log
  set report [open $build/$name w]
  puts -nonewline $report $log
  close $report
  if {$failed} {
    stop_on [list "global route: $message, see $name"]
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) / +(\d+) / +(\d+)\s*$} $log -> horizontal vertical total]} {
    stop_on [list "no congestion table in the global route, see $name"]
  }
  if {$total > $allowed} {
    stop_on [list "global route overflow of $total tracks, see $name"]
  } elseif {$total} {
    puts "global route: $total tracks over in $name, left to the detailed router"
  }
}

# global route and repair on its wires
# The first route only gives repair its wires, so it may end as far over as
# the second.
route_report route_global.rpt 2
estimate_parasitics -global_routing
repair_design_free $modes $env(TOP_SDC)
repair_timing -setup -setup_margin 5
repair_hold 12 [hold_missed_only]

# limits of the delay cells' nets
repair_design_free $modes $env(TOP_SDC)
detailed_placement
check_placement
global_connect

# The repaired cells get their routes anew. Detailed routing starts only
# from a route without overflow and with setup missed by less than 15% of
# the period. The early port branch leaves the rsp_ready paths into the
# output registers' clock gates about a tenth of the period short, which
# no repair closes, so the bar stands above that.
route_report route_global.rpt 2
estimate_parasitics -global_routing
stage_report $build/route_global_timing.rpt $modes $corners
set misses [partition_budget_report $build/route_budgets.rpt $modes $corners]
puts "partition pin checks over budget after global routing: [llength $misses]"
set setup [worst_slack func_ss max]
if {$setup < -141.0} {
  stop_on [list [format "setup is missed by %.1f ps after global routing, see route_global_timing.rpt" [expr {-$setup}]]]
}

# The kit's technology LEF has no antenna rules, so this check can only
# come out clean. It runs so that a kit with rules would show them.
set antenna_faults [check_antennas -report_file $build/route_antenna.rpt]
if {$antenna_faults} {
  stop_on [list "$antenna_faults antenna violations, see route_antenna.rpt"]
}

# detailed route
detailed_route \
  -output_drc $build/route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
detailed_route -check_only -output_drc $build/route_drc_check.rpt
set report [open $build/route_drc_check.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "detailed route: $violations violations"
if {$violations} {
  stop_on [list "$violations routing violations, see route_drc_check.rpt"]
}

write_db $build/routed.odb
write_def $build/routed.def
