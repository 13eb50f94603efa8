# Timing after placement covers both modes at the slow and the fast corner, as sign-off does. The fast
# views are found beside the slow ones. The ingress bounds in the SDC follow the corner that it is
# read for, so each scene has its own mode: with one SDC for both, the slow corner's ingress minimum
# of -1.1 ns would be padded at the fast corner too.
set scene_corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
set scene_modes   [list func $sdc_file shift $shift_sdc_file]

# A hardened block's views are named by corner alone (NAME_slow.lib, NAME_fast.lib).
proc corner_libraries {corner} {
    lassign [dict get $::scene_corners $corner] cell_corner sram_corner
    set libraries {}
    foreach lib $::liberty_files {
        if {[string match *_slow.lib $lib]} {
            lappend libraries [string range $lib 0 end-9]_$corner.lib
            continue
        }
        set corner_name [expr {[string match $::sram_dir/* $lib] ? $sram_corner : $cell_corner}]
        lappend libraries [string map [list slow_1p08V_125C $corner_name] $lib]
    }
    return $libraries
}

proc load_scenes {stage} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    foreach corner [dict keys $::scene_corners] {
        foreach lib [corner_libraries $corner] { read_liberty $lib }
    }
    read_db $::build_dir/$stage.odb

    # Each scene exists before its SDC is read: at_mean_arrival finds the reference register by timing
    # in the current scene, and without one it leaves the port delays on the ideal clock.
    foreach {mode sdc} $::scene_modes {
        foreach corner [dict keys $::scene_corners] {
            set_mode ${mode}_$corner
            define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [corner_libraries $corner]
            set ::env(SIGNOFF_ROLE) $corner
            read_sdc $sdc
        }
    }
    unset ::env(SIGNOFF_ROLE)
    source $::rc_script
    set_dont_use $::dont_use
    set_mode func_slow
}

proc scene_names {} {
    set names {}
    foreach {mode sdc} $::scene_modes {
        foreach corner [dict keys $::scene_corners] { lappend names ${mode}_$corner }
    }
    return $names
}

proc report_scene_timing {stage} {
    set file [report_file ${stage}_timing.rpt]
    set out [open $file w]
    foreach scene [scene_names] {
        puts $out [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    close $out
    foreach scene [scene_names] {
        report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded >> $file
        report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded >> $file
    }
    puts "$stage timing by scene:"
    puts [exec head -[llength [scene_names]] $file]
}

# Clock arrival at every register and macro clock pin, slow corner, late edge. A clock that reaches
# no register here (one that the top only passes on) is left out.
proc report_clock_arrivals {stage} {
    set out [open [report_file ${stage}_clocks.rpt] w]
    puts $out "clock sinks min_ns mean_ns max_ns spread_ns"
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        set arrivals {}
        foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "is_clock"] {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend arrivals $arrival }
        }
        if {![llength $arrivals]} continue
        set arrivals [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $out [format "%s %d %.3f %.3f %.3f %.3f" $clock [llength $arrivals] [lindex $arrivals 0] $mean \
            [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
    close $out
    puts [read [open [report_file ${stage}_clocks.rpt]]]
}
