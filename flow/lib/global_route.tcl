source flow/lib/common.tcl
source flow/lib/scenes.tcl
set ::clock_tree_built 1
load_scenes timing_repair

# GLOBAL ROUTE
set_routing_layers -signal Metal2-[lindex $signal_layers 1] -clock Metal2-[lindex $signal_layers 1]
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file [report_file global_route_congestion.rpt] -verbose

# REPAIR ON ROUTES
# Routed wires take back some of the hold margin, so the ends are padded again on the global routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [report_file global_route_congestion.rpt]

# ANTENNAS
# Diodes go in before detailed routing, so the router sees them and the later rounds stay short.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose -report_file_name [report_file global_route_check.rpt]
check_antennas -report_file [report_file global_route_antennas.rpt]

# REPORTS
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file global_route_electrical.rpt]
report_clock_arrivals global_route
report_stage global_route
report_scene_timing global_route
save_stage global_route
