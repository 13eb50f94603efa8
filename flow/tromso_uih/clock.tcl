# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. The top's own trunk to the spine centre takes at
# most 1.6 ns of the 5.1 ns that clk_core may spend to any sink.
set tree_buffers     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root_buffer sg13g2_buf_16
set tree_cluster     8
set tree_trunk_max   1.6
set tree_skew_max    0.6
