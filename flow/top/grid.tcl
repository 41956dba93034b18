set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/procs.tcl
set_thread_count 3
set build $env(TOP_BUILD)

read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the arm is where the rows are
set arm_y0 1e9
set arm_y1 -1e9
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set arm_y0 [expr {min($arm_y0, [microns [$box yMin]])}]
  set arm_y1 [expr {max($arm_y1, [microns [$box yMax]])}]
}

# rails and the arm's mesh up to M7, then M8 and M9 over the whole die for the bumps
set m6_pitch 4.32
set m6_offset [expr {$arm_y0 + 1.5}]
set m6_straps [expr {int(($arm_y1 - $m6_offset) / $m6_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset \
  -number_of_straps $m6_straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: the top's M7 straps land on their M6 straps
define_pdn_grid -name partition -macro -cells tle_part -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# buffer macros: M5 straps across their M4 supply pins
define_pdn_grid -name regfile -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen

# the bumps feed the grid, so the pins that pdngen leaves where straps meet the die edge are removed
foreach net {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}

check_supplies
check_grid_clear

write_db $build/grid.odb
write_def $build/grid.def
