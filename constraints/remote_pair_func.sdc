source /opt/signoff/sdc.tcl

# CLOCKS
set core_period 7.1429
set rx_period   16.276

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_rx   -period $rx_period   [get_ports clk_rx]

set_clock_uncertainty -setup 0.25   [get_clocks clk_core]
set_clock_uncertainty -setup 0.4883 [get_clocks clk_rx]
set_clock_uncertainty -hold  0.05   [get_clocks {clk_core clk_rx}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# TEST CONTROLS
# Scan mode is off in operation, so the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is off in operation, so every flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 2.5074 [current_design]

# CORE SIDE PORTS
# The top and the partition each keep 3.0 ns of the cycle next to their registers.
set core_inside 3.0
set core_outside [expr {$core_period - 0.25 - $core_inside}]

set core_inputs [get_ports {
    snapshot_a_read snapshot_a_address[*] snapshot_b_read snapshot_b_address[*]
    capture_arm capture_start capture_freeze
    config_request config_write config_address[*] config_write_data[*]
    scan_in[0] scan_in[1] scan_in[2] scan_in[3]
}]
set core_outputs [get_ports {
    snapshot_a_data[*] snapshot_b_data[*]
    capture_frozen capture_marker capture_count0[*] capture_count1[*]
    config_read_data[*] config_acknowledge
    event_trigger event_overflow event_error
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}]

set core_clock [at_mean_arrival clk_core]
set_input_delay  {*}$core_clock -max $core_outside $core_inputs
set_input_delay  {*}$core_clock -min 0.0           $core_inputs
set_output_delay {*}$core_clock -max $core_outside $core_outputs
set_output_delay {*}$core_clock -min 0.0           $core_outputs

# INGRESS PORTS
# The chip budget of 7.3 ns counts from the chip's clk_rx pin, and the top adds at most 1.5 ns of
# wires and port buffers. The port delays here count from the mean clock arrival at this partition's
# registers, which the chip's edge reaches after the top's clk_rx trunk and the partition's own tree,
# so inputs lose that arrival and the tready outputs gain it. The figures are those of the placed top
# with the routed partition (2.36 to 2.46 ns at the slow corner, 1.23 to 1.29 ns at the fast one),
# rounded up, since a late arrival asks more hold padding here. The clk_rx scan chain ports share
# the maximums.
set rx_chip_max 7.3
set rx_wires    1.5

set rx_corner slow
foreach name {SIGNOFF_ROLE SIGNOFF_CORNER} {
    if {[info exists ::env($name)] && [regexp -nocase {fast|slow|typ} $::env($name) found]} {
        set rx_corner [string tolower $found]
        break
    }
}
set rx_arrival [dict get {slow 2.5 typ 1.8 fast 1.3} $rx_corner]

set rx_inputs [get_ports {
    rx0_tdata[*] rx0_tuser[*] rx0_tlast rx0_tvalid
    rx1_tdata[*] rx1_tuser[*] rx1_tlast rx1_tvalid
}]
set rx_scan_inputs [get_ports {scan_in[4] scan_in[5]}]
set rx_outputs [get_ports {rx0_tready rx1_tready scan_out[4] scan_out[5]}]

# The chip's data may change at the edge of its clock pin and the top's wires may be short, so an
# input can arrive the whole clock arrival ahead of the registers' edge. The hold padding for it
# sits here, on the ingress inputs, where the rows have room.
set rx_clock [at_mean_arrival clk_rx]
set_input_delay  {*}$rx_clock -max [expr {$rx_chip_max + $rx_wires - $rx_arrival}] $rx_inputs
set_input_delay  {*}$rx_clock -min [expr {-$rx_arrival}] $rx_inputs
# The scan inputs are quiet in operation, so they take no padding and keep a minimum of 0.
set_input_delay  {*}$rx_clock -max [expr {$rx_chip_max + $rx_wires - $rx_arrival}] $rx_scan_inputs
set_input_delay  {*}$rx_clock -min 0.0 $rx_scan_inputs
set_output_delay {*}$rx_clock -max [expr {$rx_chip_max + $rx_wires + $rx_arrival}] $rx_outputs
set_output_delay {*}$rx_clock -min 0.0 $rx_outputs

# RESETS
# The input delays only anchor the resets to their clocks, the bounds below set their timing.
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$rx_clock 0.0 [get_ports rst_rx_n]
# The raw resets are asynchronous and reach only reset synchronizers here. Each also clears, through
# an AND with the other side's own reset, the synchronizer through which the other side of each
# ingress FIFO sees it: bound their wires to the partition's 3.0 ns. The clear-to-output arcs from
# there, into core_active and on to the tready ports, are left out of timing by default and are
# timed once on the layout against the specification's 4 ns and 3.0 ns.
set_max_delay $core_inside -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n}]
# A hold check on an asynchronous input has no meaning, since its bound above covers it.
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]

# RX RESET ASSERTION
# core_active takes the rx reset's assertion into clk_core in one flop, so what its paths leave of
# the period is the time it has to resolve. They are bounded to 3.8 ns, which keeps at least
# 3.3 ns of the 7.14 ns period for resolution at the slow corner (the specification's failure rate).
set_max_delay 3.8 -from [get_cells {u_fifo0.core_active* u_fifo1.core_active*}]

# CLOCK CROSSINGS
# Gray pointers, FIFO words and reset requests pass from clk_rx to clk_core only through
# synchronizers. One core period bounds them, so no pointer bit is skewed by a whole cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning once the bound above holds.
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
# The read pointers and the core reset request pass back to clk_rx the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
# Hold between asynchronous clocks has no meaning once the bound above holds.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
