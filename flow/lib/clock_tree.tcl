source flow/lib/common.tcl
source flow/lib/scenes.tcl
source flow/$block/clock.tcl
load_scenes detail_place

# CLOCK TREE
# No skew is scheduled, so the tree is balanced to the pins and any offset would show as skew.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_size $tree_cluster -max_skew $tree_build_skew -max_slew $tree_slew
report_cts -out_file [report_file clock_tree_cts.rpt]
detailed_placement
check_placement -verbose -report_file_name [report_file clock_tree_check.rpt]

# REPORTS
estimate_parasitics -placement
report_clock_arrivals clock_tree
report_clock_skew -clocks {clk_core clk_rx} > [report_file clock_tree_skew.rpt]
report_stage clock_tree
report_scene_timing clock_tree
save_stage clock_tree
