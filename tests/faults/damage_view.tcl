lassign $argv fault source target

switch $fault {
  part_pin_moved {
    set damaged tle_part/tle_part.lef
  }
  top_band_closed {
    set damaged tle_top/tle_top.lef
  }
  top_arc_changed {
    set damaged tle_top/tle_top_ss.lib
  }
  default {
    error "no fault $fault"
  }
}

# links to every view but the damaged one
file delete -force $target
foreach folder {tle_part tle_top} {
  file mkdir $target/$folder
  foreach path [glob -directory $source/$folder *] {
    if {"$folder/[file tail $path]" ne $damaged} {
      file link -symbolic $target/$folder/[file tail $path] [file normalize $path]
    }
  }
}

set handle [open $source/$damaged]
set text [read $handle]
close $handle

switch $fault {
  part_pin_moved {
    # key_data[0] moves two M5 tracks along the north edge
    if {![regexp -indices {PIN key_data\[0\]\s.*?RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*;} $text -> left right]} {
      error "no pin key_data\[0\] in $damaged"
    }
    foreach range [list $right $left] {
      set value [string range $text {*}$range]
      set text [string replace $text {*}$range [format %.3f [expr {$value + 0.192}]]]
    }
    puts "moved key_data\[0\] by 0.192 um"
  }
  top_band_closed {
    # an M6 blockage across the first band of the south row
    set layer "    LAYER M6 ;\n"
    set at [string first $layer $text [string first "\n  OBS" $text]]
    if {$at < 0} {
      error "no M6 obstructions in $damaged"
    }
    set at [expr {$at + [string length $layer]}]
    set text "[string range $text 0 [expr {$at - 1}]]     RECT  10 4.5 20 6.3 ;\n[string range $text $at end]"
    puts "closed M6 from (10 4.5) to (20 6.3)"
  }
  top_arc_changed {
    # the first table of rsp_data[0], its early rising clock-to-output, grows by 20 ps
    set pin [string first {pin("rsp_data[0]")} $text]
    if {$pin < 0 || ![regexp -start $pin -indices {cell_rise\(\w+\)\s*\{\s*values\(([^;]*)\);} $text -> values]} {
      error "no cell_rise table of rsp_data\[0\] in $damaged"
    }
    set table [string range $text {*}$values]
    set grown [regsub -all -- {-?[0-9]+\.?[0-9]*} $table {[expr {&+20}]}]
    set text [string replace $text {*}$values [subst -nobackslashes -novariables $grown]]
    puts "added 20 ps to the first cell_rise table of rsp_data\[0\]"
  }
}

set handle [open $target/$damaged w]
puts -nonewline $handle $text
close $handle
