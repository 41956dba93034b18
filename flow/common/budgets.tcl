# The partition's port budgets, read from its own constraints for this mode
# by an interpreter in which every other SDC command does nothing.
proc partition_budgets {sdc mode} {
  set reader [interp create]
  interp eval $reader [list set ::env(SIGNOFF_MODE) $mode]
  interp eval $reader {
    set budgets {}
    proc unknown {args} { return "" }
    proc source {args} { return "" }
    proc get_ports {patterns} { return $patterns }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc record {direction arguments} {
      global budgets
      set side both
      set clock ""
      set values {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -max - -min { set side [string range $word 1 end] }
          -clock { set clock [lindex $arguments [incr index]] }
          -reference_pin { incr index }
          default { lappend values $word }
        }
      }
      lassign $values delay ports
      foreach port $ports {
        foreach which [expr {$side eq "both" ? {max min} : [list $side]}] {
          dict set budgets $direction $port $which $delay
        }
        dict set budgets $direction $port clock $clock
      }
    }
    proc set_clock_uncertainty {args} {
      global budgets
      dict set budgets uncertainty [string range [lindex $args 0] 1 end] [lindex $args 1]
    }
    proc create_clock {args} {
      global budgets
      set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
      set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
      dict set budgets period $name $period
    }
    proc set_input_delay {args} { record input $args }
    proc set_output_delay {args} { record output $args }
  }
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  interp eval $reader $text
  set budgets [interp eval $reader {set budgets}]
  interp delete $reader
  return $budgets
}

proc budget_of {budgets direction port} {
  regsub {\[[0-9]+\]$} $port {} base
  if {![dict exists $budgets $direction]} {
    return {}
  }
  foreach key [list $port $base] {
    if {[dict exists $budgets $direction $key]} {
      return [dict get $budgets $direction $key]
    }
  }
  return {}
}
