# the layout tool's own notes that carry no timing fault
proc drop_tool_notes {text} {
  # STA-3793 and STA-3792 say that a hardened block's timing view cannot show pins that switch as one,
  # and STA-1556 that a mode with several corners applies an unnamed command to the first
  return [join [lsearch -all -inline -not -regexp [split $text "\n"] {STA-(3793|3792|1556)}] "\n"]
}

# hold repair limited to the endpoints that miss the margin
proc hold_missed_only {} {
  return {-hold_missed_only}
}

# Repair keeps to the libraries' and the constraints' limits, which sign-off
# checks. The layout tool's own cures for nets that switching neighbours
# could disturb (wires over the partitions, resets, block inputs) are left
# out: at the route stage of run T5 they buffered 3,557 nets that met
# every limit.
proc repair_to_limits {} {
  set_signoff_parts -noise_cures 0
}
