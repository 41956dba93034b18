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
  grade_arc_changed {
    set damaged grade_check/tle_part/tle_part_ss.lib
  }
  grade_shift_changed {
    set damaged grade_check/tle_top/tle_top_shift.sdc
  }
  part_grade_sdc_changed {
    set damaged tle_part/tle_part_func_1200.sdc
  }
  default {
    error "no fault $fault"
  }
}

# links to every view but the damaged one
file delete -force $target
foreach folder {tle_part tle_top grade_check/tle_part grade_check/tle_top} {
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
  grade_arc_changed {
    # the setup rise constraint of key_data[0] grows by 5%, or 1 ps at least
    set pin [string first {pin("key_data[0]")} $text]
    set setup [string first {timing_type : setup_rising;} $text $pin]
    if {$pin < 0 || $setup < 0 || ![regexp -start $setup -indices {rise_constraint\(\w+\)\s*\{\s*values\(([^;]*)\);} $text -> values]} {
      error "no setup rise constraint of key_data\[0\] in $damaged"
    }
    set table [string range $text {*}$values]
    set grown [regsub -all -- {-?[0-9]+\.?[0-9]*} $table {[format %.2f [expr {&+max(1.0,0.05*abs(&))}]]}]
    set text [string replace $text {*}$values [subst -nobackslashes -novariables $grown]]
    puts "raised the setup rise constraint of key_data\[0\] by 5%, at least 1 ps"
  }
  grade_shift_changed {
    # the first input delay grows by 10 ps
    if {![regexp -indices -line {^set_input_delay (-?[0-9.]+) } $text -> value]} {
      error "no input delay in $damaged"
    }
    set text [string replace $text {*}$value [format %.4f [expr {[string range $text {*}$value] + 10}]]]
    puts "raised the first input delay by 10 ps"
  }
  part_grade_sdc_changed {
    # the 1.2 GHz constraints with the 1.06 GHz clock
    set clock {create_clock -name clk -period 833.0000 }
    set at [string first $clock $text]
    if {$at < 0} {
      error "no 833 ps clk in $damaged"
    }
    set text [string replace $text $at [expr {$at + [string length $clock] - 1}] {create_clock -name clk -period 943.0000 }]
    puts "gave the 1.2 GHz constraints a 943 ps clk"
  }
}

set handle [open $target/$damaged w]
puts -nonewline $handle $text
close $handle
