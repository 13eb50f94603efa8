source flow/lib/common.tcl
load_stage detail_place

# GLOBAL ROUTE
# Metal2 and Metal3 carry the cells' pins and the rails' vias, so they give up more of their tracks.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file [report_file global_route_congestion.rpt]
global_route -allow_congestion -verbose -congestion_report_file $congestion_file \
    -guide_file $build_dir/global_route.guide

estimate_parasitics -global_routing
report_stage global_route
report_timing_summary global_route
save_stage global_route
