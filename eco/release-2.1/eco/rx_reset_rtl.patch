--- a/rtl/remote_pair/ingress_fifo.sv
+++ b/rtl/remote_pair/ingress_fifo.sv
@@ -90,7 +90,7 @@
   logic [GRAY_WIDTH-1:0] fill_next;
 
   // CORE SIDE STATE
-  logic        rx_reset_seen_n;  // low while the rx reset is seen in clk_core
+  logic        rx_reset_seen_n;  // low from the rx reset's assertion until its release is seen in clk_core
   logic        rx_active_core;
   logic        core_active;
   gray_t       write_gray_core;
@@ -166,9 +166,12 @@
   end
 
   // CORE SIDE
+  // The rx reset clears this synchronizer on assertion, so that core_active falls at the first core
+  // edge after rst_rx_n falls (the second if that edge resolves late), no later than the first edge
+  // at which the cleared write pointer can arrive. Its release is synchronized in both flops.
   synchronizer #(.WIDTH(1)) u_rx_reset_sync (
     .clock    (core_clock),
-    .reset_n  (core_reset_n),
+    .reset_n  (core_reset_n & rx_reset_raw_n),
     .data_in  (rx_reset_raw_n),
     .data_out (rx_reset_seen_n)
   );
