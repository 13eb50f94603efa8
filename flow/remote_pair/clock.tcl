# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, and the plan allows 1.7 ns of balanced arrival
# inside the partition.
set tree_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set tree_cluster     8
set tree_latency_max 1.7
set tree_skew_max    0.6

# The tree is built to half the skew limit, since sign-off holds the registers on port paths to
# 300 ps of the mean arrival. Leaf slew is set for the 150 ps limit at the typical corner.
set tree_build_skew  0.3
set tree_slew        0.2

# SCHEDULED OFFSETS
# The SRAMs' read data comes 6.9 ns after the clock edge at the slow corner with the late derate,
# out of 7.14 ns. Each pin that clocks a read is taken early against the mean flop arrival; the
# write ports of the Welch SRAMs stay balanced, since the loops end there. Offsets in ns at the slow
# corner, negative when early. The flow aims at the specification's planned -0.75 ns, but for the
# average macro's read clock, whose tap on the trunk lies a millimetre away: routed, it came 0.17 ns
# earlier against the flat mean than placed (run r56), so it aims 0.1 ns later.
set clock_offsets {
    u_average.u_macro/A_CLK  -0.65
    u_peak.u_macro/A_CLK     -0.75
    u_mask.u_macro/A_CLK     -0.75
    u_snapshot.u_macro/A_CLK -0.75
    u_snapshot.u_macro/B_CLK -0.75
}
set offset_buffers      {sg13g2_buf_16 {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}}

# BALANCED WRITE PORTS
# The tree reaches the Welch SRAMs' write clock pins about 0.3 ns ahead of the mean flop arrival,
# which set the spread over flops and SRAM pins at 0.615 ns flat (run r48). They are hung the same
# way on the level that brings them to the mean arrival; they carry no offset.
set clock_balanced {
    u_average.u_macro/B_CLK 0.0
    u_peak.u_macro/B_CLK    0.0
}
# The root buffer sits at the clock pin, a millimetre from the south SRAMs, so two buffers of trunk
# delay ahead of the tree let the early pins tap the root buffer's net.
set trunk_delay         {sg13g2_buf_16 2}
set offset_buffer_delay 0.45    ;# both buffers and the long wire between them, slow corner
