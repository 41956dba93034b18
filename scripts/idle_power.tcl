source [file dirname [file normalize [info script]]]/signoff/layout.tcl
set check_name "IDLE POWER"

set level [need_env IDLE_LEVEL]
if {$level ni {top part}} {
  cannot_run "no level $level"
}
set design [dict get {top tle_top part tle_part} $level]
set scope [need_env IDLE_SCOPE]
set limit_pct [need_env IDLE_UNANNOTATED_PCT]
set instance_table [need_env IDLE_INSTANCES]
set macro_table [need_env IDLE_MACROS]
set clock_table [need_env IDLE_CLOCK_CELLS]
set memory_clocks {clk rclk wclk}
set memory_enables {ce_in ren_in wen_in}

if {[catch {

# libraries, netlist and parasitics at TT
foreach lib [kit_liberty tt] {
  read_liberty [need_file $lib]
}
if {[info exists env(IDLE_BLOCK_LIBS)]} {
  foreach lib $env(IDLE_BLOCK_LIBS) {
    read_liberty [need_file $lib]
  }
}
read_verilog [need_file [need_env IDLE_NETLIST]]
link_design $design
read_spef [need_file [need_env IDLE_SPEF]]

# The ports are driven and loaded as the constraints do it. No clock is
# defined, because the timer would then give every clock pin its clock's
# activity in place of the simulated one, also behind a gate that is off.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# simulated activity, every pin from its net
read_vcd -nets -scope $scope [need_file [need_env IDLE_VCD]]

} message]} {
  cannot_run "could not read the netlist, its parasitics or the dump ($message)"
}

# every driver with a load must carry extracted parasitics
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $report]} {
  cannot_run "no count in the parasitics report"
}
set bare {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$pin ne ""} {
    if {[$pin net] eq "NULL"} {
      continue
    }
    set net [get_nets -of_objects $pin]
  } elseif {$port ne ""} {
    set net [get_nets -quiet -of_objects $port]
  } else {
    cannot_run "unparsed line in the parasitics report: $line"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
say "$level: [llength $bare] drivers with a load and without parasitics"
if {[llength $bare]} {
  foreach pin [lrange $bare 0 9] {
    say "  no parasitics: $pin"
  }
  cannot_run "[llength $bare] loaded nets have no parasitics in [need_env IDLE_SPEF]"
}

# every signal pin must take its activity from the simulation
set pins 0
set unannotated {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    cannot_run "no Liberty cell for [get_full_name $instance]"
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "vcd"} {
      lappend unannotated [get_full_name $pin]
    }
  }
}
if {$pins == 0} {
  cannot_run "no signal pins in $design"
}
set share [expr {100.0 * [llength $unannotated] / $pins}]
say [format "%s: %d signal pins, %d without simulated activity (%.3f%%, at most %s%%)" $level $pins \
       [llength $unannotated] $share $limit_pct]
if {$share > $limit_pct} {
  foreach pin [lrange $unannotated 0 9] {
    say "  no activity from $scope: $pin"
  }
  cannot_run "[llength $unannotated] pins have no simulated activity"
}

# power of every cell
set table [open $instance_table w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
  puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] \
                       {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
}
close $table

# memory macros with their clock pins' activity and their enables' nets
set macros [get_cells -quiet -filter "is_memory == 1"]
if {![llength $macros]} {
  cannot_run "no memory macro in $design"
}
set table [open $macro_table w]
puts $table "instance\tcell\tclock_pin\tclock_toggles_per_s\tclock_source\tclock_net\tenable_pins\tenable_nets"
foreach macro $macros {
  set clocks {}
  set enables {}
  set nets {}
  foreach pin [get_pins -of_objects $macro] {
    set name [get_property $pin lib_pin_name]
    if {$name in $memory_clocks} {
      lappend clocks $pin
    } elseif {$name in $memory_enables} {
      lappend enables $name
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        cannot_run "enable [get_full_name $pin] is not connected"
      }
      lappend nets [get_full_name $net]
    }
  }
  if {![llength $clocks] || ![llength $enables]} {
    cannot_run "no clock or enable pin on [get_full_name $macro]"
  }
  foreach pin $clocks {
    lassign [get_property $pin activity] density duty source
    set clock_net [get_nets -quiet -of_objects $pin]
    if {$clock_net eq ""} {
      cannot_run "clock [get_full_name $pin] is not connected"
    }
    puts $table [join [list [get_full_name $macro] [get_property $macro ref_name] [get_property $pin lib_pin_name] \
                         $density $source [get_full_name $clock_net] [join $enables ,] [join $nets ,]] \t]
  }
}
close $table

# Cells of the clock network, traced from the clock ports through buffers,
# inverters and clock gates, so that the summary can hold the clock tree's
# name rule to the netlist.
set table [open $clock_table w]
puts $table "instance\tcell\trole"
set queue [get_nets -of_objects [get_ports {clk ring_clk}]]
set visited {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $visited [get_full_name $net]]} {
    continue
  }
  dict set visited [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [get_cells -of_objects $pin]
    set cell [get_lib_cells -of_objects $instance]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set role buffer
    } elseif {[get_property $cell is_clock_gate]} {
      set role gate
    } else {
      continue
    }
    puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] $role] \t]
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend queue $next
      }
    }
  }
}
close $table

say "$level: tables written for [llength $macros] macros and [llength [sta::network_leaf_instances]] cells"
