set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/../common/spares.tcl
source $flow_dir/procs.tcl
set_thread_count 3
set build $env(TOP_BUILD)

read_db $build/grid.odb
repair_to_limits
foreach lib [kit_liberty ss] {
  read_liberty $lib
}
read_partition
read_constraints $env(TOP_SDC)
set_kit_rc
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
check_constrained

# scan flops
set swapped [scan_swap scan_en]
global_connect
puts "scan: $swapped flops swapped for scan flops"

set ties [macro_ties]
puts "register file ties: $ties"

# clock centre
# The clock root and its taps are inserted at the cross centre once the
# tree is built. Logic is kept off that spot until then, because with it
# full the root was placed 20 um away and the whole tree came 20 ps later.
odb::dbBlockage_create [ord::get_db_block] {*}[clock_centre_box]

# slow corner, ideal clocks
buffer_ports
global_placement -timing_driven -density 0.6

# spare cells
insert_spares clk 0.015

# the top's chain segments, into the chain registers and behind u_part3
set registers {}
for {set chain 0} {$chain < 8} {incr chain} {
  dict set registers $chain [list "scan_head_core\[$chain\]" "scan_gap_core\[$chain\]"]
}
set clk_segments [scan_stitch_around clk {0 1 2 3 4 5 6 7} 5.0 $registers u_part3]
set ring_segment [scan_stitch_around ring_clk {8} 5.0 {8 {scan_head_ring scan_gap_ring}} u_part3]
global_connect
puts "scan: clk segments [join $clk_segments {, }] flops, ring_clk segment $ring_segment flops, head+gap+tail"

# Design repair only. Setup repair waits for the tree: here the clocks are
# ideal and scan_en is free, so paths would be timed as sign-off never
# times them.
estimate_parasitics -placement
repair_design

# Timing-driven placement's rebuffering can move every load of a driver onto
# its own tree and leave the driver behind, driving nothing.
eliminate_dead_logic

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_macros
check_constrained
if {[llength [set faults [check_spares $build/place_spares.rpt]]]} {
  error [join $faults "\n"]
}

# timing and area
estimate_parasitics -placement
with_output_to_variable text {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1
  report_checks -path_delay max -path_group clk -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -path_group clk -group_path_count 1 -digits 1
}
set report [open $build/place_timing.rpt w]
puts $report "partition timing view: [expr {$part_timed ? $env(PART_LIB) : {none, paths through the partitions untimed}}]"
puts $report $text
close $report

set report [open $build/place_area.rpt w]
puts $report [arm_usage]
close $report

write_db $build/placed.odb
write_def $build/placed.def
