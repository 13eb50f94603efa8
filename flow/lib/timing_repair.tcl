source flow/lib/common.tcl
source flow/lib/scenes.tcl
# The constraints are read with the tree built: clocks are propagated and the port delays count from
# the registers' mean arrival.
set ::clock_tree_built 1
load_scenes clock_tree

# DESIGN RULES
estimate_parasitics -placement
repair_design

# SETUP
estimate_parasitics -placement
repair_timing -setup

# HOLD
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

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
