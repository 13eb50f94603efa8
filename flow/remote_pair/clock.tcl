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
