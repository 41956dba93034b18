source [file dirname [file normalize [info script]]]/signoff/layout.tcl
set check_name "VIEW COMPARE"

set parts {u_part0 u_part1 u_part2 u_part3}
set sides {view layout flat}
set groups {
  clk ring_clk rst_n ring_rst_n scan_en test_mode part_id
  key_valid key_found key_level key_data key_credit
  res_credit res_valid res_data
  ring_in ring_out scan_in scan_out
}
if {[info exists env(COMPARE_GROUPS)] && $env(COMPARE_GROUPS) ne ""} {
  set groups $env(COMPARE_GROUPS)
}
set number {-?[0-9]+\.[0-9]+}

proc group_of {port} {
  global groups
  regsub {\[[0-9]+\]$} $port {} base
  return [expr {$base in $groups ? $base : ""}]
}

proc check_kind {check} {
  return [expr {$check eq "max" ? "setup" : "hold"}]
}

# Worst slack of a report in the end format, or "" for none. Every line
# must be one of the report's own.
proc end_report_slack {text} {
  global number
  set worst ""
  foreach line [split $text \n] {
    set line [string trimright $line]
    if {$line eq "" || [regexp {^-+$} $line] || $line eq "No paths found."} continue
    if {[regexp {^(max|min)_delay/(setup|hold) group \S.*$} $line]} continue
    if {[regexp {^\s*Required\s+Actual$} $line] || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line]} continue
    if {[regexp "^\\S+ \\(\\S+\\)\\s+$number\\s+$number\\s+($number) \\((MET|VIOLATED)\\)\$" $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      continue
    }
    cannot_run "unparsed report line: $line"
  }
  return $worst
}

# One session times the top at one mode and corner: with the partition's
# timing view and the constraints alone (view), with the view and the
# layout stages' own settings (layout), or through the partition's netlist
# (flat). It writes the slack at every pin of every placement.
proc time_session {} {
  global env parts sides groups

  set side [need_env COMPARE_SIDE]
  set mode [need_env COMPARE_MODE]
  set corner [need_env COMPARE_CORNER]
  if {$side ni $sides || $mode ni {func shift} || $corner ni {ss tt ff}} {
    cannot_run "side $side, mode $mode or corner $corner unknown"
  }
  set case_analysis 1
  if {[info exists env(SDC_CASE_ANALYSIS)]} {
    set case_analysis $env(SDC_CASE_ANALYSIS)
  }
  set slacks_file [need_env COMPARE_SLACKS]
  set paths_file [need_env COMPARE_PATHS]
  file delete -force $slacks_file

  # libraries and netlists
  foreach lib [kit_liberty $corner] {
    read_liberty [need_file $lib]
  }
  if {$side ne "flat"} {
    read_liberty [need_file [need_env COMPARE_PART_LIB]]
  }
  read_verilog [need_file [need_env COMPARE_TOP_NETLIST]]
  if {$side eq "flat"} {
    read_verilog [need_file [need_env COMPARE_PART_NETLIST]]
  }
  link_design tle_top
  foreach part $parts {
    set cell [get_cells -quiet $part]
    if {![llength $cell]} {
      cannot_run "no placement $part in the top"
    }
    if {[get_property $cell is_hierarchical] != ($side eq "flat")} {
      cannot_run "$part is not linked to the partition's [expr {$side eq "flat" ? "netlist" : "timing view"}]"
    }
  }

  # parasitics of the top, and of each placement when flat
  read_spef [need_file [need_env COMPARE_TOP_SPEF]]
  if {$side eq "flat"} {
    set part_spef [need_file [need_env COMPARE_PART_SPEF]]
    foreach part $parts {
      read_spef -path $part $part_spef
    }
  }

  # constraints behind a built tree, as sign-off and flat timing read them
  set ::clock_tree_built 1
  set env(SIGNOFF_MODE) $mode
  if {$side eq "layout"} {
    set_mode $mode
  }
  read_sdc [need_file [need_env COMPARE_TOP_SDC]]
  set_propagated_clock [all_clocks]

  # Since the views' reset checks are corrected, the layout stages add no
  # setting of their own at the partition's pins, and the layout reading is
  # the view's.

  # every group on pins of every placement, and every pin in a group
  set rows {}
  foreach part $parts {
    set ports [lmap pin [get_pins $part/*] { string range [get_full_name $pin] [string length $part/] end }]
    foreach group $groups {
      if {![llength [lmap port $ports { expr {[group_of $port] eq $group ? $port : [continue]} }]]} {
        cannot_run "pin group $group matches no pin of $part"
      }
    }
    foreach pin [get_pins $part/*] {
      set port [string range [get_full_name $pin] [string length $part/] end]
      set group [group_of $port]
      if {$group eq ""} {
        cannot_run "pin $port of $part is in no pin group"
      }
      lappend rows [list $part $port $group $pin]
    }
  }

  # The view's pin is a timing node of its own. Flat, the hierarchical pin
  # has none, so the slack is read at the pin's first cells inside.
  set slacks [open $slacks_file.new w]
  puts $slacks "session $side $mode $corner case $case_analysis"
  set count 0
  set timed 0
  set worst {}
  foreach row $rows {
    lassign $row part port group pin
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      cannot_run "pin $port of $part has direction $direction"
    }
    if {$side ne "flat"} {
      set leaves [list $pin]
    } else {
      set leaves {}
      foreach leaf [get_pins -quiet -of_objects [get_nets [get_full_name $pin]]] {
        if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $direction} continue
        if {[string match $part/* [get_full_name $leaf]]} {
          lappend leaves $leaf
        }
      }
    }
    set clock_pin 0
    foreach leaf $leaves {
      if {[llength [get_property $leaf clocks]]} {
        set clock_pin 1
      }
    }
    foreach check {max min} {
      if {$clock_pin} {
        set value clock
      } elseif {![llength $leaves]} {
        set value unconnected
      } else {
        set value untimed
        foreach leaf $leaves {
          set slack [get_property $leaf slack_$check]
          if {![string is double -strict $slack] || abs($slack) > 1e20} continue
          if {$value eq "untimed" || $slack < $value} {
            set value $slack
            set worst_leaf $leaf
          }
        }
      }
      if {[string is double -strict $value]} {
        set value [format %.3f $value]
        incr timed
        set key "$group $check"
        if {![dict exists $worst $key] || $value < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $value $worst_leaf]
        }
      }
      puts $slacks "slack $part $port $direction $check $value"
      incr count
    }
  }
  if {!$timed} {
    cannot_run "no partition pin is timed in $side $mode $corner"
  }

  # the worst path of each group, its slack read back from the report
  set paths [open $paths_file w]
  dict for {key entry} $worst {
    lassign $key group check
    lassign $entry value leaf
    with_output_to_variable text [list report_checks -through $leaf -path_delay $check -format end -digits 3]
    set reported [end_report_slack $text]
    if {$reported eq ""} {
      cannot_run "no path through [get_full_name $leaf] ($check), where the pin gives $value ps"
    }
    if {abs($reported - $value) > 0.01} {
      cannot_run "[get_full_name $leaf] ($check): the report gives $reported ps, the pin $value ps"
    }
    puts $paths "$side $mode $corner, group $group, [check_kind $check], worst at [get_full_name $leaf]"
    with_output_to_variable text [list report_checks -through $leaf -path_delay $check \
      -format full_clock_expanded -digits 1]
    puts $paths $text
  }
  close $paths

  puts $slacks "end $count"
  close $slacks
  file rename -force $slacks_file.new $slacks_file
  say "$side $mode $corner: $count pin checks, $timed timed, in $slacks_file"
  verdict 0
}

# a session's file, read back line by line
proc read_session {file side mode corner} {
  global number
  if {![file exists $file]} {
    cannot_run "missing file $file"
  }
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set values {}
  set count 0
  set case_analysis ""
  set ended 0
  foreach line $lines {
    if {$ended} {
      cannot_run "$file: a line after its end: $line"
    }
    if {[regexp {^session (\S+) (\S+) (\S+) case ([01])$} $line -> found_side found_mode found_corner case_analysis]} {
      if {[list $found_side $found_mode $found_corner] ne [list $side $mode $corner]} {
        cannot_run "$file holds $found_side $found_mode $found_corner, not $side $mode $corner"
      }
    } elseif {[regexp "^slack (u_part\[0-3\]) (\\S+) (input|output) (max|min) ($number|untimed|clock|unconnected)\$" \
                 $line -> part port direction check value]} {
      dict set values $part $port $check [list $direction $value]
      incr count
    } elseif {[regexp {^end ([0-9]+)$} $line -> total]} {
      if {$total != $count} {
        cannot_run "$file ends at $total pin checks, but holds $count"
      }
      set ended 1
    } else {
      cannot_run "$file: unparsed line: $line"
    }
  }
  if {$case_analysis eq "" || !$ended} {
    cannot_run "$file is not a whole session"
  }
  return [list $case_analysis $values]
}

proc worst_text {worst} {
  return [expr {[llength $worst] ? [format %.1f [lindex $worst 0]] : "-"}]
}

proc difference_text {worst reference} {
  if {![llength $worst] || ![llength $reference]} {
    return -
  }
  return [format %+.1f [expr {[lindex $worst 0] - [lindex $reference 0]}]]
}

# The view and the layout's reading of it against flat timing at every pin
# group, worst over the group and the placements, and the pins where either
# gives more slack than flat timing by more than the tolerance.
proc compare_sessions {} {
  global env parts groups
  set folder [need_env COMPARE_DIR]
  set table_file [need_env COMPARE_TABLE]
  set tolerance [need_env COMPARE_TOLERANCE_PS]
  if {![string is double -strict $tolerance]} {
    cannot_run "tolerance $tolerance is not a number"
  }

  # A listed group may be kinder by up to its allowance, for its reason.
  set known {}
  if {[info exists env(COMPARE_KNOWN)]} {
    if {[catch {llength $env(COMPARE_KNOWN)} count] || $count % 3} {
      cannot_run "COMPARE_KNOWN must give a group, an allowance in ps and a reason for each entry"
    }
    foreach {group allowance reason} $env(COMPARE_KNOWN) {
      if {$group ni $groups} {
        cannot_run "known group $group is no pin group"
      }
      if {![string is double -strict $allowance] || $allowance <= $tolerance} {
        cannot_run "known group $group needs an allowance in ps above the tolerance, not $allowance"
      }
      if {[string trim $reason] eq ""} {
        cannot_run "known group $group has no reason"
      }
      dict set known $group [list $allowance $reason]
    }
  }
  set sessions {func_ss func_ff shift_ss shift_ff}
  if {[info exists env(COMPARE_SESSIONS)] && $env(COMPARE_SESSIONS) ne ""} {
    set sessions $env(COMPARE_SESSIONS)
  }

  set rows {}
  set notes {}
  set kinder_groups {}
  set new 0
  set one_sided 0
  set cases {}
  foreach session $sessions {
    lassign [split $session _] mode corner
    foreach side {view layout flat} {
      lassign [read_session $folder/${side}_$session.slacks $side $mode $corner] case_analysis found($side)
      dict set cases $case_analysis 1
    }
    foreach check {max min} {
      set kind [check_kind $check]
      foreach group $groups {
        foreach side {view layout flat} {
          set worst($side) {}
        }
        set largest ""
        set kinder(view) 0
        set kinder(layout) 0
        set kinds {}
        foreach part $parts {
          foreach port [dict keys [dict get $found(flat) $part]] {
            if {[group_of $port] ne $group} continue
            foreach side {view layout flat} {
              if {![dict exists $found($side) $part $port $check]} {
                cannot_run "$side $session lacks $part/$port"
              }
              lassign [dict get $found($side) $part $port $check] direction($side) value($side)
            }
            if {$direction(view) ne $direction(flat) || $direction(layout) ne $direction(flat)} {
              cannot_run "$part/$port is an $direction(view) in the view and an $direction(flat) flat"
            }
            dict set kinds $direction(flat) 1
            foreach side {view layout flat} {
              if {[string is double -strict $value($side)]
                  && (![llength $worst($side)] || $value($side) < [lindex $worst($side) 0])} {
                set worst($side) [list $value($side) $part/$port]
              }
            }
            foreach side {view layout} {
              set timed [string is double -strict $value($side)]
              set timed_flat [string is double -strict $value(flat)]
              set listed [expr {[dict exists $known $group] ? "known" : "new"}]
              if {$timed && $timed_flat} {
                set amount [expr {$value($side) - $value(flat)}]
                if {$side eq "view" && ($largest eq "" || $amount > $largest)} {
                  set largest $amount
                }
                if {$listed eq "known" && $amount > [lindex [dict get $known $group] 0]} {
                  set listed "beyond the listed [lindex [dict get $known $group] 0] ps"
                }
                if {$amount > $tolerance} {
                  incr kinder($side)
                  dict set kinder_groups $group 1
                  lappend notes [format "kinder (%s): %s %s %s %s, %.1f ps against %.1f ps flat, by %.1f ps" $listed \
                    $side $session $kind $part/$port $value($side) $value(flat) $amount]
                  if {$listed ne "known"} {
                    incr new
                  }
                }
              } elseif {$timed_flat} {
                # untimed there, which no allowance covers
                incr kinder($side)
                dict set kinder_groups $group 1
                lappend notes "kinder (untimed): $side $session $kind $part/$port, $value($side) there, $value(flat) ps flat"
                incr new
              } elseif {$timed || $value($side) ne $value(flat)} {
                incr one_sided
                lappend notes "one-sided: $side $session $kind $part/$port, $value($side) there, $value(flat) flat"
              }
            }
          }
        }
        if {![dict size $kinds]} {
          cannot_run "pin group $group has no pins in the sessions of $session"
        }
        if {![llength $worst(flat)] && ![llength $worst(view)]} {
          set untimed [expr {$value(flat) eq "clock" ? "clock" : "untimed"}]
          lappend rows [format "%-6s %-3s %-5s %-10s %-6s %9s" $mode $corner $kind $group \
            [join [dict keys $kinds] /] "$untimed both ways"]
          continue
        }
        set largest_text -
        if {$largest ne ""} {
          set largest_text [format %+.1f $largest]
        }
        lappend rows [format "%-6s %-3s %-5s %-10s %-6s %9s %9s %9s %9s %11s %9s %11d %13d  %s" $mode $corner $kind $group \
          [join [dict keys $kinds] /] [worst_text $worst(view)] [worst_text $worst(layout)] [worst_text $worst(flat)] \
          [difference_text $worst(view) $worst(flat)] [difference_text $worst(layout) $worst(flat)] \
          $largest_text $kinder(view) $kinder(layout) \
          "[lindex $worst(view) 1], [lindex $worst(flat) 1]"]
      }
    }
  }
  if {[dict size $cases] != 1} {
    cannot_run "the sessions were timed with different case analysis"
  }

  set table [open $table_file w]
  set listed none
  if {[dict size $known]} {
    set listed [join [lmap group [dict keys $known] { format "%s up to %s ps" $group [lindex [dict get $known $group] 0] }] {, }]
  }
  puts $table "case analysis [dict keys $cases], tolerance $tolerance ps, known: $listed"
  puts $table [format "%-6s %-3s %-5s %-10s %-6s %9s %9s %9s %9s %11s %9s %11s %13s  %s" mode cor check group dir view \
    layout flat view-flat layout-flat largest view>flat layout>flat "worst pins, view and flat"]
  foreach line [concat $rows $notes] {
    puts $table $line
  }
  close $table
  set handle [open $table_file]
  say [string trimright [read $handle]]
  close $handle
  dict for {group entry} $known {
    say "known group $group, kinder by up to [lindex $entry 0] ps: [lindex $entry 1]"
  }
  say "pin checks kinder than flat timing, in no known group or beyond its allowance: $new"
  say "pin checks timed on one side only: $one_sided"
  set stale 0
  foreach group [dict keys $known] {
    if {![dict exists $kinder_groups $group]} {
      say "known group $group is kinder nowhere, so it must come off the list"
      incr stale
    }
  }
  verdict [expr {$new + $one_sided + $stale}]
}

set step [need_env COMPARE_STEP]
switch -- $step {
  time { time_session }
  table { compare_sessions }
  default { cannot_run "no step $step" }
}
