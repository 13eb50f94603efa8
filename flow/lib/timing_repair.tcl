source flow/lib/common.tcl
source flow/lib/scenes.tcl
# The constraints are read with the tree built: clocks are propagated and the port delays count from
# the registers' mean arrival.
set ::clock_tree_built 1
load_scenes clock_tree

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic, flops that drive outputs too.
buffer_ports
detailed_placement

# DESIGN RULES
estimate_parasitics -placement
repair_design

# SETUP
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# INPUT PADDING
# Inputs whose data may change well ahead of their registers' edge get a delay chain right behind
# the port, ahead of their port buffer and fanout. Hold repair would pad each load on its own.
if {[info exists input_padding]} {
    lassign $input_padding patterns padding_cell padding_count
    set padded 0
    foreach port [get_ports $patterns] {
        set net [get_full_name [get_nets -of_objects $port]]
        for {set step 0} {$step < $padding_count} {incr step} {
            insert_buffer -net $net -buffer_cell $padding_cell -buffer_name input_padding -net_name input_padding_net
            incr padded
        }
    }
    puts "input padding: $padded delay cells"
    detailed_placement
}

# HOLD
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# Repairs may take a port's buffer out again where its loads sit close (the raw resets), so an input
# that meets any load other than a buffer, delay cell or antenna diode gets one back.
foreach port [all_inputs -no_clocks] {
    set net [get_nets -of_objects $port]
    set logic_loads 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} continue
        if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        incr logic_loads
    }
    if {$logic_loads == 0} continue
    puts "port buffer for [get_full_name $port]"
    insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_1 -buffer_name port_buffer -net_name port_net
}

detailed_placement
check_placement -verbose -report_file_name [report_file timing_repair_check.rpt]

# REPORTS
# Setup repair inserts hold cells too, so the share counts every cell that the repairs named hold.
estimate_parasitics -placement
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}] }
}
set out [open [report_file timing_repair_hold.rpt] w]
puts $out [format "hold_cell_area_um2 %.1f" $hold_area]
puts $out [format "hold_cell_area_pct %.2f" [expr {100 * $hold_area / [standard_cell_area]}]]
close $out
puts [read [open [report_file timing_repair_hold.rpt]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file timing_repair_electrical.rpt]
report_clock_arrivals timing_repair
report_stage timing_repair
report_scene_timing timing_repair
save_stage timing_repair
