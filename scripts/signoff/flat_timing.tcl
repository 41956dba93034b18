source [file dirname [file normalize [info script]]]/layout.tcl
source [file dirname [file normalize [info script]]]/../../flow/common/budgets.tcl
set check_name "FLAT TIMING"

set started [clock seconds]
proc mark {step} {
  puts "[expr {[clock seconds] - $::started}] s: $step"
}

set mode [need_env FLAT_MODE]
set corner [need_env FLAT_CORNER]
set clocks [need_env FLAT_CLOCKS]
set paths_file [need_env FLAT_PATHS]
set insertion_limit [need_env FLAT_PORT_INSERTION_PS]
set parts {u_part0 u_part1 u_part2 u_part3}
if {$mode ni {func shift} || $corner ni {ss tt ff} || $clocks ni {propagated ideal}} {
  cannot_run "mode $mode, corner $corner or clocks $clocks unknown"
}
set checks [dict get {ss {max} tt {max min} ff {min}} $corner]
set incomplete {}

# libraries and netlists
foreach lib [kit_liberty $corner] {
  read_liberty [need_file $lib]
}
read_verilog [need_file [need_env FLAT_TOP_NETLIST]]
read_verilog [need_file [need_env FLAT_PART_NETLIST]]
link_design tle_top
mark "netlists linked"

# parasitics of both levels, the partition's once for each placement
set top_spef [need_env FLAT_TOP_SPEF]
set part_spef [need_env FLAT_PART_SPEF]
if {[file exists $top_spef]} {
  read_spef $top_spef
} else {
  lappend incomplete "parasitics missing for the top ($top_spef)"
}
if {[file exists $part_spef]} {
  foreach part $parts {
    read_spef -path $part $part_spef
  }
} else {
  lappend incomplete "parasitics missing for the partitions ($part_spef)"
}

# The constraints take their budgets from the mean register arrival once the
# tree is built, so that flag is set before they are read.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
} else {
  lappend incomplete "clocks are ideal"
}
set env(SIGNOFF_MODE) $mode
read_sdc [need_file [need_env FLAT_TOP_SDC]]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
mark "constraints read"

set budgets [partition_budgets [need_file [need_env FLAT_PART_SDC]] $mode]
if {![dict exists $budgets input] || ![dict exists $budgets output] || ![dict exists $budgets uncertainty setup]
    || ![dict exists $budgets uncertainty hold]} {
  cannot_run "no port budgets found in [need_env FLAT_PART_SDC]"
}

set paths [open $paths_file w]

# The capture hides a failing command, so a report without paths stops the run.
proc path_report {command} {
  global paths
  with_output_to_variable text $command
  if {![regexp {Startpoint|Endpoint} $text]} {
    cannot_run "no paths from: $command"
  }
  puts $paths $text
}

say "flat timing, mode $mode, corner $corner, clocks $clocks"
foreach note $incomplete {
  say "NOT SIGN-OFF: $note"
}

# whole design
set failures 0
foreach check $checks {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set worst [worst_slack -$check]
  say [format "worst %s slack %.1f ps" $kind $worst]
  if {$worst < 0} {
    incr failures
  }
  set ends {}
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  say "worst $kind paths:"
  foreach entry [lrange [lsort -real -index 0 $ends] 0 19] {
    say [format "  %9.1f ps  %s -> %s" {*}$entry]
  }
  path_report [list report_checks -path_delay $check -group_path_count 5 -format end -digits 1]
}

mark "whole design timed"

# paths that cross a partition boundary
set boundary [get_pins [lmap part $parts { string cat $part /* }]]
foreach check $checks {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set ends {}
  foreach path_end [find_timing_paths -through $boundary -path_delay $check -group_path_count 10 \
                      -endpoint_path_count 1] {
    lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  if {![llength $ends]} {
    cannot_run "no $kind path crosses a partition boundary"
  }
  say "worst $kind paths across a partition boundary:"
  foreach entry [lrange [lsort -real -index 0 $ends] 0 9] {
    say [format "  %9.1f ps  %s -> %s" {*}$entry]
  }
  path_report [list report_checks -through $boundary -path_delay $check -group_path_count 1 \
    -format full_clock_expanded -digits 1]
}

mark "boundary paths found"

# the worst check of each group of the top's ports
set port_groups {
  {request inputs} from {req_valid req_keep* req_data*}
  rsp_ready from rsp_ready
  {response outputs} to {rsp_valid rsp_keep* rsp_data*}
  req_ready to req_ready
  {scan inputs} from {scan_en test_mode scan_in*}
  {scan outputs} to {scan_out*}
  rst_n from rst_n
  ring_rst_n from ring_rst_n
  {ring inputs} from {ring_in*}
  {ring outputs} to {ring_out* ring_ready}
}
foreach check $checks {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  say "worst $kind slack of each port group:"
  foreach {group side ports} $port_groups {
    set worst ""
    foreach path_end [find_timing_paths -$side [get_ports $ports] -path_delay $check -group_path_count 1 \
                        -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
          [get_full_name [get_property $path_end endpoint]]]
      }
    }
    if {$worst eq ""} {
      say [format "  %-17s untimed" $group]
    } else {
      say [format "  %-17s %9.1f ps  %s -> %s" $group {*}$worst]
    }
  }
}

# the worst check at the enables of the 60 memory clock gates, both levels
set memory_gates [concat \
  [get_pins -quiet {u_egress.g_fifo*.u_write_gate.u_icg/ENA u_egress.g_fifo*.u_read_gate.u_icg/ENA}] \
  [get_pins -quiet {u_ingress.g_bank*.u_write_gate.u_icg/ENA u_ingress.g_bank*.u_read_gate.u_icg/ENA}] \
  [get_pins -quiet u_part*/*u_memory_gate.u_icg/ENA]]
if {[llength $memory_gates] != 60} {
  error "[llength $memory_gates] memory clock gate enables found, where the engine has 60"
}
foreach check $checks {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set worst ""
  foreach path_end [find_timing_paths -to $memory_gates -path_delay $check -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {$worst eq ""} {
    error "no $kind check at the memory clock gate enables"
  }
  say [format "worst %s slack at the 60 memory clock gate enables: %.1f ps  %s -> %s" $kind {*}$worst]
}

mark "port groups timed"

# clock arrival at register clock pins, midway between early and late
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e20 || abs($late) > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set time [clock_arrival $pin]
    if {$time eq ""} continue
    dict lappend found [get_name [lindex [get_property $pin clocks] 0]] $time
  }
  return $found
}

proc summary {times} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  return [list $count [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

proc say_spread {level found} {
  dict for {clock times} $found {
    lassign [summary $times] count low mean high
    say [format "  %-8s %-9s %6d %8.1f %8.1f %8.1f %7.1f" $level $clock $count $low $mean $high [expr {$high - $low}]]
  }
}

# registers of each level, macros apart
set levels [concat $parts top]
set level_pins {}
set macro_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    lappend macro_pins $pin
    continue
  }
  set level top
  foreach part $parts {
    if {[string match $part/* $name]} {
      set level $part
    }
  }
  dict lappend level_pins $level $pin
}
set means {}
foreach level $levels {
  if {![dict exists $level_pins $level]} {
    cannot_run "no registers found in $level"
  }
  dict set level_arrivals $level [arrivals [dict get $level_pins $level]]
  foreach clock {clk ring_clk} {
    if {$clocks eq "ideal"} {
      dict set means $level $clock 0.0
    } elseif {[dict exists $level_arrivals $level $clock]} {
      dict set means $level $clock [lindex [summary [dict get $level_arrivals $level $clock]] 2]
    }
  }
}

if {$clocks eq "ideal"} {
  say "clocks are ideal, so no insertion delay is measured"
} else {
  say "clock insertion delay, ps:"
  say [format "  %-8s %-9s %6s %8s %8s %8s %7s" level clock pins min mean max spread]
  set everything {}
  foreach level $levels {
    say_spread $level [dict get $level_arrivals $level]
    dict for {clock times} [dict get $level_arrivals $level] {
      dict lappend everything $clock {*}$times
    }
  }
  say_spread macros [arrivals $macro_pins]
  say_spread all $everything
  foreach clock {clk ring_clk} {
    set offsets {}
    foreach part $parts {
      lappend offsets [format %.1f [expr {[dict get $means $part $clock] - [dict get $means top $clock]}]]
    }
    say "  $clock mean of each partition less the top's: [join $offsets {, }] ps"
  }

  # The request and response port registers hang on an early branch of the
  # tree, because their budget over the long M7 run leaves no room for more.
  # Clock gates are not port registers, though a gating check ends a path,
  # and nor are registers that launch into a partition, which are clocked
  # with the partitions.
  if {$mode eq "func"} {
    set launching {}
    set inputs [lmap pin [get_pins u_part*/*] { expr {[get_property $pin direction] eq "input" ? $pin : [continue]} }]
    foreach path_end [find_timing_paths -through $inputs -path_delay max -group_path_count 5000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [get_property $path_end startpoint]
      if {![string match u_part* [get_full_name $start]]} {
        dict set launching [get_full_name [get_cells -quiet -of_objects $start]] 1
      }
    }
    if {![dict size $launching]} {
      cannot_run "no register launches into a partition"
    }

    # the top's registers that face the partitions, against the partitions' own
    set facing $launching
    set outputs [lmap pin [get_pins u_part*/*] { expr {[get_property $pin direction] eq "output" ? $pin : [continue]} }]
    foreach path_end [find_timing_paths -through $outputs -path_delay max -group_path_count 5000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [get_property $path_end endpoint]
      if {![string match u_part* [get_full_name $end]]} {
        dict set facing [get_full_name [get_cells -quiet -of_objects $end]] 1
      }
    }
    set facing_pins {}
    foreach name [dict keys $facing] {
      foreach pin [get_pins -quiet $name/CLK] {
        lappend facing_pins $pin
      }
    }
    set found [arrivals $facing_pins]
    if {![dict exists $found clk]} {
      cannot_run "no clk register of the top faces a partition"
    }
    lassign [summary [dict get $found clk]] count low mean high
    set offsets [lmap part $parts { format %.1f [expr {[dict get $means $part clk] - $mean}] }]
    say [format "registers of the top that face the partitions: %d, clk insertion %.1f to %.1f ps, mean %.1f ps" \
      $count $low $high $mean]
    say "  clk mean of each partition less theirs: [join $offsets {, }] ps"
    set port_pins {}
    foreach path_end [find_timing_paths -from [get_ports {req_valid req_keep* req_data* rsp_ready}] -path_delay max \
                        -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set cell [get_cells -of_objects [get_property $path_end endpoint]]
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
      if {[dict exists $launching [get_full_name $cell]]} continue
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
          dict set port_pins [get_full_name $pin] $pin
        }
      }
    }
    foreach path_end [find_timing_paths -to [get_ports {req_ready rsp_valid rsp_keep* rsp_data*}] -path_delay max \
                        -group_path_count 2000 -endpoint_path_count 1] {
      set start [get_property $path_end startpoint]
      if {[get_property $start is_clock]} {
        dict set port_pins [get_full_name $start] $start
      }
    }
    set found [arrivals [dict values $port_pins]]
    if {![dict exists $found clk]} {
      cannot_run "no request or response port registers found"
    }
    lassign [summary [dict get $found clk]] count low mean high
    set latest ""
    dict for {name pin} $port_pins {
      if {[clock_arrival $pin] == $high} {
        set latest $name
      }
    }
    say [format "request and response port registers: %d, insertion %.1f to %.1f ps (latest %s), limit %.1f ps at SS" \
      $count $low $high $latest $insertion_limit]
    if {$corner eq "ss" && $high > $insertion_limit} {
      incr failures
    }
  }
}

mark "clock arrivals measured"

# Each partition pin is judged against the partition's own budget, measured
# at its first cell inside the partition, so the partition's short pin wire
# is charged to the top. Inputs: the arrival after the partition's mean
# register arrival. Outputs: how much of the period the top's side takes
# before its required time.
set uncertainty_setup [dict get $budgets uncertainty setup]
set uncertainty_hold [dict get $budgets uncertainty hold]
foreach clock [all_clocks] {
  set periods([get_name $clock]) [get_property $clock period]
}

set budget_misses 0
set untimed 0
set judged 0
set worst_margin {}
foreach part $parts {
  foreach pin [get_pins $part/*] {
    set port [string range [get_full_name $pin] [string length $part/] end]
    set direction [get_property $pin direction]
    set budget [budget_of $budgets $direction $port]
    if {![llength $budget]} continue
    set clock [dict get $budget clock]
    if {![dict exists $means $part $clock]} continue
    set mean [dict get $means $part $clock]
    set leaves {}
    foreach leaf [get_pins -of_objects [get_nets [get_full_name $pin]]] {
      if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $direction} continue
      if {[string match $part/* [get_full_name $leaf]]} {
        lappend leaves $leaf
      }
    }
    foreach leaf $leaves {
      foreach check $checks {
        set times {}
        foreach edge {rise fall} {
          set arrival [get_property $leaf arrival_${check}_$edge]
          set slack [get_property $leaf slack_${check}_$edge]
          if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($arrival) < 1e20
              && abs($slack) < 1e20} {
            lappend times [list $arrival [expr {$arrival + ($check eq "max" ? $slack : -$slack)}]]
          }
        }
        if {![llength $times]} {
          incr untimed
          continue
        }
        incr judged
        set limit [dict get $budget $check]
        if {$direction eq "input"} {
          set arrival [tcl::mathfunc::$check {*}[lmap time $times { lindex $time 0 }]]
          set used [expr {$arrival - $mean}]
          set margin [expr {$check eq "max" ? $limit - $used : $used - $limit}]
        } else {
          if {$check eq "max"} {
            set required [tcl::mathfunc::min {*}[lmap time $times { lindex $time 1 }]]
            set used [expr {$periods($clock) + $mean - $uncertainty_setup - $required}]
            set margin [expr {$limit - $used}]
          } else {
            set required [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]]
            set used [expr {$required - $mean - $uncertainty_hold}]
            set margin [expr {-$limit - $used}]
          }
        }
        set key "$direction $check"
        if {![dict exists $worst_margin $key] || $margin < [lindex [dict get $worst_margin $key] 0]} {
          dict set worst_margin $key [list $margin $used $limit [get_full_name $pin]]
        }
        if {$margin < 0} {
          incr budget_misses
        }
      }
    }
  }
}
say "partition budgets, worst margin of each kind (used against the partition's own budget), ps:"
dict for {key entry} $worst_margin {
  lassign $entry margin used limit name
  say [format "  %-12s %8.1f  used %8.1f of %8.1f  at %s" $key $margin $used $limit $name]
}
say "partition pins judged $judged times, $budget_misses over budget, $untimed untimed (constants and false paths)"
if {!$judged} {
  cannot_run "no partition pin could be judged against its budget"
}
incr failures $budget_misses

close $paths
if {!$failures && [llength $incomplete]} {
  say "ERROR: no verdict without [join $incomplete {, }]"
  say "$check_name FAIL"
  exit 2
}
verdict $failures
