source [file dirname [file normalize [info script]]]/../../flow/common/kit.tcl
set slvt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [concat [list $tech_lef] $cell_lefs [list $slvt_lef] $macro_lefs $env(FAULT_LEFS)] {
  read_lef $lef
}
read_def $env(FAULT_SOURCE)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]

# the lowest gap in the M6 blockage of u_part0's abstract
set inst [$block findInst u_part0]
set blocked {}
foreach box [[$inst getMaster] getObstructions] {
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
    lappend blocked [list [$box yMin] [$box yMax]]
  }
}
set gap {}
set covered 0
foreach row [lsort -integer -index 0 $blocked] {
  if {[lindex $row 0] > $covered} {
    set gap [list $covered [lindex $row 0]]
    break
  }
  set covered [expr {max($covered, [lindex $row 1])}]
}
if {$gap eq {}} {
  error "u_part0 has no gap in its M6 blockage"
}
set rect [odb::Rect 0 [lindex $gap 0] [[$inst getMaster] getWidth] [lindex $gap 1]]
[$inst getTransform] apply $rect

# a wire on the middle track of that band, from over the partition into the channel
set tracks [[$block findTrackGrid $m6] getGridY]
set middle [expr {([$rect yMin] + [$rect yMax]) / 2}]
set y [lindex $tracks [lsearch -integer -sorted -bisect $tracks $middle]]
set edge [[$inst getBBox] xMax]
set net [odb::dbNet_create $block m6_band_fault]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m6 ROUTED
$encoder addPoint [expr {$edge - 2000}] $y
$encoder addPoint [expr {$edge + 2000}] $y
$encoder end
puts "added net m6_band_fault on M6 at y [expr {$y / 1000.0}] from x [expr {($edge - 2000) / 1000.0}] to [expr {($edge + 2000) / 1000.0}]"

write_def $env(FAULT_TARGET)
