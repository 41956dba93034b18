set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/spares.tcl
source $flow_dir/../top/procs.tcl
source $flow_dir/../top/timing.tcl
source $flow_dir/procs.tcl
set_thread_count 4
set base $env(TOP_BUILD)
set build $env(ECO_BUILD)

set modes {func shift}
set corners {ss tt ff}
read_db $base/final.odb
set ::clock_tree_built 1
read_scenes $modes $corners $env(TOP_SDC)
propagate_clocks $modes
set_kit_rc
read_spef $base/tle_top.spef
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# the pins whose drivers change
# Key bit 31 of request slot s is bit 48s+31 of the beat, which bank
# (48s+31)/64 of the ingress buffer writes. In the ring it is frame bit 63,
# inverted into the entry and the exit register, after their resets, and
# inverted again into the root writes' holding register.
set ingress_pins {}
for {set slot 0} {$slot < 8} {incr slot} {
  set bit [expr {48 * $slot + 31}]
  set macro [$block findInst "u_ingress.g_bank\[[expr {$bit / 64}]\].u_buffer.u_macro"]
  if {$macro eq "NULL"} {
    error "eco: no ingress buffer bank for bit $bit"
  }
  lappend ingress_pins [$macro findITerm "wdata_in\[[expr {$bit % 64}]\]"]
}
set entry_sign [register_pin {u_ring.entry_frame\[63\]*} D]
set exit_sign [register_pin {u_ring.exit_frame\[63\]*} D]
set holding_sign [register_pin {u_ring.write_entry\[63\]*} D]
set ring_pins [list $entry_sign $exit_sign $holding_sign]
set changed_pins [lmap iterm [concat $ingress_pins $ring_pins] {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]
set slacks_before [pin_slacks $changed_pins]

# the change on spare cells
# Each inverter goes where the chain of buffers into the buffer's pin has
# the net with the fewest wire layers, so that the change reaches as few
# masks as it can.
set eco_nets [dict create]
set eco_spares {}
set eco_rewires {}
global_route -start_incremental
set index 0
foreach iterm $ingress_pins {
  lassign [cheapest_place [chain_places $iterm]] net load
  gate_ahead {inv_x2 inv_x4} $load {} eco_ingress_key_sign_$index
  incr index
}
lassign [cheapest_place [chain_places [gate_input $entry_sign {ring_in[63]}]]] net load
gate_ahead {inv_x2 inv_x4} $load {} eco_ring_entry_key_sign

# The exit register takes its reset exclusive-or its old input, which is
# the reset and not the returning bit. The long wire from u_part3 then stays
# as it is. The holding register takes the exit register's inverted output.
set exit_reset [other_input [gate_input $exit_sign {u_part3/ring_out[63]}]]
gate_ahead {xor2} $exit_sign [list [$exit_reset getNet]] eco_ring_exit_key_sign
rewire $holding_sign [[register_pin {u_ring.exit_frame\[63\]*} QN] getNet]

# The changed nets are routed again from nothing, because the router takes
# a net with an open pin anew. They keep to M2 and M3, and to M4 where a
# pin is on M4. The old wires that go are on the same layers or below.
set nets {}
dict for {name -} $eco_nets {
  set net [$block findNet $name]
  set level 3
  foreach iterm [$net getITerms] {
    set level [expr {max($level, [pin_level $iterm])}]
  }
  dict set old_levels $name [wire_levels $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set_net_routing -layers M2-M$level $name
  dict set net_layers $name M2-M$level
  lappend nets $net
}
global_route -end_incremental -verbose
detailed_route -skip_antennas -verbose 1
foreach net $nets {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# checks
set faults {}
if {[llength [$block getInsts]] != $cells_before} {
  lappend faults "the design holds [llength [$block getInsts]] cells, $cells_before before the change"
}
detailed_route -check_only -output_drc $build/eco_drc.rpt
set report [open $build/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations} {
  lappend faults "$violations router violations, see eco_drc.rpt"
}
if {[check_wiring]} {
  lappend faults "the wiring has opens or dead ends"
}
set antenna_faults [check_antennas -report_file $build/eco_antenna.rpt]
if {$antenna_faults} {
  lappend faults "$antenna_faults antenna violations, see eco_antenna.rpt"
}
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    lappend faults "net [$net getName] has no wire"
  }
}
foreach fault $faults {
  puts "Error: $fault"
}
if {[llength $faults]} {
  exit 1
}

# The DEF is written ahead of extraction, which drops the router's patches
# from the database.
write_db $build/final.odb
write_def $build/final.def
set fill_cells {}
foreach flavour {L R} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/final.v

# timing on the extracted wires
extract_kit $build/tle_top.spef
read_spef $build/tle_top.spef
set slacks_after [pin_slacks $changed_pins]
stage_report $build/final_timing.rpt $modes $corners
set misses [partition_budget_report $build/final_budgets.rpt $modes $corners]
puts "partition pin checks over budget on the extracted wires: [llength $misses]"

# the record of the change
set report [open $build/eco.rpt w]
puts $report "spares used: spare, cluster, kind, pin fed, nets joined, new net, distance in um to each joined net and to the pin"
foreach row $eco_spares {
  lassign $row name cluster kind pin joined driven distances
  puts $report [format "%s %s %s %s %s %s %s" $name $cluster $kind $pin [join $joined ,] $driven \
    [join [lmap distance $distances { format %.1f $distance }] ,]]
}
puts $report "\npins moved to another net without a cell: pin, old net, new net"
foreach row $eco_rewires {
  puts $report [join $row " "]
}
puts $report "\nnets routed again: net, layers allowed, routing levels before, routing levels after, wire length in um"
foreach net $nets {
  set name [$net getName]
  puts $report [format "%s %s %s %s %.1f" $name [dict get $net_layers $name] \
    [join [concat [dict get $old_levels $name] -] ,] [join [wire_levels $net] ,] [ord::dbu_to_microns [[$net getWire] getLength]]]
}
puts $report "\nslack in ps, before and after: pin, setup at SS, hold at SS, setup at FF, hold at FF"
foreach before $slacks_before after $slacks_after {
  puts $report "[lindex $before 0] before [lrange $before 1 end] after [lrange $after 1 end]"
}
close $report

# cells and nets of the change, for the picture
set marks [open $build/marks.txt w]
foreach row $eco_spares {
  puts $marks "inst [lindex $row 0]"
}
foreach net $nets {
  if {![string match spare_*_low [$net getName]]} {
    puts $marks "net [$net getName]"
  }
}
close $marks
