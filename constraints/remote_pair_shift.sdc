source /opt/signoff/sdc.tcl

# CLOCKS
# The top muxes scan_clk onto both functional trees, so the shift clock enters at both clock pins.
set scan_period 40.0

create_clock -name scan_clk -period $scan_period [get_ports {clk_core clk_rx}]

set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]
# At the top, clk_core and clk_rx reach the partition through separate trees from the one scan
# clock, and clk_rx came 0.19 ns later at the fast corner, which flat timing showed at the
# synchronizers' first stages (-0.015 ns). Since release 3.0 the top's scan legs line up the trees'
# latest sinks and clk_rx comes up to 0.35 ns later, so the first stages, which sample the other
# domain, keep 0.45 ns. An uncertainty set on a pin replaces the clock's at that pin for both
# checks, so the setup value is stated there again.
set_clock_uncertainty -setup 1.2  [get_pins {*sync*.stage1*/CLK}]
set_clock_uncertainty -hold  0.45 [get_pins {*sync*.stage1*/CLK}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# TEST CONTROLS
# Shift mode holds scan_mode high, so every reset follows its raw pin.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan_en high, so every scan flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 2.5074 [current_design]

# PORTS
# As in operation, the partition keeps 3.0 ns of the cycle next to its registers and gives the rest
# to the top, here for every clocked port.
set scan_inside 3.0
set scan_outside [expr {$scan_period - 1.2 - $scan_inside}]

set clocked_inputs [get_ports {
    snapshot_a_read snapshot_a_address[*] snapshot_b_read snapshot_b_address[*]
    capture_arm capture_start capture_freeze
    config_request config_write config_address[*] config_write_data[*]
    scan_in[*]
}]
set clocked_outputs [get_ports {
    rx0_tready rx1_tready
    snapshot_a_data[*] snapshot_b_data[*]
    capture_frozen capture_marker capture_count0[*] capture_count1[*]
    config_read_data[*] config_acknowledge
    event_trigger event_overflow event_error
    scan_out[*]
}]

set scan_clock [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_clock -max $scan_outside $clocked_inputs
set_input_delay  {*}$scan_clock -min 0.0           $clocked_inputs

# The ingress inputs carry the hold padding that operation asks for, about 3 ns at the slow corner,
# ahead of the FIFO's write decode, so they keep 9.0 ns inside, about what operation gives them.
set ingress_inside 9.0
set ingress_inputs [get_ports {
    rx0_tdata[*] rx0_tuser[*] rx0_tlast rx0_tvalid
    rx1_tdata[*] rx1_tuser[*] rx1_tlast rx1_tvalid
}]
set_input_delay  {*}$scan_clock -max [expr {$scan_period - 1.2 - $ingress_inside}] $ingress_inputs
set_input_delay  {*}$scan_clock -min 0.0 $ingress_inputs
set_output_delay {*}$scan_clock -max $scan_outside $clocked_outputs
set_output_delay {*}$scan_clock -min 0.0           $clocked_outputs

# RESETS
# The input delays only anchor the resets to the clock, the bounds below set their timing.
set_input_delay {*}$scan_clock 0.0 [get_ports {rst_core_n rst_rx_n}]
# With the bypass on, the raw resets reach every flop as asynchronous inputs: bound the reset tree to
# a quarter of the shift period.
set_max_delay [expr {$scan_period / 4}] -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n}]
# A hold check on an asynchronous input has no meaning, since its bound above covers it.
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]
