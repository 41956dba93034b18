source [file dirname [file normalize [info script]]]/../common/kit.tcl
set_thread_count 4
set mode $env(SIGNOFF_MODE)

# Every corner is loaded, so that the budgets' reference pin lies near the
# mean clock arrival at each of them. The memories have one view for all
# corners, which is read once.
set_mode $mode
set read {}
foreach corner {ss tt ff} {
  set files [kit_liberty $corner]
  set block_view PART_LIB_[string toupper $corner]
  if {[info exists env($block_view)]} {
    lappend files $env($block_view)
  }
  foreach file $files {
    if {$file ni $read} {
      read_liberty $file
      lappend read $file
    }
  }
  set libraries($corner) $files
}
read_db $env(VIEW_LAYOUT)
foreach corner {ss tt ff} {
  define_scene $corner -mode $mode -liberty $libraries($corner)
}
read_spef $env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $env(VIEW_CONSTRAINTS)
