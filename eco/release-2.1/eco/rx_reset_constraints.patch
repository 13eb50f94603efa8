--- a/constraints/remote_pair_func.sdc
+++ b/constraints/remote_pair_func.sdc
@@ -99,8 +99,10 @@
 # The input delays only anchor the resets to their clocks, the bounds below set their timing.
 set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
 set_input_delay {*}$rx_clock 0.0 [get_ports rst_rx_n]
-# The raw resets are asynchronous and reach only reset synchronizers here: bound their wires to the
-# partition's 3.0 ns.
+# The raw resets are asynchronous and reach only reset synchronizers here, and rst_rx_n also clears
+# each ingress FIFO's core-side rx reset synchronizer through an AND with the core reset: bound their
+# wires to the partition's 3.0 ns. The clear-to-output arc from there into core_active is left out
+# of timing by default and is timed once on the layout against the specification's 4 ns.
 set_max_delay $core_inside -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n}]
 # A hold check on an asynchronous input has no meaning, since its bound above covers it.
 set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]
--- a/constraints/tromso_uih_func.sdc
+++ b/constraints/tromso_uih_func.sdc
@@ -89,7 +89,8 @@
 set_input_delay {*}$rx_clock 0.0 [get_ports rst_rx_n]
 set_input_delay {*}$apb_clock 0.0 [get_ports rst_apb_n]
 # The raw resets are asynchronous and reach only reset synchronizers here, in the top and in each
-# partition: one core period bounds the top's wires and the partitions' own 3.0 ns.
+# partition, where rst_rx_n also clears each ingress FIFO's core-side rx reset synchronizer: one core
+# period bounds the top's wires and the partitions' own 3.0 ns.
 set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n rst_apb_n}]
 # A hold check on an asynchronous input has no meaning, since its bound above covers it.
 set_false_path -hold -from [get_ports {rst_core_n rst_rx_n rst_apb_n}]
