diff --git a/tb/unit/tb_ingress_fifo.sv b/tb/unit/tb_ingress_fifo.sv
index 7cf3a07..d1df16e 100644
--- a/tb/unit/tb_ingress_fifo.sv
+++ b/tb/unit/tb_ingress_fifo.sv
@@ -841,6 +841,237 @@ module tb_ingress_fifo;
              reset_episodes, ready_rise_worst);
   endtask
 
+  // RX RESET ALONE
+  // rst_rx_n alone meets each design FIFO at swept offsets after the last accepted beat of a short
+  // burst and after the pop that empties it. A record of the beats accepted since the last release
+  // judges every pop: it must return the oldest entry written before the assertion and not yet
+  // popped. No pop may come at or after the second core edge after the assertion.
+  localparam realtime ALONE_STEP = 0.29;         // well inside the late-bit aperture of 1 ns
+  localparam realtime ALONE_WRITE_SPAN = 45.0;   // past the drain of the longest burst
+  localparam realtime ALONE_DRAIN_SPAN = 20.0;
+  localparam int      ALONE_BURST_MAX = 7;
+  localparam int      ALONE_WAIT_LIMIT = 4000;   // wake-ups while waiting for a burst
+  localparam int      ALONE_MESSAGE_LIMIT = 10;  // of each kind
+
+  bit          alone_active = 1'b0;
+  int          alone_phase = 0;           // 0 before the assertion, 1 asserted, 2 released
+  realtime     alone_assert_time = 0.0;
+  int          alone_edges = 0;           // core edges since the assertion
+  longint      alone_core_cycle = 0;
+  string       alone_trial = "";
+  logic [40:0] alone_written [2][$];      // beats accepted since the last release
+  int          alone_popped [2];          // of them, popped in order
+  logic [40:0] alone_history [2][$];      // every beat accepted in the test
+  bit          alone_history_popped [2][$];
+  int          alone_pops = 0;
+  int          alone_stale_pops = 0;
+  int          alone_late_pops = 0;
+  event        alone_accepted;
+  event        alone_delivered;
+
+  // Each kind of pop failure prints its own first messages past the bench's limit, so that many
+  // failures of one kind cannot hide the other.
+  function automatic void alone_fail(input string message, input int count);
+    if (errors >= MESSAGE_LIMIT && count <= ALONE_MESSAGE_LIMIT) $error("%s", message);
+    fail(message);
+  endfunction
+
+  function automatic string alone_when();
+    if (alone_phase == 0) return "before the rx reset";
+    if (alone_phase == 2) return $sformatf("%.3f ns after the rx reset, released", $realtime - alone_assert_time);
+    return $sformatf("%.3f ns after the rx reset, at core edge %0d", $realtime - alone_assert_time, alone_edges);
+  endfunction
+
+  function automatic void alone_mark_popped(input int lane, input logic [40:0] beat);
+    for (int position = 0; position < alone_history[lane].size(); position++)
+      if (alone_history[lane][position] === beat) alone_history_popped[lane][position] = 1'b1;
+  endfunction
+
+  function automatic string alone_classify(input int lane, input logic [40:0] beat);
+    if ($isunknown(beat)) return "a row never written";
+    for (int position = 0; position < alone_history[lane].size(); position++)
+      if (alone_history[lane][position] === beat)
+        return alone_history_popped[lane][position] ? "an entry already popped"
+                                                    : "an entry dropped or not next";
+    return "an entry never written";
+  endfunction
+
+  // rx side record
+  always @(posedge clk_rx) begin
+    if (alone_active)
+      for (int lane = 0; lane < 2; lane++)
+        if (tvalid[2 * lane + 1] && tready[2 * lane + 1] === 1'b1) begin
+          alone_written[lane].push_back(tbeat[2 * lane + 1]);
+          alone_history[lane].push_back(tbeat[2 * lane + 1]);
+          alone_history_popped[lane].push_back(1'b0);
+        end
+    -> alone_accepted;
+  end
+
+  // core side judgement
+  always @(posedge clk_core) begin
+    int          index;
+    logic [40:0] beat;
+
+    alone_core_cycle++;
+    alone_edges++;
+    if (alone_active)
+      for (int lane = 0; lane < 2; lane++) begin
+        index = 2 * lane + 1;
+        if (head_valid[index] !== 1'b1 || pop[index] !== 1'b1) continue;
+        alone_pops++;
+        beat = head_data[index];
+        if (alone_popped[lane] < alone_written[lane].size() && beat === alone_written[lane][alone_popped[lane]]) begin
+          alone_popped[lane]++;
+          alone_mark_popped(lane, beat);
+        end else begin
+          alone_stale_pops++;
+          alone_fail($sformatf("rx_reset_alone: lane %0d core cycle %0d: stale entry popped %s, data %h, %s, %0d written entries pending (%s)",
+                               lane, alone_core_cycle, alone_when(), beat, alone_classify(lane, beat),
+                               alone_written[lane].size() - alone_popped[lane], alone_trial), alone_stale_pops);
+          alone_mark_popped(lane, beat);
+        end
+        if (alone_phase == 1 && alone_edges >= 2) begin
+          alone_late_pops++;
+          alone_fail($sformatf("rx_reset_alone: lane %0d core cycle %0d: pop %s, data %h, reads not blocked by the second core edge (%s)",
+                               lane, alone_core_cycle, alone_when(), beat, alone_trial), alone_late_pops);
+        end
+      end
+    -> alone_delivered;
+  end
+
+  // Wait for the anchor event of a trial on one lane: the last beat of the burst accepted, or the
+  // last of them popped. The wait ends in the time step of that edge, so that the offset counts
+  // from the edge itself.
+  task automatic alone_wait_anchor(input bit after_drain, input int lane, input int count);
+    int wakes = 0;
+    if (after_drain)
+      while (alone_popped[lane] < count && wakes < ALONE_WAIT_LIMIT) begin
+        @(alone_delivered);
+        wakes++;
+      end
+    else
+      while (alone_written[lane].size() < count && wakes < ALONE_WAIT_LIMIT) begin
+        @(alone_accepted);
+        wakes++;
+      end
+    if (wakes >= ALONE_WAIT_LIMIT)
+      fail($sformatf("rx_reset_alone: lane %0d: %0d of %0d beats %s (%s)", lane,
+                     after_drain ? alone_popped[lane] : alone_written[lane].size(), count,
+                     after_drain ? "popped" : "accepted", alone_trial));
+  endtask
+
+  // The outcome is 0 for a clean trial, 1 for late pops alone, 2 with a stale entry and 3 for any
+  // other failure.
+  task automatic alone_trial_run(input bit after_drain, input int lane, input realtime offset,
+                                 output int outcome);
+    int      count = $urandom_range(ALONE_BURST_MAX, 1);
+    realtime hold = RX_RESET_LENGTH + $urandom_range(20000, 0) / 1000.0;
+    int      rx_edges = 0;
+    int      errors_before = errors;
+    int      stale_before = alone_stale_pops;
+    int      late_before = alone_late_pops;
+
+    alone_trial = $sformatf("%s anchor on lane %0d, offset %.2f ns, burst of %0d", after_drain ? "drain" : "write",
+                            lane, offset, count);
+
+    // burst on both lanes
+    for (int source = 0; source < 2; source++) add_random(source, count);
+    alone_wait_anchor(after_drain, lane, count);
+
+    // rst_rx_n alone
+    #(offset);
+    rst_rx_n = 1'b0;
+    alone_assert_time = $realtime;
+    alone_edges = 0;
+    alone_phase = 1;
+    note_resets();
+    #(hold);
+    rst_rx_n = 1'b1;
+    note_resets();
+    for (int source = 0; source < 2; source++) begin
+      alone_written[source].delete();
+      alone_popped[source] = 0;
+    end
+    alone_phase = 2;
+    reset_count_in_test++;
+
+    // traffic resumes
+    while (!(tready[1] === 1'b1 && tready[3] === 1'b1) && rx_edges <= READY_RISE_LIMIT) begin
+      @(posedge clk_rx);
+      rx_edges++;
+    end
+    for (int source = 0; source < 2; source++)
+      if (tready[2 * source + 1] !== 1'b1)
+        fail($sformatf("rx_reset_alone: lane %0d: tready still low %0d rx cycles after the release (%s)", source,
+                       rx_edges, alone_trial));
+    alone_phase = 0;
+    if (alone_stale_pops != stale_before)     outcome = 2;
+    else if (alone_late_pops != late_before) outcome = errors - errors_before == alone_late_pops - late_before ? 1 : 3;
+    else                                     outcome = errors != errors_before ? 3 : 0;
+  endtask
+
+  task automatic test_rx_reset_alone();
+    string   failing [2][2][4];  // offsets by outcome
+    int      failures [2][2];
+    int      trials [2][2];
+    int      outcome;
+    realtime span;
+
+    begin_test("rx_reset_alone", 1'b1);
+    reset_count_in_test = 0;
+    for (int lane = 0; lane < 2; lane++) begin
+      alone_written[lane].delete();
+      alone_history[lane].delete();
+      alone_history_popped[lane].delete();
+      alone_popped[lane] = 0;
+    end
+    alone_pops = 0;
+    alone_stale_pops = 0;
+    alone_late_pops = 0;
+    alone_phase = 0;
+    alone_active = 1'b1;
+
+    // offsets after the last write, then after the drain
+    for (int after_drain = 0; after_drain < 2; after_drain++) begin
+      span = after_drain != 0 ? ALONE_DRAIN_SPAN : ALONE_WRITE_SPAN;
+      for (int lane = 0; lane < 2; lane++) begin
+        for (int kind = 0; kind < 4; kind++) failing[after_drain][lane][kind] = "";
+        failures[after_drain][lane] = 0;
+        trials[after_drain][lane] = 0;
+      end
+      for (realtime offset = EDGE_CLEARANCE + 0.05; offset < span; offset += ALONE_STEP)
+        for (int lane = 0; lane < 2; lane++) begin
+          alone_trial_run(after_drain != 0, lane, offset, outcome);
+          trials[after_drain][lane]++;
+          if (outcome != 0) begin
+            failures[after_drain][lane]++;
+            failing[after_drain][lane][outcome] = $sformatf("%s %.2f", failing[after_drain][lane][outcome], offset);
+          end
+        end
+    end
+
+    // a last burst after the last release
+    for (int lane = 0; lane < 2; lane++) add_random(lane, ALONE_BURST_MAX);
+    alone_wait_anchor(1'b1, 0, ALONE_BURST_MAX);
+    alone_wait_anchor(1'b1, 1, ALONE_BURST_MAX);
+    alone_active = 1'b0;
+
+    $display("rx_reset_alone: rx resets alone %0d, pops checked %0d, stale pops %0d, pops at or after the second core edge %0d",
+             reset_count_in_test, alone_pops, alone_stale_pops, alone_late_pops);
+    for (int after_drain = 0; after_drain < 2; after_drain++)
+      for (int lane = 0; lane < 2; lane++) begin
+        $display("rx_reset_alone: %s anchor, lane %0d: %0d of %0d trials failed", after_drain != 0 ? "drain" : "write",
+                 lane, failures[after_drain][lane], trials[after_drain][lane]);
+        for (int kind = 1; kind < 4; kind++)
+          if (failing[after_drain][lane][kind] != "")
+            $display("rx_reset_alone: %s anchor, lane %0d: %s at offsets (ns)%s", after_drain != 0 ? "drain" : "write",
+                     lane, kind == 1 ? "late pops alone" : kind == 2 ? "stale entries" : "other failures",
+                     failing[after_drain][lane][kind]);
+      end
+    end_test();
+  endtask
+
   // SEQUENCE
   function automatic bit selected(input string name);
     int start = 0;
@@ -904,6 +1135,7 @@ module tb_ingress_fifo;
     if (selected("double_burst")) test_double_burst();
     if (selected("overload")) test_overload();
     if (selected("reset")) test_reset();
+    if (selected("rx_reset_alone")) test_rx_reset_alone();
 
     if (passed + failed == 0) fail($sformatf("no test named in %s", tests));
     $display("tb_ingress_fifo: %0d beats checked, %0d rx and %0d core cycles compared with release 1.1, %.1f us",
