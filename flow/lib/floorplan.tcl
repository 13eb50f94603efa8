source flow/lib/common.tcl

read_libraries
read_verilog $netlist
link_design $design
read_constraints

source flow/$block/floorplan.tcl

file mkdir $build_dir/reports
report_stage floorplan
save_stage floorplan
