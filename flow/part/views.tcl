source [file dirname [file normalize [info script]]]/../common/kit.tcl
set_thread_count 8
set results $env(RESULTS_DIR)
set corner $env(VIEW_CORNER)

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold at the top.
read_kit $corner
read_db $results/$env(VIEW_FROM).odb

# A routed block is timed through its tree and its extracted wires, and an
# earlier one with ideal clocks on estimated wires.
set routed [info exists env(VIEW_SPEF)]
set ::clock_tree_built $routed
foreach sdc $env(SDC_FILE) {
  read_sdc $sdc
}
set_kit_rc
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
set view $env(VIEW_DIR)/tle_part_$corner.lib
write_timing_model -library_name tle_part_$corner $view.written

# The clock pin's minimum tree path is added back into the checks of rst_n
# and ring_rst_n, because the writer subtracts the release flops' latency
# there and cannot express the latency-free check that the top's bounds on
# the resets need.
puts [exec tclsh [file dirname [file normalize [info script]]]/reset_checks.tcl $view.written $view 2>@1]
file delete $view.written
