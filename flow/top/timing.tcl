source [file dirname [file normalize [info script]]]/../common/budgets.tcl

# The database names of the registers and clock gates behind a set of
# timing pins, leaving out ports and blocks.
proc cells_of_pins {pins} {
  set names {}
  foreach pin $pins {
    set inst [get_property $pin instance]
    if {$inst eq "" || $inst eq "NULL"} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
    dict set names [$db_inst getName] 1
  }
  return [dict keys $names]
}

# Registers and gates that a port path starts or ends at.
proc port_cells {inputs outputs} {
  set ends [get_fanout -from [get_ports $inputs] -endpoints_only]
  set starts [get_fanin -to [get_ports $outputs] -startpoints_only]
  return [lsort -unique [concat [cells_of_pins $ends] [cells_of_pins $starts]]]
}

# Registers whose data inputs only the given registers and themselves feed.
proc fed_only_by {registers} {
  set block [ord::get_db_block]
  set given [dict create]
  foreach name $registers {
    dict set given $name 1
  }
  set outputs {}
  foreach name $registers {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend outputs $iterm
      }
    }
  }
  set found {}
  foreach name [cells_of_pins [get_fanout -from [sta_pins $outputs] -endpoints_only]] {
    if {[dict exists $given $name]} continue
    set data [[$block findInst $name] findITerm D]
    if {$data eq "NULL"} continue
    set only 1
    set fed 0
    foreach start [cells_of_pins [get_fanin -to [sta_pins $data] -startpoints_only]] {
      if {[dict exists $given $start]} {
        set fed 1
      } elseif {$start ne $name} {
        set only 0
      }
    }
    if {$only && $fed} {
      lappend found $name
    }
  }
  return $found
}

# Registers and gates that launch into the partitions or capture from them.
proc partition_cells {} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells u_part*]] {
    if {[get_property $pin is_clock]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set starts [get_fanin -to $inputs -startpoints_only]
  set ends [get_fanout -from $outputs -endpoints_only]
  return [lsort -unique [concat [cells_of_pins $starts] [cells_of_pins $ends]]]
}

# The registers behind a clock gate, through buffers of the gated net.
proc gated_registers {gate} {
  set block [ord::get_db_block]
  set registers {}
  set nets [list [[[$block findInst $gate] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend registers [$inst getName]
      } elseif {[$master getType] eq "CORE" && [llength [$inst getITerms]] <= 4} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Mean of early and late arrival of the rising clk edge at a pin.
proc clock_arrival {pin scene {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no $clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

proc arrival_summary {pins scene {clock clk}} {
  set values [lmap pin $pins { clock_arrival $pin $scene $clock }]
  set count [llength $values]
  if {!$count} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# The partition's own clock latency at its clk pin, from the timing view:
# the mean of the early and late clock tree path at the given slew.
proc partition_latency {liberty slew {clock clk}} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set pin [string first "pin(\"$clock\")" $text]
  if {$pin < 0} {
    error "$liberty has no $clock pin"
  }
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text $pin]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
      error "$liberty has no $type on $clock"
    }
    set table [string first "lu_table_template($template)" $text]
    if {$table < 0 || ![regexp -start $table {index_1\("([^"]+)"\)} $text -> index]} {
      error "$liberty has no template $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set high [lindex $index $i]
      if {$slew <= $high} {
        set low [lindex $index [expr {$i - 1}]]
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

# The kit and the partition's timing view at each corner, and a scene for
# each mode and corner, named like func_ss. Each mode reads the constraints
# with its own case analysis, as sign-off does, so that shift paths get
# hold repair and no scan path is timed at the functional clock.
proc read_scenes {modes corners sdc} {
  global part_liberty
  foreach corner $corners {
    set files($corner) [kit_liberty $corner]
    set part_liberty($corner) $::env(PART_LIB_[string toupper $corner])
    lappend files($corner) $part_liberty($corner)
    foreach lib $files($corner) {
      read_liberty $lib
    }
  }
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $files($corner)
    }
  }
  foreach mode $modes {
    read_mode_constraints $mode $sdc
  }
  set_mode [lindex $modes 0]
}

# Any warning while the constraints are read means an object that they
# name is missing. Behind the tree the budgets time the design while it is
# read, which brings the timer's notes on the partition's model and on a
# mode with several scenes; those go by the tool's own hook.
proc read_mode_constraints {mode sdc} {
  set ::env(SIGNOFF_MODE) $mode
  with_output_to_variable text [list read_sdc -mode $mode $sdc]
  puts -nonewline $text
  if {[regexp -line {^.*(WARNING|ERROR).*$} [drop_tool_notes $text] line]} {
    error "constraints of $mode do not read cleanly: $line"
  }
}

# Timing pins of database pins, by the names that the timer gives them.
proc sta_pins {iterms} {
  lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}

proc sta_cell {inst} {
  get_cells [get_full_name [sta::db_inst_to_sta $inst]]
}

# Worst slack over the path groups in one scene, late or early.
proc worst_slack {scene side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only]
  set worst ""
  foreach {-> slack} [regexp -all -inline -line {^\S.*\s(-?[0-9.]+)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed path in $scene"
  }
  return $worst
}

# Worst slacks of one stage for each scene, then the check summaries and
# the worst paths.
proc stage_report {file modes corners} {
  set report [open $file w]
  foreach mode $modes {
    foreach corner $corners {
      puts $report [format "%s_%s: setup %.1f ps, hold %.1f ps" $mode $corner \
        [worst_slack ${mode}_$corner max] [worst_slack ${mode}_$corner min]]
    }
  }
  with_output_to_variable text {
    report_tns -max -digits 1
    report_tns -min -digits 1
    foreach mode $modes {
      foreach corner $corners {
        report_check_types -scenes ${mode}_$corner -max_delay -min_delay -clock_gating_setup -clock_gating_hold \
          -recovery -removal
      }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    foreach mode $modes {
      report_checks -path_delay max -scenes ${mode}_ss -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout}
      report_checks -path_delay min -scenes ${mode}_ff -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout}
    }
  }
  puts $report $text
  close $report
}

# Clocks are propagated in every mode.
proc propagate_clocks {modes} {
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}

# Middle of a set of database pins, in microns.
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
}

# The nets of the tree below the given nets, each with its driver's place
# and the arrival at the driver's output, through buffers and not through
# clock gates.
proc tree_nets {nets {scene func_ss}} {
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend found [list $net {*}[$inst getLocation] [clock_arrival [sta_pins $iterm] $scene]]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Registers on the paths of the request and response ports, by database
# name. A register that also launches into a partition (the egress credits,
# which rsp_ready loads) is left out: on the early branch it reached the
# partitions up to 29 ps ahead of their clock, against a hold budget of 0,
# so it is clocked with the registers that face the partitions.
proc port_registers {} {
  set block [ord::get_db_block]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells u_part*]] {
    if {![get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }
  set launching [dict create]
  foreach name [cells_of_pins [get_fanin -to $inputs -startpoints_only]] {
    dict set launching $name 1
  }
  set names {}
  foreach name [port_cells {req_valid req_keep* req_data* rsp_ready} {req_ready rsp_valid rsp_keep* rsp_data*}] {
    set master [[$block findInst $name] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && ![dict exists $launching $name]} {
      lappend names $name
    }
  }
  return $names
}

# Clock pins of the given registers.
proc register_clock_pins {names} {
  set block [ord::get_db_block]
  lmap name $names { sta_pins [[$block findInst $name] findITerm CLK] }
}

# Hold repair may take the kit's delay cells, which the general list bars
# as tiny: one stands for about three buffers, and thousands of buffers
# beside the ingress buffer left the global route over capacity. Other
# repairs keep to the general list.
proc repair_hold {margin {options {}}} {
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$options
  set_dont_use $delay_cells
}

# The scan controls are constants in both modes, which hides the slew of
# their buffer trees from the timer. Those nets are repaired with the
# controls set free, and the constraints are read again afterwards.
proc repair_design_free {modes sdc} {
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode [lindex $modes 0]
  repair_design
  foreach mode $modes {
    read_mode_constraints $mode $sdc
  }
  propagate_clocks $modes
}

# Each partition pin against the partition's own budget, in every scene:
# inputs by their arrival after the partition's register clock, outputs by
# how much of the period the top's side takes before its required time, as
# flat timing judges them. The register clock is the clock pin's arrival
# plus the view's own latency. Returns the checks with less than the floor
# of margin, each as scene, check, pin and margin.
proc partition_budget_report {file modes corners {floor 0.0}} {
  global part_liberty
  set checks_of {ss {max} tt {max min} ff {min}}
  set report [open $file w]
  set misses {}
  foreach mode $modes {
    set budgets [partition_budgets $::env(PART_SDC) $mode]
    set setup_margin [dict get $budgets uncertainty setup]
    set hold_margin [dict get $budgets uncertainty hold]
    foreach corner $corners {
      set scene ${mode}_$corner
      set worst {}
      set judged 0
      set over {}
      foreach part [get_cells u_part*] {
        set part_name [get_full_name $part]
        foreach pin [get_pins -of_objects $part] {
          if {[get_property $pin is_clock]} continue
          set port [get_property $pin lib_pin_name]
          set direction [get_property $pin direction]
          set budget [budget_of $budgets $direction $port]
          if {![llength $budget]} continue
          set clock [dict get $budget clock]
          set clock_pin [get_pins $part_name/$clock]
          set slew [get_property $clock_pin slew_max_rise]
          set reference [expr {[clock_arrival $clock_pin $scene $clock] + [partition_latency $part_liberty($corner) $slew $clock]}]
          set period [dict get $budgets period $clock]
          foreach check [dict get $checks_of $corner] {
            set through [expr {$direction eq "input" ? "-to" : "-through"}]
            set ends [find_timing_paths $through $pin -path_delay $check -scenes $scene -group_path_count 1 \
              -endpoint_path_count 1]
            if {![llength $ends]} continue
            set path_end [lindex $ends 0]
            set slack [get_property $path_end slack]
            if {![string is double -strict $slack] || abs($slack) > 1e20} continue
            set arrival ""
            foreach point [get_property $path_end points] {
              if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                set arrival [get_property $point arrival]
              }
            }
            if {$arrival eq ""} {
              error "no arrival at [get_full_name $pin] on its own path in $scene"
            }
            incr judged
            set limit [dict get $budget $check]
            if {$direction eq "input"} {
              set used [expr {$arrival - $reference}]
              set margin [expr {$check eq "max" ? $limit - $used : $used - $limit}]
            } elseif {$check eq "max"} {
              set used [expr {$period + $reference - $setup_margin - ($arrival + $slack)}]
              set margin [expr {$limit - $used}]
            } else {
              set used [expr {$arrival - $slack - $reference - $hold_margin}]
              set margin [expr {-$limit - $used}]
            }
            set key "$direction $check"
            if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
              dict set worst $key [list $margin $used $limit [get_full_name $pin]]
            }
            if {$margin < $floor} {
              lappend misses [list $scene $check [get_full_name $pin] $margin]
            }
            if {$margin < 0} {
              lappend over [format "  over budget: %s %s, used %.1f of %.1f ps" $check [get_full_name $pin] $used $limit]
            }
          }
        }
      }
      if {!$judged} {
        error "no partition pin judged against its budget in $scene"
      }
      puts $report "$scene: $judged pin checks, worst margin of each kind (used against the partition's budget), ps"
      dict for {key entry} $worst {
        puts $report [format "  %-12s %8.1f  used %8.1f of %8.1f  at %s" $key {*}$entry]
      }
      foreach line $over {
        puts $report $line
      }
    }
  }
  puts $report "partition pin checks over budget: [llength $misses]"
  close $report
  return $misses
}

# Flat timing bounds rst_n from the port to each partition's synchronizer at
# one period, the port's 380 ps included. The partition's view folds its own
# clock latency into the pin's check, so the top saw that path with some
# 200 ps to spare, repair left it on small buffers, and flat timing missed it
# by 2.2 ps. The layout stages bound the top's side to the period less
# 40 ps, which leaves the partition's input buffer (30.5 ps), the later
# reference of flat timing (9 ps) and a little margin. The bound is a
# setting of the layout stages alone; sign-off and flat timing keep the
# constraints as they are.
proc bound_reset_release {modes} {
  foreach mode $modes {
    set_mode $mode
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_part*/rst_n] 903
  }
  set_mode [lindex $modes 0]
}
