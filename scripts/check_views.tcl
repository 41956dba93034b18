set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/kit.tcl
source $root/tools/pnr_hooks.tcl
set_thread_count 2

set views $env(CHECK_VIEWS)
set step $env(CHECK_STEP)

# A model arc and the timer's own figure for the same port may differ by
# this much, in ps, before the check fails. The plain constraints must give
# the worst slacks of the project's own to within the second figure, the
# rounding of the written values.
set tolerance 5.0
set constraint_tolerance 0.5
# the constraints' set_load on every output, in fF
set output_load 5.0

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL: $text"
}

# A missing or empty view stops the step at once.
proc view {name} {
  set path [file join $::views $name]
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing view $path"
  }
  return $path
}

proc finish {} {
  if {[llength $::faults]} {
    puts "check_views $::step: [llength $::faults] faults"
    exit 1
  }
  puts "check_views $::step: PASS"
}

proc listed {items {count 8}} {
  set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
  if {[llength $items] > $count} {
    append text " and [expr {[llength $items] - $count}] more"
  }
  return $text
}

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# abstracts against layouts

proc box_text {layer box} {
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc bterm_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [box_text [[$box getTechLayer] getName] $box]
    }
  }
  return [lsort $shapes]
}

proc mterm_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend shapes [box_text [[$box getTechLayer] getName] $box]
      }
    }
  }
  return [lsort $shapes]
}

proc shape_text {shape} {
  lassign $shape layer x0 y0 x1 y1
  return "$layer ([microns $x0] [microns $y0]) ([microns $x1] [microns $y1])"
}

# outline, pin names, directions, layers and shapes
proc compare_pins {master block} {
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0 || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fault "abstract [$master getName] is [microns [$master getWidth]] by [microns [$master getHeight]] um,\
      the layout's die is [microns [$die dx]] by [microns [$die dy]] um at ([microns [$die xMin]] [microns [$die yMin]])"
  }

  set layout_pins {}
  foreach bterm [$block getBTerms] {
    dict set layout_pins [$bterm getName] $bterm
  }
  set abstract_pins {}
  foreach mterm [$master getMTerms] {
    dict set abstract_pins [$mterm getName] $mterm
  }
  set missing [lmap name [dict keys $layout_pins] { expr {[dict exists $abstract_pins $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $abstract_pins] { expr {[dict exists $layout_pins $name] ? [continue] : $name} }]
  if {[llength $missing]} {
    fault "abstract [$master getName] lacks [llength $missing] of the layout's pins: [listed $missing]"
  }
  if {[llength $extra]} {
    fault "abstract [$master getName] has [llength $extra] pins that the layout lacks: [listed $extra]"
  }

  set moved {}
  dict for {name bterm} $layout_pins {
    if {![dict exists $abstract_pins $name]} {
      continue
    }
    set mterm [dict get $abstract_pins $name]
    if {[$bterm getIoType] ne [$mterm getIoType]} {
      fault "pin $name is [$bterm getIoType] in the layout and [$mterm getIoType] in the abstract"
    }
    set layout_shapes [bterm_shapes $bterm]
    set abstract_shapes [mterm_shapes $mterm]
    if {$layout_shapes ne $abstract_shapes} {
      lappend moved "pin $name: layout [shape_text [lindex $layout_shapes 0]], abstract [shape_text [lindex $abstract_shapes 0]]\
        ([llength $layout_shapes] and [llength $abstract_shapes] shapes)"
    }
  }
  foreach line [lrange $moved 0 9] {
    fault "$line"
  }
  if {[llength $moved] > 10} {
    fault "[expr {[llength $moved] - 10}] more pins differ in layer or position"
  }
  puts "[$master getName]: [dict size $abstract_pins] pins, [llength $moved] differ from the layout"
}

proc obstructions {master layer_name} {
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Every part of the die must be blocked on the layer, except the holes,
# which must be open. The die is cut into cells at every edge, and each
# cell is judged at its centre.
proc check_blocked {master layer_name holes} {
  set die [[ord::get_db_block] getDieArea]
  set boxes [obstructions $master $layer_name]
  set xs [list [$die xMin] [$die xMax]]
  set ys [list [$die yMin] [$die yMax]]
  foreach rect [concat $boxes $holes] {
    lassign $rect x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > [$die xMin] && $x < [$die xMax]} {
        lappend xs $x
      }
    }
    foreach y [list $y0 $y1] {
      if {$y > [$die yMin] && $y < [$die yMax]} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set closed {}
  set open {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set column_boxes [lmap rect $boxes { expr {[lindex $rect 0] < $right && [lindex $rect 2] > $left ? $rect : [continue]} }]
    set column_holes [lmap rect $holes { expr {[lindex $rect 0] < $right && [lindex $rect 2] > $left ? $rect : [continue]} }]
    set x [expr {$left + $right}]
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
      set y [expr {$bottom + $top}]
      set blocked 0
      foreach rect $column_boxes {
        lassign $rect x0 y0 x1 y1
        if {2 * $x0 < $x && $x < 2 * $x1 && 2 * $y0 < $y && $y < 2 * $y1} {
          set blocked 1
          break
        }
      }
      set hole 0
      foreach rect $column_holes {
        lassign $rect x0 y0 x1 y1
        if {2 * $x0 < $x && $x < 2 * $x1 && 2 * $y0 < $y && $y < 2 * $y1} {
          set hole 1
          break
        }
      }
      set place "([microns [expr {$x / 2}]] [microns [expr {$y / 2}]])"
      if {$blocked && $hole} {
        lappend closed $place
      } elseif {!$blocked && !$hole} {
        lappend open $place
      }
    }
  }
  if {[llength $closed]} {
    fault "$layer_name is blocked where it must stay open, at [llength $closed] places such as [listed $closed 3]"
  }
  if {[llength $open]} {
    fault "$layer_name is open where it must be blocked, at [llength $open] places such as [listed $open 3]"
  }
  puts "[$master getName] $layer_name: [llength $boxes] obstructions, [llength $holes] openings kept"
}

proc check_free {master layer_name} {
  set boxes [obstructions $master $layer_name]
  if {[llength $boxes]} {
    fault "$layer_name, which the abstract leaves to the level above, has [llength $boxes] obstructions"
  }
}

proc read_abstract {lef name} {
  read_lef $lef
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $name]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq ""} {
    error "$lef holds no macro $name"
  }
  return $master
}

# The partition abstract's own M6 rectangles, in its frame, from the view's
# text. They span its width, and the bands are the rows between them.
proc partition_openings {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {MACRO tle_part\s.*?SIZE ([0-9.]+) BY ([0-9.]+) ;(.*?)\nEND tle_part} $text -> width height body]} {
    error "$lef has no macro tle_part with a size"
  }
  set width [ord::microns_to_dbu $width]
  set height [ord::microns_to_dbu $height]
  if {![regexp {\n\s*OBS\s(.*)$} $body -> obstructions]} {
    error "$lef has no obstructions in tle_part"
  }
  set rows {}
  foreach {-> layer rects} [regexp -all -inline {LAYER (\S+) ;([^L]*)} $obstructions] {
    if {$layer ne "M6"} {
      continue
    }
    foreach {-> x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $rects] {
      set rect [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
      if {[lindex $rect 0] != 0 || [lindex $rect 2] != $width} {
        error "an M6 obstruction of tle_part does not span its width: $x0 $y0 $x1 $y1"
      }
      lappend rows [list [lindex $rect 1] [lindex $rect 3]]
    }
  }
  set openings {}
  set bottom 0
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row low high
    if {$low > $bottom} {
      lappend openings [list 0 $bottom $width $low]
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {$bottom < $height} {
    lappend openings [list 0 $bottom $width $height]
  }
  return $openings
}

# Each instance's openings, placed, and joined across the channel between
# the partitions of one row.
proc top_bands {openings} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "tle_part"} {
      continue
    }
    set transform [$inst getTransform]
    set placed {}
    foreach opening $openings {
      set rect [odb::Rect {*}$opening]
      $transform apply $rect
      lappend placed [list [$rect yMin] [$rect yMax]]
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [lsort -integer -index 0 $placed] [$inst getName]]
  }
  if {[dict size $rows] != 2 || [llength [lindex [dict values $rows] 0]] != 2 || [llength [lindex [dict values $rows] 1]] != 2} {
    error "expected two rows of two partitions, found [dict size $rows] rows"
  }
  set bands {}
  dict for {bottom row} $rows {
    lassign [lsort -integer -index 0 $row] west east
    if {[lindex $west 2] ne [lindex $east 2]} {
      fault "the M6 openings of [lindex $west 3] and [lindex $east 3] do not line up"
    }
    foreach span [lindex $west 2] {
      lappend bands [list [lindex $west 0] [lindex $span 0] [lindex $east 1] [lindex $span 1]]
    }
  }
  return $bands
}

# pins on their edges
proc check_edges {master} {
  set height [$master getHeight]
  set wrong {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[string match req_* $name] || [string match rsp_* $name]} {
      set edge south
    } elseif {[string match ring_* $name]} {
      set edge north
    } else {
      continue
    }
    foreach shape [mterm_shapes $mterm] {
      lassign $shape layer x0 y0 x1 y1
      if {($edge eq "south" && $y0 != 0) || ($edge eq "north" && $y1 != $height)} {
        lappend wrong "$name off the $edge edge"
      }
    }
  }
  if {[llength $wrong]} {
    fault "[llength $wrong] pins lie off their edge: [listed $wrong]"
  }
}

# parasitics against netlists

# Every net must be annotated. A net that only its driver touches has no
# wire to extract, so it is listed by name and not counted as annotated. An
# output pin left unconnected has no net at all and is only counted.
proc check_annotation {spef} {
  read_spef $spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.} $text -> count names partial]} {
    error "the annotation report of $spef could not be read:\n$text"
  }
  set unloaded {}
  set unannotated {}
  set unconnected 0
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "the annotation report names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      incr unconnected
      continue
    }
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$loads == 0} {
      lappend unloaded "[get_full_name $net] (driven by $name)"
    } else {
      lappend unannotated "[get_full_name $net] ($loads loads)"
    }
  }
  set named [expr {[llength $unloaded] + [llength $unannotated] + $unconnected}]
  if {$named != $count} {
    error "the annotation report of $spef gives $count drivers but names $named"
  }
  set total [llength [get_nets *]]
  puts "[file tail $spef]: [expr {$total - [llength $unloaded] - [llength $unannotated]}] of $total nets annotated"
  if {$unconnected} {
    puts "[file tail $spef]: $unconnected unconnected output pins have no net"
  }
  if {[llength $unloaded]} {
    puts "[file tail $spef]: [llength $unloaded] nets without loads have no parasitics: [listed $unloaded]"
  }
  if {[llength $unannotated]} {
    fault "[file tail $spef] leaves [llength $unannotated] loaded nets unannotated: [listed $unannotated]"
  }
  if {$partial} {
    fault "[file tail $spef] leaves $partial nets partly unannotated"
  }
}

proc read_netlist {netlist top} {
  read_verilog $netlist
  link_design $top
  set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
  if {![llength $ports]} {
    error "$netlist gives $top no ports"
  }
  return $ports
}

# timing views

proc check_liberty_pins {liberty library cell ports} {
  with_output_to_variable text [list read_liberty $liberty]
  if {[regexp -line {^.*ERROR.*$} $text line]} {
    fault "[file tail $liberty] does not read cleanly: $line"
  }
  if {[get_libs -quiet $library] eq ""} {
    error "[file tail $liberty] holds no library $library"
  }
  set pins [lsort [lmap pin [get_lib_pins -quiet $library/$cell/*] { get_name $pin }]]
  set missing [lmap port $ports { expr {$port in $pins ? [continue] : $port} }]
  set extra [lmap pin $pins { expr {$pin in $ports ? [continue] : $pin} }]
  if {[llength $missing]} {
    fault "[file tail $liberty] lacks [llength $missing] ports of $cell: [listed $missing]"
  }
  if {[llength $extra]} {
    fault "[file tail $liberty] has [llength $extra] pins that $cell lacks: [listed $extra]"
  }

  # A bus gives the timer every bit, so each bit's own group is looked for
  # in the text too.
  set file [open $liberty]
  set groups [dict create]
  foreach {-> name} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} [read $file]] {
    dict set groups $name 1
  }
  close $file
  set bare [lmap port $ports { expr {[dict exists $groups $port] ? [continue] : $port} }]
  if {[llength $bare]} {
    fault "[file tail $liberty] has no pin group for [llength $bare] ports of $cell: [listed $bare]"
  }
  puts "[file tail $liberty]: library $library, [llength $pins] pins"
}

# A mode with a scene at each corner. The modes are all made before the
# parasitics are read, which then serve every scene.
proc define_mode {mode corners libraries} {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
  }
}

# Any warning while constraints are read means an object that they name is
# missing.
proc read_mode {mode sdc} {
  with_output_to_variable text [list read_sdc -mode $mode $sdc]
  if {[regexp -line {^.*(WARNING|ERROR).*$} [drop_tool_notes $text] line]} {
    fault "[file tail $sdc] does not read cleanly as $mode: $line"
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc worst_slack {scene side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only]
  set worst ""
  foreach {-> slack} [regexp -all -inline -line {^\S.*\s(-?[0-9.]+)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed path in $scene:\n$text"
  }
  return $worst
}

# Each plain constraint file by its mode and clock period in ps. The shift
# constraints serve both grades.
set constraint_views {
  func      func  943
  func_1200 func  833
  shift     shift 943
}

proc constraint_modes {} {
  set modes {}
  foreach {name mode period} $::constraint_views {
    lappend modes view_$name project_$name
  }
  return $modes
}

# The plain constraints must time the layout as the project's own do, in
# each mode and grade and at each corner.
proc compare_constraints {design project_sdc corners} {
  foreach {name mode period} $::constraint_views {
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SDC_CLK_PERIOD) $period
    read_mode view_$name [view $design/${design}_$name.sdc]
    read_mode project_$name $project_sdc
    foreach corner $corners {
      foreach side {max min} {
        set plain [worst_slack view_${name}_$corner $side]
        set own [worst_slack project_${name}_$corner $side]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set setting [expr {$mode eq "func" ? "func at $period ps" : $mode}]
        puts [format "%s_%s.sdc %s, %s: worst %s slack %.2f ps, %.2f ps with the project's constraints" \
          $design $name $setting $corner $check $plain $own]
        if {abs($plain - $own) > $::constraint_tolerance} {
          fault "${design}_$name.sdc gives a worst $check slack of $plain ps at $corner, the project's constraints $own ps"
        }
      }
    }
  }
  unset ::env(SIGNOFF_MODE) ::env(SDC_CLK_PERIOD)
}

proc read_kit_lefs {} {
  global tech_lef cell_lefs macro_lefs
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

proc kit_libraries {corners block} {
  set libraries {}
  set read {}
  foreach corner $corners {
    set files [kit_liberty $corner]
    if {$block ne ""} {
      lappend files [view tle_part/tle_part_$corner.lib]
    }
    foreach file $files {
      if {$file ni $read} {
        read_liberty $file
        lappend read $file
      }
    }
    dict set libraries $corner $files
  }
  return $libraries
}

# Liberty tables, read from the view's text: the templates, and for each
# pin its capacitance and the arcs to clk.
proc liberty_arcs {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set templates {scalar {{} {}}}
  foreach {-> name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
    set variables {}
    set indices {}
    foreach number {1 2} {
      if {[regexp "variable_$number : (\\w+);" $body -> variable]} {
        lappend variables $variable
        regexp "index_$number\\(\"(\[^\"\]*)\"\\)" $body -> index
        lappend indices [split $index ,]
      }
    }
    dict set templates $name [list $variables $indices]
  }

  set starts {}
  set names {}
  foreach {whole name} [regexp -all -indices -inline {\n\s*pin\("([^"]+)"\)\s*\{} $text] {
    lappend starts [lindex $whole 0]
    lappend names [string range $text {*}$name]
  }
  lappend starts [string length $text]
  set arcs {}
  foreach pin $names start [lrange $starts 0 end-1] end [lrange $starts 1 end] {
    set body [string range $text $start $end]
    if {![regexp {\n\s*capacitance : ([0-9.eE+-]+)} $body -> capacitance]} {
      set capacitance 0
    }
    set groups [regexp -all -indices -inline {timing\(\)\s*\{} $body]
    foreach group $groups following [lrange $groups 1 end] {
      set group_end [expr {$following eq "" ? [string length $body] : [lindex $following 0]}]
      set group_text [string range $body [lindex $group 0] $group_end]
      if {![regexp {related_pin : "clk";} $group_text] || ![regexp {timing_type : (\w+);} $group_text -> type]} {
        continue
      }
      if {$type eq "rising_edge"} {
        set type [expr {[regexp {sdf_cond} $group_text] ? "output_early" : "output_late"}]
      }
      foreach {-> table template values} [regexp -all -inline \
          {(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\(([^;]*)\);} $group_text] {
        if {![dict exists $templates $template]} {
          error "[file tail $liberty]: pin $pin names no known template $template"
        }
        set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row {"}] , }]
        dict set arcs $pin $type $table [list [dict get $templates $template] $rows $capacitance]
      }
    }
  }
  return $arcs
}

proc interpolate {index values at} {
  set count [llength $index]
  if {$count == 1} {
    return [lindex $values 0]
  }
  set segment 0
  while {$segment < $count - 2 && $at > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# The table's value with ideal transitions at the ports and the
# constraints' load on the pin.
proc table_value {arc} {
  global output_load
  lassign $arc template rows capacitance
  lassign $template variables indices
  set point {}
  foreach variable $variables {
    lappend point [expr {$variable eq "total_output_net_capacitance" ? $capacitance + $output_load : 0.0}]
  }
  if {[llength $variables] == 0} {
    return [lindex $rows 0 0]
  }
  if {[llength $variables] == 1} {
    return [interpolate [lindex $indices 0] [lindex $rows 0] [lindex $point 0]]
  }
  set column {}
  foreach row $rows {
    lappend column [interpolate [lindex $indices 1] $row [lindex $point 1]]
  }
  return [interpolate [lindex $indices 0] $column [lindex $point 0]]
}

# The timer's figure for one port and edge, from the worst path's report:
# for an input the setup or hold constraint that the model states (the
# path's delay from the port against the capture clock's latency and the
# register's own check), for an output the clock-to-output delay.
proc timer_value {port direction edge side scene} {
  if {$direction eq "input"} {
    set command [list report_checks -${edge}_from $port -path_delay $side -scenes $scene -format full]
  } else {
    set command [list report_checks -${edge}_to $port -path_delay $side -scenes $scene -format full]
  }
  with_output_to_variable text $command
  if {[regexp {No paths found} $text]} {
    return ""
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
    error "no arrival in the report of $port:\n$text"
  }
  if {$direction eq "output"} {
    return $arrival
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) . input external delay} $text -> external]
      || ![regexp {data arrival time.*\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $text -> latency]
      || ![regexp -line "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+library $check time" $text -> margin]} {
    error "the $check report of $port could not be read:\n$text"
  }
  set delay [expr {$arrival - $external}]
  if {$side eq "max"} {
    return [expr {$delay - $latency - $margin}]
  }
  return [expr {$latency + $margin - $delay}]
}

# The global derates of the plain constraints.
proc derates {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^set_timing_derate -early ([0-9.]+)$} $text -> early]
      || ![regexp -line {^set_timing_derate -late ([0-9.]+)$} $text -> late]} {
    error "[file tail $sdc] sets no global early and late derate"
  }
  return [list $early $late]
}

# The top's Liberty against its own timing of the request and response
# ports. The model's clock-to-output arcs carry no derate, since the
# constraints' derate applies to them where the model is used, so the
# timer's figure is divided by that derate. Its check arcs keep the derate.
proc compare_arcs {liberty corner ports derates} {
  global tolerance
  lassign $derates early_derate late_derate
  set arcs [liberty_arcs $liberty]
  set scene arcs_$corner
  set checks {
    input  max setup_rising rise rise_constraint
    input  max setup_rising fall fall_constraint
    input  min hold_rising  rise rise_constraint
    input  min hold_rising  fall fall_constraint
    output max output_late  rise cell_rise
    output max output_late  fall cell_fall
    output min output_early rise cell_rise
    output min output_early fall cell_fall
  }
  set compared 0
  set worst 0.0
  set worst_at ""
  set misses {}
  foreach port $ports {
    if {![string match req_* $port] && ![string match rsp_* $port]} {
      continue
    }
    set direction [get_property [get_ports $port] direction]
    foreach {kind side type edge table} $checks {
      if {$kind ne $direction} {
        continue
      }
      set timer [timer_value $port $direction $edge $side $scene]
      if {$timer ne "" && $direction eq "output"} {
        set timer [expr {$timer / ($side eq "max" ? $late_derate : $early_derate)}]
      }
      set model [expr {[dict exists $arcs $port $type $table] ? [table_value [dict get $arcs $port $type $table]] : ""}]
      if {$timer eq "" && $model eq ""} {
        continue
      }
      if {$timer eq "" || $model eq ""} {
        lappend misses "$port $type $table: model [expr {$model eq "" ? "none" : [format %.2f $model]}],\
          timer [expr {$timer eq "" ? "none" : [format %.2f $timer]}]"
        continue
      }
      incr compared
      set difference [expr {abs($model - $timer)}]
      if {$difference > $worst} {
        set worst $difference
        set worst_at "$port $type $table"
      }
      if {$difference > $tolerance} {
        lappend misses [format "%s %s %s: model %.2f ps, timer %.2f ps" $port $type $table $model $timer]
      }
    }
  }
  puts [format "%s: %d arcs of the req_ and rsp_ ports compared at %s, largest difference %.2f ps (%s)" \
    [file tail $liberty] $compared $corner $worst $worst_at]
  foreach miss [lrange $misses 0 9] {
    fault "[file tail $liberty] $miss"
  }
  if {[llength $misses] > 10} {
    fault "[file tail $liberty]: [expr {[llength $misses] - 10}] more arcs differ"
  }
  if {!$compared} {
    fault "[file tail $liberty]: no arc was compared at $corner"
  }
}

# views that serve both grades

# A view's copy at the other grade's clock, in the scratch copy of its
# folder.
proc grade_copy {name} {
  set path [file join $::views grade_check $name]
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing copy $path"
  }
  return $path
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Two Liberty views must hold the same text and numbers. A number of a
# table (values) is a time in ps and may differ by 0.5 ps or 1%, and every
# other number by 1%.
proc compare_liberty {name period} {
  set copy [grade_copy $name]
  set delimiters {[^\s,"();:{}\\]+}
  set own [regexp -all -inline $delimiters [read_text [view $name]]]
  set other [regexp -all -inline $delimiters [read_text $copy]]
  if {[llength $own] != [llength $other]} {
    fault "[file tail $name] holds [llength $own] words, its copy at $period ps [llength $other]"
    return
  }
  set pin ""
  set type ""
  set table ""
  set attribute ""
  set compared 0
  set worst 0.0
  set worst_at ""
  set misses {}
  set previous ""
  foreach word $own theirs $other {
    if {![string is double -strict $word] || ![string is double -strict $theirs]} {
      if {$word ne $theirs} {
        fault "[file tail $name] and its copy at $period ps differ in their text at pin $pin: $word against $theirs"
        return
      }
      switch -- $previous {
        pin { set pin $word; set type ""; set table "" }
        timing_type { set type $word; set table "" }
      }
      if {$word in {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
        set table $word
      }
      set attribute $word
      set previous $word
      continue
    }
    incr compared
    set difference [expr {abs($word - $theirs)}]
    set allowed [expr {0.01 * max(abs($word), abs($theirs))}]
    if {$attribute eq "values"} {
      set allowed [expr {max($allowed, 0.5)}]
    }
    set place [string trim "pin $pin $type $table $attribute"]
    if {$difference > $worst} {
      set worst $difference
      set worst_at $place
    }
    if {$difference > $allowed} {
      lappend misses "$place: $word in the view, $theirs at $period ps"
    }
  }
  if {$worst_at eq ""} {
    puts [format "%s: %d numbers compared with its copy at %s ps, every one equal" [file tail $name] $compared $period]
  } else {
    puts [format "%s: %d numbers compared with its copy at %s ps, largest difference %.4f (%s)" \
      [file tail $name] $compared $period $worst $worst_at]
  }
  foreach miss [lrange $misses 0 9] {
    fault "[file tail $name] $miss"
  }
  if {[llength $misses] > 10} {
    fault "[file tail $name]: [expr {[llength $misses] - 10}] more numbers differ"
  }
  if {!$compared} {
    fault "[file tail $name]: no number was compared"
  }
}

# The shift constraints do not depend on the func clock, so both copies
# must be the same text.
proc compare_text {name period} {
  set copy [grade_copy $name]
  set own [split [read_text [view $name]] \n]
  set other [split [read_text $copy] \n]
  set line 0
  foreach mine $own theirs $other {
    incr line
    if {$mine ne $theirs} {
      fault "[file tail $name] differs at $period ps from line $line on: $mine against $theirs"
      return
    }
  }
  puts "[file tail $name]: identical to its copy at $period ps, [llength $own] lines"
}

switch $step {
  part_layout {
    read_db $env(CHECK_PART_LAYOUT)
    set master [read_abstract [view tle_part/tle_part.lef] tle_part]
    compare_pins $master [ord::get_db_block]

    # the layout's own M6 blockages are the bands
    set bands {}
    foreach obstruction [[ord::get_db_block] getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $bands]} {
      error "the partition layout has no M6 bands"
    }
    foreach layer {M1 M2 M3 M4 M5} {
      check_blocked $master $layer {}
    }
    check_blocked $master M6 $bands
    foreach layer {M7 M8 M9} {
      check_free $master $layer
    }
  }

  top_layout {
    read_db $env(CHECK_TOP_LAYOUT)
    set master [read_abstract [view tle_top/tle_top.lef] tle_top]
    set block [ord::get_db_block]
    compare_pins $master $block
    check_edges $master

    set bands [top_bands [partition_openings [view tle_part/tle_part.lef]]]
    puts "tle_top: [llength $bands] M6 bands over the partitions and the channel"
    set bumps {}
    foreach net {VDD VSS} {
      foreach shape [bterm_shapes [$block findBTerm $net]] {
        lassign $shape layer x0 y0 x1 y1
        if {$layer eq "M9"} {
          lappend bumps [list $x0 $y0 $x1 $y1]
        }
      }
    }
    if {![llength $bumps]} {
      error "the top layout has no M9 bump pins"
    }
    foreach layer {M1 M2 M3 M4 M5 M7 M8} {
      check_blocked $master $layer {}
    }
    check_blocked $master M6 $bands
    check_blocked $master M9 $bumps
  }

  part_timing {
    read_kit_lefs
    set libraries [kit_libraries {ss tt ff} ""]
    set ports [read_netlist [view tle_part/tle_part.v] tle_part]
    foreach corner {ss tt ff} {
      check_liberty_pins [view tle_part/tle_part_$corner.lib] tle_part_$corner tle_part $ports
    }
    foreach mode [constraint_modes] {
      define_mode $mode {ss tt ff} $libraries
    }
    check_annotation [view tle_part/tle_part.spef]
    compare_constraints tle_part $root/constraints/tle_part.sdc {ss tt ff}
  }

  top_timing {
    read_kit_lefs
    read_lef [view tle_part/tle_part.lef]
    set libraries [kit_libraries {ss tt ff} tle_part]
    set ports [read_netlist [view tle_top/tle_top.v] tle_top]
    foreach corner {ss tt ff} {
      check_liberty_pins [view tle_top/tle_top_$corner.lib] tle_top_$corner tle_top $ports
    }
    foreach mode [concat arcs [constraint_modes]] {
      define_mode $mode {ss tt ff} $libraries
    }
    check_annotation [view tle_top/tle_top.spef]

    # the Liberty views' own setting: no port drivers, and the budgets on
    # the ideal edge, which the model does not depend on
    set ::env(SDC_PORT_DRIVERS) 0
    set ::env(SIGNOFF_MODE) func
    set ::env(SDC_CLK_PERIOD) 943
    set ::clock_tree_built 0
    read_mode arcs $root/constraints/tle_top.sdc
    unset ::env(SDC_PORT_DRIVERS) ::env(SDC_CLK_PERIOD)
    foreach corner {ss tt ff} {
      compare_arcs [view tle_top/tle_top_$corner.lib] $corner $ports [derates [view tle_top/tle_top_func.sdc]]
    }

    compare_constraints tle_top $root/constraints/tle_top.sdc {ss tt ff}
  }

  grades {
    set copies $env(CHECK_COPY_PERIODS)
    if {![llength $copies]} {
      error "no view copies to compare"
    }
    foreach {name period} $copies {
      if {![regexp {^(tle_part|tle_top)_.*\.(lib|sdc)$} $name -> design type]} {
        error "no level or kind in the view name $name"
      }
      if {$type eq "lib"} {
        compare_liberty $design/$name $period
      } else {
        compare_text $design/$name $period
      }
    }
  }

  default {
    error "no step $step"
  }
}

finish
