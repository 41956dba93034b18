source [file dirname [file normalize [info script]]]/../common/kit.tcl
source [file dirname [file normalize [info script]]]/../common/spares.tcl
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
read_db $results/routed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach sdc $env(SDC_FILE) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_kit_rc

# fill
# Decaps take the gaps first and one-site fillers close every row. A gap
# takes the threshold implant of its neighbours, so both flavours in use
# are offered.
set decaps {}
set fillers {}
foreach flavour {L R} {
  foreach size {10 6 4 2 1} {
    lappend decaps DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement [concat $decaps $fillers]
global_connect
check_placement

# checks
# The decaps carry M1 shapes of their own, so the router's checker runs
# again on the filled rows.
set faults {}
detailed_route -check_only -output_drc $reports/final_drc.rpt
set report [open $reports/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations} {
  lappend faults "$violations router violations, see final_drc.rpt"
}
set antenna_faults [check_antennas -report_file $reports/final_antenna.rpt]
if {$antenna_faults} {
  lappend faults "$antenna_faults antenna violations, see final_antenna.rpt"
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
# every spare cluster whole, through every stage
lappend faults {*}[check_spares $reports/final_spares.rpt]
if {[llength $faults]} {
  foreach fault [lrange $faults 0 49] {
    puts "Error: $fault"
  }
  puts "Error: [llength $faults] faults in the final design"
  exit 1
}

# The DEF is written ahead of extraction, which drops the router's patches
# from the database.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $decaps $fillers $tap_cell] $results/final.v

# extraction
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_kit $results/tle_part.spef
read_spef $results/tle_part.spef

# reports
# Setup is reported with scan_en and test_mode at 0, as func is signed off,
# and hold with them free, which covers both modes.
set scan_controls [get_ports {scan_en test_mode}]
set report [open $reports/final_wns.rpt w]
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
  > $reports/final_setup_paths.rpt
unset_case_analysis $scan_controls
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
file delete $reports/final_clock.rpt
foreach corner $corners {
  report_clock_latency -scenes $corner >> $reports/final_clock.rpt
  report_clock_skew -scenes $corner >> $reports/final_clock.rpt
  report_clock_skew -hold -scenes $corner >> $reports/final_clock.rpt
}
report_design_area > $reports/final_area.rpt
