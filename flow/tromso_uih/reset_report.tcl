source flow/lib/common.tcl
source flow/lib/scenes.tcl
set ::clock_tree_built 1
set stage $::env(FLOW_STAGE)
load_scenes $stage

if {$stage in {detail_route fill}} {
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    extract_parasitics -for_timing
} elseif {$stage eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# RESET WIRES
# Delay from each raw reset port to each partition pin of that name, and the worst slack of all paths
# from the port, in the functional scenes.
set out [open [report_file ${stage}_resets.rpt] w]
puts $out "scene port endpoint delay_ns slack_ns"
foreach scene {func_slow func_fast} {
    foreach port $reset_ports {
        set targets {}
        foreach pair [get_cells -filter "ref_name == $partition"] {
            lappend targets {*}[get_pins -quiet [get_full_name $pair]/$port]
        }
        foreach pin $targets {
            set ends [find_timing_paths -from [get_ports $port] -to $pin -path_delay max -scenes $scene]
            if {![llength $ends]} { error "no path from $port to [get_full_name $pin] in $scene" }
            set points [get_property [lindex $ends 0] points]
            set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            puts $out [format "%s %s %s %.3f %.3f" $scene $port [get_full_name $pin] $delay [get_property [lindex $ends 0] slack]]
        }
        set ends [find_timing_paths -from [get_ports $port] -path_delay max -scenes $scene \
            -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} { error "no path from $port in $scene" }
        set end [lindex $ends 0]
        set points [get_property $end points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        puts $out [format "%s %s worst:%s %.3f %.3f" $scene $port [get_full_name [get_property $end endpoint]] \
            $delay [get_property $end slack]]
    }
}

# Cells on each port's wire up to its logic loads.
puts $out "\nport buffers_and_inverters cells"
foreach port $reset_ports {
    set cells {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
            lappend cells [$master getName]
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    set counts {}
    foreach name [lsort -unique $cells] { lappend counts "$name:[llength [lsearch -all $cells $name]]" }
    puts $out "$port [llength $cells] [join $counts ,]"
}
close $out
puts [read [open [report_file ${stage}_resets.rpt]]]
