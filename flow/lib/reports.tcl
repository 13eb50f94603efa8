proc standard_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { set area [expr {$area + [master_area [$inst getMaster]]}] }
    }
    return $area
}

proc core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    expr {[microns [$core dx]] * [microns [$core dy]]}
}

# Utilization as the plan defines it: standard cells over the core less the macros.
proc utilization {} {
    expr {[standard_cell_area] / ([core_area] - [macro_area])}
}

proc report_stage {stage} {
    set file [report_file $stage.rpt]
    set out [open $file w]
    puts $out [format "stage %s" $stage]
    puts $out [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
    puts $out [format "standard_cell_area_um2 %.1f" [standard_cell_area]]
    puts $out [format "macro_area_um2 %.1f" [macro_area]]
    puts $out [format "core_area_um2 %.1f" [core_area]]
    puts $out [format "utilization_pct %.2f" [expr {100 * [utilization]}]]
    close $out
    puts [read [open $file]]
}

proc report_timing_summary {stage} {
    set file [report_file ${stage}_timing.rpt]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $file
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $file
    set out [open $file a]
    puts $out [format "wns_ns %.3f" [sta::worst_slack -max]]
    puts $out [format "tns_ns %.3f" [sta::total_negative_slack -max]]
    puts $out [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
    puts $out [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
    close $out
    puts [format "%s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $stage \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
