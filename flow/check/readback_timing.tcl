package require json

# SESSION
set block       $::env(FLOW_BLOCK)
set mode        $::env(FLOW_MODE)
set corner      $::env(FLOW_CORNER)
set handoff_dir $::env(FLOW_HANDOFF)
set report_dir  $::env(FLOW_REPORTS)
set tolerance   $::env(FLOW_SLACK_TOLERANCE)
file mkdir $report_dir

set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# FILES
# A hardened block below this level is read as its LEF and Liberty views from its own hand-off folder.
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set folder       $handoff_dir/$block
set netlist      $folder/$block.v
set spef         $folder/${block}_$corner.spef
set sdc          $folder/${block}_${mode}_$corner.sdc
set own_view     $folder/${block}_$corner.lib
set lefs [concat $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
    [lmap name $::env(FLOW_SRAMS) { string cat $sram_dir/lef/$name.lef }] \
    [lmap name $::env(FLOW_PARTITIONS) { string cat $handoff_dir/$name/$name.lef }]]
set libraries [concat $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib \
    [lmap name $::env(FLOW_SRAMS) { string cat $sram_dir/lib/${name}_$sram_corner.lib }] \
    [lmap name $::env(FLOW_PARTITIONS) { string cat $handoff_dir/$name/${name}_$corner.lib }]]
set signoff_report $::env(FLOW_SIGNOFF)/report.json

set missing {}
foreach file [concat $lefs $libraries $netlist $spef $sdc $own_view $signoff_report] {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
    foreach file $missing { puts "FAIL missing input $file" }
    exit 1
}

proc decimals {value} { format %.3f $value }

# The first twenty failures are shown, with the count of the rest.
proc fail_on {failures} {
    foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
    if {[llength $failures] > 20} { puts "FAIL and [expr {[llength $failures] - 20}] more" }
    if {[llength $failures]} { exit 1 }
}

# Runs a loading step with its messages caught. A warning or an error ends the session, since
# nothing read after it can be trusted. The own view's step goes on, to name the ports it lacks.
set failures {}
proc load_step {label script {stop 1}} {
    sta::redirect_string_begin
    set failed [catch { uplevel #0 $script } message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set found [lsearch -all -inline -regexp [split $text \n] {^(\[WARNING|\[ERROR|Warning|Error)}]
    if {$failed} { lappend found $message }
    foreach line [lrange $found 0 4] { lappend ::failures "$label: $line" }
    if {[llength $found] > 5} { lappend ::failures "$label: and [expr {[llength $found] - 5}] more messages" }
    if {[llength $found] && ($stop || $failed)} { fail_on $::failures }
}

# DESIGN
# The timer needs no LEF for delays. The LEFs are read so that a pin that a LEF and its Liberty do
# not share stops the session.
foreach lef $lefs { load_step "read_lef [file tail $lef]" [list read_lef $lef] }
foreach lib $libraries { load_step "read_liberty [file tail $lib]" [list read_liberty $lib] }
load_step "read_verilog $block.v" [list read_verilog $netlist]
load_step "link_design $block" [list link_design $block]

set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[[$instance cell] liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $instance] }
}
foreach name [lrange $unlinked 0 19] { lappend failures "no Liberty cell for $name" }
fail_on $failures

load_step "read_spef [file tail $spef]" [list read_spef $spef]

# CONSTRAINTS
# Read as a chip team would, with no variable or procedure of ours. The SDC must stand alone, so
# source is hidden while it is read, and a file that still sources another one fails here, as does
# a command that the timer does not know.
interp hide {} source
load_step "read_sdc [file tail $sdc]" [list read_sdc $sdc]
interp expose {} source
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
write_sdc -no_timestamp -digits 6 $report_dir/effective.sdc

# ANNOTATION
# A driver counts only where its net reaches a load: an input that drives nothing and a buffer
# output that the layout left open have no wire to extract, and are counted apart.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial {}
set dangling {}
set section ""
set found_lines 0
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} { set section full; incr found_lines; continue }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} { set section partial; incr found_lines; continue }
    if {[string trim $line] eq ""} continue
    if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
        lappend failures "unparsed annotation line: $line"
        continue
    }
    set name [string map {\\ {}} $name]
    if {$section eq "partial"} {
        lappend partial $name
        lappend failures "partially annotated net at $name"
        continue
    }
    # A port's net carries the port's name in the netlist.
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        lappend failures "unannotated driver $name not found in the netlist"
        continue
    }
    set loads 0
    if {$net ni {"" NULL}} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$loads > 0} {
        lappend unannotated $name
        lappend failures "unannotated net at $name"
    } else {
        lappend dangling $name
    }
}
if {$found_lines != 2} { lappend failures "cannot read the annotation report" }

# ENDPOINTS
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set expected 0
foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> expected]} continue
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        lappend failures "unparsed endpoint line: $line"
        continue
    }
    lappend unconstrained $name
    lappend failures "unconstrained endpoint $name"
}
if {[llength $unconstrained] != $expected} {
    lappend failures "cannot read the unconstrained endpoints: $expected reported, [llength $unconstrained] listed"
}

# SLACK AGAINST SIGN-OFF
set in [open $signoff_report]
set signoff [dict get [json::json2dict [read $in]] figures]
close $in

set figures [list block $block mode $mode corner $cell_corner instances [llength [sta::network_leaf_instances]]]
foreach {side word} {max setup min hold} {
    set worst [sta::worst_slack -$side]
    set key ${word}_slack_${mode}_${cell_corner}_ns
    lappend figures ${word}_wns_ns [decimals $worst]
    if {$worst < 0} { lappend failures "$word slack [decimals $worst] ns" }
    if {![dict exists $signoff $key]} {
        lappend failures "no $key in $signoff_report"
    } else {
        set apart [expr {$worst - [dict get $signoff $key]}]
        if {abs($apart) < 5e-7} { set apart 0.0 }
        lappend figures signoff_${word}_wns_ns [decimals [dict get $signoff $key]] ${word}_apart_ns [format %.6f $apart]
        if {abs($apart) > $tolerance} {
            lappend failures "$word slack [decimals $worst] ns lies [format %.6f $apart] ns from sign-off's [dict get $signoff $key]"
        }
    }
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 3 > $report_dir/$word.rpt
}

# OWN LIBERTY VIEW
# Every bit port of the netlist must be a pin of this level's own view of the corner, and back. The
# view is read only once the slacks are taken: it holds a cell of the design's own name, and read
# ahead of the first timing update it made the timer drop the extracted wires of the nets on the
# design's ports (capture_count0[3] of the partition then had 10 fF of load in place of 12.7 fF, and
# the path to it 0.015 ns less delay).
load_step "read_liberty [file tail $own_view]" [list read_liberty $own_view] 0
set view_cell [get_lib_cells -quiet ${block}_$corner/$block]
if {$view_cell eq ""} {
    lappend failures "no cell $block in library ${block}_$corner of [file tail $own_view]"
    set view_pins {}
} else {
    set view_pins [lsort [lmap pin [get_lib_pins -quiet ${block}_$corner/$block/*] {
        if {[$pin is_bus]} continue
        get_full_name $pin
    }]]
}
set ports [lsort [lmap port [get_ports *] { get_property $port full_name }]]
foreach name $ports {
    if {[lsearch -sorted -exact $view_pins $name] < 0} { lappend failures "port $name has no pin in [file tail $own_view]" }
}
foreach name $view_pins {
    if {[lsearch -sorted -exact $ports $name] < 0} { lappend failures "pin $name of [file tail $own_view] is no port" }
}

lappend figures ports [llength $ports] view_pins [llength $view_pins] unannotated_nets [llength $unannotated] \
    partial_nets [llength $partial] dangling_drivers [llength $dangling] unconstrained_endpoints [llength $unconstrained]
set out [open $report_dir/figures.txt w]
foreach {key value} $figures { puts $out "$key $value" }
close $out
foreach {file names} [list dangling.txt $dangling unconstrained.txt $unconstrained] {
    set out [open $report_dir/$file w]
    foreach name $names { puts $out $name }
    close $out
}
puts [read [open $report_dir/figures.txt]]
fail_on $failures
