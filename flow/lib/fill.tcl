source flow/lib/common.tcl
source flow/lib/scenes.tcl
set ::clock_tree_built 1
load_scenes detail_route

# FILL
# Fill cells alone: the kit's decap cells break its Metal1 rules beside the routed wires.
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name [report_file fill_check.rpt]

report_stage fill
save_stage fill

# FINAL VIEWS
set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_db $final_dir/$design.odb
