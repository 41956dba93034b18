source [file dirname [file normalize [info script]]]/../common/kit.tcl
set_thread_count 8
set results $env(RESULTS_DIR)

read_kit ss
read_db $results/$env(ABSTRACT_FROM).odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# The abstract states what the block keeps for itself, whatever stage it is
# written from: all of M1 to M5, and M6 outside the bands that the grid
# stage left to the top. The bands' own blockages are taken out of this
# session, or the writer would close them too.
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {![llength $bands]} {
  error "no M6 bands found in $env(ABSTRACT_FROM).odb"
}

foreach name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
set bottom [$die yMin]
foreach band [lsort -integer -index 0 $bands] {
  lassign $band low high
  if {$low > $bottom} {
    odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $low
  }
  set bottom $high
}
if {$bottom < [$die yMax]} {
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] [$die yMax]
}

write_abstract_lef $env(ABSTRACT_DIR)/tle_part.lef
