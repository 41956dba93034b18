set common [file dirname [file normalize [info script]]]/../common
source $common/kit.tcl
source $common/scan.tcl
set_thread_count 8
set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)

# The typical corner is loaded beside the slow and fast ones for the tree's
# report.
set corners {ss ff tt}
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
read_db $results/placed.odb
set block [ord::get_db_block]
foreach sdc $env(SDC_FILE) {
  read_sdc $sdc
}
set_kit_rc
set_dont_use $dont_use

# The SRAM clock gates drive their 25 fF pins as the kit's x4 gate. As the
# x1 gate the builder put a buffer behind each, hung all eight on one early
# leaf and took about 40 buffers more to balance the tree around them.
foreach inst [$block getInsts] {
  if {[string match *u_memory_gate.u_icg [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  }
}

# clock trees
# Clock gates are not cloned, so each stays the one instance that the RTL
# names.
clock_tree_synthesis \
  -buf_list BUFx12f_ASAP7_75t_L \
  -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 30 \
  -no_gate_clones
report_cts -out_file $reports/cts_tree.rpt

# scan chains in tree order
# Neighbours in a serpentine often hang on different branches, and the
# skew between them costs a hold buffer on almost every shift hop. Stitched
# again along the tree, consecutive flops mostly share a leaf buffer.
set clk_chains [scan_restitch clk {0 1 2 3 4 5 6 7}]
set ring_chains [scan_restitch ring_clk {8}]
detailed_placement
puts "scan: clk chains [join [lindex $clk_chains 0] {, }] flops, ring_clk chain [lindex $ring_chains 0] flops,\
  [expr {[lindex $clk_chains 1] + [lindex $ring_chains 1]}] buffers of the old chains removed"

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
foreach sdc $env(SDC_FILE) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The SRAM clock pins stay on the register tree. Each must land within the
# skew bound of the register mean at every corner, or the paths between the
# SRAM levels and their flops lose that much.
set sram_bound 30.0
set head "(clk ^) r "
set faults {}
set report [open $reports/cts_clock.rpt w]
foreach corner $corners {
  set mean [mean_clock_arrival clk $corner]
  puts $report [format "%s: register mean %.1f ps" $corner $mean]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      lappend faults "no clk arrival at [$inst getName] in $corner"
      continue
    }
    set offset [expr {($early + $late) / 2 - $mean}]
    puts $report [format "  %-48s %+6.1f ps" [$inst getName] $offset]
    if {abs($offset) > $sram_bound} {
      lappend faults [format "%s clock is %+.1f ps from the register mean in %s" [$inst getName] $offset $corner]
    }
  }
}
close $report
foreach corner $corners {
  report_clock_latency -scenes $corner >> $reports/cts_clock.rpt
  report_clock_skew -scenes $corner >> $reports/cts_clock.rpt
  report_clock_skew -hold -scenes $corner >> $reports/cts_clock.rpt
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "Error: $fault"
  }
  exit 1
}

# repair at the slow and fast corners
# Setup is repaired and reported with scan_en and test_mode at 0, as func
# is signed off, since no mode times a path from them. Hold repair sees
# them free, so that it also covers the shift paths, and aims at 18 ps on
# estimated wires, so that a margin survives extraction and the few ps that
# flat timing with the top takes off. At 10 ps the routed block kept 5 to
# 7 ps, its worst path into the first flop of a scan input. At 15 ps it kept
# 14.7 ps in sign-off (P6), and flat timing read the same block 4.4 ps worse
# (T6e), against the 10 ps that flat timing must keep. The kit's delay
# cells are barred with the other small cells and are let into hold repair
# alone, where one of them replaces several buffers.
set scan_controls [get_ports {scan_en test_mode}]
set hold_cells [get_lib_cells {*/HB*_ASAP7_75t_L}]
repair_design
set_case_analysis 0 $scan_controls
repair_timing -setup -setup_margin 10
unset_case_analysis $scan_controls
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 18
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement
global_connect

write_db $results/cts.odb
write_def $results/cts.def

# reports
estimate_parasitics -placement
set report [open $reports/cts_wns.rpt w]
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
set_case_analysis 0 $scan_controls
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/cts_setup_paths.rpt
unset_case_analysis $scan_controls
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt
