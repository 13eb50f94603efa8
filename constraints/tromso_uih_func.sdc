source /opt/signoff/sdc.tcl

# CLOCKS
set core_period 7.1429
set rx_period   16.276
set apb_period  20.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_rx   -period $rx_period   [get_ports clk_rx]
create_clock -name clk_apb  -period $apb_period  [get_ports clk_apb]

set_clock_uncertainty -setup 0.25   [get_clocks clk_core]
set_clock_uncertainty -setup 0.4883 [get_clocks clk_rx]
set_clock_uncertainty -setup 0.6    [get_clocks clk_apb]
set_clock_uncertainty -hold  0.05   [get_clocks {clk_core clk_rx clk_apb}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# TEST CONTROLS
# Scan mode is off in operation, so the clock muxes pass the functional clocks and the reset
# synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is off in operation, so every flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low in operation, and the muxes do not select it.
set_case_analysis 0 [get_ports scan_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 2.5074 [current_design]

# INGRESS PORTS
set rx_inputs [get_ports {rx*_tdata[*] rx*_tuser[*] rx*_tlast rx*_tvalid}]
set rx_outputs [get_ports {rx*_tready}]

set rx_clock [at_mean_arrival clk_rx]
set_input_delay  {*}$rx_clock -max 7.3 $rx_inputs
set_input_delay  {*}$rx_clock -min 0.0 $rx_inputs
set_output_delay {*}$rx_clock -max 7.3 $rx_outputs
set_output_delay {*}$rx_clock -min 0.0 $rx_outputs

# APB PORTS
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set apb_clock [at_mean_arrival clk_apb]
set_input_delay  {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0  $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0  $apb_outputs

# INTERRUPT
set core_clock [at_mean_arrival clk_core]
set_output_delay {*}$core_clock -max 3.4 [get_ports irq]
set_output_delay {*}$core_clock -min 0.0 [get_ports irq]

# SCAN PORTS
# In operation each chain bit belongs to its flops' clock: partition p chain c is bit 6p+c, chains 0
# to 3 on clk_core and 4 and 5 on clk_rx, bits 24 to 29 on clk_core and bit 30 on clk_apb. A third
# of each period is given to the tester, since a partition's chain ends cross the top from the
# spine to the die edge.
set scan_core {}
set scan_rx {}
for {set bit 0} {$bit < 24} {incr bit} {
    if {$bit % 6 < 4} { lappend scan_core $bit } else { lappend scan_rx $bit }
}
for {set bit 24} {$bit < 30} {incr bit} { lappend scan_core $bit }

foreach {clock bits period} [list clk_core $scan_core $core_period clk_rx $scan_rx $rx_period clk_apb {30} $apb_period] {
    set inputs [get_ports [lmap bit $bits { string cat scan_in\[ $bit \] }]]
    set outputs [get_ports [lmap bit $bits { string cat scan_out\[ $bit \] }]]
    set reference [at_mean_arrival $clock]
    set_input_delay  {*}$reference -max [expr {$period / 3}] $inputs
    set_input_delay  {*}$reference -min 0.0                 $inputs
    set_output_delay {*}$reference -max [expr {$period / 3}] $outputs
    set_output_delay {*}$reference -min 0.0                 $outputs
}

# RESETS
# The input delays only anchor the resets to their clocks, the bounds below set their timing.
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$rx_clock 0.0 [get_ports rst_rx_n]
set_input_delay {*}$apb_clock 0.0 [get_ports rst_apb_n]
# The raw resets are asynchronous and reach only reset synchronizers here, in the top and in each
# partition, where each also clears the ingress FIFOs' synchronizers of it in the other clock. Their
# timing is the partitions' own 3.0 ns and the minimum reset lengths of 66 ns and more, so this
# bound only keeps the top's reset wires short. One core period holds the wire from the west pins
# to the east partitions, which repeaters along the spine keep to about 1.5 ns at the slow corner,
# together with the partitions' 3.0 ns inside.
set reset_bound 7.1429
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n rst_apb_n}]
# A hold check on an asynchronous input has no meaning, since its bound above covers it.
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n rst_apb_n}]

# CLOCK CROSSINGS
# The ingress FIFOs pass Gray pointers, words and reset requests from clk_rx to clk_core through
# synchronizers. One core period bounds them, so no pointer bit is skewed by a whole cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning once the bound above holds.
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
# Read pointers and the core reset request go back to clk_rx the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
# Hold between asynchronous clocks has no meaning once the bound above holds.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
# The APB bridge passes its request, payload and reset state to clk_core through synchronizers, with
# the payload stable while the request crosses. One core period bounds them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning once the bound above holds.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The acknowledge, read data and core reset state return to clk_apb the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Hold between asynchronous clocks has no meaning once the bound above holds.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
