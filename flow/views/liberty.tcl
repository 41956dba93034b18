source [file dirname [file normalize [info script]]]/../common/kit.tcl
set_thread_count 4
set corner $env(VIEW_CORNER)

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold from the accelerator.
read_kit $corner
if {[info exists env(PART_LIB)]} {
  read_liberty $env(PART_LIB)
}
read_db $env(VIEW_LAYOUT)
read_spef $env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_kit_rc

set library [[ord::get_db_block] getName]_$corner
if {![info exists env(VIEW_RESET_CHECKS)]} {
  write_timing_model -library_name $library $env(VIEW_LIBERTY)
  exit
}

# the partition's reset checks, corrected as its own flow corrects them
set written $env(VIEW_LIBERTY).written
write_timing_model -library_name $library $written
puts [exec tclsh $env(VIEW_RESET_CHECKS) $written $env(VIEW_LIBERTY) 2>@1]
file delete $written
