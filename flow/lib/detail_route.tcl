source flow/lib/common.tcl
source flow/lib/scenes.tcl
source flow/$block/clock.tcl
set ::clock_tree_built 1
load_scenes global_route

# DETAILED ROUTE
set_routing_layers -signal Metal2-[lindex $signal_layers 1] -clock Metal2-[lindex $signal_layers 1]
set route_options [list -bottom_routing_layer Metal2 -top_routing_layer [lindex $signal_layers 1]]
detailed_route -output_drc [report_file detail_route_drc.rpt] {*}$route_options
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# EDITS ON EXTRACTED WIRES
# A block may edit its routed design where only extracted wires are close enough (the top's scan
# clock legs). The changed nets are routed again.
if {[llength [info procs routed_edits]] && [routed_edits]} {
    detailed_route -output_drc [report_file detail_route_drc.rpt] {*}$route_options
    extract_parasitics -for_timing
}

# HOLD ON EXTRACTED WIRES
# Short port paths can lose their hold margin once the wires are extracted. Such ends get their cells
# on the routed design, and only the nets that change are routed again.
set worst_hold [tcl::mathfunc::min {*}[lmap scene [scene_names] { sta::worst_slack -min -scene $scene }]]
if {$worst_hold < 0} {
    puts [format "hold misses by %.3f ns on extracted wires: repairing the routed design" [expr {-$worst_hold}]]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [report_file detail_route_drc.rpt] {*}$route_options
}
check_antennas -report_file [report_file detail_route_antennas.rpt]

# The database is written ahead of the last extraction, which would drop the router's patches.
save_stage detail_route

# REPORTS
extract_parasitics -for_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file detail_route_electrical.rpt]
report_clock_arrivals detail_route
report_stage detail_route
report_scene_timing detail_route
