set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/kit.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/procs.tcl
source $flow_dir/timing.tcl
set_thread_count 3
set build $env(TOP_BUILD)

set modes {func shift}
set corners {ss tt ff}
read_db $build/placed.odb
repair_to_limits
read_scenes $modes $corners $env(TOP_SDC)
set_kit_rc
set_dont_use $dont_use
set block [ord::get_db_block]

set root_cell BUFx16f_ASAP7_75t_L
set tree_cell BUFx12f_ASAP7_75t_L
set cts_options [list -buf_list $tree_cell -root_buf $root_cell -max_skew 20 -no_gate_clones]

# The port registers, and the ingress buffer's slot-valid flops, which
# only the port registers feed, go on the early branch together.
set port_registers [port_registers]
set port_fed [fed_only_by $port_registers]

# The branch of a clock sink of clk: port, fed or main.
proc branch_of {iterm} {
  global port_registers port_fed
  set inst [$iterm getInst]
  set registers [list [$inst getName]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [gated_registers [$inst getName]]
  }
  foreach branch {port fed} names [list $port_registers $port_fed] {
    foreach register $registers {
      if {$register in $names} {
        return $branch
      }
    }
  }
  return main
}

# root at the cross centre, on the spot that placement kept free
set centre_box [clock_centre_box]
set freed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $centre_box} {
    odb::dbBlockage_destroy $blockage
    incr freed
  }
}
if {$freed != 1} {
  error "the clock centre was not kept free by placement ($freed blockages found)"
}
set centre [cross_centre]
set root [sta::sta_to_db_inst [insert_buffer -net clk -buffer_cell $root_cell -location $centre \
  -buffer_name clk_root -net_name clk_root]]

# The root is put on the row's site grid at the centre and locked there,
# because the builder otherwise moves it with the branch that it builds
# last: the port branch took it up to 27 um off the centre, towards the
# arm's south edge, and the partitions and the register tree came up to
# 22 ps later with it.
proc lock_on_site {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set width [[$row getSite] getWidth]
    set column [expr {round(double($x - [$box xMin]) / $width)}]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + $column * $width}] [$box yMin]
    $inst setPlacementStatus LOCKED
    return
  }
  error "no row under [$inst getName]"
}
lock_on_site $root

proc root_net {} {
  global root
  return [[$root findITerm Y] getNet]
}

# The register file pin behind a clock gate, or nothing.
proc gated_macro_pin {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return ""
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach load [$net getITerms] {
    if {[$load getIoType] eq "INPUT" && [[[$load getInst] getMaster] isBlock]} {
      return $load
    }
  }
  return ""
}

# The partitions and the register files' clock gates stay off the tree
# while it is built: the builder puts blocks and SRAMs on a macro tree of
# their own.
set partition_pins {}
set regfile_pins {}
set regfile_gates {}
set sinks(port) {}
set sinks(fed) {}
foreach iterm [[root_net] getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "tle_part"} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    error "register file pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not behind a clock gate"
  } elseif {[set macro_pin [gated_macro_pin $iterm]] ne ""} {
    lappend regfile_gates $iterm
    lappend regfile_pins $macro_pin
  } elseif {[set branch [branch_of $iterm]] ne "main"} {
    lappend sinks($branch) $iterm
  }
}
if {[llength $regfile_gates] != 28} {
  error "[llength $regfile_gates] register file clock gates found, where the 14 macros have 28 clock pins"
}
foreach iterm [concat $partition_pins $regfile_gates $sinks(port) $sinks(fed)] {
  $iterm disconnect
}
puts "clock sinks off the tree: [llength $partition_pins] partition pins, [llength $regfile_gates] register file clock gates,\
  [llength $sinks(port)] port register sinks, [llength $sinks(fed)] sinks fed by them"

# The branches are built one at a time, each earlier one cut off behind a
# tap, as the builder would balance them all.
proc cut_branch {name} {
  global root_cell centre
  set loads [lmap iterm [[root_net] getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  set tap [sta::sta_to_db_inst [insert_buffer -load_pins [sta_pins $loads] -buffer_cell $root_cell \
    -location $centre -buffer_name clk_$name -net_name clk_$name]]
  [$tap findITerm A] disconnect
  return $tap
}

# register tree, and ring_clk's own small tree
clock_tree_synthesis {*}$cts_options
set main_tap [cut_branch main]

# The port branch hangs on the root itself. Its leaves take up to 64
# registers over 90 um, a level less than the register tree, to keep its
# insertion delay short.
foreach iterm $sinks(port) {
  $iterm connect [root_net]
}
clock_tree_synthesis {*}$cts_options -sink_clustering_size 64 -sink_clustering_max_diameter 90
[$main_tap findITerm A] connect [root_net]

# The slot-valid flops must not be clocked later than the port registers
# that feed them, or every one of them needs hold buffers. Their 64 clock
# gates get a small tree of their own, whose driver stands at the centre
# and then moves onto the port branch net that brings the flops level with
# the port registers. The gated nets are named too, as a gate alone drove
# its 8 flops with 72 ps of slew at the typical corner.
foreach iterm $sinks(fed) {
  $iterm connect [root_net]
}
set fed_tap [sta::sta_to_db_inst [insert_buffer -load_pins [sta_pins $sinks(fed)] -buffer_cell $root_cell \
  -location $centre -buffer_name clk_fed -net_name clk_fed]]
set fed_nets [list [[[$fed_tap findITerm Y] getNet] getName]]
foreach iterm $sinks(fed) {
  set gated [[$iterm getInst] findITerm GCLK]
  if {$gated ne "NULL"} {
    lappend fed_nets [[$gated getNet] getName]
  }
}
clock_tree_synthesis {*}$cts_options -clk_nets $fed_nets

# The builder buffers the long run from the port to the root a second
# time. The root alone drives it, so that the port branch stays early.
set port_net [$block findNet clk]
set removed 0
while {[set net [[$root findITerm A] getNet]] ne $port_net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
    error "clk reaches the root through [$net getName], which is not a plain buffered wire"
  }
  [$root findITerm A] disconnect
  [$root findITerm A] connect [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "trunk buffers removed: $removed"

# The partitions get a driver of their own at the centre, so that the root
# carries light loads only and the port branch stays early.
foreach iterm $partition_pins {
  $iterm connect [root_net]
}
insert_buffer -load_pins [sta_pins $partition_pins] -buffer_cell $root_cell -location $centre \
  -buffer_name clk_partitions -net_name clk_partitions

propagate_clocks $modes
estimate_parasitics -placement

# The whole early branch, the register files' early clocks with it, is
# delayed a tree buffer at a time until the port registers' mean reaches
# 305 ps at SS on this stage's estimate. That moves time from the response
# outputs, which can spare it, to rsp_ready and the request inputs, which
# need it at 0.833 ns.
set port_pins [register_clock_pins $port_registers]
set port_delays 0
while {[lindex [arrival_summary $port_pins func_ss] 2] < 305.0} {
  if {$port_delays >= 8} {
    error "the port branch takes more than 8 delay buffers"
  }
  set tops {}
  foreach iterm [[root_net] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && $inst ne $main_tap && ![string match clk_partitions* [$inst getName]]} {
      lappend tops $iterm
    }
  }
  insert_buffer -load_pins [sta_pins $tops] -buffer_cell $tree_cell -location $centre \
    -buffer_name clk_port_delay -net_name clk_port_delay
  incr port_delays
  estimate_parasitics -placement
}
puts "port branch: $port_delays delay buffers"

# The output register's clock gates stand a subtree ahead of their
# registers, which left rsp_ready 35 ps short into their enables at SS in
# sign-off. Each gate is delayed a tree buffer at a time until its registers
# reach 315 ps at SS on this stage's estimate. A buffer adds up to 20 ps,
# and routing takes about 12 ps off this estimate (264 to 250 ps in run T7,
# 262.9 to 251.1 ps in run T8), so a last buffer from just under 315 ps
# stays under the port bound of 340 ps.
set gate_delays 0
foreach gate [get_cells u_egress.g_output*.u_gate.u_icg] {
  set gate_name [get_full_name $gate]
  set registers [register_clock_pins [gated_registers $gate_name]]
  set clock_pin [[$block findInst $gate_name] findITerm CLK]
  while {[lindex [arrival_summary $registers func_ss] 3] < 315.0} {
    if {$gate_delays >= 40} {
      error "the output register's clock gates take more than 40 delay buffers"
    }
    insert_buffer -load_pins [sta_pins [list $clock_pin]] -buffer_cell $tree_cell \
      -location [centre_of [list $clock_pin]] -buffer_name clk_gate_delay -net_name clk_gate_delay
    incr gate_delays
    estimate_parasitics -placement
  }
}
puts "output register clock gates: $gate_delays delay buffers"

# register groups for the balance and the reports
set partition_facing [partition_cells]
set groups [dict create port {} fed {} facing {} other {}]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {$name in $port_registers} {
    dict lappend groups port $pin
  } elseif {$name in $port_fed} {
    dict lappend groups fed $pin
  } elseif {$name in $partition_facing} {
    dict lappend groups facing $pin
  } else {
    dict lappend groups other $pin
  }
}

# The nets at the top of the port branch, below the root.
proc port_tops {} {
  global main_tap fed_tap
  set nets {}
  foreach iterm [[root_net] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]] &&
        $inst ni [list $main_tap $fed_tap] && ![string match clk_partitions* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

set port_mean [lindex [arrival_summary [dict get $groups port] func_ss] 2]
set fed_depth [expr {[lindex [arrival_summary [dict get $groups fed] func_ss] 2] - [clock_arrival [sta_pins [$fed_tap findITerm A]] func_ss]}]
lassign [centre_of [list [$fed_tap findITerm A]]] fed_x fed_y
set candidates [tree_nets [port_tops]]
lappend candidates [list [root_net] {*}[$root getLocation] [clock_arrival [sta_pins [$root findITerm Y]] func_ss]]
set best ""
set cost 1e18
foreach candidate $candidates {
  lassign $candidate net net_x net_y arrival
  set distance [expr {abs([ord::dbu_to_microns $net_x] - $fed_x) + abs([ord::dbu_to_microns $net_y] - $fed_y)}]
  set c [expr {abs($arrival + $fed_depth - $port_mean) + 0.2 * $distance}]
  if {$c < $cost} {
    set cost $c
    set best $net
  }
}
[$fed_tap findITerm A] disconnect
[$fed_tap findITerm A] connect $best
estimate_parasitics -placement
puts [format "slot-valid flops on %s, %.1f ps below it, port registers at %.1f ps" [$best getName] $fed_depth $port_mean]

# The register file clocks get drivers of their own, as their 25 fF pins
# would slow any leaf. Every pin's clock gate is fed from the root, by a
# driver at the centre for each half of the arm, which keeps the long wires
# off the root, and each gate drives a buffer beside its macro, as a gate
# drove the pin up to 90 ps later than a tree buffer at SS. The macros are
# then clocked about 60 ps ahead of the registers that drive their inputs,
# which their 50 ps of hold needs on the 64-bit buses. Fed from the register
# tree, level with those registers, the 14 macros took 1,381 hold cells.
foreach side {west east} {
  set gates($side) {}
}
foreach gate $regfile_gates iterm $regfile_pins {
  set side [expr {[lindex [centre_of [list $iterm]] 0] < [lindex $centre 0] ? "west" : "east"}]
  lappend gates($side) $gate
}
foreach side {west east} {
  foreach iterm $gates($side) {
    $iterm connect [root_net]
  }
  insert_buffer -load_pins [sta_pins $gates($side)] -buffer_cell $root_cell -location $centre \
    -buffer_name clk_regfile_early_$side -net_name clk_regfile_early_$side
  puts "register file clocks, $side: [llength $gates($side)] gated pins"
}
foreach iterm $regfile_pins {
  insert_buffer -load_pins [sta_pins $iterm] -buffer_cell $tree_cell -location [centre_of [list $iterm]] \
    -buffer_name clk_regfile -net_name clk_regfile
}
estimate_parasitics -placement

# The partitions' registers see their pin's arrival plus the latency of
# their own tree, as the timing view states it.
proc partition_arrival {corner} {
  global part_liberty
  set total 0.0
  foreach pin [get_pins u_part*/clk] {
    set slew [get_property $pin slew_max_rise]
    set total [expr {$total + [clock_arrival $pin func_$corner] + [partition_latency $part_liberty($corner) $slew]}]
  }
  return [expr {$total / 4}]
}

# The registers that face the partitions are delayed to the partitions'
# registers at the slow corner, one tree buffer ahead of the tap at a time,
# and may stay up to 15 ps ahead of them. Each buffer makes the mean clock
# arrival, and with it the port budgets, later by about 11 ps, which
# rsp_ready into the output register's clock gates cannot spare, while the
# timing ECO holds every partition pin to its hold budget.
set target [partition_arrival ss]
set delays 0
while 1 {
  set facing [lindex [arrival_summary [dict get $groups facing] func_ss] 2]
  set short [expr {$target - $facing}]
  puts [format "balance: partitions %.1f ps, facing registers %.1f ps, %d delay buffers" $target $facing $delays]
  if {$short < 15.0} break
  if {$delays >= 12} {
    error "the register tree stays [format %.1f $short] ps ahead of the partitions"
  }
  insert_buffer -load_pins [sta_pins [$main_tap findITerm A]] -buffer_cell $tree_cell \
    -buffer_name clk_delay -net_name clk_delay
  incr delays
  estimate_parasitics -placement
}

# insertion delays
set report [open $build/cts_clock.rpt w]
foreach corner $corners {
  puts $report "$corner:"
  foreach {label pins} [list \
    "port registers" [dict get $groups port] \
    "slot-valid flops behind them" [dict get $groups fed] \
    "registers facing the partitions" [dict get $groups facing] \
    "other registers" [dict get $groups other] \
    "partition clock pins" [get_pins u_part*/clk]] {
    lassign [arrival_summary $pins func_$corner] count low mean high
    puts $report [format "  %-34s %5d  min %6.1f  mean %6.1f  max %6.1f ps" $label $count $low $mean $high]
  }
  puts $report [format "  %-34s        mean %6.1f ps" "partition registers" [partition_arrival $corner]]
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

# The 340 ps bound on the port registers is held on the extracted layout in
# the final stage. The placement estimate here read about 10 ps above the
# routed figure, and a placement that came 0.6 ps over here met it after
# routing.
set port_latency [lindex [arrival_summary [dict get $groups port] func_ss] 3]
puts [format "port registers clocked at most %.1f ps after clk at the slow corner, placement estimate" $port_latency]
set_dont_touch [lmap inst [list $root $main_tap $fed_tap] { sta_cell $inst }]

# scan chains in the tree's order, later branches first
set ranks [dict create]
foreach name $port_fed {
  dict set ranks $name 1
}
foreach name $port_registers {
  dict set ranks $name 2
}
set registers {}
for {set chain 0} {$chain < 8} {incr chain} {
  dict set registers $chain [list "scan_head_core\[$chain\]" "scan_gap_core\[$chain\]"]
}
lassign [scan_restitch_around clk {0 1 2 3 4 5 6 7} $registers u_part3 $ranks] lengths rises removed
puts "scan: clk segments [join $lengths {, }] flops, $rises hops into a later branch, $removed buffers removed"
lassign [scan_restitch_around ring_clk {8} {8 {scan_head_ring scan_gap_ring}} u_part3 {}] lengths rises removed
puts "scan: ring_clk segment $lengths flops, $removed buffers removed"
global_connect

# Port budgets follow the tree once the constraints are read again.
set ::clock_tree_built 1
foreach mode $modes {
  read_mode_constraints $mode $env(TOP_SDC)
}
propagate_clocks $modes
estimate_parasitics -placement

# repair at the slow and fast corners
puts "output port nets held: [hold_port_nets]"
repair_design_free $modes $env(TOP_SDC)
repair_timing -setup -setup_margin 10
repair_hold 10 [hold_missed_only]

# limits of the delay cells' nets
repair_design_free $modes $env(TOP_SDC)
detailed_placement
optimize_mirroring
check_placement -verbose

# The root and the taps at the centre stay where they are from here on.
set centre_cells [list $main_tap $fed_tap]
foreach inst [$block getInsts] {
  if {[regexp {^clk_(partitions|regfile_early|delay)} [$inst getName]]} {
    lappend centre_cells $inst
  }
}
foreach inst $centre_cells {
  $inst setPlacementStatus FIRM
}
lassign [$root getLocation] root_x root_y
set offset [expr {abs([microns $root_x] - [lindex $centre 0]) + abs([microns $root_y] - [lindex $centre 1])}]
puts [format "clock root %.1f um from the cross centre, %d other cells held there" $offset [llength $centre_cells]]
if {$offset > 5.0} {
  error [format "the clock root stands %.1f um from the cross centre" $offset]
}
global_connect
check_supplies
check_macros

estimate_parasitics -placement
stage_report $build/cts_timing.rpt $modes $corners
set misses [partition_budget_report $build/cts_budgets.rpt $modes $corners]
puts "partition pin checks over budget after the clock tree: [llength $misses]"

write_db $build/cts.odb
write_def $build/cts.def
