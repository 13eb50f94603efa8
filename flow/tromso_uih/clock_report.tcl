source flow/lib/common.tcl
source flow/lib/scenes.tcl
source flow/$block/clock.tcl
set ::clock_tree_built 1
load_scenes $::env(FLOW_STAGE)

if {$::env(FLOW_STAGE) in {detail_route fill}} {
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}
report_partition_clocks $::env(FLOW_STAGE)
