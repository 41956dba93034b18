source [file dirname [file normalize [info script]]]/../../flow/common/kit.tcl
set extra_lefs {}
if {[info exists env(FAULT_LEFS)]} {
  set extra_lefs $env(FAULT_LEFS)
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $extra_lefs] {
  read_lef $lef
}
read_def $env(FAULT_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc first_macro {master} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  error "no instance of $master"
}

# the orientation of a fixed instance can't change, so it is freed and fixed again
proc turn {inst orient} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setPlacementStatus $status
  puts "turned [$inst getName] to $orient"
}

switch $env(FAULT) {
  macro_turned {
    turn [first_macro fakeram7_128x64] R0
  }
  buffer_macro_turned {
    set macro [first_macro fakeregfile_64x64]
    turn $macro [expr {[$macro getOrient] eq "R0" ? "MY" : "R0"}]
  }
  pin_south {
    set bterm [$block findBTerm {key_data[0]}]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $width / 2}] 0 [expr {$x + $width / 2}] $height
    $bpin setPlacementStatus PLACED
    puts "moved key_data\[0\] to the south edge at x [expr {$x / double([$block getDbUnitsPerMicron])}]"
  }
  chain_cut {
    # the first scan input behind scan_in[3], past the port buffers
    set nets [list [[$block findBTerm {scan_in[3]}] getNet]]
    set cut ""
    while {$cut eq "" && [llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set cut $iterm
          break
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$cut eq ""} {
      error "no scan input behind scan_in\[3\]"
    }
    $cut disconnect
    puts "cut SI of [[$cut getInst] getName] from chain 3"
  }
  default {
    error "no fault $env(FAULT)"
  }
}

write_def $env(FAULT_TARGET)
