source [file dirname [file normalize [info script]]]/layout.tcl
set check_name OUTLINE

read_layout [need_env OUTLINE_DEF] [need_env OUTLINE_ABSTRACTS]
set aspect_limit [need_env OUTLINE_ASPECT]
set channel_limit [need_env OUTLINE_CHANNEL]
set block [ord::get_db_block]
set failures 0

set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
say [format "die %.3f x %.3f um, aspect ratio %.3f, limit %.2f" $width $height $aspect $aspect_limit]
if {$aspect > $aspect_limit} {
  incr failures
}

set boxes {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    cannot_run "no partition $name in [need_env OUTLINE_DEF]"
  }
  dict set boxes $name [$inst getBBox]
}

# Cells and macros whose centre lies inside a rectangle, taps and fill left out.
proc contents {x0 y0 x1 y1} {
  set cells 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "tle_part"} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      if {[$master isBlock]} {
        incr macros
      } else {
        incr cells
      }
    }
  }
  return [list $cells $macros]
}

# The arm between the south and north pairs holds the buffer macros and the
# top's logic. Every other gap between partitions is a channel with a width
# limit, whatever buffers it holds.
say [format "%-16s %-10s %9s %7s %7s  %s" gap direction "width um" cells macros kind]
foreach {first second direction} {
  u_part0 u_part1 vertical
  u_part2 u_part3 vertical
  u_part0 u_part2 horizontal
  u_part1 u_part3 horizontal
} {
  set a [dict get $boxes $first]
  set b [dict get $boxes $second]
  if {$direction eq "vertical"} {
    set gap [expr {[$b xMin] - [$a xMax]}]
    lassign [contents [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]] \
      cells macros
  } else {
    set gap [expr {[$b yMin] - [$a yMax]}]
    lassign [contents [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]] \
      cells macros
  }
  set kind [expr {$macros ? "arm" : "channel"}]
  say [format "%-16s %-10s %9.3f %7d %7d  %s" "$first $second" $direction [microns $gap] $cells $macros $kind]
  if {$gap < 0} {
    say "$first and $second overlap"
    incr failures
  } elseif {!$macros && [microns $gap] > $channel_limit} {
    say [format "channel over %.1f um" $channel_limit]
    incr failures
  }
}
verdict $failures
