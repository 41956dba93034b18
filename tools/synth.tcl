set_thread_count 4
source [file dirname [file normalize [info script]]]/../flow/common/kit.tcl

set netlist $env(SYNTH_NETLIST)
set reports [file dirname $netlist]/reports
file mkdir $reports

# libraries, macros and blocks last
set libraries [kit_liberty ss]
if {[info exists env(SYNTH_LIBERTY)]} {
  lappend libraries {*}$env(SYNTH_LIBERTY)
}
foreach lib $libraries {
  read_liberty $lib
}
set_dont_use $dont_use
unset_dont_use ICGx1_ASAP7_75t_L
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
flow_source $platform_dir/setRC.tcl

# registers as written, for the rtl check and the equivalence proof
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options {}
if {[info exists env(SYNTH_BLACKBOX)]} {
  foreach module $env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $module
  }
}
read_rtl -top $env(SYNTH_TOP) {*}$rtl_options {*}$env(SYNTH_RTL)
foreach sdc $env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# Synthesis alone times with a late derate of 10%, 5% over the constraints',
# to leave room for the clock tree and the routed wires.
set_timing_derate -late -cell_delay -net_delay 1.10

synthesize
report_results

report_cell_usage -flat > $reports/synth_cells.rpt
report_estimate > $reports/synth_estimate.rpt
report_checks -path_count 10 > $reports/synth_paths.rpt

# counts for the floorplan
set all_cells [get_cells *]
set flops [lmap cell [all_registers -cells -edge_triggered] { expr {[get_property $cell is_macro] ? [continue] : $cell} }]
set macros [get_cells -filter "is_macro == true" *]
set gates [get_cells -filter "ref_name =~ ICG*" *]
set logic [expr {[llength $all_cells] - [llength $flops] - [llength $macros] - [llength $gates]}]
set summary [open $reports/synth_counts.rpt w]
puts $summary "cells_all [llength $all_cells]"
puts $summary "cells_logic $logic"
puts $summary "flops [llength $flops]"
puts $summary "clock_gates [llength $gates]"
puts $summary "macros [llength $macros]"
close $summary

write_netlist $netlist
