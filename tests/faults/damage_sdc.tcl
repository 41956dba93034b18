lassign $argv fault source target

set handle [open $source]
set lines [split [read $handle] "\n"]
close $handle

switch $fault {
  unmatched {
    lappend lines "set_false_path -to \[get_pins u_no_such_stage/D\]"
  }
  unconstrained {
    set lines [lsearch -all -inline -not -regexp $lines {set_output_delay.*core_outputs}]
  }
  default {
    error "no fault $fault"
  }
}

set handle [open $target w]
puts -nonewline $handle [join $lines "\n"]
close $handle
