source [file dirname [file normalize [info script]]]/layout.tcl
set check_name UTILIZATION

read_layout [need_env UTIL_DEF]
set target [need_env UTIL_TARGET]
set tolerance [need_env UTIL_TOLERANCE]
set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops replace the plain flops after this stage, so each plain flop
# counts at its scan twin's area.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
    incr swapped
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$name eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0.0} {
  cannot_run "no standard cells in [need_env UTIL_DEF]"
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
say [format "core %.3f x %.3f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
say [format "cells %.1f um2 with %d flops at their scan twin's area, taps %.1f um2, macros %.1f um2" \
  $cell_area $swapped $tap_area $macro_area]
say [format "starting utilization %.1f%%, target %.1f%% within %.1f points" $utilization $target $tolerance]
verdict [expr {abs($utilization - $target) > $tolerance}]
