source flow/lib/common.tcl

read_libraries
read_verilog $netlist
link_design $design
read_constraints

source flow/$block/floorplan.tcl

file mkdir $build_dir/reports

# SPARE CELLS
# The groups go in before the power grid and placement, so that the rails reach them and the placer
# works around them.
source flow/lib/spare_cells.tcl
set netlist_cell_area [lindex [netlist_areas] 0]
lassign [insert_spare_cells $spare_pitch] groups skipped group_cells group_width columns grid_rows
set group_area 0.0
foreach cell [spare_group_cells] { set group_area [expr {$group_area + [master_area [lindex $cell 2]]}] }
set out [open [report_file spare_cells.rpt] w]
puts $out [format "grid %d x %d tiles at %s um, %d groups, %d tiles without room: %s" \
    $columns $grid_rows $spare_pitch [llength $groups] [llength $skipped] $skipped]
puts $out [format "group %d cells, %.2f um wide, %.1f um2; all groups %.1f um2, %.2f%% of the netlist's cell area" \
    $group_cells $group_width $group_area [expr {$group_area * [llength $groups]}] \
    [expr {100 * $group_area * [llength $groups] / $netlist_cell_area}]]
puts $out "group x_um y_um"
foreach group $groups { puts $out [join $group " "] }
close $out
puts [read [open [report_file spare_cells.rpt]]]

report_stage floorplan
save_stage floorplan
