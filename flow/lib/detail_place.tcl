source flow/lib/common.tcl
load_stage global_place

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file detail_place_check.rpt]

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file detail_place_electrical.rpt]
report_stage detail_place
report_timing_summary detail_place
save_stage detail_place
