source [file dirname [file normalize [info script]]]/../common/kit.tcl
set_thread_count 4
set corner $env(VIEW_CORNER)

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold from the accelerator.
read_kit $corner
read_liberty $env(PART_LIB)
read_db $env(VIEW_LAYOUT)
read_spef $env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_kit_rc

write_timing_model -library_name tle_top_$corner $env(VIEW_LIBERTY)
