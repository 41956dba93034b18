lassign $argv fault source target

set handle [open $source]
set text [read $handle]
close $handle

# refetch_only: the egress read gate opens on a refetch alone, so a fetch
# loses its clock edge. write_only: the SRAM level's gate opens on writes
# alone, so every lookup read loses its edge.
switch $fault {
  refetch_only {
    set gate "u_read_gate (\n      .clk     (clk),\n      .en      (read),"
    set damaged [string map {(read) (refetch)} $gate]
  }
  write_only {
    set gate "u_memory_gate (\n    .clk     (clk),\n    .en      (access),"
    set damaged [string map {(access) (write_enable)} $gate]
  }
  default {
    error "no fault $fault"
  }
}

set at [string first $gate $text]
if {$at < 0 || [string first $gate $text [expr {$at + 1}]] >= 0} {
  error "no single gate for $fault in $source"
}
set text [string replace $text $at [expr {$at + [string length $gate] - 1}] $damaged]
puts "$fault: the gate at character $at changed"

set handle [open $target w]
puts -nonewline $handle $text
close $handle
