lassign $argv source target
set resets {rst_n clk ring_rst_n ring_clk}
set marker "/* min_clock_tree_path of the clock pin added back */"

proc fail {message} {
  global target
  if {$target ne ""} {
    file delete -force $target.new
  }
  puts stderr "reset checks: $message"
  exit 1
}

if {[llength $argv] != 2 || [file normalize $source] eq [file normalize $target]} {
  fail "usage: tclsh reset_checks.tcl WRITTEN_VIEW CORRECTED_VIEW, two different files"
}

proc read_lines {file} {
  if {![file exists $file]} {
    fail "missing file $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [split $text \n]
}

# Groups one level inside the lines first to last, as {header start end}.
# The view writer opens every group at the end of its header line and closes
# it on a line of its own.
proc groups_in {lines first last} {
  set found {}
  set depth 0
  for {set index $first} {$index <= $last} {incr index} {
    set line [lindex $lines $index]
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$opens > 1 || $closes > 1 || ($opens && $closes)} {
      fail "line [expr {$index + 1}] opens or closes more than one group: [string trim $line]"
    }
    if {$opens} {
      if {$depth == 0} {
        if {![regexp {^\s*(\S.*?)\s*\{$} $line -> header]} {
          fail "line [expr {$index + 1}] is not a group header: [string trim $line]"
        }
        set start $index
      }
      incr depth
    } elseif {$closes} {
      if {![regexp {^\s*\}$} $line]} {
        fail "line [expr {$index + 1}] does more than close a group: [string trim $line]"
      }
      incr depth -1
      if {$depth < 0} {
        fail "line [expr {$index + 1}] closes a group that is not open"
      }
      if {$depth == 0} {
        lappend found [list $header $start $index]
      }
    }
  }
  if {$depth != 0} {
    fail "a group from line [expr {$start + 1}] is not closed"
  }
  return $found
}

proc only_group {groups header where} {
  set matches [lsearch -all -inline -exact -index 0 $groups $header]
  if {[llength $matches] != 1} {
    fail "[llength $matches] groups $header in $where, where exactly one is expected"
  }
  return [lindex $matches 0]
}

# attributes written directly in a group, as a dict
proc attributes_of {lines group} {
  lassign $group header start end
  set attributes {}
  set depth 0
  for {set index [expr {$start + 1}]} {$index < $end} {incr index} {
    set line [lindex $lines $index]
    if {[string match *\{* $line]} {
      incr depth
    } elseif {[string match *\}* $line]} {
      incr depth -1
    } elseif {$depth == 0 && [regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> name value]} {
      dict set attributes $name $value
    } elseif {$depth == 0 && [regexp {^\s*(\w+)\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> name value]} {
      dict set attributes $name $value
    }
  }
  return $attributes
}

# The values statement of a table group, as its line range and its rows.
proc table_of {lines group} {
  lassign $group header start end
  set first [expr {$start + 1}]
  set last [expr {$end - 1}]
  if {$last < $first || ![regexp {^\s*values\(} [lindex $lines $first]] || ![regexp {\);$} [lindex $lines $last]]} {
    fail "$header holds more than one values statement"
  }
  set text [join [lrange $lines $first $last] " "]
  if {![regexp {^\s*values\((.*)\);$} $text -> body]} {
    fail "unreadable values of $header"
  }
  if {![regexp {^[\s,\\]*$} [regsub -all {"[^"]*"} $body ""]]} {
    fail "values of $header hold more than quoted rows"
  }
  set rows {}
  foreach {all row} [regexp -all -inline {"([^"]*)"} $body] {
    set numbers [split $row ,]
    foreach number $numbers {
      if {![string is double -strict $number]} {
        fail "value $number of $header is not a number"
      }
    }
    lappend rows $numbers
  }
  if {![llength $rows]} {
    fail "no values in $header"
  }
  return [list $first $last $rows]
}

proc template_of {lines groups name} {
  set group [only_group $groups "lu_table_template($name)" library]
  return [attributes_of $lines $group]
}

proc same_numbers {first second} {
  if {[llength $first] != [llength $second]} {
    return 0
  }
  foreach a $first b $second {
    if {$a != $b} {
      return 0
    }
  }
  return 1
}

proc decimals {number} {
  return [expr {[string first . $number] < 0 ? 0 : [string length $number] - [string first . $number] - 1}]
}

proc format_value {value places} {
  set text [format %.${places}f $value]
  if {$places > 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  return [expr {$text eq "-0" ? "0" : $text}]
}

# The setup check of each reset pin and the rising min_clock_tree_path of
# its clock pin, with the rows that the check's table will hold. A corrected
# file must hold the marker as the first line of each check, a written one
# nowhere in them.
proc corrections {lines corrected} {
  global resets marker
  set outer [groups_in $lines 0 [expr {[llength $lines] - 1}]]
  set library [lindex $outer 0]
  if {[llength $outer] != 1 || ![regexp {^library\s*\(} [lindex $library 0]]} {
    fail "the file does not hold exactly one library group"
  }
  set top [groups_in $lines [expr {[lindex $library 1] + 1}] [expr {[lindex $library 2] - 1}]]
  set cells [lsearch -all -inline -regexp -index 0 $top {^cell\s*\(}]
  if {[llength $cells] != 1} {
    fail "[llength $cells] cells in the library, where the partition's view holds one"
  }
  set cell [lindex $cells 0]
  set pins [groups_in $lines [expr {[lindex $cell 1] + 1}] [expr {[lindex $cell 2] - 1}]]

  set result {}
  foreach {reset clock} $resets {
    # the clock pin's tree path at its rising edge
    set clock_pin [only_group $pins "pin(\"$clock\")" "the cell"]
    set trees {}
    foreach group [groups_in $lines [expr {[lindex $clock_pin 1] + 1}] [expr {[lindex $clock_pin 2] - 1}]] {
      set attributes [attributes_of $lines $group]
      if {[lindex $group 0] eq "timing()" && ![dict exists $attributes timing_type]} {
        fail "a timing group of pin $clock has no timing_type"
      }
      if {[lindex $group 0] eq "timing()" && [dict get $attributes timing_type] eq "min_clock_tree_path"} {
        lappend trees $group
      }
    }
    if {[llength $trees] != 1} {
      fail "[llength $trees] min_clock_tree_path groups on pin $clock, where exactly one is expected"
    }
    set tree_tables [groups_in $lines [expr {[lindex $trees 0 1] + 1}] [expr {[lindex $trees 0 2] - 1}]]
    set tree_rise [lsearch -all -inline -regexp -index 0 $tree_tables {^cell_rise\(}]
    if {[llength $tree_rise] != 1 || ![regexp {^cell_rise\((\w+)\)$} [lindex $tree_rise 0 0] -> tree_template]} {
      fail "the min_clock_tree_path of pin $clock has no single cell_rise table"
    }
    # With ideal clocks the writer gives the path as one value.
    set clock_slews {}
    if {$tree_template ne "scalar"} {
      set template [template_of $lines $top $tree_template]
      if {![dict exists $template variable_1] || [dict get $template variable_1] ne "input_net_transition"
          || [dict exists $template variable_2]} {
        fail "the min_clock_tree_path of pin $clock is not indexed by clock slew alone"
      }
      set clock_slews [split [dict get $template index_1] ,]
    }
    set tree_rows [lindex [table_of $lines [lindex $tree_rise 0]] 2]
    if {[llength $tree_rows] != 1 || [llength [lindex $tree_rows 0]] != max(1, [llength $clock_slews])} {
      fail "the min_clock_tree_path of pin $clock does not match its index"
    }
    set tree [lindex $tree_rows 0]

    # The reset pin holds one timing group, its setup or recovery check
    # against the clock's rising edge.
    set reset_pin [only_group $pins "pin(\"$reset\")" "the cell"]
    set timings [groups_in $lines [expr {[lindex $reset_pin 1] + 1}] [expr {[lindex $reset_pin 2] - 1}]]
    if {[llength $timings] != 1 || [lindex $timings 0 0] ne "timing()"} {
      fail "pin $reset holds [join [lmap group $timings {lindex $group 0}] {, }], where one timing group is expected"
    }
    set timing [lindex $timings 0]
    set attributes [attributes_of $lines $timing]
    if {![dict exists $attributes related_pin] || [dict get $attributes related_pin] ne $clock} {
      fail "the check of pin $reset is not related to pin $clock"
    }
    if {![dict exists $attributes timing_type] || [dict get $attributes timing_type] ni {setup_rising recovery_rising}} {
      fail "the check of pin $reset is not a setup or recovery check on the rising edge"
    }
    if {[dict size $attributes] != 2} {
      fail "the check of pin $reset has attributes beyond related_pin and timing_type: [dict keys $attributes]"
    }
    set marked [lsearch -all -exact [lmap line [lrange $lines [lindex $timing 1] [lindex $timing 2]] {string trim $line}] $marker]
    if {!$corrected && [llength $marked]} {
      fail "the check of pin $reset is already corrected"
    }
    if {$corrected && $marked ne "1"} {
      fail "the corrected check of pin $reset does not begin with the marker"
    }
    set tables [groups_in $lines [expr {[lindex $timing 1] + 1}] [expr {[lindex $timing 2] - 1}]]
    if {![llength $tables]} {
      fail "the check of pin $reset has no table"
    }
    set changes {}
    foreach table $tables {
      if {![regexp {^(rise|fall)_constraint\((\w+)\)$} [lindex $table 0] -> edge name]} {
        fail "the check of pin $reset holds [lindex $table 0]"
      }
      if {$name eq "scalar"} {
        fail "the check of pin $reset is one value, not a table by clock slew"
      }
      set template [template_of $lines $top $name]
      if {![dict exists $template variable_1] || [dict get $template variable_1] ne "related_pin_transition"
          || ([dict exists $template variable_2] && [dict get $template variable_2] ne "constrained_pin_transition")} {
        fail "table $name of pin $reset is not indexed by clock slew first"
      }
      set slews [split [dict get $template index_1] ,]
      if {[llength $clock_slews] && ![same_numbers $slews $clock_slews]} {
        fail "table $name of pin $reset and the tree path of pin $clock have different clock slews"
      }
      set paths [expr {[llength $clock_slews] ? $tree : [lrepeat [llength $slews] [lindex $tree 0]]}]
      set columns 1
      if {[dict exists $template variable_2]} {
        set columns [llength [split [dict get $template index_2] ,]]
      }
      lassign [table_of $lines $table] first last rows
      if {[llength $rows] != [llength $slews]} {
        fail "table $name of pin $reset has [llength $rows] rows for [llength $slews] clock slews"
      }
      set new_rows {}
      foreach row $rows path $paths {
        if {[llength $row] != $columns} {
          fail "table $name of pin $reset has a row of [llength $row] values for $columns slews"
        }
        lappend new_rows [lmap value $row {
          format_value [expr {$value + $path}] [expr {max([decimals $value], [decimals $path])}]
        }]
      }
      lappend changes [list $first $last $rows $new_rows $paths]
    }
    lappend result [list $reset $clock $timing $tree $changes]
  }
  return $result
}

set lines [read_lines $source]
set plan [corrections $lines 0]

# new lines of each corrected check, the marker ahead of its tables
set replaced {}
foreach entry $plan {
  lassign $entry reset clock timing tree changes
  lassign $timing header start end
  regexp {^\s*} [lindex $lines [expr {$start + 1}]] indent
  set body [list [lindex $lines $start] "$indent$marker"]
  set index [expr {$start + 1}]
  foreach change $changes {
    lassign $change first last rows new_rows paths
    lappend body {*}[lrange $lines $index [expr {$first - 1}]]
    regexp {^\s*} [lindex $lines $first] lead
    set count [llength $new_rows]
    for {set row 0} {$row < $count} {incr row} {
      set text "\"[join [lindex $new_rows $row] ,]\""
      set text [expr {$row == 0 ? "${lead}values($text" : "$lead$text"}]
      lappend body [expr {$row == $count - 1 ? "$text);" : "$text,\\"}]
    }
    set index [expr {$last + 1}]
  }
  lappend body {*}[lrange $lines $index $end]
  lappend replaced [list $start $end $body]
}
set output {}
set index 0
foreach entry [lsort -integer -index 0 $replaced] {
  lassign $entry start end body
  lappend output {*}[lrange $lines $index [expr {$start - 1}]] {*}$body
  set index [expr {$end + 1}]
}
lappend output {*}[lrange $lines $index end]

set handle [open $target.new w]
puts -nonewline $handle [join $output \n]
close $handle

# The new file is read back and must equal the writer's outside the two
# checks, hold the writer's other lines and the marker inside them, and
# differ from it in each value by exactly the clock tree path of its row.
proc outside {lines plan} {
  set kept {}
  set index 0
  foreach entry [lsort -integer -index 1 [lmap item $plan {lindex $item 2}]] {
    lassign $entry header start end
    lappend kept {*}[lrange $lines $index $start]
    set index $end
  }
  return [concat $kept [lrange $lines $index end]]
}

set new_lines [read_lines $target.new]
set after [corrections $new_lines 1]
if {[outside $lines $plan] ne [outside $new_lines $after]} {
  fail "the corrected file differs from the writer's outside the checks of [join [lmap item $plan {lindex $item 0}] { and }]"
}
set values 0
foreach before $plan later $after {
  lassign $before reset clock timing tree changes
  lassign $later reset_after clock_after timing_after tree_after changes_after
  if {$reset ne $reset_after || $tree ne $tree_after || [llength $changes] != [llength $changes_after]} {
    fail "the check of pin $reset or the tree path of pin $clock moved"
  }
  foreach change $changes change_after $changes_after {
    lassign $change first last rows new_rows paths
    set rows_after [lindex $change_after 2]
    foreach row $rows row_after $rows_after path $paths {
      if {[llength $row] != [llength $row_after]} {
        fail "pin $reset: a row of its check changed its length"
      }
      foreach value $row value_after $row_after {
        set places [expr {max([decimals $value], [decimals $path])}]
        if {abs($value_after - $value - $path) > 0.5 * 10.0 ** -$places + 1e-9} {
          fail "pin $reset: $value_after is not $value plus $path"
        }
        incr values
      }
    }
  }
  set others_before [lsearch -all -inline -not -regexp [lrange $lines {*}[lrange $timing 1 2]] {^\s*(values\()?"}]
  set others_after [lsearch -all -inline -not -regexp [lrange $new_lines {*}[lrange $timing_after 1 2]] {^\s*(values\()?"}]
  regexp {^\s*} [lindex $lines [expr {[lindex $timing 1] + 1}]] indent
  if {[linsert $others_before 1 "$indent$marker"] ne $others_after} {
    fail "the check of pin $reset changed beyond its values"
  }
}
file rename -force $target.new $target

foreach entry $plan {
  lassign $entry reset clock timing tree
  puts "reset checks: $reset on $clock, [lindex $tree 0] to [lindex $tree end] ps added back"
}
puts "reset checks: $values values rewritten, every other line as written, in $target"
