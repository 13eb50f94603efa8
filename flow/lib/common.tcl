set block $::env(FLOW_BLOCK)
source flow/$block/setup.tcl
source flow/lib/floorplan_procs.tcl
source flow/lib/reports.tcl

proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    foreach lib $::liberty_files { read_liberty $lib }
}

proc read_constraints {} {
    read_sdc $::sdc_file
    source $::rc_script
    set_dont_use $::dont_use
}

proc load_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage.odb
    read_constraints
}

# Every stage leaves a database, a DEF and a netlist, so the next one can start from it.
proc save_stage {stage} {
    write_def $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
    write_db $::build_dir/$stage.odb.tmp
    file rename -force $::build_dir/$stage.odb.tmp $::build_dir/$stage.odb
}

proc find_instance {pattern} {
    set found [get_cells -hierarchical $pattern]
    if {[llength $found] != 1} { error "expected one instance for $pattern, found [llength $found]" }
    return [[ord::get_db_block] findInst [get_full_name $found]]
}

proc report_file {name} { return $::build_dir/reports/$name }
