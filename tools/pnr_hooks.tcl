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
