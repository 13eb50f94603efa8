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
