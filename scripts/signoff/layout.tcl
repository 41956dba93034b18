source [file dirname [file normalize [info script]]]/../../flow/common/kit.tcl

# results go to the log and, when CHECK_REPORT names one, to a report of their own
set report_channel ""
if {[info exists env(CHECK_REPORT)] && $env(CHECK_REPORT) ne ""} {
  set report_channel [open $env(CHECK_REPORT) w]
}

proc say {text} {
  global report_channel
  puts $text
  if {$report_channel ne ""} {
    puts $report_channel $text
    flush $report_channel
  }
}

# Exit code 2 marks a check that could not run, so make never takes it for a pass.
proc cannot_run {message} {
  global check_name
  say "ERROR: $message"
  say "$check_name FAIL"
  exit 2
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "environment variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    cannot_run "missing file $path"
  }
  return $path
}

proc read_layout {def {abstracts {}}} {
  global tech_lef cell_lefs macro_lefs platform_dir
  read_lef [need_file $tech_lef]
  foreach lef [concat $cell_lefs $macro_lefs $abstracts] {
    read_lef [need_file $lef]
  }
  read_def [need_file $def]
  if {[ord::get_db_block] eq "NULL"} {
    cannot_run "no design in $def"
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc verdict {failures} {
  global check_name
  if {$failures} {
    say "$check_name FAIL"
    exit 1
  }
  say "$check_name PASS"
}
