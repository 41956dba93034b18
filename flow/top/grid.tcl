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
set core_x0 [microns [[[ord::get_db_block] getCoreArea] xMin]]
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: the top's M7 straps land on their M6 straps
# The sign-off drop analysis joins the supply pins of a macro at the macro's
# centre, so each partition gets a VSS and VDD pair of M7 straps astride its
# centre. Fed only from the mesh, the partitions' own M6 straps carried the
# current from the nearest mesh strap to the centre, which read 2.9%. Over
# a partition the mesh keeps its place, so that the arm's straps run on
# into it, and drops the strap that would stand within 2 um of the pair. A
# pair through the arm as well overflowed the global route on M6.
set part_master [[ord::get_db] findMaster tle_part]
set part_width [microns [$part_master getWidth]]
set part_centre [expr {$part_width / 2}]
set part_columns {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $part_master} {
    dict lappend part_columns [expr {[microns [[$inst getBBox] xMin]] - $core_x0}] [$inst getOrient]
  }
}
dict for {column_x orients} $part_columns {
  set grid partition_[expr {round($column_x)}]
  define_pdn_grid -name $grid -macro -cells tle_part -orient $orients -voltage_domains CORE
  set first [expr {2.7 - $column_x + 10.8 * ceil(($column_x - 2.7) / 10.8)}]
  for {set x $first} {$x < $part_width - 0.3} {set x [expr {$x + 5.4}]} {
    if {$x > 0.3 && abs($x - $part_centre) > 2.4} {
      set net [expr {round(($x + $column_x - 2.7) / 5.4) % 2 ? "VDD" : "VSS"}]
      add_pdn_stripe -grid $grid -layer M7 -width 0.544 -pitch 10.8 -number_of_straps 1 -nets $net -offset $x
    }
  }
  add_pdn_stripe -grid $grid -layer M7 -width 0.288 -pitch 10.8 -number_of_straps 1 -nets VSS \
    -offset [expr {$part_centre - 0.25}]
  add_pdn_stripe -grid $grid -layer M7 -width 0.288 -pitch 10.8 -number_of_straps 1 -nets VDD \
    -offset [expr {$part_centre + 0.25}]
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
}

# buffer macros: M5 straps across their M4 supply pins, and a wider pair
# astride the macro's centre, where the drop analysis joins their pins
# Two M7 pairs over each macro take its current straight up to M8. With the
# core's M7 alone, 10.8 um apart, the drop at the 1.2 GHz grade's power was
# estimated at 2.2% of the supply, over the top's 2% share.
set regfile_width [microns [[[ord::get_db] findMaster fakeregfile_64x64] getWidth]]
set regfile_centre [expr {$regfile_width / 2}]
define_pdn_grid -name regfile -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid regfile -layer M5 -width 0.312 -spacing 0.072 -pitch 2.16 -number_of_straps 1 \
  -offset [expr {$regfile_centre - 0.348}]
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
foreach {net offset} {VDD -0.9 VSS 0.356 VSS -3.0 VDD 2.456} {
  add_pdn_stripe -grid regfile -layer M7 -width 0.544 -pitch 10.8 -number_of_straps 1 -nets $net \
    -offset [expr {$regfile_centre + $offset}]
}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid regfile -layers {M7 M8}

pdngen

# the bumps feed the grid, so the pins that pdngen leaves where straps meet the die edge are removed
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}

# bumps on a 25 um lattice, the nets alternating, so each net repeats every 50 um along rows and columns
# Each bump gets a pin on the M9 straps of its net under its 16 um pad.
set lattice 25.0
set pad 16.0
set die [$block getDieArea]
set columns [expr {int([microns [$die dx]] / $lattice)}]
set rows [expr {int([microns [$die dy]] / $lattice)}]
set x0 [expr {([microns [$die dx]] - ($columns - 1) * $lattice) / 2}]
set y0 [expr {([microns [$die dy]] - ($rows - 1) * $lattice) / 2}]
set m9 [[ord::get_db_tech] findLayer M9]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $lattice}]
    set y [expr {$y0 + $row * $lattice}]
    set pad_y0 [ord::microns_to_dbu [expr {$y - $pad / 2}]]
    set pad_y1 [ord::microns_to_dbu [expr {$y + $pad / 2}]]
    set bpin [odb::dbBPin_create [$block findBTerm $net]]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9 || abs([microns [$box xCenter]] - $x) > $pad / 2
            || [$box yMin] > $pad_y0 || [$box yMax] < $pad_y1} {
          continue
        }
        odb::dbBox_create $bpin $m9 [$box xMin] $pad_y0 [$box xMax] $pad_y1
      }
    }
    if {![llength [$bpin getBoxes]]} {
      error "no M9 strap of $net under the bump at ($x $y)"
    }
    $bpin setPlacementStatus FIRM
  }
}

check_supplies
check_grid_clear

write_db $build/grid.odb
write_def $build/grid.def
