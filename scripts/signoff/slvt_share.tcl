source [file dirname [file normalize [info script]]]/layout.tcl
set check_name SLVT

set abstracts {}
if {[info exists env(SLVT_ABSTRACTS)]} {
  set abstracts $env(SLVT_ABSTRACTS)
}
read_layout [need_env SLVT_DEF] $abstracts
set limit [need_env SLVT_LIMIT]

# Cells are the standard cells with signal pins, so taps, fill and decap
# count in neither share.
array set count {SL 0 L 0 R 0 other 0}
array set area {SL 0.0 L 0.0 R 0.0 other 0.0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    set flavour other
  }
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set cells [expr {$count(SL) + $count(L) + $count(R) + $count(other)}]
if {!$cells} {
  cannot_run "no standard cells in [need_env SLVT_DEF]"
}
set total_area [expr {$area(SL) + $area(L) + $area(R) + $area(other)}]
say [format "%-6s %7s %7s %10s" flavour cells share "area um2"]
foreach flavour {SL L R other} {
  say [format "%-6s %7d %6.1f%% %10.1f" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $cells}] \
    $area($flavour)]
}
set share [expr {100.0 * $count(SL) / $cells}]
say [format "SLVT share %.1f%% of %d cells (%.1f%% of their area), limit %.1f%%" $share $cells \
  [expr {100.0 * $area(SL) / $total_area}] $limit]
verdict [expr {$share > $limit}]
