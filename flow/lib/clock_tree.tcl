source flow/lib/common.tcl
source flow/lib/scenes.tcl
source flow/$block/clock.tcl
source flow/lib/clock_offsets.tcl
load_scenes detail_place

# CLOCK TREE
# The tree is balanced to every pin, and the scheduled offsets are then taken from it.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_size $tree_cluster -max_skew $tree_build_skew -max_slew $tree_slew
report_cts -out_file [report_file clock_tree_cts.rpt]
delay_clock_trunk clk_core {*}$trunk_delay
apply_clock_offsets clk_core $clock_offsets $offset_buffers $offset_buffer_delay [report_file clock_tree_offsets_applied.rpt]
apply_clock_offsets clk_core $clock_balanced $offset_buffers $offset_buffer_delay [report_file clock_tree_balanced_applied.rpt] \
    clock_balance
detailed_placement
check_placement -verbose -report_file_name [report_file clock_tree_check.rpt]

# REPORTS
estimate_parasitics -placement
report_clock_arrivals clock_tree
report_clock_skew -clocks {clk_core clk_rx} > [report_file clock_tree_skew.rpt]
report_clock_offsets clk_core [concat $clock_offsets $clock_balanced] [report_file clock_tree_offsets.rpt]
report_stage clock_tree
report_scene_timing clock_tree
save_stage clock_tree
