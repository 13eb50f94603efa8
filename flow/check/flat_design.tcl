# SESSION
set mode          $::env(FLOW_MODE)
set corner        $::env(FLOW_CORNER)
set top_run       $::env(FLOW_TOP_RUN)
set partition_run $::env(FLOW_PARTITION_RUN)
set report_dir    $::env(FLOW_REPORTS)
file mkdir $report_dir

source flow/remote_pair/setup.tcl
set partition_srams $macro_names
source flow/tromso_uih/setup.tcl
set srams [lsort -unique [concat $partition_srams $macro_names]]

# CORNER
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set role        [dict get {slow slow typ typical fast fast} $corner]
# Capture mode is the shift mode's clocks and ports with scan_en low (see CONSTRAINTS below).
set sdc_mode    [dict get {func func shift shift capture shift} $mode]
set mode_file   [dict get [list func $sdc_file shift $shift_sdc_file] $sdc_mode]
set mode_sdc    [file join $::env(FLOW_CONSTRAINTS) [file tail $mode_file]]

# FILES
set lefs [concat $tech_lef $cell_lefs [lmap name $srams { string cat $sram_dir/lef/$name.lef }]]
set libraries [concat $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib \
    [lmap name $srams { string cat $sram_dir/lib/${name}_$sram_corner.lib }]]
set top_netlist       $top_run/layout/final.v
set partition_netlist $partition_run/layout/final.v
set top_spef          $top_run/parasitics/$cell_corner.spef
set partition_spef    $partition_run/parasitics/$cell_corner.spef

set missing {}
foreach file [concat $lefs $libraries $top_netlist $partition_netlist $top_spef $partition_spef $mode_sdc] {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
    foreach file $missing { puts "FAIL missing input $file" }
    exit 1
}

# DESIGN
foreach lef $lefs { read_lef $lef }
foreach lib $libraries { read_liberty $lib }
read_verilog $top_netlist
read_verilog $partition_netlist
# The partition's wires are read under each instance, which needs the module boundaries kept.
link_design -hier $design

read_spef $top_spef
# The linker gives each copy of the partition a module of its own (remote_pair_u_pair1 and so on).
set instances {}
foreach module_instance [[ord::get_db_block] getModInsts] {
    set module [[$module_instance getMaster] getName]
    if {$module eq $partition || [string match ${partition}_* $module]} {
        lappend instances [$module_instance getName]
    }
}
set instances [lsort $instances]
if {![llength $instances]} {
    puts "FAIL no instance of $partition in $top_netlist"
    exit 1
}
foreach instance $instances { read_spef -path $instance $partition_spef }

# CONSTRAINTS
# Read as sign-off reads them: after the wires, with the tree built, so that the port budgets count
# from the registers' mean arrival, here over the flops of both levels.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $cell_corner SIGNOFF_ROLE $role SIGNOFF_MODE $sdc_mode] {
    set ::$name $value
    set ::env($name) $value
}
read_sdc $mode_sdc
# In a capture cycle the tester pulses scan_clk once with scan_mode high and scan_en low: every scan
# flop loads its functional input, all three trees run from scan_clk as in shift, and the clock
# gates of the FIFO rows follow their enables, since their test pins follow scan_en.
if {$mode eq "capture"} {
    set_case_analysis 0 [get_ports scan_en]
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }
proc decimals {value} { format %.3f $value }

proc write_figures {file figures} {
    set out [open $file w]
    foreach {key value} $figures { puts $out "$key $value" }
    close $out
}

# The first twenty failures are shown, with the count of the rest.
proc fail_on {failures} {
    foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
    if {[llength $failures] > 20} { puts "FAIL and [expr {[llength $failures] - 20}] more" }
    if {[llength $failures]} { exit 1 }
}

proc is_sram {cell} { [[sta::sta_to_db_inst $cell] getMaster] isBlock }

# Clock gates pass the clock on, so their clock pin is no sink of the tree.
proc is_clock_gate {cell} {
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} { return 1 }
    }
    return 0
}
