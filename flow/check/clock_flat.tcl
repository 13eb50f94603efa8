source flow/check/flat_design.tcl

set insertion_limits $::env(FLOW_INSERTION_LIMITS)
set partition_limits $::env(FLOW_PARTITION_LIMITS)
set skew_limit       $::env(FLOW_SKEW_LIMIT)
set offset_limit     $::env(FLOW_OFFSET_LIMIT)
set offset_tolerance $::env(FLOW_OFFSET_TOLERANCE)
set offset_document  $::env(FLOW_OFFSET_TABLE)
set failures {}

# OFFSET TABLE
# Rows of the list table titled Offset table: sink, path, reason, then the planned offset in ns at the
# slow, typical and fast corner, negative when early. The header row and "none entered" are skipped.
if {![file readable $offset_document]} {
    puts "FAIL missing input $offset_document"
    exit 1
}
set rows {}
set inside 0
foreach line [split [read [open $offset_document]] \n] {
    if {[string match "*list-table:: Offset table*" $line]} { set inside 1; continue }
    if {!$inside} continue
    if {[regexp {^\s+\* - ?(.*)$} $line - cell]} {
        lappend rows [list [string trim $cell]]
    } elseif {[regexp {^\s+- ?(.*)$} $line - cell] && [llength $rows]} {
        set row [lindex $rows end]
        lset rows end [lappend row [string trim $cell]]
    } elseif {[regexp {^\S} $line]} {
        break
    }
}
if {!$inside} {
    puts "FAIL no offset table in $offset_document"
    exit 1
}
set column [dict get {slow 3 typ 4 fast 5} $corner]
set offsets {}
foreach row [lrange $rows 1 end] {
    set sink [string trim [lindex $row 0] `]
    if {$sink eq "none entered"} continue
    set planned [lindex $row $column]
    if {![string is double -strict $planned]} {
        lappend failures "offset entry $sink has no planned value at $corner"
        continue
    }
    dict set offsets $sink $planned
}

# CLOCK SINKS
# Late rising arrival at every clock pin of a clock's registers, from the chip's clock port.
proc arrival {pin} { get_property $pin arrival_max_rise }

proc connected_pins {net} {
    set pins {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} { lappend pins [$iterator next] }
    $iterator finish
    return $pins
}

proc clock_outputs {cell} {
    set outputs {}
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} { lappend outputs $out }
    }
    return $outputs
}

# Register clock pins reached from a root cell through buffers, inverters and clock gates, across the
# partition boundary.
proc tree_sinks {root} {
    set sinks {}
    set queue [clock_outputs $root]
    set passed {}
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        foreach pin [connected_pins [get_nets -of_objects $driver]] {
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set outputs [clock_outputs $cell]
            if {[llength $outputs]} {
                set name [get_full_name $cell]
                if {![dict exists $passed $name]} {
                    dict set passed $name 1
                    lappend queue {*}$outputs
                }
            } elseif {[get_property $pin is_register_clock]} {
                lappend sinks [get_full_name $pin]
            }
        }
    }
    return $sinks
}

# SRAM CLOCK PINS
# Every clock pin of every SRAM is listed here, so that a pin without an arrival, which the sink
# loop below passes over, still fails.
set sram_clock_pins {}
foreach name $srams {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $name"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} { lappend sram_clock_pins [get_full_name $pin] }
        }
    }
}
if {![llength $sram_clock_pins]} {
    puts "FAIL no SRAM clock pin in the design"
    exit 1
}

# TREES
# In func every functional clock has a tree of its own. In shift the scan clock drives all three
# trees through the top's clock muxes, so each tree is found from the mux on its functional port and
# keeps that clock's name.
set trees [dict keys $insertion_limits]
set figures [list mode $mode corner $cell_corner offset_entries [dict size $offsets]]
if {$mode eq "shift"} {
    set scan_clock scan_clk
    if {[get_clocks -quiet $scan_clock] eq ""} {
        puts "FAIL no clock $scan_clock in $mode_sdc"
        exit 1
    }
    set path_clocks [list $scan_clock]
    set tree_of {}
    set tree_pins {}
    foreach tree $trees {
        set roots {}
        foreach pin [connected_pins [get_nets -of_objects [get_ports $tree]]] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin direction] eq "input" && [llength [clock_outputs $cell]]} {
                lappend roots $cell
            }
        }
        if {[llength $roots] != 1} {
            puts "FAIL port $tree feeds [llength $roots] clock muxes, not one"
            exit 1
        }
        lappend figures ${tree}_root [get_full_name [lindex $roots 0]]
        foreach name [tree_sinks [lindex $roots 0]] { dict set tree_of $name $tree }
    }
    set behind_no_mux 0
    foreach pin [all_registers -clock $scan_clock -clock_pins] {
        set name [get_full_name $pin]
        if {[dict exists $tree_of $name]} {
            dict lappend tree_pins [dict get $tree_of $name] $pin
        } else {
            incr behind_no_mux
        }
    }
    if {$behind_no_mux} { lappend failures "$behind_no_mux $scan_clock registers sit behind no clock mux" }
} else {
    set path_clocks $trees
}

set offset_report {}
set matched {}
set flop_arrival {}
set sram_arrival {}
set sram_seen {}
set all_sinks {}
foreach clock $trees {
    # The clock plan bounds each functional clock from its own port and gives the scan clock no
    # limit, so shift reports the whole path without one. The limit inside a partition bounds the
    # partition's tree, which both modes share, so it applies in shift as well.
    if {$mode eq "shift"} {
        set limit none
        set sink_pins [expr {[dict exists $tree_pins $clock] ? [dict get $tree_pins $clock] : {}}]
    } else {
        set limit [dict get $insertion_limits $clock]
        set sink_pins [all_registers -clock $clock -clock_pins]
    }
    set flops {}
    set srams {}
    set offset_pins {}
    foreach pin $sink_pins {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        set time [arrival $pin]
        if {![string is double -strict $time] || abs($time) > 1e3} continue
        set scheduled 0
        dict for {sink planned} $offsets {
            if {[string match $sink $name]} {
                set scheduled 1
                dict set offset_pins $name [list $sink $time]
                dict set matched $sink 1
            }
        }
        set sram [is_sram $cell]
        if {$sram} { dict set sram_seen $name 1 }
        if {$scheduled} continue
        if {$sram} {
            dict set srams $name $time
            dict set sram_arrival $name $time
        } elseif {![is_clock_gate $cell]} {
            dict set flops $name $time
            dict set flop_arrival [get_full_name $cell] $time
        }
    }
    if {![dict size $flops]} {
        lappend failures "$clock reaches no flop"
        continue
    }

    # Insertion to any sink, and inside each partition from its own clock pin.
    set times [lsort -real [dict values $flops]]
    set balanced [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set every [concat $times [dict values $srams] [lmap {name entry} $offset_pins { lindex $entry 1 }]]
    set insertion [tcl::mathfunc::max {*}$every]
    lappend all_sinks {*}$every
    lappend figures ${clock}_insertion_ns [format %.3f $insertion] ${clock}_insertion_limit_ns $limit
    if {$limit ne "none" && $insertion > $limit} {
        lappend failures "$clock insertion [format %.3f $insertion] ns over $limit ns"
    }

    set inside ""
    foreach instance $instances {
        set port [get_pins -quiet $instance/$clock]
        if {$port eq ""} continue
        set start [arrival $port]
        foreach {name time} [concat $flops $srams] {
            if {[string match $instance/* $name] && ($inside eq "" || $time - $start > $inside)} {
                set inside [expr {$time - $start}]
            }
        }
    }
    if {$inside ne ""} {
        lappend figures ${clock}_partition_insertion_ns [format %.3f $inside]
        if {[dict exists $partition_limits $clock]} {
            set inside_limit [dict get $partition_limits $clock]
            lappend figures ${clock}_partition_insertion_limit_ns $inside_limit
            if {$inside > $inside_limit} {
                lappend failures "$clock insertion inside a partition [format %.3f $inside] ns over $inside_limit ns"
            }
        }
    }

    # Skew among the flops of both levels.
    set skew [expr {[lindex $times end] - [lindex $times 0]}]
    lappend figures ${clock}_flops [llength $times] ${clock}_flop_min_ns [format %.3f [lindex $times 0]] \
        ${clock}_flop_max_ns [format %.3f [lindex $times end]] ${clock}_balanced_ns [format %.3f $balanced] \
        ${clock}_skew_ns [format %.3f $skew]
    if {$skew > $skew_limit} { lappend failures "$clock skew [format %.3f $skew] ns over $skew_limit ns" }

    # SRAM clock pins without an offset are balanced sinks, held to the skew limit with the flops.
    if {[dict size $srams]} {
        set sram_times [lsort -real [dict values $srams]]
        set sinks [lsort -real [concat $times $sram_times]]
        set sink_skew [expr {[lindex $sinks end] - [lindex $sinks 0]}]
        lappend figures ${clock}_sram_pins [llength $sram_times] \
            ${clock}_sram_min_ns [format %.3f [lindex $sram_times 0]] \
            ${clock}_sram_max_ns [format %.3f [lindex $sram_times end]] \
            ${clock}_sram_lead_ns [format %.3f [expr {$balanced - [lindex $sram_times 0]}]] \
            ${clock}_sink_skew_ns [format %.3f $sink_skew]
        if {$sink_skew > $skew_limit} {
            lappend failures "$clock skew over flops and SRAM clock pins [format %.3f $sink_skew] ns over $skew_limit ns"
        }
    }

    # Scheduled offsets against their planned values.
    dict for {name entry} $offset_pins {
        lassign $entry sink time
        set planned [dict get $offsets $sink]
        set offset [expr {$time - $balanced}]
        lappend offset_report [format "%s %s planned %.3f routed %.3f" $clock $name $planned $offset]
        if {abs($offset - $planned) > $offset_tolerance} {
            lappend failures [format "offset at %s %.3f ns, planned %.3f ns" $name $offset $planned]
        }
        if {abs($offset) > $offset_limit} {
            lappend failures [format "offset at %s %.3f ns beyond %.1f ns" $name $offset $offset_limit]
        }
    }
}
foreach sink [dict keys $offsets] {
    if {![dict exists $matched $sink]} { lappend failures "offset entry $sink matches no clock pin" }
}

# SRAM pins without an arrival
set unclocked [lmap name $sram_clock_pins { if {[dict exists $sram_seen $name]} continue; set name }]
if {[llength $unclocked] == [llength $sram_clock_pins]} {
    lappend failures "none of the [llength $sram_clock_pins] SRAM clock pins has an arrival in $mode at $corner"
} else {
    foreach name $unclocked { lappend failures "SRAM clock pin $name has no arrival" }
}
lappend figures sram_clock_pins [llength $sram_clock_pins] sram_clock_pins_timed [dict size $sram_seen]

# SCAN CLOCK
# In shift the three trees are one clock, so the skew limit holds over every flop and SRAM clock pin
# of both levels.
if {$mode eq "shift" && [dict size $flop_arrival]} {
    set times [lsort -real [dict values $flop_arrival]]
    set balanced [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {[lindex $times end] - [lindex $times 0]}]
    lappend figures ${scan_clock}_insertion_ns [format %.3f [tcl::mathfunc::max {*}$all_sinks]] \
        ${scan_clock}_insertion_limit_ns none ${scan_clock}_flops [llength $times] \
        ${scan_clock}_flop_min_ns [format %.3f [lindex $times 0]] \
        ${scan_clock}_flop_max_ns [format %.3f [lindex $times end]] \
        ${scan_clock}_balanced_ns [format %.3f $balanced] ${scan_clock}_skew_ns [format %.3f $skew]
    if {$skew > $skew_limit} {
        lappend failures "$scan_clock skew over every tree [format %.3f $skew] ns over $skew_limit ns"
    }
    if {[dict size $sram_arrival]} {
        set sinks [lsort -real [concat $times [dict values $sram_arrival]]]
        set sink_skew [expr {[lindex $sinks end] - [lindex $sinks 0]}]
        set sram_first [tcl::mathfunc::min {*}[dict values $sram_arrival]]
        lappend figures ${scan_clock}_sram_pins [dict size $sram_arrival] \
            ${scan_clock}_sram_lead_ns [format %.3f [expr {$balanced - $sram_first}]] \
            ${scan_clock}_sink_skew_ns [format %.3f $sink_skew]
        if {$sink_skew > $skew_limit} {
            lappend failures [format "%s skew over flops and SRAM clock pins of every tree %.3f ns over %s ns" \
                $scan_clock $sink_skew $skew_limit]
        }
    }
}

# PATH SKEW
# Launch against capture arrival for the worst path to each flop, where both ends are flops of one
# clock without an offset. Ports, SRAMs, clock gates and bounded crossings are left out.
foreach clock $path_clocks { set path_skew($clock) 0.0 }
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_path_delay] || ![$end is_check]} continue
        set start [get_property $end startpoint]
        if {[$start is_top_level_port] || [[$end pin] is_top_level_port]} continue
        set clock [get_name [$end target_clk]]
        if {![info exists path_skew($clock)] || [get_name [get_property $end startpoint_clock]] ne $clock} continue
        set launch [get_full_name [get_cells -of_objects $start]]
        set capture [get_full_name [get_cells -of_objects [$end pin]]]
        if {![dict exists $flop_arrival $launch] || ![dict exists $flop_arrival $capture]} continue
        set skew [expr {abs([dict get $flop_arrival $launch] - [dict get $flop_arrival $capture])}]
        if {$skew > $path_skew($clock)} { set path_skew($clock) $skew }
    }
}
foreach clock $path_clocks {
    lappend figures ${clock}_path_skew_ns [format %.3f $path_skew($clock)]
    if {$path_skew($clock) > $skew_limit} {
        lappend failures "$clock skew between launch and capture [format %.3f $path_skew($clock)] ns over $skew_limit ns"
    }
}
lappend figures skew_limit_ns $skew_limit

write_figures $report_dir/figures.txt $figures
set out [open $report_dir/offsets.txt w]
puts $out [expr {[llength $offset_report] ? [join $offset_report \n] : "offset table empty"}]
close $out
puts [read [open $report_dir/figures.txt]]
fail_on $failures
