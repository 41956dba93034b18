set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/kit.tcl
source $script_dir/../flow/top/procs.tcl
source $script_dir/../flow/top/timing.tcl

proc fail {message} {
  puts stderr "cell census: $message"
  exit 1
}

foreach name {CENSUS_DB CENSUS_SPEF CENSUS_SDC CENSUS_OUT PART_LIB_TT PART_LIB_FF} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
foreach name {CENSUS_DB CENSUS_SPEF CENSUS_SDC PART_LIB_TT PART_LIB_FF} {
  if {![file isfile $env($name)]} {
    fail "missing file $env($name)"
  }
}
set started [clock seconds]

read_db $env(CENSUS_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $env(CENSUS_DB)"
}

# names and pins
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc module_of {name} {
  if {[regexp {^(u_[a-z_]+[0-9]*)\.} [plain $name] -> module]} {
    return $module
  }
  return tle_top
}

# the crossbar's sixteen slots, four output registers for each partition
proc is_slot {name} {
  return [regexp {^u_crossbar\.(g_output\[\d+\]\.(data|found|level)_q|key_valid)\[} [plain $name]]
}

proc label_of {inst} {
  return [expr {[is_slot [$inst getName]] ? "slots" : [module_of [$inst getName]]}]
}

proc repair_prefix {name} {
  if {[regexp {^(rebuffer|split|load_slew|max_length|wire|input|output)\d+$} $name -> prefix]} {
    return $prefix
  }
  return ""
}

# hold repair's cells, and the timing ECO's delay cells at partition pins
# and output ports
proc is_hold {name} {
  return [regexp {^(hold|budget_delay|port_delay)\d+$} $name]
}

proc is_inserted {inst} {
  set name [$inst getName]
  return [expr {[repair_prefix $name] ne "" || [is_hold $name]}]
}

proc is_partition {inst} {
  return [expr {[[$inst getMaster] getName] eq "tle_part"}]
}

proc buffer_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin, so it is no buffer"
  }
  return $iterm
}

proc bus_of {name} {
  return [regsub {\[\d+\]$} $name {}]
}

proc port_group {name} {
  foreach group {req_ rsp_ scan_ ring_ rst_} {
    if {[string match $group* $name]} {
      return ${group}*
    }
  }
  return [bus_of $name]
}

# Ends of a net as {port BTERM} or {pin ITERM}, its driver {none} if it
# has none.
proc driver_of {net} {
  if {$net eq "NULL"} {
    return none
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return none
}

proc loads_of {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list pin $iterm]
    }
  }
  return $loads
}

proc end_inst {end} {
  return [[lindex $end 1] getInst]
}

proc is_pin_of {end test} {
  return [expr {[lindex $end 0] eq "pin" && [$test [end_inst $end]]}]
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" ? $iterm : [continue]} }
}

# census, and the cells left out of it
set census {}
set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr left_out [expr {[is_partition $inst] ? "partitions" : "macros"}]
  } elseif {$type eq "CORE_SPACER"} {
    dict incr left_out [expr {[string match DECAP* [$master getName]] ? "decaps" : "fill"}]
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr left_out taps
  } elseif {[string match ENDCAP* $type]} {
    dict incr left_out {end caps}
  } elseif {![$inst isPlaced]} {
    fail "cell [$inst getName] is not placed"
  } else {
    lappend census $inst
  }
}
if {![llength $census]} {
  fail "no placed cells in $env(CENSUS_DB)"
}

# A row of the table is {kind class detail origin}, and every cell goes
# into exactly one.
set rows {}
proc assign {inst row} {
  global class_of rows
  set name [$inst getName]
  if {[info exists class_of($name)]} {
    fail "$name falls in two classes: [join $class_of($name) {, }] and [join $row {, }]"
  }
  set class_of($name) $row
  dict lappend rows $row $inst
}

# Labels of the registers, macros, partition pins and ports that a net
# reaches through logic, forward or backward: a module name, slots,
# partition or port.
proc reach {net direction} {
  global reach_memo
  set key "$direction $net"
  if {[info exists reach_memo($key)]} {
    return $reach_memo($key)
  }
  set reach_memo($key) {}
  set labels {}
  foreach end [expr {$direction eq "forward" ? [loads_of $net] : [list [driver_of $net]]}] {
    lassign $end kind object
    if {$kind eq "port"} {
      dict set labels port 1
      continue
    }
    if {$kind ne "pin"} continue
    set inst [$object getInst]
    set master [$inst getMaster]
    if {[is_partition $inst]} {
      dict set labels partition 1
    } elseif {[$master isBlock] || [$master isSequential]} {
      dict set labels [label_of $inst] 1
    } elseif {$direction eq "forward"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          foreach label [reach [$iterm getNet] forward] {
            dict set labels $label 1
          }
        }
      }
    } else {
      foreach iterm [signal_inputs $inst] {
        foreach label [reach [$iterm getNet] backward] {
          dict set labels $label 1
        }
      }
    }
  }
  set reach_memo($key) [dict keys $labels]
  return $reach_memo($key)
}

# repair cells: the root of each buffer tree, and the loads below each cell
proc tree_root {inst} {
  while 1 {
    set driver [driver_of [[buffer_pin $inst A] getNet]]
    if {![is_pin_of $driver is_inserted]} {
      return $driver
    }
    set inst [end_inst $driver]
  }
}

# Loads below a buffer, through hold cells and the cells that pass the
# test, each with the number of hold cells on the way.
proc loads_below {inst through} {
  global below_memo
  set key "$through [$inst getName]"
  if {![info exists below_memo($key)]} {
    set ends {}
    foreach load [loads_of [[buffer_pin $inst Y] getNet]] {
      if {[lindex $load 0] eq "pin" && [is_hold [[end_inst $load] getName]]} {
        foreach {end depth} [loads_below [end_inst $load] $through] {
          lappend ends $end [expr {$depth + 1}]
        }
      } elseif {[is_pin_of $load $through]} {
        lappend ends {*}[loads_below [end_inst $load] $through]
      } else {
        lappend ends $load 0
      }
    }
    set below_memo($key) $ends
  }
  return $below_memo($key)
}

proc is_repair {inst} {
  return [expr {[repair_prefix [$inst getName]] ne ""}]
}

# Where a tree starts: the register or macro at the root, else the
# registers that feed the root's logic.
proc root_sources {root} {
  if {[lindex $root 0] ne "pin"} {
    return {}
  }
  set driver [end_inst $root]
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return [list [label_of $driver]]
  }
  set labels {}
  foreach iterm [signal_inputs $driver] {
    lappend labels {*}[reach [$iterm getNet] backward]
  }
  return [lsort -unique $labels]
}

proc modules_only {labels} {
  return [lsort -unique [string map {slots u_crossbar} [lsearch -all -inline -not -regexp $labels {^(port|partition)$}]]]
}

# The netlist is flat, so a repair cell in logic gets the module of the
# register or register file at its root, else the one module that it
# feeds, else the one module that feeds its root.
proc logic_module {root inst} {
  set sources [root_sources $root]
  if {[lindex $root 0] eq "pin" && ([[[end_inst $root] getMaster] isSequential] || [[[end_inst $root] getMaster] isBlock])} {
    return [modules_only $sources]
  }
  set fed [modules_only [reach [[buffer_pin $inst Y] getNet] forward]]
  if {[llength $fed] == 1} {
    return $fed
  }
  set feeding [modules_only $sources]
  if {[llength $feeding] == 1} {
    return $feeding
  }
  return [join [expr {[llength $fed] ? $fed : $feeding}] {, }]
}

proc repair_cause {inst} {
  set root [tree_root $inst]
  set loads [lmap {end depth} [loads_below $inst is_repair] { set end }]
  lassign $root root_kind root_object

  if {$root_kind eq "port" && [$root_object getName] eq "scan_en"} {
    return [list {Scan enable tree} scan_en]
  }

  if {[is_pin_of $root is_partition]} {
    return [list {Partition output bus} [bus_of [[$root_object getMTerm] getName]]]
  }

  set buses {}
  foreach load $loads {
    if {[is_pin_of $load is_partition]} {
      dict set buses [bus_of [[[lindex $load 1] getMTerm] getName]] 1
    }
  }
  if {[dict size $buses]} {
    return [list {Partition input bus} [join [lsort [dict keys $buses]] {, }]]
  }

  set sources [root_sources $root]
  if {[llength $sources] && ![llength [lsearch -all -inline -not -regexp $sources {^(u_root|u_crossbar|slots)$}]]
      && "slots" in [reach [[buffer_pin $inst Y] getNet] forward]} {
    return [list {Crossbar fanout} [join [modules_only $sources] {, }]]
  }

  set groups {}
  if {$root_kind eq "port"} {
    dict set groups [port_group [$root_object getName]] 1
  }
  foreach load $loads {
    if {[lindex $load 0] eq "port"} {
      dict set groups [port_group [[lindex $load 1] getName]] 1
    }
  }
  if {[dict size $groups]} {
    return [list {Top port} [join [lsort [dict keys $groups]] {, }]]
  }

  if {[repair_prefix [$inst getName]] in {load_slew max_length}} {
    return [list {DRV limit} [logic_module $root $inst]]
  }
  return [list {Other logic} [logic_module $root $inst]]
}

set origin_of {
  rebuffer {timing repair} split {timing repair}
  load_slew {design repair} max_length {design repair} wire {design repair}
  input {port buffers} output {port buffers}
}
foreach inst $census {
  set prefix [repair_prefix [$inst getName]]
  if {$prefix ne ""} {
    assign $inst [list Repair {*}[repair_cause $inst] [dict get $origin_of $prefix]]
  }
}

# Hold chains. A chain is the run of hold cells in front of one load pin,
# followed through repair cells and inverters. A hold cell that feeds
# several loads joins the chain behind the most hold cells, which is the
# load that it was put in for.
proc passes {inst} {
  return [expr {[is_repair $inst] || [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]}]
}

# class of a chain's end pin, and whether the chain is a scan hop
proc end_class {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return [list {Output port} 0]
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  set pin [[$object getMTerm] getName]
  if {[is_partition $inst]} {
    return [list {Partition input} [string match scan_in* $pin]]
  }
  if {[$master isBlock]} {
    return [list {Register file or SRAM input} 0]
  }
  if {[string match ICG* [$master getName]]} {
    return [list [expr {$pin eq "ENA" ? "Clock-gate enable" : "Clock-gate pin $pin"}] 0]
  }
  if {[$master isSequential]} {
    switch -- $pin {
      D { return [list {D pin} 0] }
      SI { return [list {Scan input SI} 1] }
      default { return [list "Register pin $pin" 0] }
    }
  }
  return [list {Logic input} 0]
}

proc end_name {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return [$object getName]
  }
  return "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

# between loads behind as many hold cells, a register pin wins over logic
set end_rank {{Scan input SI} {D pin} {Partition input} {Clock-gate enable} {Register file or SRAM input} {Output port}}
set chains {}
foreach inst $census {
  if {![is_hold [$inst getName]]} continue
  set candidates {}
  foreach {end depth} [loads_below $inst passes] {
    set rank [lsearch $end_rank [lindex [end_class $end] 0]]
    lappend candidates [list $depth [expr {$rank < 0 ? [llength $end_rank] : $rank}] [end_name $end] $end]
  }
  if {![llength $candidates]} {
    fail "hold cell [$inst getName] drives nothing"
  }
  set candidates [lsort -integer -index 1 [lsort -index 2 $candidates]]
  lassign [lindex [lsort -integer -decreasing -index 0 $candidates] 0] depth rank name end
  dict lappend chains $name $inst
  set chain_end($name) $end
}

# every other cell, by name and master
foreach inst $census {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[is_inserted $inst]} continue
  if {[string match clkbuf* $name]} {
    assign $inst [list {Clock tree} {Tree buffers} clkbuf* {clock tree builder}]
  } elseif {[string match clk_* $name]} {
    assign $inst [list {Clock tree} {Root, taps and delay buffers} clk_* {clock tree stage}]
  } elseif {[string match spare* $name]} {
    assign $inst [list Logic {Spare cells} spare* {}]
  } elseif {[$master isSequential]} {
    assign $inst [list {Registers and clock gates} [expr {[string match ICG* $cell] ? "Clock gates" : "Registers"}] \
      [module_of $name] {}]
  } elseif {[string match TIE* $cell]} {
    assign $inst [list Logic {Tie cells} {} {}]
  } elseif {[regexp {^remap\d+$} $name]} {
    assign $inst [list Logic {Remapped logic} remap* {timing repair}]
  } elseif {[regexp {^_\d+_$} $name]} {
    assign $inst [list Logic [expr {[string match INV* $cell] ? "Inverters" : "Other logic"}] {} synthesis]
  } else {
    fail "cell $name ($cell) fits no class"
  }
}

# timing in both modes
set modes {func shift}
# the constraints count port budgets from the built tree once this is set
set ::clock_tree_built 1
read_scenes $modes {tt ff} $env(CENSUS_SDC)
propagate_clocks $modes
with_output_to_variable text [list read_spef $env(CENSUS_SPEF)]
puts -nonewline $text
if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
  fail "parasitics do not read cleanly: $line"
}

# The branch of the clock tree above a clock pin, named by the first cell
# of the clock tree stage that the walk to the root meets.
proc clock_branch {iterm} {
  global branch_memo
  set net [$iterm getNet]
  set start $net
  if {[info exists branch_memo($start)]} {
    return $branch_memo($start)
  }
  set branch ""
  while {$branch eq ""} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      set branch [expr {[$object getName] eq "ring_clk" ? "ring clock" : "[$object getName] port"}]
      break
    }
    if {$kind ne "pin"} {
      set branch "undriven clock"
      break
    }
    set inst [$object getInst]
    foreach {pattern name} {
      ^clk_regfile {register file clock}
      ^clk_partitions {partition clock}
      ^clk_fed {slot-valid branch}
      ^clk_main {register tree}
      ^clk_root {port branch}
    } {
      if {[regexp $pattern [$inst getName]]} {
        set branch $name
      }
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$branch eq "" && $input eq "NULL"} {
      set branch "clock through [$inst getName]"
    }
    if {$branch eq ""} {
      set net [$input getNet]
    }
  }
  set branch_memo($start) $branch
  return $branch
}

# the clock pin of a register or block for a data pin on the given clock
proc clock_pin {inst clock data_pin} {
  set pins [lmap iterm [$inst getITerms] { expr {[$iterm getSigType] eq "CLOCK" ? $iterm : [continue]} }]
  set named [lmap iterm $pins { expr {[[$iterm getMTerm] getName] eq $clock ? $iterm : [continue]} }]
  if {[llength $named]} {
    set pins $named
  }
  if {[llength $pins] > 1} {
    set side [string index $data_pin 0]
    set pins [lmap iterm $pins { expr {[string index [[$iterm getMTerm] getName] 0] eq $side ? $iterm : [continue]} }]
  }
  if {[llength $pins] != 1} {
    fail "no single clock pin of [$inst getName] on $clock for $data_pin"
  }
  return [lindex $pins 0]
}

proc pin_branch {pin clock direction} {
  set inst [get_property $pin instance]
  set db_inst [expr {$inst eq "" || $inst eq "NULL" ? "NULL" : [sta::sta_to_db_inst $inst]}]
  if {$db_inst eq "NULL"} {
    return "$direction port [port_group [get_full_name $pin]]"
  }
  return [clock_branch [clock_pin $db_inst $clock [get_property $pin lib_pin_name]]]
}

proc timing_object {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return [get_ports [$object getName]]
  }
  return [sta_pins [list $object]]
}

# launch and capture branch of the worst hold path through a pin at FF
proc hold_branches {end} {
  set worst ""
  foreach path_end [find_timing_paths -through [timing_object $end] -path_delay min -scenes {func_ff shift_ff} \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $least} {
      set worst $path_end
      set least $slack
    }
  }
  if {$worst eq ""} {
    return "no timed hold path"
  }
  set launch [pin_branch [get_property $worst startpoint] [get_full_name [get_property $worst startpoint_clock]] input]
  set capture [pin_branch [get_property $worst endpoint] [get_full_name [get_property $worst endpoint_clock]] output]
  return "$launch to $capture"
}

set chain_count {}
dict for {name cells} $chains {
  lassign [end_class $chain_end($name)] class hop
  set detail [hold_branches $chain_end($name)]
  if {$hop} {
    set detail "scan hop, $detail"
  }
  set row [list Hold $class $detail {hold repair}]
  foreach inst $cells {
    assign $inst $row
  }
  dict incr chain_count $row
}
puts "cell census: [dict size $chains] hold chains timed after [expr {[clock seconds] - $started}] s"

# Power of each cell from the tool's report at TT with its default
# activity, read back line by line.
set sta_cells {}
foreach inst $census {
  set sta_inst [sta::db_inst_to_sta $inst]
  set census_name([get_full_name $sta_inst]) [$inst getName]
  lappend sta_cells $sta_inst
}
with_output_to_variable text [list report_power -instances $sta_cells -scene func_tt -digits 6]
set in_table 0
foreach line [split $text \n] {
  if {!$in_table} {
    set in_table [string match ----* $line]
    continue
  }
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} {
    fail "unparsed line of the power report: $line"
  }
  set name [lindex $line 4]
  if {![info exists census_name($name)]} {
    fail "the power report names $name, which is not in the census"
  }
  if {[info exists power($census_name($name))]} {
    fail "the power report names $name twice"
  }
  set power($census_name($name)) [lindex $line 3]
}
if {[array size power] != [llength $census]} {
  fail "the power report gives [array size power] of [llength $census] cells"
}

# every cell in exactly one class, and the totals add up
foreach inst $census {
  if {![info exists class_of([$inst getName])]} {
    fail "cell [$inst getName] fits no class"
  }
}
set counted 0
set kind_cells {}
dict for {row cells} $rows {
  incr counted [llength $cells]
  dict incr kind_cells [lindex $row 0] [llength $cells]
}
if {$counted != [llength $census]} {
  fail "the classes hold $counted cells, the layout [llength $census]"
}
set named {Repair 0 Hold 0}
foreach inst $census {
  if {[is_repair $inst]} {
    dict incr named Repair
  } elseif {[is_hold [$inst getName]]} {
    dict incr named Hold
  }
}
dict for {kind count} $named {
  set classed [expr {[dict exists $kind_cells $kind] ? [dict get $kind_cells $kind] : 0}]
  if {$classed != $count} {
    fail "$count cells are named as $kind cells, but $classed are classed so"
  }
}

# table rows in order of kind and class, then by size
set order {
  Repair {{Scan enable tree} {Partition output bus} {Partition input bus} {Crossbar fanout} {Top port} {DRV limit}
    {Other logic}}
  Hold {{D pin} {Scan input SI} {Clock-gate enable} {Register file or SRAM input} {Output port} {Partition input}
    {Logic input}}
  {Clock tree} {{Tree buffers} {Root, taps and delay buffers}}
  {Registers and clock gates} {Registers {Clock gates}}
  Logic {{Other logic} Inverters {Remapped logic} {Tie cells} {Spare cells}}
}
set origins {{timing repair} {design repair} {port buffers}}
set detail_cells {}
dict for {row cells} $rows {
  dict incr detail_cells [lrange $row 0 2] [llength $cells]
}
set keyed {}
dict for {row cells} $rows {
  lassign $row kind class detail origin
  set classes [dict get $order $kind]
  set rank [lsearch $classes $class]
  lappend keyed [list [lsearch [dict keys $order] $kind] [expr {$rank < 0 ? [llength $classes] : $rank}] $class \
    [dict get $detail_cells [lrange $row 0 2]] $detail [lsearch $origins $origin] $row]
}
set sorted {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [lsort -integer -decreasing -index 3 \
    [lsort -index 4 [lsort -integer -index 5 $keyed]]]]]] {
  lappend sorted [lindex $entry end]
}

proc cell {text} {
  return [string trimright "     - $text"]
}

proc figures {cells area watts} {
  return [list [cell $cells] [cell [format %.2f $area]] [cell [format %.2f [expr {$watts * 1e6}]]]]
}

set prefix_order {rebuffer split load_slew max_length wire input output}
set lines {}
set last {}
set totals {}
foreach row $sorted {
  lassign $row kind class detail origin
  set cells [dict get $rows $row]
  set area 0.0
  set watts 0.0
  set prefixes {}
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set watts [expr {$watts + $power([$inst getName])}]
    dict incr prefixes [repair_prefix [$inst getName]]
  }
  if {$kind eq "Repair"} {
    set counts {}
    foreach prefix $prefix_order {
      if {[dict exists $prefixes $prefix]} {
        lappend counts "``$prefix`` [dict get $prefixes $prefix]"
      }
    }
    set origin "$origin: [join $counts {, }]"
  }
  set chains_text [expr {[dict exists $chain_count $row] ? [dict get $chain_count $row] : ""}]
  lappend lines [string trimright "   * - [expr {$kind eq [lindex $last 0] ? "" : $kind}]"] \
    [cell [expr {[lrange $last 0 1] eq [list $kind $class] ? "" : $class}]] \
    [cell [regsub -all {[\w.*]*[_*][\w.*]*} $detail {``&``}]] [cell $origin] [cell $chains_text] \
    {*}[figures [llength $cells] $area $watts]
  set last $row
  set before [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : {0 0 0.0 0.0}}]
  dict set totals $kind [list [expr {[lindex $before 0] + ($chains_text eq "" ? 0 : $chains_text)}] \
    [expr {[lindex $before 1] + [llength $cells]}] [expr {[lindex $before 2] + $area}] \
    [expr {[lindex $before 3] + $watts}]]
}
if {![llength $lines]} {
  fail "the census is empty"
}

set total_lines {}
set sum {0 0 0.0 0.0}
dict for {kind values} $totals {
  lassign $values kind_chains kind_cells kind_area kind_watts
  lappend total_lines "   * - $kind" [cell [expr {$kind_chains ? $kind_chains : ""}]] \
    {*}[figures $kind_cells $kind_area $kind_watts]
  set sum [lmap a $sum b $values { expr {$a + $b} }]
}
lassign $sum total_chains total_cells total_area total_watts
lappend total_lines "   * - Total" [cell $total_chains] {*}[figures $total_cells $total_area $total_watts]

# document
proc wrap {text} {
  return "[string trimright [regsub -all {(.{1,78})(?: +|$)} $text "\\1\n"]]\n"
}

proc left_count {name} {
  global left_out
  return [expr {[dict exists $left_out $name] ? [dict get $left_out $name] : 0}]
}

set spares [expr {"Spare cells" in [lmap row [dict keys $rows] { lindex $row 1 }]}]
set text [list \
  "Generated by ``scripts/cell_census.tcl`` (``make cell-census``) from ``$env(CENSUS_DB)``\
with the parasitics ``$env(CENSUS_SPEF)``. Not edited by hand." \
  "" \
  [wrap "The census holds the [llength $census] placed cells of the top. Left out are [left_count fill] fill cells,\
[left_count decaps] decaps, [left_count taps] taps, [left_count {end caps}] end caps, [left_count macros] register files\
and [left_count partitions] partitions.[expr {$spares ? "" : " No spare cells (``spare*``) are placed."}]"] \
  [wrap "A repair cell takes the first class in the table's order that fits the root of its buffer tree,\
found back through repair and hold cells, or the loads below it. Its origin is the repair step that its\
name gives: timing repair for ``rebuffer`` and ``split``, design repair for slew and capacitance\
(``load_slew``) and for length (``max_length``, ``wire``), and the port buffers (``input``, ``output``).\
The crossbar fanout holds the cells rooted in ``u_root`` or ``u_crossbar`` that feed the crossbar's\
sixteen output slots. The netlist is flat, so the module given for other logic is inferred: that of the\
register or register file at the root, else the one module that the cell feeds, else the one module that\
feeds the root."] \
  [wrap "A hold chain is the run of hold cells in front of one load pin, followed through repair cells and\
inverters. A hold cell that feeds several loads joins the chain behind the most hold cells. The branches\
are those of the clock tree at the launch and capture ends of the worst hold path through the chain's\
end pin at FF, in either mode."] \
  [wrap "Power is each cell's figure from report_power at TT (``func_tt``) with the tool's default activity\
on the extracted parasitics. That activity does not pass through the partitions or the register files,\
so the cells on the nets that they drive show their leakage alone. Sign-off's power figure uses the\
testbench's activity instead."] \
  ".. list-table:: Placed cells of the top by class" \
  "   :header-rows: 1" \
  "" \
  "   * - Kind" [cell Class] [cell Detail] [cell Origin] [cell Chains] [cell Cells] [cell {Area (um2)}] \
  [cell {Power (uW)}] \
  {*}$lines \
  "" \
  ".. list-table:: Totals by kind" \
  "   :header-rows: 1" \
  "" \
  "   * - Kind" [cell Chains] [cell Cells] [cell {Area (um2)}] [cell {Power (uW)}] \
  {*}$total_lines]

set out $env(CENSUS_OUT)
set temporary $out.[pid]
set handle [open $temporary w]
puts $handle [join $text \n]
close $handle
file rename -force $temporary $out
puts "cell census: [llength $census] cells in [llength $sorted] classes after [expr {[clock seconds] - $started}] s,\
written to $out"
