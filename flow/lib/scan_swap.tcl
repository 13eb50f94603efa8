source flow/lib/common.tcl
load_stage floorplan

# The kit's scan flops have the plain flop's pins plus SCD and SCE, so each flop is rebuilt under
# its own name on the scan twin. This runs ahead of the power grid, since scan_replace crashes on
# IHP once the grid exists.
set db_block [ord::get_db_block]
set scan_enable [[$db_block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$db_block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} continue
    set name [$inst getName]
    if {[is_synchronizer $name]} {
        lappend kept $name
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $db_block $twin $name]
    foreach {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept plain"
set out [open [report_file scan_swap_kept.txt] w]
puts $out [join [lsort $kept] \n]
close $out

report_stage scan_swap
save_stage scan_swap
