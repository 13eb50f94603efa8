source flow/lib/common.tcl
source flow/lib/scan_stitch.tcl
load_stage pdn

# GLOBAL PLACEMENT
# One tie cell for each tied pin, so that no tie net spans the block. The placer then places them
# with the rest.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

set place_options [list -density $place_density -random_seed $place_seed]
if {$place_timing_driven} { lappend place_options -timing_driven }
global_placement {*}$place_options

# SCAN STITCH
set chains [stitch_scan_chains $scan_chains [expr {4 * 3.78}]]
set out [open [report_file scan_chains.rpt] w]
puts $out "chain clock length first last"
foreach chain $chains { puts $out [join $chain " "] }
close $out
puts [read [open [report_file scan_chains.rpt]]]

# REPAIR
# The scan enable is held by case analysis in this mode, and would keep all its loads without
# -case_ports.
estimate_parasitics -placement
repair_design -case_ports
global_placement -incremental {*}$place_options
estimate_parasitics -placement
repair_design -case_ports

estimate_parasitics -placement
report_stage global_place
report_timing_summary global_place
save_stage global_place
