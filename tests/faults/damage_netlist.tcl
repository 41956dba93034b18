lassign $argv source target

set handle [open $source]
set text [read $handle]
close $handle

# The first output port buffer becomes an inverter. A changed gate in the
# next-state logic can leave the proof undecided, as the registers' reset
# state is not given to it, while a port that shows its register's
# complement differs in every state.
set at [string first " BUFx6f_ASAP7_75t_L output" $text]
if {$at < 0} {
  error "no output port buffer BUFx6f_ASAP7_75t_L in $source"
}
set text [string replace $text $at [expr {$at + 19}] " INVx6_ASAP7_75t_L  "]
puts "replaced the gate at character $at"

set handle [open $target w]
puts -nonewline $handle $text
close $handle
