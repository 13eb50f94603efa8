# ECO EDITS
# Release 2.1 on the routed and filled 2.0 partition, in metal only: each FIFO's u_rx_reset_sync
# flops take their clear from a spare AND2 of the core reset and rst_rx_n. No cell is added, moved
# or resized, and only the touched nets are routed again.
source flow/lib/common.tcl
source flow/lib/scenes.tcl
source flow/$block/clock.tcl
set ::clock_tree_built 1
load_scenes start

set block_db [ord::get_db_block]
set touched_nets [dict create]

proc find_inst {name} {
    set inst [$::block_db findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the start database" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[[find_inst $inst] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$inst/$pin is not connected" }
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [[find_inst $inst] findITerm $pin]
    set old [$iterm getNet]
    # A spare's tie net is don't-touch and must be released for the disconnect. It still ties the
    # group's other spares, so it is protected again.
    if {$old ne "NULL"} {
        set protected [$old isDoNotTouch]
        $old setDoNotTouch 0
        dict set ::touched_nets [$old getName] $old
        $iterm disconnect
        if {$protected} { $old setDoNotTouch 1 }
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] $net
}

# SPARE AND2 PER FIFO
# The nearest spare group of each FIFO's synchronizer: x1y4 lies 76 um from u_fifo0's, x1y5
# 161 um from u_fifo1's. The rx reset is taken where it enters the first flop's D, after the port's
# buffers, so the gate sees the same edge as the synchronizer.
set edits {
    u_fifo0 spare_x1y4_and2_0
    u_fifo1 spare_x1y5_and2_0
}

global_route -start_incremental
foreach {fifo spare} $edits {
    set stage1 "$fifo.u_rx_reset_sync.stage1\$_DFF_PN0_"
    set stage2 "$fifo.u_rx_reset_sync.stage2\$_DFF_PN0_"
    set core_reset [pin_net $stage1 RESET_B]
    set rx_reset [pin_net $stage1 D]
    set gate [find_inst $spare]
    foreach pin {A B} {
        set tie [[$gate findITerm $pin] getNet]
        if {$tie eq "NULL" || [llength [$tie getITerms]] < 2} { error "$spare/$pin is not tied as a spare" }
    }
    # Spare cells are kept from the flow's repairs as don't-touch; the ECO releases the one it uses.
    $gate setDoNotTouch 0
    set clear [odb::dbNet_create $block_db eco_${fifo}_rx_reset_clear_n]
    connect_pin $spare A $core_reset
    connect_pin $spare B $rx_reset
    connect_pin $spare X $clear
    connect_pin $stage1 RESET_B $clear
    connect_pin $stage2 RESET_B $clear
    puts "ECO: $spare drives $stage1 and $stage2 RESET_B from [$core_reset getName] and [$rx_reset getName]"
}
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

# ROUTE
set_routing_layers -signal Metal2-[lindex $signal_layers 1] -clock Metal2-[lindex $signal_layers 1]
set route_options [list -bottom_routing_layer Metal2 -top_routing_layer [lindex $signal_layers 1]]
detailed_route -output_drc [report_file eco_drc.rpt] {*}$route_options
check_antennas -report_file [report_file eco_antennas.rpt]

# CHANGE REPORT
set out [open [report_file eco_changes.rpt] w]
foreach name [lsort [dict keys $touched_nets]] { puts $out "net $name" }
close $out
puts "ECO: [dict size $touched_nets] nets touched"

save_stage fill
set final_dir $::build_dir/final
file mkdir $final_dir
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_db $final_dir/$design.odb

# REPORTS
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco_electrical.rpt]
report_stage eco
report_scene_timing eco
foreach scene [scene_names] {
    report_checks -scenes $scene -through [get_nets {eco_u_fifo0_rx_reset_clear_n eco_u_fifo1_rx_reset_clear_n}] \
        -path_delay min_max -format full_clock_expanded > [report_file eco_paths_$scene.rpt]
}
