set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/kit.tcl
source $script_dir/../flow/top/procs.tcl
source $script_dir/../flow/top/timing.tcl

proc fail {message} {
  puts stderr "hold cells: $message"
  exit 1
}

foreach name {HOLD_DB HOLD_SPEF HOLD_SDC HOLD_OUT PART_LIB_FF} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
foreach name {HOLD_DB HOLD_SPEF HOLD_SDC PART_LIB_FF} {
  if {![file isfile $env($name)]} {
    fail "missing file $env($name)"
  }
}
set stages {}
if {[info exists env(HOLD_STAGES)]} {
  foreach item $env(HOLD_STAGES) {
    if {![regexp {^(\w+)=(.+)$} $item -> stage file]} {
      fail "stage $item is not given as NAME=FILE"
    }
    if {![file isfile $file]} {
      fail "missing file $file"
    }
    lappend stages $stage $file
  }
}
set started [clock seconds]

read_db $env(HOLD_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $env(HOLD_DB)"
}

# hold repair's cells, and the timing ECO's delay cells at partition pins
# and output ports
proc is_hold {name} {
  return [regexp {^(hold|budget_delay|port_delay)\d+$} $name]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# A register or macro by its bus: indices become [*] and the register's
# cell suffix goes.
proc bus_of {name} {
  regsub {\$_.*$} [plain $name] {} name
  regsub -all {\[\d+\]} $name {[*]} name
  regsub {\[\*\]$} $name {} name
  return $name
}

proc port_group {name} {
  foreach {pattern group} {
    req_ready req_ready rsp_ready rsp_ready req_* req_* rsp_* rsp_* scan_* scan_* test_mode scan_* ring_* ring_*
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return [bus_of $name]
}

proc loads_of {net} {
  set loads {}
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Buffers, inverters and delay cells pass a chain on to their loads.
proc passes {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

# The load pins below a hold cell, through cells that pass, each with the
# number of hold cells on the way.
proc sinks_below {inst} {
  global sinks_memo
  set name [$inst getName]
  if {[info exists sinks_memo($name)]} {
    return $sinks_memo($name)
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    fail "hold cell $name has no output net"
  }
  set ends {}
  foreach load [loads_of $net] {
    lassign $load kind object
    if {$kind eq "pin" && [passes [$object getInst]]} {
      set below [$object getInst]
      set step [is_hold [$below getName]]
      foreach {end depth} [sinks_below $below] {
        lappend ends $end [expr {$depth + $step}]
      }
    } else {
      lappend ends $load 0
    }
  }
  set sinks_memo($name) $ends
  return $ends
}

proc end_name {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return [$object getName]
  }
  return "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

# hold cells and their chains
# A chain is the run of hold cells in front of one sink pin. A hold cell
# that reaches several sinks joins the sink behind the most hold cells,
# which is the one that it was put in for.
set holds {}
foreach inst [$block getInsts] {
  if {[is_hold [$inst getName]]} {
    lappend holds $inst
  }
}
if {![llength $holds]} {
  fail "no hold cells in $env(HOLD_DB)"
}
set chains {}
foreach inst $holds {
  set candidates {}
  foreach {end depth} [sinks_below $inst] {
    lappend candidates [list $depth [end_name $end] $end]
  }
  if {![llength $candidates]} {
    fail "hold cell [$inst getName] reaches no sink"
  }
  lassign [lindex [lsort -integer -decreasing -index 0 [lsort -index 1 $candidates]] 0] depth name end
  dict lappend chains $name $inst
  set chain_end($name) $end
}

# stage that added each cell: the first stage database that holds its name
proc def_components {file} {
  set names {}
  set handle [open $file]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [regexp {^COMPONENTS } $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {[regexp {^\s*-\s+(\S+)\s} $line -> name] && [is_hold $name]} {
      dict set names $name 1
    }
  }
  close $handle
  if {!$inside} {
    fail "$file has no COMPONENTS section"
  }
  return $names
}

set stage_names {}
foreach {stage file} $stages {
  lappend stage_names $stage
  set held($stage) [def_components $file]
}
lappend stage_names other
proc stage_of {name} {
  global stages held
  foreach {stage file} $stages {
    if {[dict exists $held($stage) $name]} {
      return $stage
    }
  }
  return other
}

# timing at FF in both modes, on the database's own parasitics
set modes {func shift}
# the constraints count port budgets from the built tree once this is set
set ::clock_tree_built 1
read_scenes $modes {ff} $env(HOLD_SDC)
propagate_clocks $modes
with_output_to_variable text [list read_spef $env(HOLD_SPEF)]
puts -nonewline $text
if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
  fail "parasitics do not read cleanly: $line"
}

# The clock branch above a clock pin, named by the first cell of the clock
# tree stage that the walk to the root meets.
proc clock_branch {iterm} {
  global branch_memo
  set net [$iterm getNet]
  set start [$net getName]
  if {[info exists branch_memo($start)]} {
    return $branch_memo($start)
  }
  set branch ""
  while {$branch eq ""} {
    set driver ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver port
        set branch [expr {[$bterm getName] eq "ring_clk" ? "ring clock" : "[$bterm getName] port"}]
      }
    }
    if {$branch ne ""} break
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      set branch "undriven clock"
      break
    }
    set inst [$driver getInst]
    foreach {pattern name} {
      ^clk_regfile_early {early register file clock}
      ^clk_regfile_main {main register file clock}
      ^clk_partitions {partition clock}
      ^clk_fed {slot-valid branch}
      ^clk_main {register tree}
      ^clk_root {port branch}
    } {
      if {$branch eq "" && [regexp $pattern [$inst getName]]} {
        set branch $name
      }
    }
    if {$branch ne ""} break
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      set branch "clock through [$inst getName]"
      break
    }
    set net [$input getNet]
  }
  set branch_memo($start) $branch
  return $branch
}

proc db_pin {pin} {
  set inst [get_property $pin instance]
  if {$inst eq "" || $inst eq "NULL"} {
    return NULL
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL"} {
    return NULL
  }
  return [$db_inst findITerm [get_property $pin lib_pin_name]]
}

# The group of a path's start or end: a port group, a partition pin's bus,
# a register file's pin bus or a register's bus with its pin.
proc pin_group {pin side} {
  set iterm [db_pin $pin]
  if {$iterm eq "NULL"} {
    return "[expr {$side eq "start" ? "input" : "output"}] [port_group [get_full_name $pin]]"
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin_name [[$iterm getMTerm] getName]
  if {[$master getName] eq "tle_part"} {
    return "partition [expr {$side eq "start" ? "output" : "input"}] [bus_of $pin_name]"
  }
  if {[$master isBlock]} {
    set port [expr {$side eq "start" ? "read" : [bus_of $pin_name]}]
    return "register file [bus_of [$inst getName]] $port"
  }
  if {$side eq "start"} {
    return "register [bus_of [$inst getName]]"
  }
  return "register [bus_of [$inst getName]]/$pin_name"
}

# The clock pin that launches a path: the startpoint itself, or the clock
# pin of the partition or register file whose output starts it. Empty for
# a port.
proc launch_pin {path_end} {
  set start [get_property $path_end startpoint]
  set iterm [db_pin $start]
  if {$iterm eq "NULL"} {
    return ""
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isBlock]} {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return $start
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} {
      fail "[plain [$inst getName]] starts a path but has no clock pin CLK"
    }
    return [sta_pins [list $clock_iterm]]
  }
  set clock [get_full_name [get_property $path_end startpoint_clock]]
  set name [expr {[$master getName] eq "tle_part" ? $clock : "rclk"}]
  set clock_iterm [$inst findITerm $name]
  if {$clock_iterm eq "NULL"} {
    fail "[plain [$inst getName]] has no clock pin $name"
  }
  return [sta_pins [list $clock_iterm]]
}

proc branch_of_pin {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return port
  }
  return [clock_branch [db_pin $pin]]
}

# mean of the early and late clock arrival at a pin, or empty
proc arrival_at {pin scene clock} {
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set window [rising_window $pin $scene $clock]
  if {![llength $window]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$window] / 2}]
}

# The worst hold path through a chain's sink at FF, in either mode, with its
# scene, its slack, the launch and capture clock arrivals and the delay of
# the hold cells on it.
proc worst_hold {end} {
  lassign $end kind object
  set through [expr {$kind eq "port" ? [get_ports [$object getName]] : [sta_pins [list $object]]}]
  set worst ""
  foreach scene {func_ff shift_ff} {
    foreach path_end [find_timing_paths -through $through -path_delay min -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e20} continue
      if {$worst eq "" || $slack < $least} {
        set worst [list $path_end $scene]
        set least $slack
      }
    }
  }
  if {$worst eq ""} {
    return {}
  }
  lassign $worst path_end scene
  set start [get_property $path_end startpoint]
  set points [get_property $path_end points]
  set start_pin [launch_pin $path_end]
  if {$start_pin eq ""} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set launch [arrival_at $start_pin $scene [get_full_name [get_property $path_end startpoint_clock]]]
  }
  set clock_pin [get_property $path_end endpoint_clock_pin]
  set capture [arrival_at $clock_pin $scene [get_full_name [get_property $path_end endpoint_clock]]]
  set padding 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_property $pin instance]
    if {$previous ne "" && $inst ne "" && $inst ne "NULL" && [get_property $pin direction] eq "output"
        && [is_hold [get_full_name $inst]]} {
      set padding [expr {$padding + $arrival - $previous}]
    }
    set previous $arrival
  }
  return [dict create scene $scene slack $least start [pin_group $start start] \
    end [pin_group [get_property $path_end endpoint] end] \
    branches "[branch_of_pin $start_pin] to [branch_of_pin [get_property $path_end endpoint_clock_pin]]" \
    launch $launch capture $capture padding $padding \
    startpoint [get_full_name $start] endpoint [get_full_name [get_property $path_end endpoint]]]
}

# chains by group of sink and start
set groups {}
set untimed 0
if {[info exists env(HOLD_CHAINS)]} {
  set listing [open $env(HOLD_CHAINS) w]
  puts $listing [join {sink cells stages end start branches scene slack launch capture padding startpoint endpoint} \t]
}
dict for {name cells} $chains {
  set path [worst_hold $chain_end($name)]
  if {![dict size $path]} {
    incr untimed
    set path [dict create scene - slack - start "no timed hold path" end "sink $name" branches - \
      launch "" capture "" padding "" startpoint - endpoint -]
  }
  set key [list [dict get $path end] [dict get $path start] [dict get $path branches]]
  set cell_stages [lmap inst $cells { stage_of [$inst getName] }]
  foreach stage $cell_stages {
    set count [expr {[dict exists $groups $key $stage] ? [dict get $groups $key $stage] : 0}]
    dict set groups $key $stage [incr count]
  }
  dict lappend group_chains $key $path
  if {[info exists listing]} {
    puts $listing [join [list $name [llength $cells] [join $cell_stages ,] {*}[lmap field {
      end start branches scene slack launch capture padding startpoint endpoint
    } { dict get $path $field }]] \t]
  }
}
if {[info exists listing]} {
  close $listing
}

proc mean_of {paths field} {
  set values [lmap path $paths { expr {[string is double -strict [dict get $path $field]] ? [dict get $path $field] : [continue]} }]
  if {![llength $values]} {
    return -
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# table, largest groups first
set rows {}
dict for {key counts} $groups {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  lappend rows [list $total $key $counts]
}
set rows [lsort -integer -decreasing -index 0 [lsort -index 1 $rows]]
set report [open $env(HOLD_OUT) w]
puts $report [join [concat {end start branches chains cells} $stage_names {slack launch capture padding}] \t]
set counted 0
foreach row $rows {
  lassign $row total key counts
  set paths [dict get $group_chains $key]
  set by_stage [lmap stage $stage_names { expr {[dict exists $counts $stage] ? [dict get $counts $stage] : 0} }]
  puts $report [join [concat $key [llength $paths] $total $by_stage \
    [lmap field {slack launch capture padding} { mean_of $paths $field }]] \t]
  incr counted $total
}
close $report
if {$counted != [llength $holds]} {
  fail "the groups hold $counted cells, the database [llength $holds]"
}
set stage_totals [lmap stage $stage_names {
  set count 0
  foreach inst $holds {
    if {[stage_of [$inst getName]] eq $stage} {
      incr count
    }
  }
  string cat "$stage $count"
}]
puts "hold cells: [llength $holds] cells in [dict size $chains] chains and [llength $rows] groups\
  ([join $stage_totals {, }]), $untimed chains without a timed hold path, after [expr {[clock seconds] - $started}] s,\
  written to $env(HOLD_OUT)"
