set failures 0
set passes 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc pass {message} {
  global passes
  incr passes
  puts "ok: $message"
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: environment variable $name is not set"
    exit 1
  }
  return $::env($name)
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# layout
source [file dirname [file normalize [info script]]]/../flow/common/kit.tcl
source [file dirname [file normalize [info script]]]/../flow/common/spares.tcl
set level [need_env CHECK_LEVEL]
if {$level ni {part top}} {
  puts "FAIL: CHECK_LEVEL is $level, not part or top"
  exit 1
}
set def_file [need_env CHECK_DEF]
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
if {[info exists ::env(CHECK_LEFS)]} {
  lappend lefs {*}$::env(CHECK_LEFS)
}
foreach file [concat $lefs [list $def_file]] {
  if {![file exists $file]} {
    puts "FAIL: missing input $file"
    exit 1
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# instances by kind
set cells {}
set macros {}
set partitions {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "tle_part"} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match {FILL*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "[llength $cells] cells, [llength $macros] macros, [llength $partitions] partitions"

# routing layers in the flow settings
set top_layer [expr {$level eq "part" ? "M6" : "M7"}]
set layer_lines 0
foreach settings [need_env CHECK_SETTINGS] {
  if {![file exists $settings]} {
    fail "missing settings file $settings"
    continue
  }
  set handle [open $settings]
  foreach line [split [read $handle] "\n"] {
    foreach kind {signal clock} {
      if {[regexp "set_routing_layers.*-$kind\\s+M\[0-9\]+-(M\[0-9\]+)" $line -> max_layer]} {
        incr layer_lines
        if {$max_layer ne $top_layer} {
          fail "$settings routes $kind nets up to $max_layer, not $top_layer"
        }
      }
    }
  }
  close $handle
}
if {$layer_lines < 2} {
  fail "found $layer_lines signal and clock layer settings in [need_env CHECK_SETTINGS], expected both"
} else {
  pass "signal and clock routing ends at $top_layer ($layer_lines settings)"
}

proc layer_number {name} {
  if {[regexp {^M([0-9]+)$} $name -> number]} {
    return $number
  }
  return 99
}

# first shape of a pin, with its layer
proc pin_shape {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [concat [box_um $box] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc pin_edge {shape} {
  lassign $shape x0 y0 x1 y1
  set tolerance 0.5
  if {$y0 <= $::die_y0 + $tolerance} { return S }
  if {$y1 >= $::die_y1 - $tolerance} { return N }
  if {$x0 <= $::die_x0 + $tolerance} { return W }
  if {$x1 >= $::die_x1 - $tolerance} { return E }
  return inside
}

# Every signal pin is matched against rules of {patterns edge low high layer}
# in order. low and high bound the pin centre along its edge.
proc check_pins {rules} {
  set wrong 0
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set shape [pin_shape $bterm]
    if {$shape eq ""} {
      fail "pin $name is not placed"
      incr wrong
      continue
    }
    lassign $shape x0 y0 x1 y1 layer
    set edge [pin_edge $shape]
    set along [expr {$edge in {N S} ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
    set rule ""
    foreach candidate $rules {
      foreach pattern [lindex $candidate 0] {
        if {[string match $pattern $name]} {
          set rule $candidate
          break
        }
      }
      if {$rule ne ""} {
        break
      }
    }
    if {$rule eq ""} {
      fail "pin $name has no rule"
      incr wrong
      continue
    }
    lassign $rule patterns want_edge low high want_layer
    if {$edge ne $want_edge || $along < $low || $along > $high || $layer ne $want_layer} {
      fail [format "pin %s on edge %s at %.2f um on %s, expected edge %s from %.2f to %.2f um on %s" \
        $name $edge $along $layer $want_edge $low $high $want_layer]
      incr wrong
    }
  }
  if {$wrong == 0 && $count > 0} {
    pass "all $count signal pins on their edges, stretches and layers"
  }
}

# nearest standard cell to any of the macros, as the larger of the x and y gaps
proc macro_clearance {macros cells} {
  set worst 1e9
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    foreach cell $cells {
      lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
      set dx [expr {max(0.0, $mx0 - $cx1, $cx0 - $mx1)}]
      set dy [expr {max(0.0, $my0 - $cy1, $cy0 - $my1)}]
      set worst [expr {min($worst, max($dx, $dy))}]
    }
  }
  return $worst
}

proc check_keepout {macros cells keepout what} {
  set clearance [macro_clearance $macros $cells]
  if {$clearance < $keepout - 0.001} {
    fail [format "a standard cell stands %.3f um from a %s, the keep-out is %.2f um" $clearance $what $keepout]
  } else {
    pass [format "standard cells keep %.3f um from every %s, keep-out %.2f um" $clearance $what $keepout]
  }
}

proc check_utilization {used area what} {
  set utilization [expr {100.0 * $used / $area}]
  set low [need_env CHECK_UTIL_MIN]
  set high [need_env CHECK_UTIL_MAX]
  set text [format "%s utilization %.1f%% (%.0f of %.0f um2)" $what $utilization $used $area]
  if {$utilization < $low || $utilization > $high} {
    fail "$text, outside $low to $high%"
  } else {
    pass "$text, within $low to $high%"
  }
}

# M6 power shapes of the block's own nets that enter any of the bands {y0 y1 x0 x1}
proc straps_in_bands {bands} {
  set found 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] eq "NULL" || [[$wire getTechLayer] getName] ne "M6"} {
          continue
        }
        lassign [box_um $wire] wx0 wy0 wx1 wy1
        foreach band $bands {
          lassign $band y0 y1 x0 x1
          if {$wy0 < $y1 && $wy1 > $y0 && $wx0 < $x1 && $wx1 > $x0} {
            incr found
          }
        }
      }
    }
  }
  return $found
}

# scan chains: from a net, the scan inputs that it reaches through buffers
# and inverters, and the scan_out port that it drives
proc next_scan_pins {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match {SDFH*} [$master getName]]} {
        lappend found [list flop $inst]
      } elseif {[$master getName] eq "tle_part" && [string match {scan_in*} $pin]} {
        lappend found [list block $inst $pin]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# clock port behind a flop, through clock gates and buffers
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unknown
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return unknown
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
  }
  return unknown
}

proc trace_chain {chain expected_blocks} {
  set start [$::block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    fail "chain $chain has no connected port scan_in\[$chain\]"
    return 0
  }
  set net [$start getNet]
  set flops 0
  set domains {}
  set blocks {}
  set last_flop ""
  set ended 0
  while {!$ended} {
    if {$net eq "NULL"} {
      fail "chain $chain is open after $flops flops"
      return $flops
    }
    set next [next_scan_pins $net]
    if {[llength $next] != 1} {
      fail "chain $chain has [llength $next] next scan pins after $flops flops, at net [$net getName]"
      return $flops
    }
    lassign [lindex $next 0] kind inst pin
    switch $kind {
      port {
        if {$inst ne "scan_out\[$chain\]"} {
          fail "chain $chain ends on port $inst"
          return $flops
        }
        set ended 1
      }
      flop {
        incr flops
        if {$flops > 100000} {
          fail "chain $chain loops"
          return $flops
        }
        set last_flop [$inst getName]
        set domain [clock_root $inst]
        if {$domain ni $domains} {
          lappend domains $domain
        }
        set net [[$inst findITerm QN] getNet]
      }
      block {
        lappend blocks [$inst getName]
        if {[llength $blocks] > 4} {
          fail "chain $chain loops through the partitions"
          return $flops
        }
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
    }
  }
  set expected [expr {$chain == 8 ? "ring_clk" : "clk"}]
  if {$flops == 0 || $domains ne [list $expected]} {
    fail "chain $chain has $flops flops on clocks {$domains}, expected $expected"
  } elseif {$blocks ne $expected_blocks} {
    fail "chain $chain runs through {$blocks}, expected {$expected_blocks}"
  } elseif {[string match {*.meta*} $last_flop]} {
    fail "chain $chain ends on synchronizer stage $last_flop"
  } else {
    pass "chain $chain: $flops flops on $expected, through {$blocks}"
  }
  return $flops
}

proc check_chains {expected_blocks} {
  set total 0
  for {set chain 0} {$chain < 9} {incr chain} {
    incr total [trace_chain $chain $expected_blocks]
  }
  # The kit's scan flop has no clear, so the two clearing stages of each reset
  # synchronizer stay plain flops off the chains.
  set scan_flops 0
  set clearing 0
  set plain {}
  foreach cell $::cells {
    set master [[$cell getMaster] getName]
    if {[string match {SDFH*} $master]} {
      incr scan_flops
    } elseif {[string match {DFFASRHQN*} $master] && [string match {*_reset.*} [$cell getName]]} {
      incr clearing
    } elseif {[[$cell getMaster] isSequential] && ![string match {ICG*} $master]} {
      lappend plain [$cell getName]
    }
  }
  if {[llength $plain] > 0} {
    fail "[llength $plain] flops are not scan flops, such as [lindex $plain 0]"
  }
  if {$clearing != 4} {
    fail "$clearing clearing reset synchronizer flops, expected two for each clock"
  }
  if {$scan_flops != $total} {
    fail "$scan_flops scan flops, $total of them on the nine chains"
  } else {
    pass "all $scan_flops scan flops on the nine chains, $clearing clearing reset synchronizer flops off them"
  }
}

if {$level eq "part"} {
  check_utilization [expr {$cell_area + $macro_area}] \
    [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}] "core"

  # outline
  set skew [expr {abs($die_w - $die_h) / max($die_w, $die_h)}]
  if {$skew > 0.05} {
    fail [format "outline %.3f x %.3f um is not near square" $die_w $die_h]
  } else {
    pass [format "outline %.3f x %.3f um, near square" $die_w $die_h]
  }

  # macros: lane columns at the west edge, pins facing east
  set counts [dict create fakeram7_128x64 0 fakeram_256x64 0]
  set columns {}
  set misplaced 0
  foreach macro $macros {
    set name [$macro getName]
    set master [[$macro getMaster] getName]
    if {![dict exists $counts $master]} {
      fail "unexpected macro $name of $master"
      incr misplaced
      continue
    }
    dict incr counts $master
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    if {$x1 > $die_x0 + $die_w / 2.0} {
      fail "macro $name reaches into the east half"
      incr misplaced
    }
    if {[$macro getOrient] ne "MY"} {
      fail "macro $name is in [$macro getOrient], not MY with its pins to the east"
      incr misplaced
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed"
      incr misplaced
    }
    set column [format %.3f $x0]
    if {$column ni $columns} {
      lappend columns $column
    }
  }
  set columns [lsort -real $columns]
  if {[dict get $counts fakeram7_128x64] != 6 || [dict get $counts fakeram_256x64] != 2} {
    fail "macros [dict get $counts fakeram7_128x64] fakeram7_128x64 and [dict get $counts fakeram_256x64] fakeram_256x64, expected 6 and 2"
  } elseif {[llength $columns] != 2 || abs([lindex $columns 0] - $core_x0) > 0.01} {
    fail "macro columns at x {$columns}, expected two with the first at the core edge $core_x0"
  } elseif {$misplaced == 0} {
    pass "eight macros in two columns from the west core edge, fixed, all MY"
  }

  check_keepout $macros $cells [need_env CHECK_KEEPOUT] macro

  # Key and result buses take the north edge on M5 and the rest the east edge
  # on M4, both in the half toward the north-east corner.
  set mid_x [expr {$die_x0 + $die_w / 2.0}]
  set mid_y [expr {$die_y0 + $die_h / 2.0}]
  check_pins [list \
    [list {key_* res_*} N $mid_x $die_x1 M5] \
    [list {*} E $mid_y $die_y1 M4]]

  # M6 bands, from the block's own M6 blockages
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
      lassign [box_um $box] x0 y0 x1 y1
      lappend bands [list $y0 $y1 $x0 $x1]
    }
  }
  set band_height 0.0
  set unmatched 0
  set short 0
  set centre [expr {$die_y0 + $die_h / 2.0}]
  foreach band $bands {
    lassign $band y0 y1 x0 x1
    set band_height [expr {$band_height + $y1 - $y0}]
    if {$x0 > $die_x0 + 0.001 || $x1 < $die_x1 - 0.001} {
      incr short
    }
    set mirrored 0
    foreach other $bands {
      lassign $other o0 o1
      if {abs(($o0 + $o1) - (4.0 * $centre - $y0 - $y1)) < 0.002} {
        set mirrored 1
      }
    }
    if {!$mirrored} {
      incr unmatched
    }
  }
  set share [expr {$band_height / $die_h}]
  if {[llength $bands] < 2} {
    fail "[llength $bands] M6 bands, expected narrow bands between the straps"
  } elseif {$share < 0.30 || $share > 0.37} {
    fail [format "M6 bands take %.1f%% of the height, expected a third" [expr {100 * $share}]]
  } elseif {$unmatched > 0 || $short > 0} {
    fail "$unmatched M6 bands have no mirror about the centre line and $short stop short of the die edges"
  } else {
    pass [format "%d M6 bands across the die, %.1f%% of its height, symmetric" [llength $bands] [expr {100 * $share}]]
  }
  set inside [straps_in_bands $bands]
  if {$inside > 0} {
    fail "$inside M6 power shapes enter a band"
  } else {
    pass "no M6 power shape in a band"
  }

  if {[need_env CHECK_CHAINS]} {
    check_chains {}
  }
} else {
  set aspect [expr {max($die_w, $die_h) / min($die_w, $die_h)}]
  if {$aspect > 1.2} {
    fail [format "aspect ratio %.3f over 1.2" $aspect]
  } else {
    pass [format "aspect ratio %.3f" $aspect]
  }

  # partitions at the corners, port corners toward the centre
  set corners [dict create u_part0 {R0 0 0} u_part1 {MY 1 0} u_part2 {MX 0 1} u_part3 {R180 1 1}]
  set part_box [dict create]
  dict for {name want} $corners {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tle_part"} {
      fail "partition $name is missing"
      continue
    }
    lassign $want orient east north
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set corner_x [expr {$east ? $die_x1 - $x1 : $x0 - $die_x0}]
    set corner_y [expr {$north ? $die_y1 - $y1 : $y0 - $die_y0}]
    if {[$inst getOrient] ne $orient || $corner_x > 0.1 || $corner_y > 0.1} {
      fail [format "%s in %s stands %.3f and %.3f um off its corner, expected %s at the corner" \
        $name [$inst getOrient] $corner_x $corner_y $orient]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "partition $name is not fixed"
    }
    dict set part_box $name [list $x0 $y0 $x1 $y1]
  }
  if {[dict size $part_box] != 4} {
    puts "$passes passed, [expr {$failures + 1}] failed"
    exit 1
  }
  pass "four partitions at their corners in R0, MY, MX and R180"

  lassign [dict get $part_box u_part0] sw_x0 sw_y0 sw_x1 sw_y1
  lassign [dict get $part_box u_part1] se_x0 se_y0 se_x1 se_y1
  lassign [dict get $part_box u_part2] nw_x0 nw_y0 nw_x1 nw_y1
  lassign [dict get $part_box u_part3] ne_x0 ne_y0 ne_x1 ne_y1
  set channel_x0 [expr {max($sw_x1, $nw_x1)}]
  set channel_x1 [expr {min($se_x0, $ne_x0)}]
  set arm_y0 [expr {max($sw_y1, $se_y1)}]
  set arm_y1 [expr {min($nw_y0, $ne_y0)}]
  set channel [expr {$channel_x1 - $channel_x0}]
  if {$channel <= 0.0 || $channel > 12.0} {
    fail [format "channel %.3f um wide, limit 12 um" $channel]
  } else {
    pass [format "channel %.3f um wide, arm %.3f um high" $channel [expr {$arm_y1 - $arm_y0}]]
  }

  # utilization of the arm, without the partitions
  check_utilization [expr {$cell_area + $macro_area}] [expr {$die_w * ($arm_y1 - $arm_y0)}] "arm"

  # every cell and buffer macro in the arm, none in the channel
  set outside 0
  foreach inst [concat $cells $macros] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$y0 < $arm_y0 - 0.001 || $y1 > $arm_y1 + 0.001} {
      incr outside
    }
  }
  if {$outside > 0} {
    fail "$outside cells or macros lie outside the arm"
  } else {
    pass "all cells and buffer macros in the arm, none in the channel"
  }

  # buffer macros in back-to-back pairs, R0 to the west and MY to the east,
  # ingress west of the channel and egress east of it
  set wrong 0
  set pairs 0
  foreach macro $macros {
    set name [$macro getName]
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    if {[[$macro getMaster] getName] ne "fakeregfile_64x64"} {
      fail "unexpected macro $name"
      incr wrong
      continue
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed"
      incr wrong
    }
    if {([string match {u_ingress*} $name] && $x1 > $channel_x0) || ([string match {u_egress*} $name] && $x0 < $channel_x1)} {
      fail "buffer macro $name is on the wrong side of the channel"
      incr wrong
    }
    if {[$macro getOrient] eq "R0"} {
      set partner ""
      foreach other $macros {
        lassign [box_um [$other getBBox]] o0 p0
        if {[$other getOrient] eq "MY" && abs($o0 - $x1) < 0.001 && abs($p0 - $y0) < 0.001} {
          set partner $other
        }
      }
      if {$partner eq ""} {
        fail "macro $name in R0 has no MY partner on its east side"
        incr wrong
      } else {
        incr pairs
      }
    } elseif {[$macro getOrient] ne "MY"} {
      fail "macro $name is in [$macro getOrient], expected R0 or MY"
      incr wrong
    }
  }
  if {[llength $macros] != 14 || $pairs != 7} {
    fail "[llength $macros] buffer macros in $pairs pairs, expected 14 in 7"
  } elseif {$wrong == 0} {
    pass "14 buffer macros in 7 back-to-back pairs, pins toward the logic"
  }

  check_keepout $macros $cells [need_env CHECK_KEEPOUT] "buffer macro"

  check_pins [list \
    [list {req_*} S $sw_x0 $sw_x1 M7] \
    [list {rsp_*} S $se_x0 $se_x1 M7] \
    [list {ring_clk ring_rst_n} N $channel_x0 $channel_x1 M7] \
    [list {ring_in*} N $nw_x0 $nw_x1 M7] \
    [list {ring_out* ring_ready} N $ne_x0 $ne_x1 M7] \
    [list {*} S $channel_x0 $channel_x1 M7]]

  # The partitions' free M6 bands are the gaps in their M6 blockage. They must
  # line up across the channel and stay free of the top's M6 there.
  set bands {}
  set top_blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
      lappend top_blocked [box_um $box]
    }
  }
  foreach {west east} {u_part0 u_part1 u_part2 u_part3} {
    set rows {}
    foreach name [list $west $east] {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      set flipped [expr {[$inst getOrient] in {MX R180}}]
      set blocked {}
      foreach shape [[$inst getMaster] getObstructions] {
        if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M6"} {
          continue
        }
        if {$flipped} {
          lappend blocked [list [expr {[$box yMax] - [$shape yMax]}] [expr {[$box yMax] - [$shape yMin]}]]
        } else {
          lappend blocked [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
        }
      }
      lappend rows [lsort -integer -index 0 $blocked]
    }
    if {[lindex $rows 0] ne [lindex $rows 1]} {
      fail "M6 blockages of $west and $east do not line up"
      continue
    }
    set x0 [lindex [dict get $part_box $west] 0]
    set y0 [lindex [dict get $part_box $west] 1]
    set x1 [lindex [dict get $part_box $east] 2]
    set edge [expr {round($y0 * $dbu)}]
    foreach row [lindex $rows 0] {
      lassign $row low high
      if {$low > $edge} {
        lappend bands [list [um $edge] [um $low] $x0 $x1]
      }
      set edge [expr {max($edge, $high)}]
    }
  }
  set covered 0
  foreach band $bands {
    lassign $band y0 y1
    foreach box $top_blocked {
      lassign $box bx0 by0 bx1 by1
      if {$by0 <= $y0 + 0.001 && $by1 >= $y1 - 0.001 && $bx0 <= $channel_x0 && $bx1 >= $channel_x1} {
        incr covered
        break
      }
    }
  }
  set band_height 0.0
  foreach band $bands {
    set band_height [expr {$band_height + [lindex $band 1] - [lindex $band 0]}]
  }
  set share [expr {$band_height / ($sw_y1 - $sw_y0 + $nw_y1 - $nw_y0)}]
  set inside [straps_in_bands $bands]
  if {[llength $bands] < 4 || $share < 0.30 || $share > 0.37} {
    fail [format "%d M6 bands over the partitions take %.1f%% of their height, expected a third" [llength $bands] [expr {100 * $share}]]
  } elseif {$covered != [llength $bands]} {
    fail "[expr {[llength $bands] - $covered}] of [llength $bands] M6 bands are not kept free across the channel"
  } elseif {$inside > 0} {
    fail "$inside top M6 power shapes enter a band"
  } else {
    pass [format "%d M6 bands, %.1f%% of the partition height, line up and stay free across the channel" [llength $bands] [expr {100 * $share}]]
  }

  if {[need_env CHECK_CHAINS]} {
    check_chains {u_part0 u_part1 u_part2 u_part3}
  }
}

# spare clusters, whole and within reach of every cell
set review [spare_review 0]
puts [dict get $review summary]
foreach fault [dict get $review faults] {
  fail $fault
}
if {![llength [dict get $review faults]]} {
  pass [format "%d spare clusters of %d cells, %.2f%% of the cells, every cell within %.1f um of one" \
    [dict get $review clusters] [dict get $review cells] [expr {100 * [dict get $review share]}] [dict get $review worst]]
}

puts "$passes passed, $failures failed"
if {$failures > 0 || $passes == 0} {
  exit 1
}
