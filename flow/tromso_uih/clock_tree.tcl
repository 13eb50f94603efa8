source flow/lib/common.tcl
source flow/lib/scenes.tcl
source flow/$block/clock.tcl
source flow/lib/clock_offsets.tcl
load_scenes detail_place

# CLOCK TREE
# Each tree starts at its clock mux. The partitions' clock pins are sinks whose views carry the
# partition's own latency, so the tree reaches them that much earlier than the top's own flops.
set roots [lmap mux $tree_roots { get_full_name [get_nets -of_objects [get_pins $mux/X]] }]
set tree_options [list -buf_list $tree_buffers -root_buf $tree_root_buffer -sink_clustering_size $tree_cluster \
    -max_skew $tree_build_skew -max_slew $tree_slew]
estimate_parasitics -placement

# A net behind a clock gate is built only when it is named. Built in the same call as the roots, the
# gated branch came 1.3 ns late, so it is built first and the root trees then count its latency.
# The spare clock gates have their clock tied and no output net.
set gated {}
foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"] {
    if {[is_spare [get_full_name $gate]]} continue
    lappend gated [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}
if {[llength $gated]} { clock_tree_synthesis -clk_nets $gated {*}$tree_options }
clock_tree_synthesis -clk_nets $roots {*}$tree_options
report_cts -out_file [report_file clock_tree_cts.rpt]
apply_clock_offsets clk_core $clock_offsets $offset_buffers $offset_buffer_delay [report_file clock_tree_offsets_applied.rpt]

# SCAN LEG
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_clk]
lassign [$scan_port getFirstPinLocation] - port_x port_y
lassign [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]] start_x start_y
set leg_cells [list [insert_buffer -buffer_cell $scan_leg_driver -net scan_clk -location [list $start_x $start_y] \
    -buffer_name scan_leg_port -net_name scan_leg_port]]
foreach mux [concat [lindex $scan_leg_reference 0] [dict keys $scan_leg_trees]] {
    lassign [lmap value [[$block findInst $mux] getLocation] { ord::dbu_to_microns $value }] mux_x mux_y
    set length [expr {abs($mux_x - $start_x) + abs($mux_y - $start_y)}]
    set spans [expr {int(ceil($length / $scan_leg_span))}]
    set load [get_pins $mux/A1]
    for {set step [expr {$spans - 1}]} {$step > 0} {incr step -1} {
        set point [list [expr {$start_x + ($mux_x - $start_x) * $step / $spans}] \
            [expr {$start_y + ($mux_y - $start_y) * $step / $spans}]]
        set repeater [insert_buffer -buffer_cell $scan_leg_driver -load_pins $load -location $point \
            -buffer_name scan_leg_repeater -net_name scan_leg_repeater]
        lappend leg_cells $repeater
        set load [get_pins [$repeater getName]/A]
    }
}
keep_cells $leg_cells
balance_scan_legs clock_tree {estimate_parasitics -placement}
detailed_placement
check_placement -verbose -report_file_name [report_file clock_tree_check.rpt]

# REPORTS
estimate_parasitics -placement
report_clock_arrivals clock_tree
report_clock_skew > [report_file clock_tree_skew.rpt]
report_clock_skew -include_internal_latency >> [report_file clock_tree_skew.rpt]
report_clock_offsets clk_core $clock_offsets [report_file clock_tree_offsets.rpt]
report_partition_clocks clock_tree
report_stage clock_tree
report_scene_timing clock_tree
save_stage clock_tree
