source flow/lib/common.tcl

set corner      $::env(FLOW_CORNER)
set stage       $::env(FLOW_STAGE)
set handoff_dir $::env(FLOW_HANDOFF)
set scratch_dir $::env(FLOW_SCRATCH)
file mkdir $handoff_dir $scratch_dir

# CORNER LIBRARIES
# One corner a session, as for the partition's own views. A hardened block's view is named by corner
# alone (NAME_slow.lib, NAME_typ.lib, NAME_fast.lib).
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $liberty_files {
    if {[string match *_slow.lib $lib]} {
        read_liberty [string range $lib 0 end-9]_$corner.lib
    } elseif {[string match $sram_dir/* $lib]} {
        read_liberty [string map [list slow_1p08V_125C $sram_corner] $lib]
    } else {
        read_liberty [string map [list slow_1p08V_125C $cell_corner] $lib]
    }
}
read_db $build_dir/$stage.odb

# CONSTRAINTS
# Without the driving cell, which names the slow library and would count into every arc of the view.
set in [open $sdc_file]
set lines [split [read $in] \n]
close $in
set view_sdc $scratch_dir/${design}_$corner.sdc
set out [open $view_sdc w]
puts $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $out

set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $cell_corner
read_sdc $view_sdc
source $rc_script
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# VIEWS
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}
