set script [file normalize [info script]]
set script_dir [file dirname $script]
source $script_dir/../flow/common/kit.tcl
source $script_dir/../flow/top/procs.tcl
source $script_dir/../flow/top/timing.tcl

proc fail {message} {
  puts stderr "loadless nets: $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc open_design {path} {
  if {![file isfile $path]} {
    fail "missing database $path"
  }
  if {[catch {read_db $path} message]} {
    fail "cannot read $path: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || ![llength [$block getNets]]} {
    fail "no design in $path"
  }
  return $block
}

# ends of a net
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return none
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {INPUT INOUT}} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      incr count
    }
  }
  return $count
}

proc driver_text {driver} {
  lassign $driver kind object
  switch -- $kind {
    port { return [list port:[$object getName] port] }
    pin { return [list "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]" [[[$object getInst] getMaster] getName]] }
  }
  return {none none}
}

proc loadless_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[load_count $net] == 0} {
      lappend nets $net
    }
  }
  return $nets
}

# survey of one earlier stage
# The layout tool holds one design at a time, so each stage database is
# read by this script in a process of its own, which prints one line for
# every net asked about.
if {[info exists env(LOADLESS_SURVEY)]} {
  set block [open_design $env(LOADLESS_DB)]
  set file [open $env(LOADLESS_SURVEY)]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts [list survey $name absent]
    } else {
      puts [list survey $name [load_count $net] {*}[driver_text [driver_of $net]]]
    }
  }
  set nets [loadless_nets $block]
  set ports [llength [lmap net $nets { expr {[lindex [driver_of $net] 0] eq "port" ? $net : [continue]} }]]
  puts [list stage_count [llength $nets] $ports]
  exit 0
}

foreach name {LOADLESS_DB LOADLESS_STAGES LOADLESS_SPEF LOADLESS_SDC LOADLESS_OUT PART_LIB_TT} {
  if {![info exists env($name)] || [string trim $env($name)] eq ""} {
    fail "environment variable $name is not set"
  }
}
foreach path [concat $env(LOADLESS_STAGES) [list $env(LOADLESS_SPEF) $env(LOADLESS_SDC) $env(PART_LIB_TT)]] {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}
set started [clock seconds]

set block [open_design $env(LOADLESS_DB)]
set dbu [$block getDbUnitsPerMicron]

# nets without loads
set nets [loadless_nets $block]
set names [lmap net $nets { $net getName }]

# stage history, earliest first, ending with the database classified
proc stage_label {path} {
  return "[file tail [file dirname [file normalize $path]]]/[file rootname [file tail $path]]"
}

set survey_file [file rootname $env(LOADLESS_OUT)].names
set file [open $survey_file w]
puts $file [join $names \n]
close $file
set stages {}
set saved_db $env(LOADLESS_DB)
foreach path $env(LOADLESS_STAGES) {
  set stage [stage_label $path]
  if {$stage in $stages} {
    fail "two stage databases are both labelled $stage"
  }
  lappend stages $stage
  set env(LOADLESS_SURVEY) $survey_file
  set env(LOADLESS_DB) $path
  set failed [catch {exec [info nameofexecutable] -threads 2 -no_splash -exit $script 2>@1} text]
  unset env(LOADLESS_SURVEY)
  set env(LOADLESS_DB) $saved_db
  if {$failed} {
    file delete $survey_file
    fail "the survey of $path failed:\n[join [lrange [split $text \n] end-5 end] \n]"
  }
  set count 0
  foreach line [split $text \n] {
    if {[string match "stage_count *" $line]} {
      set stage_count($stage) [lrange $line 1 2]
    }
    if {![string match "survey *" $line]} continue
    set name [lindex $line 1]
    if {[lindex $line 2] eq "absent"} {
      set history($stage,$name) absent
    } else {
      set history($stage,$name) [lrange $line 2 4]
    }
    incr count
  }
  if {$count != [llength $names] || ![info exists stage_count($stage)]} {
    fail "the survey of $path answered for $count of [llength $names] nets"
  }
}
file delete $survey_file
set final_stage [stage_label $env(LOADLESS_DB)]
if {$final_stage in $stages} {
  set final_stage "$final_stage (classified)"
}
lappend stages $final_stage
foreach net $nets {
  set history($final_stage,[$net getName]) [list 0 {*}[driver_text [driver_of $net]]]
}
set port_nets [llength [lmap net $nets { expr {[lindex [driver_of $net] 0] eq "port" ? $net : [continue]} }]]
set stage_count($final_stage) [list [llength $nets] $port_nets]

# The stage that made a net is the first that has it. Its loads were lost
# at the first stage of the run without loads that reaches the end, and the
# loads that it had just before are kept.
proc dating {name} {
  global stages history
  set made ""
  set lost ""
  set before 0
  foreach stage $stages {
    set entry $history($stage,$name)
    if {$entry eq "absent"} {
      set lost ""
      continue
    }
    if {$made eq ""} {
      set made $stage
    }
    set loads [lindex $entry 0]
    if {$loads > 0} {
      set lost ""
      set before $loads
    } elseif {$lost eq ""} {
      set lost $stage
      set lost_from $before
    }
  }
  if {$made eq "" || $lost eq ""} {
    fail "net $name has no history"
  }
  return [list $made $lost [expr {$lost eq $made ? 0 : $lost_from}]]
}

# cell names that the layout stages give, by prefix
set makers {
  {^_\d+_$} synthesis
  {^rebuffer\d+$} {placement or timing repair buffering}
  {^remap\d+$} {timing repair, remapped logic}
  {^split\d+$} {timing repair}
  {^(load_slew|max_length|wire)\d+$} {design repair}
  {^(input|output)\d+$} {port buffers}
  {^hold\d+$} {hold repair}
  {^(budget_delay|port_delay)\d+$} {timing ECO delay cells}
  {^clkbuf} {clock tree builder}
  {^clk_} {clock tree stage}
  {^spare_\d+_} {spare clusters}
  {^tie_} {register file ties}
  {^scan_} scan
}

proc maker_of {name} {
  global makers
  foreach {pattern maker} $makers {
    if {[regexp $pattern [plain $name]]} {
      return $maker
    }
  }
  return ""
}

proc is_repair_name {name} {
  return [regexp {^(rebuffer|remap|split|load_slew|max_length|wire|hold|budget_delay|port_delay)\d+$} $name]
}

proc output_iterms {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
  }
}

proc input_iterms {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
  }
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# registers, blocks and ports a few cells away
proc neighbours {net direction depth} {
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  set found {}
  if {$direction eq "backward"} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      return [list [$object getName]]
    }
    if {$kind ne "pin"} {
      return {}
    }
    set inst [$object getInst]
    if {[is_register $inst]} {
      return [list [plain [$inst getName]]]
    }
    foreach iterm [input_iterms $inst] {
      lappend found {*}[neighbours [$iterm getNet] backward [expr {$depth - 1}]]
    }
  } else {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found [plain [$inst getName]]
        continue
      }
      foreach output [output_iterms $inst] {
        lappend found {*}[neighbours [$output getNet] forward [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

proc near_text {names} {
  set names [lsort -unique $names]
  set text [join [lrange $names 0 1] ", "]
  if {[llength $names] > 2} {
    append text " and [expr {[llength $names] - 2}] more"
  }
  return $text
}

# classes
# Each net goes into exactly one class, and a net that fits none stops
# the script.
proc classify {net} {
  set name [$net getName]
  lassign [dating $name] made lost before
  lassign [driver_of $net] kind object
  if {$kind eq "port"} {
    return [list port "unused input port" "" $made $lost $before]
  }
  if {$kind ne "pin"} {
    return [list floating "net without driver or loads" "" $made $lost $before]
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  set cell [$master getName]
  set pin [[$object getMTerm] getName]
  set inst_name [plain [$inst getName]]
  set others [lmap iterm [output_iterms $inst] { expr {$iterm eq $object ? [continue] : $iterm} }]

  if {[string match spare_* $inst_name]} {
    return [list spare "spare cell output" "" $made $lost $before]
  }
  if {$cell eq "tle_part"} {
    return [list partition "unused partition output" [neighbours $net backward 1] $made $lost $before]
  }
  if {[$master isBlock]} {
    return [list block "unused block output" [list $inst_name] $made $lost $before]
  }
  if {[string match TIE* $cell]} {
    return [list tie "tie cell without loads" "" $made $lost $before]
  }
  if {[$master isSequential]} {
    return [list register "register output without loads" "" $made $lost $before]
  }
  if {[regexp {^clk} $inst_name]} {
    return [list clock "clock tree cell without loads" "" $made $lost $before]
  }
  if {[string match FA* $cell] && $pin eq "CON"} {
    set used [lmap iterm $others { expr {[$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] ? $iterm : [continue]} }]
    if {[llength $used]} {
      set near {}
      foreach iterm $used {
        lappend near {*}[neighbours [$iterm getNet] forward 6]
      }
      set class [expr {$lost eq $made ? "carry" : "carry_moved"}]
      set text [expr {$lost eq $made ? "full adder carry unused" : "full adder carry whose loads were moved"}]
      return [list $class $text $near $made $lost $before]
    }
  }
  set single [expr {![llength $others] && [llength [input_iterms $inst]] == 1}]
  if {$single && [regexp {^(INV|BUF)} $cell] && $lost ne $made} {
    set input [lindex [input_iterms $inst] 0]
    return [list moved "inverter or buffer whose loads were moved" [neighbours [$input getNet] backward 6] \
      $made $lost $before]
  }
  if {![llength $others] && [is_repair_name $inst_name] && $lost eq $made} {
    set near {}
    foreach input [input_iterms $inst] {
      lappend near {*}[neighbours [$input getNet] backward 6]
    }
    return [list orphan "repair cell made without loads" $near $made $lost $before]
  }
  fail "net $name, driven by $inst_name/$pin ($cell), fits no class (made in $made, without loads from $lost)"
}

# Cells in these classes do nothing, and a later base-layer release can take
# them out.
set removable {moved orphan tie register clock floating}

set rows {}
set class_names {}
foreach net $nets {
  lassign [classify $net] class class_name near made lost before
  dict set class_names $class $class_name
  dict lappend rows $class [list $net $near $made $lost $before]
}

# unconnected output pins
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [output_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} continue
    set inst_name [plain [$inst getName]]
    set master [$inst getMaster]
    if {[regexp {^spare_\d+_(\w+)$} $inst_name -> kind]} {
      set cause [expr {$kind in {tie flop} ? "spare $kind output" : "spare gate output"}]
    } elseif {[$master getName] eq "tle_part"} {
      set cause "partition output"
    } elseif {[$master isBlock]} {
      set cause "block output"
    } elseif {[llength [output_iterms $inst]] > 1} {
      set cause "second output of a two-output cell"
    } else {
      fail "output pin $inst_name/[[$iterm getMTerm] getName] ([$master getName]) is unconnected and fits no cause"
    }
    dict incr open_pins $cause
  }
}

# power of the driving cells
# Each cell's figure at TT with the tool's default activity, read back
# line by line. The cells on the nets that they drive are not in it.
set cells {}
foreach net $nets {
  lassign [driver_of $net] kind object
  if {$kind ne "pin"} continue
  set inst [$object getInst]
  if {[[$inst getMaster] isBlock]} continue
  dict set cells [$inst getName] $inst
}
set ::clock_tree_built 1
read_scenes {func} {tt} $env(LOADLESS_SDC)
propagate_clocks {func}
with_output_to_variable text [list read_spef $env(LOADLESS_SPEF)]
if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
  fail "parasitics do not read cleanly: $line"
}
set sta_cells {}
foreach inst [dict values $cells] {
  set sta_inst [sta::db_inst_to_sta $inst]
  set db_name([get_full_name $sta_inst]) [$inst getName]
  lappend sta_cells $sta_inst
}
if {[llength $sta_cells]} {
  with_output_to_variable text [list report_power -instances $sta_cells -scene func_tt -digits 6]
  set in_table 0
  foreach line [split $text \n] {
    if {!$in_table} {
      set in_table [string match ----* $line]
      continue
    }
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} {
      fail "unparsed line of the power report: $line"
    }
    set name [lindex $line 4]
    if {![info exists db_name($name)]} {
      fail "the power report names $name, which drives no net without loads"
    }
    set power($db_name($name)) [lindex $line 3]
  }
  if {[array size power] != [dict size $cells]} {
    fail "the power report gives [array size power] of [dict size $cells] cells"
  }
}

# report
proc area_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set report [open $env(LOADLESS_OUT) w]
puts $report "nets without loads in $env(LOADLESS_DB)"
puts $report "stages: [join $stages {, }]"
puts $report ""
puts $report [format "%-10s %-44s %5s %5s %9s %10s" class cause nets cells "area um2" "power uW"]
set total_nets 0
set cell_nets 0
set removal {}
foreach class [lsort [dict keys $rows]] {
  set entries [dict get $rows $class]
  set count 0
  set area 0.0
  set watts 0.0
  foreach entry $entries {
    if {$class in $removable} {
      lappend removal $entry
    }
    lassign [driver_of [lindex $entry 0]] kind object
    if {$kind ne "pin"} continue
    incr cell_nets
    set inst [$object getInst]
    if {[[$inst getMaster] isBlock]} continue
    incr count
    set area [expr {$area + [area_of $inst]}]
    set watts [expr {$watts + $power([$inst getName])}]
  }
  incr total_nets [llength $entries]
  puts $report [format "%-10s %-44s %5d %5d %9.3f %10.4f" $class [dict get $class_names $class] [llength $entries] \
    $count $area [expr {$watts * 1e6}]]
}
puts $report [format "%-10s %-44s %5d" total "" $total_nets]
puts $report "nets driven by instance pins: $cell_nets, by input ports: [expr {$total_nets - $cell_nets}]"
set spare_nets [expr {[dict exists $rows spare] ? [llength [dict get $rows spare]] : 0}]
puts $report "nets driven by spare cells: $spare_nets"

puts $report "\nnets without loads by stage (all, driven by ports)"
foreach stage $stages {
  puts $report [format "  %-36s %5d %5d" $stage {*}$stage_count($stage)]
}

puts $report "\nunconnected output pins"
set open_total 0
foreach cause [lsort [dict keys $open_pins]] {
  puts $report [format "  %-36s %5d" $cause [dict get $open_pins $cause]]
  incr open_total [dict get $open_pins $cause]
}
puts $report [format "  %-36s %5d" total $open_total]

proc net_line {class entry} {
  global power
  lassign $entry net near made lost before
  lassign [driver_text [driver_of $net]] driver master
  lassign [driver_of $net] kind object
  set cost "-"
  if {$kind eq "pin" && ![[[$object getInst] getMaster] isBlock]} {
    set inst [$object getInst]
    set cost [format "%.4f um2 %.4f uW" [area_of $inst] [expr {$power([$inst getName]) * 1e6}]]
  }
  set maker [expr {$kind eq "pin" ? [maker_of [[$object getInst] getName]] : "port"}]
  set history [expr {$lost eq $made ? "made without loads in $made" : "lost $before loads in $lost"}]
  return [format "%-9s %-14s %-56s %-22s %-28s %-34s %-28s %s" $class [plain [$net getName]] $driver $master \
    $history $maker $cost [near_text $near]]
}

puts $report "\nnets"
puts $report [format "%-9s %-14s %-56s %-22s %-28s %-34s %-28s %s" class net driver master history "cell made by" \
  "driving cell" near]
foreach class [lsort [dict keys $rows]] {
  foreach entry [dict get $rows $class] {
    puts $report [net_line $class $entry]
  }
}

puts $report "\nremovable in a base-layer release: [llength $removal]"
foreach entry $removal {
  lassign [driver_text [driver_of [lindex $entry 0]]] driver master
  puts $report "  [plain [[lindex $entry 0] getName]] $driver $master"
}
close $report

foreach class [lsort [dict keys $rows]] {
  puts [format "loadless nets: %-10s %3d  %s" $class [llength [dict get $rows $class]] [dict get $class_names $class]]
}
puts "loadless nets: $total_nets nets ($cell_nets driven by instance pins, $spare_nets by spares), [llength $removal] removable,\
  $open_total unconnected output pins; [expr {[clock seconds] - $started}] s, see $env(LOADLESS_OUT)"
