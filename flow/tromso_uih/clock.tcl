# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. The top's own trunk to the spine centre takes at
# most 1.6 ns of the 5.1 ns that clk_core may spend to any sink.
set tree_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set tree_cluster     8
set tree_trunk_max   1.6
set tree_skew_max    0.6

# Built to half the skew limit, as in the partition, since sign-off holds the registers on port paths
# to 300 ps of the mean arrival. Leaf slew is set for the 150 ps limit at the typical corner.
set tree_build_skew  0.3
set tree_slew        0.2

# The trees start at the clock muxes, which pass scan_clk in shift mode.
set tree_roots {u_clock_mux_core.u_mux u_clock_mux_rx.u_mux u_clock_mux_apb.u_mux}
set partition_clock_pins {clk_core clk_rx}

# Arrival at each partition's clock pins, and the latency to the top's flops and, through the views'
# clock tree paths, to the partitions' flops, in each functional scene.
proc report_partition_clocks {stage} {
    set file [report_file ${stage}_partition_clocks.rpt]
    set out [open $file w]
    puts $out "scene instance pin early_ns late_ns"
    foreach scene {func_slow func_fast} {
        foreach inst [get_cells -filter "ref_name == $::partition"] {
            foreach name $::partition_clock_pins {
                set pin [get_pins [get_full_name $inst]/$name]
                with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
                if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text - early late]} {
                    puts $out "$scene [get_full_name $inst] $name $early $late"
                }
            }
        }
    }
    close $out
    foreach scene {func_slow func_fast} {
        with_output_to_variable own [list report_clock_latency -scenes $scene -digits 3]
        with_output_to_variable whole [list report_clock_latency -scenes $scene -include_internal_latency -digits 3]
        set out [open $file a]
        puts $out "\n$scene, registers of the top and pins of the partitions:\n$own"
        puts $out "$scene, with the partitions' own latency:\n$whole"
        close $out
    }
    puts [read [open $file]]
}

# SCHEDULED OFFSETS
# The result SRAM's read data comes 6.9 ns after its clock edge at the slow corner with the late
# derate, out of 7.14 ns, so its clock pin is taken early against the mean flop arrival, in ns at
# the slow corner. An aim of -0.8 ns took a tap at the spine's centre, and the long wire to the
# SRAM at its west end routed 0.17 ns later than placement estimated (run r48).
set clock_offsets {
    u_result.u_macro/A_CLK -0.45
}
set offset_buffers      {sg13g2_buf_16 {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}}
set offset_buffer_delay 0.45    ;# both buffers and the long wire between them, slow corner

# SCAN LEG
# In shift mode scan_clk enters all three trees at their muxes, and the shorter trees would see it
# up to 0.7 ns apart. Delay cells on the scan input (A1) of the muxes bring each tree's latest sink
# to the latest one of all trees, to within the tolerance at the slow corner. Functional clocks
# never pass them. The cells go in after the tree is built, and again on the extracted wires, since
# the estimates put the long clk_rx and clk_apb wires up to 0.3 ns later than extraction does.
set scan_leg_reference {u_clock_mux_core.u_mux clk_core}
set scan_leg_trees     {u_clock_mux_rx.u_mux clk_rx u_clock_mux_apb.u_mux clk_apb}
set scan_leg_cells     {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set scan_leg_tolerance 0.1

# The scan clock enters at the west edge and the APB mux sits at the spine's centre, 1.5 mm away.
# Later repairs gave that wire a 1 ns slew and moved the leg by 0.8 ns, so the legs get a strong
# port buffer and repeaters, and no repair may touch them.
set scan_leg_driver    sg13g2_buf_8
set scan_leg_span      400.0        ;# um between repeaters

# Late arrival at the latest sink of a tree, with the partitions' own latency. The window's early
# end is no measure of the tree since release 3.0, because the early SRAM read clocks set it.
proc tree_latest {scene clock} {
    with_output_to_variable text \
        [list report_clock_latency -scenes $scene -clock [get_clocks $clock] -include_internal_latency -digits 4]
    if {![regexp {rise -> rise.*?-{5,}\s*\n\s*([-\d.]+)\s+([-\d.]+) latency} $text - early late]} {
        error "no latency window of $clock in $scene"
    }
    return $late
}

proc pin_arrival {scene pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text - early late]} {
        error "no rising arrival at $pin in $scene"
    }
    return $late
}

# A tree's latest sink in shift is its func one moved by the change of arrival at its mux output.
proc shift_latest {mux clock} {
    expr {[tree_latest func_slow $clock] - [pin_arrival func_slow $mux/X] + [pin_arrival shift_slow $mux/X]}
}

proc keep_cells {cells} {
    foreach cell $cells {
        set_dont_touch [get_cells [$cell getName]]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { set_dont_touch [get_nets [[$iterm getNet] getName]] }
        }
    }
}

# Cells go on a mux's scan input one at a time beside the mux, each the longest that does not
# overshoot the latest sink of all trees by more than the tolerance. The clock-gated FIFO rows put the
# clk_rx tree after the core tree, so the core leg may take delay too. refresh brings the wires' parasitics
# up to date. The new cells are returned and the steps written to the stage's report.
proc balance_scan_legs {stage refresh} {
    set block [ord::get_db_block]
    set legs [concat $::scan_leg_reference $::scan_leg_trees]
    eval $refresh
    set reference -1e9
    foreach {mux clock} $legs { set reference [expr {max($reference, [shift_latest $mux $clock])}] }
    set report [list "latest_ns [format %.3f $reference]"]
    set cells {}
    foreach {mux clock} $legs {
        set deficit [expr {$reference - [shift_latest $mux $clock]}]
        lappend report "tree $mux $clock deficit_ns [format %.3f $deficit]"
        set location [lmap value [[$block findInst $mux] getLocation] { ord::dbu_to_microns $value }]
        set index 0
        while {$deficit > $::scan_leg_tolerance} {
            set before [pin_arrival shift_slow $mux/X]
            set name scan_leg_${clock}_${stage}_$index
            unset_dont_touch [get_nets -of_objects [get_pins $mux/A1]]
            set cell [insert_buffer -buffer_cell [lindex $::scan_leg_cells 0] -load_pins [get_pins $mux/A1] \
                -location $location -buffer_name $name -net_name $name]
            foreach master $::scan_leg_cells {
                $cell swapMaster [[ord::get_db] findMaster $master]
                eval $refresh
                set delay [expr {[pin_arrival shift_slow $mux/X] - $before}]
                if {$delay <= $deficit + $::scan_leg_tolerance} break
            }
            set deficit [expr {$deficit - $delay}]
            lappend cells $cell
            lappend report "  [$cell getName] $master delay_ns [format %.3f $delay] left_ns [format %.3f $deficit]"
            incr index
        }
    }
    keep_cells $cells
    set out [open [report_file ${stage}_scan_leg.rpt] w]
    puts $out [join $report \n]
    close $out
    puts [join $report \n]
    return $cells
}

# On the extracted wires of the routed design the legs are trimmed again. The nets that change lose
# their wires and are routed again; the caller routes them.
proc routed_edits {} {
    global_route -start_incremental
    set cells [balance_scan_legs detail_route {extract_parasitics -for_timing}]
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    if {[llength $cells]} { detailed_placement }
    global_route -end_incremental
    return [llength $cells]
}
