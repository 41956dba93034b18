lassign $argv source target

set handle [open $source]
set text [read $handle]
close $handle

# the first two-input AND becomes an OR
set at [string first " AND2x2_ASAP7_75t_L " $text]
if {$at < 0} {
  error "no AND2x2_ASAP7_75t_L in $source"
}
set text [string replace $text $at [expr {$at + 19}] " OR2x2_ASAP7_75t_L  "]
puts "replaced the gate at character $at"

set handle [open $target w]
puts -nonewline $handle $text
close $handle
