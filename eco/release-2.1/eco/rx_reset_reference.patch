diff --git a/tb/unit/reference/ingress_fifo_v1_1.sv b/tb/unit/reference/ingress_fifo_v1_1.sv
index ea98e54..0545e9f 100644
--- a/tb/unit/reference/ingress_fifo_v1_1.sv
+++ b/tb/unit/reference/ingress_fifo_v1_1.sv
@@ -120,7 +120,7 @@ module ingress_fifo_v1_1 (
   // CORE SIDE
   synchronizer #(.WIDTH(1)) u_rx_reset_sync (
     .clock    (core_clock),
-    .reset_n  (core_reset_n),
+    .reset_n  (core_reset_n & rx_reset_raw_n),
     .data_in  (rx_reset_raw_n),
     .data_out (rx_reset_seen_n)
   );
diff --git a/tb/unit/reference/remote_pair_v1_1/ingress_fifo_v1_1.sv b/tb/unit/reference/remote_pair_v1_1/ingress_fifo_v1_1.sv
index a86cac5..df802af 100644
--- a/tb/unit/reference/remote_pair_v1_1/ingress_fifo_v1_1.sv
+++ b/tb/unit/reference/remote_pair_v1_1/ingress_fifo_v1_1.sv
@@ -121,7 +121,7 @@ module ingress_fifo_v1_1 (
   // CORE SIDE
   synchronizer_v1_1 #(.WIDTH(1)) u_rx_reset_sync (
     .clock    (core_clock),
-    .reset_n  (core_reset_n),
+    .reset_n  (core_reset_n & rx_reset_raw_n),
     .data_in  (rx_reset_raw_n),
     .data_out (rx_reset_seen_n)
   );
