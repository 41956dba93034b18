set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/spares.tcl
source $flow_dir/procs.tcl
source $flow_dir/timing.tcl
set_thread_count 3
set build $env(TOP_BUILD)

set modes {func shift}
set corners {ss tt ff}
read_db $build/eco.odb
set ::clock_tree_built 1
read_scenes $modes $corners $env(TOP_SDC)
propagate_clocks $modes
set_kit_rc
set block [ord::get_db_block]

proc stop_on {faults} {
  if {![llength $faults]} return
  foreach fault [lrange $faults 0 49] {
    puts "Error: $fault"
  }
  puts "Error: [llength $faults] faults in the final design"
  exit 1
}

proc route_violations {file} {
  detailed_route -check_only -output_drc $file
  set report [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}

# fill
# Decaps go in first and one-site fillers close every row, in each
# threshold flavour, so that a gap takes its neighbours' implant. Decaps
# bring M1 shapes of their own, so if the router's checker then marks
# anything the rows are filled again with plain fillers.
set decaps {}
set fillers {}
foreach flavour {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend decaps DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement [concat $decaps $fillers]
global_connect
set violations [route_violations $build/final_drc.rpt]
if {$violations} {
  puts "fill: $violations router violations with decaps, filling with plain fillers"
  remove_fillers
  filler_placement $fillers
  global_connect
  set violations [route_violations $build/final_drc.rpt]
}

# checks
set faults {}
if {$violations} {
  lappend faults "$violations router violations, see final_drc.rpt"
}
with_output_to_variable placement {check_placement -verbose}
if {[regexp -nocase {violation|overlap|not placed|error} $placement]} {
  lappend faults "placement is not legal: [string trim $placement]"
}
set antenna_faults [check_antennas -report_file $build/final_antenna.rpt]
if {$antenna_faults} {
  lappend faults "$antenna_faults antenna violations, see final_antenna.rpt"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# The bumps feed the grid from above, so the supply nets have no ports.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $build/final_grid_$net.rpt} message]} {
    lappend faults "power grid of $net: $message"
  }
}
# every spare cluster whole, through every stage
lappend faults {*}[check_spares $build/final_spares.rpt]
stop_on $faults

# The DEF is written ahead of extraction, which drops the router's patches
# from the database.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $decaps $fillers $tap_cell] $build/final.v

# extraction
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_kit $build/tle_top.spef
read_spef $build/tle_top.spef

# timing and clocks on the extracted wires
stage_report $build/final_timing.rpt $modes $corners

# Flat timing holds the top to the partition's budgets. The views' latency
# stands in for the partition's registers here, so a miss shows before the
# flat run.
set misses [partition_budget_report $build/final_budgets.rpt $modes $corners]
puts "partition pin checks over budget on the extracted wires: [llength $misses]"
set report [open $build/final_clock.rpt w]
set port_pins [register_clock_pins [port_registers]]
foreach corner $corners {
  lassign [arrival_summary $port_pins func_$corner] count low mean high
  puts $report [format "%s: %d port registers, insertion min %.1f mean %.1f max %.1f ps" $corner $count $low $mean $high]
  if {$corner eq "ss" && $high > 340.0} {
    close $report
    error [format "port registers are clocked %.1f ps after clk at the slow corner, over 340 ps" $high]
  }
}
foreach corner $corners {
  with_output_to_variable text {
    report_clock_latency -scenes func_$corner
    report_clock_skew -scenes func_$corner
    report_clock_skew -hold -scenes func_$corner
  }
  puts $report "\n$corner:\n$text"
}
close $report

# static IR drop
# The platform gives M8 and M9 no resistance, and the analysis stops
# without one, so they take the extraction rules' values. The grid is fed
# at the bump points that the sign-off configuration lists, each a strap's
# width across.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set file [open $flow_dir/power_sources.toml]
set net ""
foreach line [split [read $file] \n] {
  if {[regexp {^sources\.(\w+) =} $line -> name]} {
    set net $name
  } elseif {$net ne "" && [regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    lappend bumps($net) [list $x $y]
  }
}
close $file
set report [open $build/final_ir.rpt w]
foreach net {VDD VSS} volts {0.7 0.0} {
  if {![info exists bumps($net)]} {
    error "no bump points of $net in power_sources.toml"
  }
  set vsrc [open $build/final_bumps_$net.csv w]
  foreach point $bumps($net) {
    puts $vsrc "[join $point {, }], 1.6, $volts"
  }
  close $vsrc
  with_output_to_variable text [list analyze_power_grid -net $net -corner func_tt -vsrc $build/final_bumps_$net.csv]
  puts $report $text
}
close $report

report_design_area > $build/final_area.rpt
