source flow/check/flat_design.tcl

set loops $::env(FLOW_OFFSET_LOOPS)
if {![llength $loops] || [llength $loops] % 2} {
    puts "FAIL cannot read the loop list \"$loops\": a name and an SRAM instance each"
    exit 1
}
set failures {}

# Slack in ns, startpoint and endpoint of the worst path between the given ends, or nothing
proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    list [ns [$end slack]] [get_property $end startpoint] [$end pin]
}

# Inputs of a cell that carry no clock, by pin name
proc input_pins {cell {pattern *}} {
    set pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![sta::is_clock $pin] && [string match $pattern [get_name $pin]]} { lappend pins $pin }
    }
    return $pins
}

# SRAMS
set sram_cells {}
foreach name $srams {
    set cells [get_cells -quiet -hierarchical -filter "ref_name == $name"]
    if {![llength $cells]} { lappend failures "no instance of $name" }
    lappend sram_cells {*}$cells
}
if {![llength $sram_cells]} {
    puts "FAIL no SRAM in the design"
    exit 1
}

set flop_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
    if {![is_sram [get_cells -of_objects $pin]]} { lappend flop_pins $pin }
}

# GROUPS
# Each group keeps the worst path of every partition or SRAM, and its figure is the worst of those.
set groups {}
foreach {name macro} $loops {
    set parts {}
    foreach instance $instances {
        set cell [get_cells -quiet $instance/$macro]
        if {$cell eq ""} {
            lappend failures "loop $name: no $macro in $instance"
            continue
        }
        # Port A of a loop SRAM only reads and port B only writes.
        set read_data [get_pins -quiet $instance/$macro/A_DOUT*]
        set write_pins [input_pins $cell B_*]
        set registers {}
        if {[llength $read_data]} {
            set registers [get_cells -of_objects [get_fanout -from $read_data -endpoints_only -flat]]
        }
        if {![llength $registers] || ![llength $write_pins]} {
            lappend failures "loop $name: $instance/$macro has no read registers or no write pins"
            continue
        }
        lappend parts $instance/$macro [list -from $registers -to $write_pins]
    }
    lappend groups ${name}_loop max $parts
}

set parts {}
foreach cell $sram_cells {
    lappend parts [get_full_name $cell] [list -from $cell -to $flop_pins]
}
lappend groups sram_read max $parts

set parts {}
foreach cell $sram_cells {
    lappend parts [get_full_name $cell] [list -to [input_pins $cell]]
}
lappend groups sram_input max $parts sram_input min $parts

# SLACK
set figures [list mode $mode corner $cell_corner instances [llength $instances] srams [llength $sram_cells]]
set out [open $report_dir/paths.txt w]
puts $out "group side part slack_ns startpoint endpoint"
foreach {group side parts} $groups {
    set word [dict get {max setup min hold} $side]
    set worst {}
    foreach {part ends} $parts {
        set path [worst_path $side {*}$ends]
        if {![llength $path]} {
            lappend failures "$group: no $word path at $part"
            continue
        }
        lassign $path slack start end
        puts $out "$group $word $part $slack [get_full_name $start] [get_full_name $end]"
        if {![llength $worst] || [lindex $path 0] < [lindex $worst 0]} { set worst $path }
    }
    if {![llength $parts]} { lappend failures "$group: nothing to time" }
    if {![llength $worst]} continue

    lassign $worst slack start end
    lappend figures ${group}_${word}_ns $slack ${group}_${word}_start [get_full_name $start] \
        ${group}_${word}_end [get_full_name $end]
    if {$slack < 0} { lappend failures "$group $word slack $slack ns at [get_full_name $end]" }
    set launch [expr {[$start is_top_level_port] ? $start : [get_cells -of_objects $start]}]
    report_checks -path_delay $side -from $launch -to $end -format full_clock_expanded -digits 3 \
        > $report_dir/${group}_$word.rpt
}
close $out

write_figures $report_dir/figures.txt $figures
puts [read [open $report_dir/figures.txt]]
fail_on $failures
