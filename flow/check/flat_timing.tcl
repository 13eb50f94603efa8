source flow/check/flat_design.tcl

set failures {}
set block [ord::get_db_block]

# ANNOTATION
# A driver counts only where its net reaches a load: unread SRAM outputs and the ignored byte offset
# have no wire to extract.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+} $text] != 2} {
    puts "FAIL cannot read the annotation report"
    exit 1
}
set unannotated {}
set listing 0
foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set listing 1; continue }
    if {[regexp {^Found} $line]} { set listing 0; continue }
    set name [string map {\\ {}} [string trim $line]]
    if {!$listing || $name eq ""} continue
    if {[string first / $name] < 0} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unannotated $name
    lappend failures "unannotated net at $name"
}

# ENDPOINTS
# An input port that drives nothing (the ignored byte offset) is no endpoint of any path.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set unread {}
set expected 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text - expected
foreach line [split $text \n] {
    if {![string match "  *" $line]} continue
    set name [string trim $line]
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
        lappend unread $name
        continue
    }
    lappend unconstrained $name
    lappend failures "unconstrained endpoint $name"
}
if {[llength $unconstrained] + [llength $unread] != $expected} {
    lappend failures "cannot read the unconstrained endpoints: $expected reported"
}

# SLACK
set figures [list mode $mode corner $cell_corner instances [llength $instances]]
foreach {side word} {max setup min hold} {
    set worst [sta::worst_slack -$side]
    lappend figures ${word}_wns_ns [decimals $worst] ${word}_tns_ns [decimals [sta::total_negative_slack -$side]] \
        ${word}_violations [sta::endpoint_violation_count $side]
    if {$worst < 0} { lappend failures "$word slack [decimals $worst] ns" }
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/$word.rpt
}

# ACROSS THE PARTITION EDGE
# Paths through any pin of a partition instance, which neither level's own run times whole.
set edge [get_pins -of_objects [get_cells $instances]]
set out [open $report_dir/crossing.txt w]
puts $out "side slack_ns startpoint endpoint"
foreach {side word} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $edge -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack]
    set worst ""
    foreach end $ends {
        if {$worst eq ""} { set worst [$end slack] }
        puts $out "$word [ns [$end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]"
    }
    if {$worst eq ""} {
        lappend failures "no $word path crosses a partition edge"
        set worst 0
    }
    lappend figures crossing_${word}_wns_ns [ns $worst]
    report_checks -path_delay $side -through $edge -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3 > $report_dir/crossing_$word.rpt
}
close $out

lappend figures unannotated_nets [llength $unannotated] unconstrained_endpoints [llength $unconstrained] \
    unread_inputs [llength $unread]
write_figures $report_dir/figures.txt $figures
puts [read [open $report_dir/figures.txt]]
fail_on $failures
