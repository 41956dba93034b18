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

# Early and late arrival of the rising clk edge at a pin, empty where the
# clock does not arrive.
proc rising_window {pin scene {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# Mean of early and late arrival of the rising clk edge at a pin.
proc clock_arrival {pin scene {clock clk}} {
  set window [rising_window $pin $scene $clock]
  if {![llength $window]} {
    error "no $clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {[tcl::mathop::+ {*}$window] / 2}]
}

# Late rising slew at a pin in one scene.
proc rising_slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
  if {![regexp {\^ *([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising slew at [get_full_name $pin] in $scene"
  }
  return $late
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

# The early (min) or late (max) clock tree path of the partition's timing
# view at its clock pin, at the given slew.
proc partition_tree_path {liberty slew clock side} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set pin [string first "pin(\"$clock\")" $text]
  if {$pin < 0} {
    error "$liberty has no $clock pin"
  }
  set type ${side}_clock_tree_path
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
  for {set i 1} {$i < [llength $index]} {incr i} {
    set high [lindex $index $i]
    if {$slew <= $high} {
      set low [lindex $index [expr {$i - 1}]]
      set share [expr {($slew - $low) / ($high - $low)}]
      return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
    }
  }
  return [lindex $values end]
}

# The partition's own clock latency at its clk pin, from the timing view:
# the mean of the early and late clock tree path at the given slew.
proc partition_latency {liberty slew {clock clk}} {
  return [expr {([partition_tree_path $liberty $slew $clock min] + [partition_tree_path $liberty $slew $clock max]) / 2}]
}

# Registers on each of the partition's clock ports, counted in its netlist
# through the tree's buffers and clock gates. Macros and clock gates are not
# registers here, as in the mean clock arrival that the budgets count from.
proc partition_registers {netlist clocks} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set db [ord::get_db]
  set masters [dict create]
  set loads [dict create]
  set drives [dict create]
  foreach {-> master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} continue
    dict set masters $name $cell
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} $body] {
      set term [$cell findMTerm $pin]
      if {$term eq "NULL"} {
        error "$netlist: $master has no pin $pin"
      }
      switch [$term getIoType] {
        INPUT { dict lappend loads $net [list $name $pin] }
        OUTPUT { dict lappend drives $name $net }
      }
    }
  }
  set counts {}
  foreach clock $clocks {
    set registers [dict create]
    set nets [list $clock]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen $net] || ![dict exists $loads $net]} continue
      dict set seen $net 1
      foreach load [dict get $loads $net] {
        lassign $load name pin
        set cell [dict get $masters $name]
        set master [$cell getName]
        if {[$cell isBlock]} continue
        if {[string match INV* $master]} {
          error "$netlist: $clock is inverted at $name, which the count does not follow"
        }
        set inputs [llength [lmap term [$cell getMTerms] {
          expr {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND} ? $term : [continue]}
        }]]
        if {[string match ICG* $master] || (![$cell isSequential] && $inputs == 1 && [dict exists $drives $name])} {
          lappend nets {*}[dict get $drives $name]
        } elseif {[$cell isSequential]
                  && [get_property [lindex [get_lib_pins */$master/$pin] 0] is_register_clock]} {
          dict set registers $name 1
        }
      }
    }
    if {![dict size $registers]} {
      error "$netlist: no register is clocked by $clock"
    }
    dict set counts $clock [dict size $registers]
  }
  return $counts
}

# The clock's arrival at the top's registers in one scene, each as early and
# late, and the means that the two readings take: the midpoint over the
# top's registers, as the constraints take it, and the early and late
# arrival over both levels' registers. The top's registers are those that
# the constraints' mean takes. Each partition's registers come in at its
# clock pin's early and late arrival plus the view's early and late clock
# tree path at the pin's slew, once for every register of its netlist.
proc clock_means {clock scene registers} {
  global part_liberty
  set corner [lindex [split $scene _] end]
  set windows [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set window [rising_window $pin $scene $clock]
    if {[llength $window]} {
      dict set windows [get_full_name $pin] $window
    }
  }
  set count [dict size $windows]
  if {!$count} {
    error "no register of the top is clocked by $clock in $scene"
  }
  set early [tcl::mathop::+ 0.0 {*}[lmap window [dict values $windows] { lindex $window 0 }]]
  set late [tcl::mathop::+ 0.0 {*}[lmap window [dict values $windows] { lindex $window 1 }]]
  set top_mean [expr {($early + $late) / 2 / $count}]
  set per_partition [dict get $registers $clock]
  foreach pin [get_pins u_part*/$clock] {
    set slew [rising_slew $pin $scene]
    lassign [rising_window $pin $scene $clock] pin_early pin_late
    set early [expr {$early + $per_partition * ($pin_early + [partition_tree_path $part_liberty($corner) $slew $clock min])}]
    set late [expr {$late + $per_partition * ($pin_late + [partition_tree_path $part_liberty($corner) $slew $clock max])}]
    incr count $per_partition
  }
  return [dict create windows $windows top $top_mean early [expr {$early / $count}] late [expr {$late / $count}]]
}

# The top's register nearest a mean at every scene, ranked by its largest
# gap over them as the constraints rank theirs, by its midway arrival
# against the top's mean, or by its early or late arrival against both
# levels' mean. On the early or late side a register that lies beyond the
# mean at every scene, earlier or later, goes first, so that the reading is
# never kinder than the mean. Returns the pin and its gap.
proc nearest_register {scenes side} {
  set gaps [dict create]
  set beyond [dict create]
  foreach scene $scenes {
    set mean [dict get $scene [expr {$side eq "mid" ? "top" : $side}]]
    dict for {pin window} [dict get $scene windows] {
      switch $side {
        early { set time [lindex $window 0] }
        late { set time [lindex $window 1] }
        mid { set time [expr {[tcl::mathop::+ {*}$window] / 2}] }
      }
      dict lappend gaps $pin [expr {abs($time - $mean)}]
      if {($side eq "early" && $time > $mean) || ($side eq "late" && $time < $mean)} {
        dict set beyond $pin 0
      } elseif {![dict exists $beyond $pin]} {
        dict set beyond $pin 1
      }
    }
  }
  set ranked {}
  dict for {pin values} $gaps {
    if {[llength $values] == [llength $scenes]} {
      lappend ranked [list $pin [tcl::mathfunc::max {*}$values] [expr {$side eq "mid" || [dict get $beyond $pin]}]]
    }
  }
  set ranked [lsort -real -index 1 [lsort -index 0 $ranked]]
  set first [lsearch -exact -index 2 -inline $ranked 1]
  if {$first eq ""} {
    set first [lindex $ranked 0]
  }
  return [lrange $first 0 1]
}

# Sum of a register's early or late arrival over the scenes.
proc arrival_sum {scenes pin side} {
  set index [dict get {early 0 late 1} $side]
  return [tcl::mathop::+ {*}[lmap scene $scenes { lindex [dict get $scene windows $pin] $index }]]
}

# The partitions' views hold no registers, so the constraints' mean clock
# arrival covers the top's registers alone, and sign-off reads the top so,
# while flat timing's mean covers both levels. On the layouts of release
# 1.1 the partitions' registers came 25 ps after the top's at FF, flat
# timing read hold at the response outputs 7.4 ps below the timing ECO, and
# sign-off read hold at the scan inputs 9 ps below flat timing. Every port
# check is therefore timed from the harsher of the two readings' reference
# registers: the constraints' own, nearest the top's mean, and the one whose
# arrival at that side of the clock lies nearest both levels' mean.
# Input setup and output hold take the later of the two, input hold and
# output setup the earlier. Where no register of the top arrives as late as
# both levels' late mean (at FF on release 1.1), the shortfall is kept for
# each mode and clock. The constraints are then read again.
proc place_port_budgets {modes sdc} {
  global budget_reference budget_shortfall partition_register_counts
  if {![info exists partition_register_counts]} {
    set partition_register_counts [partition_registers $::env(PART_NETLIST) {clk ring_clk}]
    puts "partition registers: [join [lmap {clock count} $partition_register_counts { string cat "$count on $clock" }] {, }]"
  }
  foreach mode $modes {
    set scene_names [lmap scene [get_scenes -modes $mode] { $scene name }]
    foreach clock {clk ring_clk} {
      set scenes [lmap scene $scene_names { clock_means $clock $scene $partition_register_counts }]
      set own [lindex [nearest_register $scenes mid] 0]
      foreach side {late early} {
        lassign [nearest_register $scenes $side] both gap
        set later [expr {[arrival_sum $scenes $both $side] > [arrival_sum $scenes $own $side]}]
        set budget_reference($mode,$clock,$side) [expr {$later == ($side eq "late") ? $both : $own}]
        if {$side eq "late"} {
          set budget_shortfall($mode,$clock) [tcl::mathfunc::max 0.0 {*}[lmap scene $scenes {
            expr {[dict get $scene late] - [lindex [dict get $scene windows $budget_reference($mode,$clock,late)] 1]}
          }]]
        }
        puts [format "budgets of %s on %s, %s side: %s; both levels' register %s, %.1f ps off; means %s" \
          $mode $clock $side $budget_reference($mode,$clock,$side) $both $gap \
          [join [lmap name $scene_names scene $scenes { format "%s %.1f, top alone %.1f" $name [dict get $scene $side] [dict get $scene top] }] {; }]]
      }
    }
    read_mode_constraints $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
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
# mode with several scenes; those go by the tool's own hook. A mode of the
# timer may stand for one scene of a mode of the constraints, which is named
# at its first reading. The registers that place_port_budgets chose for the
# mode go to the constraints as SDC_CLK_LATE, SDC_CLK_EARLY, SDC_RING_LATE
# and SDC_RING_EARLY, and the mode's output_hold_relief, where a stage sets
# one, as SDC_OUTPUT_HOLD.
proc read_mode_constraints {mode sdc {constraint_mode ""}} {
  global budget_reference constraint_mode_of output_hold_relief
  if {$constraint_mode ne ""} {
    set constraint_mode_of($mode) $constraint_mode
  } elseif {![info exists constraint_mode_of($mode)]} {
    set constraint_mode_of($mode) $mode
  }
  set ::env(SIGNOFF_MODE) $constraint_mode_of($mode)
  foreach {clock prefix} {clk SDC_CLK ring_clk SDC_RING} {
    foreach side {late early} {
      set name ${prefix}_[string toupper $side]
      if {[info exists budget_reference($mode,$clock,$side)]} {
        set ::env($name) $budget_reference($mode,$clock,$side)
      } else {
        unset -nocomplain ::env($name)
      }
    }
  }
  if {[info exists output_hold_relief($mode)]} {
    set ::env(SDC_OUTPUT_HOLD) $output_hold_relief($mode)
  } else {
    unset -nocomplain ::env(SDC_OUTPUT_HOLD)
  }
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

