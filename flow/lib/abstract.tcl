source flow/lib/common.tcl

set corner       $::env(FLOW_CORNER)
set stage        $::env(FLOW_STAGE)
set abstract_dir $::env(FLOW_ABSTRACT)
file mkdir $abstract_dir

# CORNER LIBRARIES
# One corner a session: with several loaded, every view would get the slow clock-to-output and hide
# hold misses at the top.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $liberty_files {
    if {[string match $sram_dir/* $lib]} {
        read_liberty [string map [list slow_1p08V_125C $sram_corner] $lib]
    } else {
        read_liberty [string map [list slow_1p08V_125C $cell_corner] $lib]
    }
}
read_db $build_dir/$stage.odb

# CONSTRAINTS
# The driving cell names the slow library and would count into every arc of the view, so the view is
# written from a copy of the constraints without it.
set in [open $sdc_file]
set lines [split [read $in] \n]
close $in
set view_sdc $abstract_dir/${design}_$corner.sdc
set out [open $view_sdc w]
puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $out

# From the clock tree on, the view carries the partition's own clock latency in its arcs, and from
# detailed routing on, the wires are extracted.
if {$stage in {clock_tree timing_repair global_route detail_route fill}} { set ::clock_tree_built 1 }
set ::env(SIGNOFF_CORNER) $cell_corner
read_sdc $view_sdc
source $rc_script
if {$stage in {detail_route fill}} {
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${design}_$corner $abstract_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
