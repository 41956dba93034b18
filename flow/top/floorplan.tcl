set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/procs.tcl
set_thread_count 3
set build $env(TOP_BUILD)

read_kit ss
read_partition
read_verilog $env(TOP_NETLIST)
link_design tle_top
read_constraints $env(TOP_SDC)

# die from the partition outline, in whole sites and rows so that the core reaches the corners
set part_master [[ord::get_db] findMaster tle_part]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set channel_width 10.0
set arm_height 48.0
set die_width [expr {ceil((2 * $part_width + $channel_width) / $site_width) * $site_width}]
set die_height [expr {ceil((2 * $part_height + $arm_height) / $row_height) * $row_height}]
set aspect [expr {$die_height / $die_width}]
if {max($aspect, 1 / $aspect) > 1.2} {
  error "die aspect ratio [format %.3f $aspect] is over 1.2"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# partitions at the corners, their port corners at the centre of the cross
foreach {name orient east north} {
  u_part0 R0   0 0
  u_part1 MY   1 0
  u_part2 MX   0 1
  u_part3 R180 1 1
} {
  set x [expr {$east * ($die_width - $part_width)}]
  set y [expr {$north * ($die_height - $part_height)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# measured after place_macro, which moves the mirrored copies onto the track grid
lassign [inst_box u_part0] sw_x0 sw_y0 sw_x1 sw_y1
lassign [inst_box u_part1] se_x0 se_y0 se_x1 se_y1
lassign [inst_box u_part2] nw_x0 nw_y0 nw_x1 nw_y1
lassign [inst_box u_part3] ne_x0 ne_y0 ne_x1 ne_y1
set channel_x0 [expr {max($sw_x1, $nw_x1)}]
set channel_x1 [expr {min($se_x0, $ne_x0)}]
set arm_y0 [expr {max($sw_y1, $se_y1)}]
set arm_y1 [expr {min($nw_y0, $ne_y0)}]
set channel [expr {$channel_x1 - $channel_x0}]
if {$channel <= 0 || $channel > 12.0} {
  error "channel is [format %.3f $channel] um wide"
}

# rows in the arm only: the halo reaches across the channel
cut_rows -halo_width_x [expr {$channel_width / 2 + 0.5}] -halo_width_y [expr {2 * $row_height}]
foreach {y0 y1} [list 0 $arm_y0 $arm_y1 $die_height] {
  create_blockage -region [list $channel_x0 $y0 $channel_x1 $y1]
}

# buffer macros in back-to-back pairs, pins toward the logic in the gaps
set regfile_master [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]
set regfile_y [expr {($arm_y0 + $arm_y1 - $regfile_height) / 2}]

# The gap on the centre's side is wider than the others by the factor given.
# Every net between the two halves crosses the arm beside the centre, and
# over a macro only M6 runs east to west, so the pairs nearest the centre
# stand back from it.
proc place_pairs {names x0 x1 y width centre_side inner} {
  set pairs [expr {[llength $names] / 2}]
  set gap [expr {($x1 - $x0 - 2 * $width * $pairs) / ($pairs + $inner)}]
  set x [expr {$x0 + ($centre_side eq "west" ? $inner * $gap : $gap)}]
  foreach {west east} $names {
    place_macro -macro_name $west -location [list $x $y] -orientation R0
    place_macro -macro_name $east -location [list [expr {$x + $width}] $y] -orientation MY
    set x [expr {$x + 2 * $width + $gap}]
  }
  return $gap
}

proc macros_under {prefix} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match $prefix* $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

set ingress [macros_under u_ingress]
set egress [macros_under u_egress]
if {[llength $ingress] != 6 || [llength $egress] != 8} {
  error "expected 6 ingress and 8 egress buffer macros, found [llength $ingress] and [llength $egress]"
}
set inner_gap 3.0
set ingress_gap [place_pairs $ingress 0 $channel_x0 $regfile_y $regfile_width east $inner_gap]
set egress_gap [place_pairs $egress $channel_x1 $die_width $regfile_y $regfile_width west $inner_gap]

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.0 -halo_width_y 1.0

# the partitions' free M6 bands stay free across both partitions and the channel
set bands [partition_bands u_part0 u_part1]
lappend bands {*}[partition_bands u_part2 u_part3]
set m6 [[ord::get_db_tech] findLayer M6]
foreach band $bands {
  lassign $band x0 y0 x1 y1
  odb::dbObstruction_create [ord::get_db_block] $m6 \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}

# ports on M7 in bit order: buses below and above their partitions, clocks at the channel ends
# The handshake pins stand in the middle of their bus. Every slot's clock
# gate takes rsp_ready into its enable, and from the end of the bus its wire
# to the farthest gate was about 200 um, which left those enables 17 ps
# short at SS.
proc bus_order {prefix data slots width} {
  set names {}
  for {set slot 0} {$slot < $slots} {incr slot} {
    if {$slot == $slots / 2} {
      lappend names ${prefix}_valid ${prefix}_ready
    }
    lappend names ${prefix}_keep\[$slot\]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names ${prefix}_${data}\[[expr {$slot * $width + $bit}]\]
    }
  }
  return $names
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names $name\[$bit\]
  }
  return $names
}

# spread evenly over the tracks that stay clear of the M7 power straps
# Pins under or beside a strap left about 650 global-route cells over capacity
# at the die edges. The straps alternate VDD and VSS every 5.4 um from 2.7 um
# and are 0.544 um wide, and a pin keeps a further 0.6 um from each.
proc place_edge_pins {names edge x0 x1 layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set origin [microns [lindex [[$block findTrackGrid $layer] getGridX] 0]]
  set pitch [microns [$layer getPitch]]
  set y [expr {$edge eq "bottom" ? 0 : [microns [[$block getDieArea] yMax]]}]
  set strap_pitch 5.4
  set strap_offset 2.7
  set strap_clearance [expr {0.544 / 2 + 0.6}]
  # the pair of straps astride each partition's centre, 0.8 um apart
  set centres {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tle_part"} {
      set box [$inst getBBox]
      lappend centres [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    }
  }
  set free {}
  for {set track [expr {$origin + ceil(($x0 - $origin) / $pitch) * $pitch}]} {$track < $x1} {set track [expr {$track + $pitch}]} {
    set phase [expr {fmod($track - $strap_offset + 10 * $strap_pitch, $strap_pitch)}]
    if {$phase > $strap_pitch / 2} {
      set phase [expr {$phase - $strap_pitch}]
    }
    set clear [expr {abs($phase) > $strap_clearance}]
    foreach centre $centres {
      if {abs($track - $centre) <= 0.4 + $strap_clearance} {
        set clear 0
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  set step [expr {double([llength $free]) / [llength $names]}]
  if {$step < 2} {
    error "[llength $names] ports do not fit on the $edge edge from $x0 to $x1"
  }
  set index 0
  foreach name $names {
    set x [lindex $free [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set pin_regions [list \
  [bus_order req data 8 48]                                bottom $sw_x0 $sw_x1 \
  [bus_order rsp data 8 60]                                bottom $se_x0 $se_x1 \
  [concat [bits scan_in 9] rst_n clk scan_en test_mode [bits scan_out 9]] bottom $channel_x0 $channel_x1 \
  [bits ring_in 80]                                        top $nw_x0 $nw_x1 \
  [concat [bits ring_out 80] ring_ready]                   top $ne_x0 $ne_x1 \
  {ring_clk ring_rst_n}                                    top $channel_x0 $channel_x1]
foreach {names edge x0 x1} $pin_regions {
  place_edge_pins $names $edge $x0 $x1 M7
}
check_pins_placed $pin_regions M7
check_macros

set report [open $build/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]
puts $report [format "partition %.3f x %.3f um" $part_width $part_height]
puts $report [format "arm y %.3f to %.3f, %.3f um high" $arm_y0 $arm_y1 [expr {$arm_y1 - $arm_y0}]]
puts $report [format "channel x %.3f to %.3f, %.3f um wide" $channel_x0 $channel_x1 $channel]
puts $report [format "buffer macro gaps: ingress %.3f um, egress %.3f um" $ingress_gap $egress_gap]
puts $report "M6 bands kept free across the partitions and the channel: [llength $bands]"
foreach name [concat {u_part0 u_part1 u_part2 u_part3} $ingress $egress] {
  puts $report "$name [[[ord::get_db_block] findInst $name] getOrient] [inst_box $name]"
}
puts $report [pin_summary $pin_regions M7]
close $report

write_db $build/floorplan.odb
write_def $build/floorplan.def
