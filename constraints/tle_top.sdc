set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "tle_top.sdc: no mode $mode"
}

# clocks
# func runs clk at the specification's 943 ps, or at the 1.2 GHz grade's 833 ps when SDC_CLK_PERIOD asks for it; the layout is built at 833 and signed off at both
set func_period 943
if {[info exists ::env(SDC_CLK_PERIOD)]} {
    set func_period $::env(SDC_CLK_PERIOD)
}
if {$func_period ni {943 833}} {
    error "tle_top.sdc: no grade with a $func_period ps clock"
}
if {$mode eq "func"} {
    set clk_period $func_period
} else {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the register files and the partitions' SRAMs have a typical view only, so their delays carry twice the cells' derate at every corner
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# scan control
set case_analysis 1
if {[info exists ::env(SDC_CASE_ANALYSIS)]} {
    set case_analysis $::env(SDC_CASE_ANALYSIS)
}
if {$case_analysis} {
    # func holds scan_en and test_mode at 0 and shift holds them at 1. The flow sets SDC_CASE_ANALYSIS to 0 and leaves them free, so that repair also sees the shift paths.
    set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en test_mode}]
}

# port drivers and loads
set port_drivers 1
if {[info exists ::env(SDC_PORT_DRIVERS)]} {
    set port_drivers $::env(SDC_PORT_DRIVERS)
}
if {$port_drivers} {
    # the hand-off timing views are written with SDC_PORT_DRIVERS at 0, because the view would count this driver into every arc
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]
set clk_late $clk_reference
set clk_early $clk_reference
set ring_late $ring_reference
set ring_early $ring_reference
# the timing ECO times the partitions by their views, which hold no registers, so the mean above leaves out the partitions' registers that flat timing counts; it names a register near each of the two means and times input setup and output hold from the later one, input hold and output setup from the earlier one, while sign-off and flat timing leave these variables unset and every budget at the mean above
if {[info exists ::env(SDC_CLK_LATE)] && [info exists ::env(SDC_CLK_EARLY)]} {
    set clk_late [list -clock clk -reference_pin [get_pins $::env(SDC_CLK_LATE)]]
    set clk_early [list -clock clk -reference_pin [get_pins $::env(SDC_CLK_EARLY)]]
}
if {[info exists ::env(SDC_RING_LATE)] && [info exists ::env(SDC_RING_EARLY)]} {
    set ring_late [list -clock ring_clk -reference_pin [get_pins $::env(SDC_RING_LATE)]]
    set ring_early [list -clock ring_clk -reference_pin [get_pins $::env(SDC_RING_EARLY)]]
}
# relieve the outputs' hold by SDC_OUTPUT_HOLD while the timing ECO repairs, because flat timing alone judges it and needs none of the ECO's margin for sign-off's own extraction; sign-off and flat timing leave it unset, at 0
set output_hold 0
if {[info exists ::env(SDC_OUTPUT_HOLD)]} {
    set output_hold $::env(SDC_OUTPUT_HOLD)
}
if {$mode eq "func"} {
    set request_budget 380
    set response_budget 470
    # the remaining ports get 40% of the period, rounded up to 10 ps
    set scan_budget [expr {int(ceil(0.4 * $clk_period / 10.0)) * 10}]
} else {
    set request_budget 4000
    set response_budget 4000
    set scan_budget 4000
}
set ring_budget 4000

# request port
set request_inputs [get_ports {req_valid req_keep req_data}]
set_input_delay {*}$clk_late -max $request_budget $request_inputs
set_input_delay {*}$clk_early -min 0 $request_inputs
set_output_delay {*}$clk_early -max $request_budget [get_ports req_ready]
set_output_delay {*}$clk_late -min $output_hold [get_ports req_ready]

# response port
set response_outputs [get_ports {rsp_valid rsp_keep rsp_data}]
set_input_delay {*}$clk_late -max $response_budget [get_ports rsp_ready]
set_input_delay {*}$clk_early -min 0 [get_ports rsp_ready]
set_output_delay {*}$clk_early -max $response_budget $response_outputs
set_output_delay {*}$clk_late -min $output_hold $response_outputs

# scan control and scan chains 0 to 7 on clk
set scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_late -max $scan_budget $scan_inputs
set_input_delay {*}$clk_early -min 0 $scan_inputs
set_output_delay {*}$clk_early -max $scan_budget $scan_outputs
set_output_delay {*}$clk_late -min $output_hold $scan_outputs

# ring and scan chain 8 on ring_clk
set ring_inputs [get_ports {ring_in scan_in[8]}]
set ring_outputs [get_ports {ring_out ring_ready scan_out[8]}]
set_input_delay {*}$ring_late -max $ring_budget $ring_inputs
set_input_delay {*}$ring_early -min 0 $ring_inputs
set_output_delay {*}$ring_early -max $ring_budget $ring_outputs
set_output_delay {*}$ring_late -min $output_hold $ring_outputs

# resets
if {$mode eq "func"} {
    set core_reset_bound $clk_period
} else {
    # in shift the reset pin still reaches only the synchronizer's cleared flops, and half the shift period bounds it
    set core_reset_bound 5000
}
set ring_reset_bound 5000
# bound rst_n instead of timing it against clk, because it is asserted asynchronously and released through each level's own synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_reset_bound
# cut hold from rst_n, whose release is synchronized
set_false_path -hold -from [get_ports rst_n]
# bound ring_rst_n instead of timing it against ring_clk, because it is asserted asynchronously and released through each level's own synchronizer
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_reset_bound
# cut hold from ring_rst_n, whose release is synchronized
set_false_path -hold -from [get_ports ring_rst_n]
# the partitions' timing views give their reset pins setup checks, which the timer leaves unconstrained without an arrival, so the resets also get the budget of the other ports
set_input_delay {*}$clk_late -max $scan_budget [get_ports rst_n]
set_input_delay {*}$clk_early -min 0 [get_ports rst_n]
set_input_delay {*}$ring_late -max $ring_budget [get_ports ring_rst_n]
set_input_delay {*}$ring_early -min 0 [get_ports ring_rst_n]

# clock-domain crossings
# bound ring_clk to clk paths to one clk period instead of timing them, because pause, resume and root writes cross by four-phase handshakes through two-flop synchronizers and the write data is held until its request has been seen
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
# cut hold from ring_clk to clk, where only synchronizers and the held write data are sampled
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# bound clk to ring_clk paths to one clk period instead of timing them, because the drained, resume and write acknowledges return through two-flop synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
# cut hold from clk to ring_clk, where only synchronizers are sampled
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
