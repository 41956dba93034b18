set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "tle_part.sdc: no mode $mode"
}

# clocks
# func runs clk at the specification's 943 ps, or at the 1.2 GHz grade's 833 ps when SDC_CLK_PERIOD asks for it; the layout is built at 833 and signed off at both
set func_period 943
if {[info exists ::env(SDC_CLK_PERIOD)]} {
    set func_period $::env(SDC_CLK_PERIOD)
}
if {$func_period ni {943 833}} {
    error "tle_part.sdc: no grade with a $func_period ps clock"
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

# the SRAMs have a typical view only, so their delays carry twice the cells' derate at every corner
set typical_only [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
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
    # the timing views for the top are written with SDC_PORT_DRIVERS at 0, because the view would count this driver into every arc
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]
if {$mode eq "func"} {
    set core_budget 520
    set ring_scan_budget 5000
} else {
    set core_budget 4000
    set ring_scan_budget 5000
}
set ring_budget 5000

# key and result ports
set core_inputs [get_ports {key_valid key_found key_level key_data res_credit}]
set core_outputs [get_ports {key_credit res_valid res_data}]
set_input_delay {*}$clk_reference -max $core_budget $core_inputs
set_input_delay {*}$clk_reference -min 0 $core_inputs
set_output_delay {*}$clk_reference -max $core_budget $core_outputs
set_output_delay {*}$clk_reference -min 0 $core_outputs

# straps and scan control
set static_inputs [get_ports {part_id scan_en test_mode}]
set_input_delay {*}$clk_reference -max $core_budget $static_inputs
set_input_delay {*}$clk_reference -min 0 $static_inputs

# scan chains 0 to 7 on clk
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_reference -max $core_budget $scan_inputs
set_input_delay {*}$clk_reference -min 0 $scan_inputs
set_output_delay {*}$clk_reference -max $core_budget $scan_outputs
set_output_delay {*}$clk_reference -min 0 $scan_outputs

# ring
set_input_delay {*}$ring_reference -max $ring_budget [get_ports ring_in]
set_input_delay {*}$ring_reference -min 0 [get_ports ring_in]
set_output_delay {*}$ring_reference -max $ring_budget [get_ports ring_out]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out]

# scan chain 8 on ring_clk
set_input_delay {*}$ring_reference -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_reference -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[8]}]

# resets
if {$mode eq "func"} {
    set core_reset_bound $clk_period
} else {
    # in shift the reset pin still reaches only the synchronizer's cleared flops, and half the shift period bounds it
    set core_reset_bound 5000
}
set ring_reset_bound 5000
# bound rst_n instead of timing it against clk, because it is asserted asynchronously and released through the partition's own synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_reset_bound
# cut hold from rst_n, whose release is synchronized
set_false_path -hold -from [get_ports rst_n]
# bound ring_rst_n instead of timing it against ring_clk, because it is asserted asynchronously and released through the partition's own synchronizer
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_reset_bound
# cut hold from ring_rst_n, whose release is synchronized
set_false_path -hold -from [get_ports ring_rst_n]

# clock-domain crossings
# bound ring_clk to clk paths to one clk period instead of timing them, because a ring write crosses by a four-phase handshake through two-flop synchronizers and its data is held until the request has been seen
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
# cut hold from ring_clk to clk, where only synchronizers and the held write data are sampled
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# bound clk to ring_clk paths to one clk period instead of timing them, because the write acknowledge returns through a two-flop synchronizer and part_id is a strap
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
# cut hold from clk to ring_clk, where only the synchronizer and the strap register are sampled
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
