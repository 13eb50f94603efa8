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

set figures [list mode $mode corner $cell_corner offset_entries [dict size $offsets]]
set offset_report {}
set matched {}
set flop_arrival {}
foreach {clock limit} $insertion_limits {
    set flops {}
    set srams {}
    set offset_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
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
        if {$scheduled} continue
        if {[is_sram $cell]} {
            dict set srams $name $time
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
    lappend figures ${clock}_insertion_ns [format %.3f $insertion] ${clock}_insertion_limit_ns $limit
    if {$insertion > $limit} { lappend failures "$clock insertion [format %.3f $insertion] ns over $limit ns" }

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

    # SRAM clock pins, reported apart from the flops.
    if {[dict size $srams]} {
        set sram_times [lsort -real [dict values $srams]]
        lappend figures ${clock}_sram_pins [llength $sram_times] \
            ${clock}_sram_min_ns [format %.3f [lindex $sram_times 0]] \
            ${clock}_sram_max_ns [format %.3f [lindex $sram_times end]]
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

# PATH SKEW
# Launch against capture arrival for the worst path to each flop, where both ends are flops of one
# clock without an offset. Ports, SRAMs, clock gates and bounded crossings are left out.
foreach clock [dict keys $insertion_limits] { set path_skew($clock) 0.0 }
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
foreach clock [dict keys $insertion_limits] {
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
