source [file dirname [file normalize [info script]]]/../common/kit.tcl
set_thread_count 8
set results $env(RESULTS_DIR)

read_kit ss
read_db $results/floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the block's supply pins, on which the top lands its M7.
# A band between each two strap pairs is left to the top's buses, and the
# pattern is symmetric about the horizontal centre line, so the mirrored
# copies present the same bands.
set strap_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set centre [expr {$die_height / 2}]
set pair_centre [expr {$centre + $strap_pitch / 2}]
set m6_offset [expr {fmod($pair_centre - $core_bottom - $m6_width - $m6_spacing / 2, $strap_pitch)}]
if {$m6_offset < 0} {
  set m6_offset [expr {$m6_offset + $strap_pitch}]
}

# M5 runs at half the M6 pitch, as the macros draw their current from the
# M5 straps through their own M4 pins. A strap that ends over a macro's edge
# meets only the ends of those pins and gets no via there, so the offset is
# moved until every strap clears the macro edges.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch [expr {$strap_pitch / 2}]
set core_left [expr {double([$core xMin]) / $dbu}]
set macro_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  }
}
set m5_offset ""
for {set candidate 0.3} {$candidate < $m5_pitch} {set candidate [expr {$candidate + 0.048}]} {
  set clear 1
  for {set x [expr {$core_left + $candidate}]} {$x < $die_width} {set x [expr {$x + $m5_pitch}]} {
    foreach edge $macro_edges {
      if {$x < $edge + 0.15 && $x + 2 * $m5_width + $m5_spacing > $edge - 0.15} {
        set clear 0
      }
    }
  }
  if {$clear} {
    set m5_offset $candidate
    break
  }
}
if {$m5_offset eq ""} {
  error "no M5 strap offset clears the macro edges"
}

define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's own via arrays can stand closer than the deck's via spacing, so
# the M5 to M6 cuts get a pitch of their own.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.08 0.322}

# The M5 straps cross the macros, whose supply pins run on M4.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M6 bands for the top
# A track in a band is free only if a wire on it keeps the layer's spacing
# to the blockage on both sides, so a band of a third of the strap pitch
# leaves under a third of the tracks. Each band is therefore sized in whole
# tracks, plus one wire width and two spacings, and gets the fewest tracks
# that leave a third of the block's M6 tracks free.
set m6 [$tech findLayer M6]
set tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
  if {$y >= [$die yMin] && $y <= [$die yMax]} {
    lappend tracks [expr {double($y) / $dbu}]
  }
}
set track_pitch [expr {double([$m6 getPitch]) / $dbu}]
set reach [expr {double([$m6 getWidth]) / $dbu / 2 + double([$m6 getSpacing]) / $dbu}]

proc m6_bands {band_height} {
  global centre strap_pitch die_height
  set bands {}
  for {set k [expr {-int($centre / $strap_pitch)}]} {$k <= int($centre / $strap_pitch)} {incr k} {
    set low [expr {$centre + $k * $strap_pitch - $band_height / 2}]
    set high [expr {$low + $band_height}]
    if {$low >= 0 && $high <= $die_height} {
      lappend bands [list $low $high]
    }
  }
  return $bands
}

proc free_tracks {bands} {
  global tracks reach
  set free 0
  foreach band $bands {
    lassign $band low high
    foreach y $tracks {
      if {$y - $reach >= $low - 1e-6 && $y + $reach <= $high + 1e-6} {
        incr free
      }
    }
  }
  return $free
}

set band_tracks [expr {int(ceil($strap_pitch / 3 / $track_pitch))}]
while 1 {
  set band_height [expr {$band_tracks * $track_pitch + 2 * $reach}]
  if {$band_height > $strap_pitch / 2} {
    error "M6 bands of $band_tracks tracks leave no room for the straps"
  }
  set bands [m6_bands $band_height]
  set free [free_tracks $bands]
  if {3 * $free >= [llength $tracks]} break
  incr band_tracks
}
foreach band $bands {
  lassign $band low high
  odb::dbObstruction_create $block $m6 0 [expr {round($low * $dbu)}] [$die xMax] [expr {round($high * $dbu)}]
}
puts [format "M6 bands: %d of %d tracks (%.3f um) at a pitch of %.2f um about y %.3f" \
  [llength $bands] $band_tracks $band_height $strap_pitch $centre]
puts [format "M6 tracks: %d of %d free in the bands (%.1f%%)" $free [llength $tracks] \
  [expr {100.0 * $free / [llength $tracks]}]]

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/grid.odb
write_def $results/grid.def
