source [file dirname [file normalize [info script]]]/../common/kit.tcl
set_thread_count 4
set results $env(RESULTS_DIR)
set corner $env(VIEW_CORNER)

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold at the top.
read_kit $corner
read_db $results/$env(VIEW_FROM).odb
foreach sdc $env(SDC_FILE) {
  read_sdc $sdc
}
set_kit_rc
estimate_parasitics -placement
write_timing_model -library_name tle_part_$corner $results/tle_part_$corner.lib
