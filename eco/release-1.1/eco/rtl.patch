--- a/rtl/tromso_uih/register_file.sv
+++ b/rtl/tromso_uih/register_file.sv
@@ -67,6 +67,7 @@
   localparam logic [9:0] WORD_JOB_CYCLES  = 10'h006;
   localparam logic [9:0] WORD_COUNTS_LOW  = 10'h007;
   localparam logic [9:0] WORD_COUNTS_HIGH = 10'h008;
+  localparam logic [9:0] WORD_EVENT_SOURCE = 10'h009;
   localparam logic [9:0] WORD_PAIR_COUNT  = 10'h020;
 
   typedef enum logic [1:0] {
@@ -78,6 +79,7 @@
   state_t           state;
   logic [3:0]       irq_status;
   logic [3:0]       irq_enable;
+  logic [7:0]       event_source;      // [3:0] overflow, [7:4] protocol error, by partition
   logic [3:0][4:0]  job_count0;
   logic [3:0][4:0]  job_count1;
   logic [3:0]       overflow_sample;
@@ -93,6 +95,8 @@
   logic             register_mapped;
   logic [3:0]       irq_set;
   logic [3:0]       irq_clear;
+  logic [7:0]       source_set;
+  logic [7:0]       source_clear;
   logic             write_top;
 
   // PARTITION SAMPLES
@@ -149,6 +153,7 @@
                                                  job_count1[0], job_count0[0]};
         WORD_COUNTS_HIGH: register_data[19:0] = {job_count1[3], job_count0[3],
                                                  job_count1[2], job_count0[2]};
+        WORD_EVENT_SOURCE: register_data[7:0] = event_source;
         default:          register_mapped = 1'b0;
       endcase
     end
@@ -260,4 +265,18 @@
     end
   end
 
+  // EVENT SOURCE
+  // Set by the same samples as IRQ_STATUS[2] and [3], one bit for each partition. As there, an
+  // event in the same cycle as the clear of its bit keeps the bit set.
+  assign source_set   = {error_sample, overflow_sample};
+  assign source_clear = (write_top & (word == WORD_EVENT_SOURCE)) ? access_write_data[7:0] : 8'd0;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      event_source <= '0;
+    end else begin
+      event_source <= (event_source & ~source_clear) | source_set;
+    end
+  end
+
 endmodule
