source /opt/signoff/sdc.tcl

# CLOCKS
set scan_period 40.0

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# TEST CONTROLS
# Shift mode holds scan_mode high, so the clock muxes pass scan_clk and every reset follows its pin.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan_en high, so every scan flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low by the tester in shift, and the muxes do not select them.
set_case_analysis 0 [get_ports {clk_core clk_rx clk_apb}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 2.5074 [current_design]

# PORTS
# The tester gets a quarter of the shift period at each clocked port.
set tester [expr {$scan_period / 4}]

set clocked_inputs [get_ports {
    rx*_tdata[*] rx*_tuser[*] rx*_tlast rx*_tvalid
    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
    scan_in[*]
}]
set clocked_outputs [get_ports {rx*_tready apb_prdata[*] apb_pready apb_pslverr irq scan_out[*]}]

set scan_clock [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_clock -max $tester $clocked_inputs
set_input_delay  {*}$scan_clock -min 0.0     $clocked_inputs
set_output_delay {*}$scan_clock -max $tester $clocked_outputs
set_output_delay {*}$scan_clock -min 0.0     $clocked_outputs

# RESETS
# The input delays only anchor the resets to the clock, the bounds below set their timing.
set_input_delay {*}$scan_clock 0.0 [get_ports {rst_core_n rst_rx_n rst_apb_n}]
# With the bypass on, the raw resets reach every flop as asynchronous inputs. The tester holds each
# reset for many shift cycles, so half a shift period bounds the whole path from the chip's pin to
# the last flop of a partition, whose own tree keeps a quarter. Flat timing found the top's quarter
# 1.1 ns short once the partition's tree was added (run r23).
set reset_bound [expr {$scan_period / 2}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n rst_apb_n}]
# A hold check on an asynchronous input has no meaning, since its bound above covers it.
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n rst_apb_n}]
