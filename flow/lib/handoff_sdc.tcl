source flow/lib/common.tcl

set mode        $::env(FLOW_MODE)
set corner      $::env(FLOW_CORNER)
set signoff_dir $::env(FLOW_SIGNOFF)
set out_file    $::env(FLOW_SDC)
file mkdir [file dirname $out_file]
file delete -force $out_file

# CORNER LIBRARIES
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set role        [dict get {slow slow typ typical fast fast} $corner]

foreach lib $liberty_files {
    if {[string match *_slow.lib $lib]} {
        read_liberty [string range $lib 0 end-9]_$corner.lib
    } elseif {[string match $sram_dir/* $lib]} {
        read_liberty [string map [list slow_1p08V_125C $sram_corner] $lib]
    } else {
        read_liberty [string map [list slow_1p08V_125C $cell_corner] $lib]
    }
}
# The final DEF, since this runs in OpenROAD's own timer, which picks the reference pins as sign-off
# does and cannot read the layout tool's database.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)
read_spef $signoff_dir/parasitics/$cell_corner.spef

# COMMITTED CONSTRAINTS
# Read as sign-off reads them, on its extraction with the tree built and its corner, role and mode
# set, so that each port delay is placed against the reference pin of this corner.
set sdc $::env(FLOW_CONSTRAINTS)/${design}_$mode.sdc
set signoff_vars [list SIGNOFF_CORNER $cell_corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode]
set ::clock_tree_built 1
foreach {name value} $signoff_vars {
    set ::$name $value
    set ::env($name) $value
}
read_sdc $sdc

set written $out_file.written
write_sdc -no_timestamp -digits 6 $written

with_output_to_variable text { report_units }
regexp -line {^\s*time 1(\S+)$} $text -> time_unit
regexp -line {^\s*capacitance 1(\S+)$} $text -> capacitance_unit

# CALLS OF BOTH FILES
# Each file is run in a safe interpreter in which every SDC command only records its words, and the
# object queries return the design's names. The sign-off procedures return nothing there, so the
# clock and reference pin of a committed port delay are not compared. The read-back times them.
proc object_names {query args} {
    lsort -unique [lmap object [$query {*}$args] { get_full_name $object }]
}

proc record_call {command args} {
    if {[regexp {^(set|create)_} $command]} { lappend ::calls [list $::comment $::text $command $args] }
    return ""
}

# Each call is {comment text command words}. A comment is the block of comment lines right above its
# command, without the capitals section labels.
proc read_calls {file} {
    set reader [interp create -safe]
    foreach kind {ports pins clocks cells nets} { $reader alias get_$kind object_names get_$kind }
    foreach kind {inputs outputs clocks} { $reader alias all_$kind object_names all_$kind }
    $reader alias unknown record_call
    $reader eval [list set ::clock_tree_built 1]
    $reader eval [list array set ::env $::signoff_vars]

    set ::calls {}
    set ::comment {}
    set block {}
    set command ""
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {$command eq "" && [regexp {^\s*#} $line]} {
            if {![regexp {^\s*#[A-Z0-9 ,-]+$} $line]} { lappend block $line }
            lappend ::calls [list {} $line {} {}]
            continue
        }
        if {$command eq "" && [string trim $line] eq ""} {
            set block {}
            continue
        }
        append command $line \n
        if {[string index $line end] eq "\\" || ![info complete $command]} continue
        set ::comment $block
        set ::text $command
        set count [llength $::calls]
        $reader eval $command
        if {[llength $::calls] == $count} { lappend ::calls [list {} $command {} {}] }
        set block {}
        set command ""
    }
    close $in
    interp delete $reader
    return $::calls
}

# {flags numbers names}: names is a dict from option to the names after it, positional ones under
# "". A number always counts as a number, also after an option.
set valued_options {-clock -reference_pin -from -to -through -rise_from -fall_from -rise_to -fall_to
    -rise_through -fall_through -name -waveform -source -master_clock -edges -edge_shift -lib_cell
    -library -pin -from_pin -group}

proc call_parts {words} {
    set flags {}
    set numbers {}
    set names {}
    set option ""
    foreach word $words {
        if {[regexp {^-[a-z_]+$} $word]} {
            lappend flags $word
            set option [expr {$word in $::valued_options ? $word : ""}]
        } elseif {[string is double -strict $word]} {
            lappend numbers $word
            set option ""
        } else {
            dict lappend names $option {*}[concat {*}$word]
            set option ""
        }
    }
    list $flags $numbers $names
}

# One name of each option a piece, so that a written line that merges several committed calls (two
# clocks in one -from) can be matched name by name.
proc pieces {names} {
    set found [list {}]
    dict for {option values} $names {
        if {![llength $values]} continue
        set found [concat {*}[lmap piece $found { lmap value [lsort -unique $values] { dict merge $piece [list $option $value] } }]]
    }
    return $found
}

# A written piece belongs to a committed call of the same command when its names are among the
# committed names of the same option, every committed number is among its own, and it asks for no
# side (setup or hold, min or max, rise or fall, early or late) that the committed call leaves out.
# The committed names of each option are kept as a dict, for the search.
proc belongs {flags numbers piece committed} {
    lassign $committed committed_flags committed_numbers committed_names
    foreach pair {{-setup -hold} {-min -max} {-rise -fall} {-early -late}} {
        set asked [lmap flag $pair { if {$flag in $committed_flags} { set flag } else continue }]
        if {![llength $asked]} continue
        foreach flag $pair { if {$flag in $flags && $flag ni $asked} { return 0 } }
    }
    foreach number $committed_numbers {
        if {![llength [lmap own $numbers { if {abs($own - $number) < 1e-5} { set own } else continue }]]} { return 0 }
    }
    dict for {option value} $piece {
        if {[dict exists $committed_names $option] && ![dict exists $committed_names $option $value]} { return 0 }
    }
    return 1
}

set committed [lmap call [read_calls $sdc] { if {[lindex $call 2] eq ""} continue; set call }]
set committed_parts [lmap call $committed {
    lassign [call_parts [lindex $call 3]] flags numbers names
    list $flags $numbers [dict map {option values} $names { dict create {*}[concat {*}[lmap value $values { list $value 1 }]] }]
}]
set calls [read_calls $written]

# MATCH
# Every piece of a written line must belong to a committed call, and every piece of a committed
# call must be written. A line takes the comment of the first committed call that one of its pieces
# belongs to.
set failures {}
set written_pieces [lrepeat [llength $committed] {}]
set lines {}
set last_comment {}
foreach call $calls {
    lassign $call comment text command words
    if {$command eq ""} {
        lappend lines [string trimright $text \n]
        if {[string match "current_design *" [lindex $lines end]]} {
            lappend lines "set_units -time $time_unit -capacitance $capacitance_unit"
        }
        continue
    }
    lassign [call_parts $words] flags numbers names
    set first {}
    foreach piece [pieces $names] {
        set owner {}
        foreach index [lsearch -all -index 2 -exact $committed $command] {
            if {![belongs $flags $numbers $piece [lindex $committed_parts $index]]} continue
            set own [dict filter $piece script {option value} { dict exists [lindex $committed_parts $index 2] $option }]
            set found [lindex $written_pieces $index]
            dict set found [lsort -stride 2 -index 0 $own] 1
            lset written_pieces $index $found
            if {$owner eq ""} { set owner $index }
        }
        if {$owner eq ""} {
            set label [join [lmap {option name} $piece { string trim "$option $name" }]]
            lappend failures "written line has no committed counterpart: [lindex [split [string trim $text] \n] 0] ($label)"
        } elseif {$first eq ""} {
            set first $owner
        }
    }
    set reason [expr {$first eq "" ? {} : [lindex $committed $first 0]}]
    if {[llength $reason] && $reason ne $last_comment} {
        lappend lines {*}$reason
        set last_comment $reason
    }
    lappend lines [string trimright $text \n]
}

foreach call $committed found $written_pieces {
    set line [lindex [split [string trim [lindex $call 1]] \n] 0]
    set pieces [pieces [lindex [call_parts [lindex $call 3]] 2]]
    set missing [lmap piece $pieces { if {[dict exists $found [lsort -stride 2 -index 0 $piece]]} continue; set piece }]
    if {[llength $missing] && $pieces eq [list {}]} {
        lappend failures "$line is not written"
    } elseif {[llength $missing]} {
        set first [join [lmap {option name} [lindex $missing 0] { string trim "$option $name" }]]
        lappend failures "$line is not written for [llength $missing] of [llength $pieces] names, first $first"
    }
}

foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }

# HAND-OFF FILE
set out [open $out_file.part w]
puts $out "# $design, $mode, $corner corner ($cell_corner)"
puts $out "# Written from $sdc as the timer read it on the routed layout"
puts $out "# with the sign-off extraction. Each port delay counts from the clock edge at its reference"
puts $out "# pin, the register nearest the clock's mean arrival at this corner."
puts $out [join $lines \n]
close $out
file rename -force $out_file.part $out_file
file delete $written
puts "$out_file: [llength $committed] committed calls in [llength [lsearch -all -index 2 -not -exact $calls {}]] written lines"
