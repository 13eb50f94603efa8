diff --git a/tb/unit/tb_ingress_fifo.sv b/tb/unit/tb_ingress_fifo.sv
--- a/tb/unit/tb_ingress_fifo.sv
+++ b/tb/unit/tb_ingress_fifo.sv
@@ -38,6 +38,16 @@
   logic core_reset_n;
   logic rx_reset_n;
 
+  // RX RESET ARRIVALS
+  // The design FIFOs take rst_rx_n through a delay for each side, at the rx reset synchronizer and at
+  // the core side's raw input. Only the skew test sets the delays, and the reference FIFOs see the pin.
+  // The delays and the second synchronizer are placed after the sequence.
+  realtime rx_side_delay = 0.0;
+  realtime core_side_delay = 0.0;
+  logic    rst_rx_rx_side_n = 1'b1;
+  logic    rst_rx_core_side_n = 1'b1;
+  logic    design_rx_reset_n;
+
   // PORTS
   // Index 2 * lane is the lane's release 1.1 FIFO, 2 * lane + 1 the design's.
   logic [3:0]  tvalid = '0;
@@ -90,7 +100,7 @@
 
     ingress_fifo u_design (
       .rx_clock         (clk_rx),
-      .rx_reset_n       (rx_reset_n),
+      .rx_reset_n       (design_rx_reset_n),
       .core_reset_raw_n (rst_core_n),
       .rx_tdata         (tbeat[DESIGN][31:0]),
       .rx_tuser         (tbeat[DESIGN][39:32]),
@@ -99,7 +109,7 @@
       .rx_tready        (tready[DESIGN]),
       .core_clock       (clk_core),
       .core_reset_n     (core_reset_n),
-      .rx_reset_raw_n   (rst_rx_n),
+      .rx_reset_raw_n   (rst_rx_core_side_n),
       .core_ready       (core_ready[DESIGN]),
       .head_valid       (head_valid[DESIGN]),
       .head_data        (head_data[DESIGN]),
@@ -841,6 +851,428 @@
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
+  int          alone_grace [2] = '{0, 0};  // one more core edge where core_active resolved late
+  int          alone_grace_pops = 0;      // pops at that edge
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
+          alone_fail($sformatf("%s: lane %0d core cycle %0d: stale entry popped %s, data %h, %s, %0d written entries pending (%s)",
+                               test_name, lane, alone_core_cycle, alone_when(), beat, alone_classify(lane, beat),
+                               alone_written[lane].size() - alone_popped[lane], alone_trial), alone_stale_pops);
+          alone_mark_popped(lane, beat);
+        end
+        if (alone_phase == 1 && alone_edges == 2 && alone_grace[lane] != 0) alone_grace_pops++;
+        if (alone_phase == 1 && alone_edges >= 2 + alone_grace[lane]) begin
+          alone_late_pops++;
+          alone_fail($sformatf("%s: lane %0d core cycle %0d: pop %s, data %h, reads not blocked by the %s core edge (%s)",
+                               test_name, lane, alone_core_cycle, alone_when(), beat,
+                               alone_grace[lane] != 0 ? "third" : "second", alone_trial), alone_late_pops);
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
+      fail($sformatf("%s: lane %0d: %0d of %0d beats %s (%s)", test_name, lane,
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
+  // RX RESET SKEW
+  // rst_rx_n alone reaches the design FIFOs' rx side and core side at delays of their own, each
+  // within the partition's 3.0 ns bound of the raw reset, so that the core side lags the rx side by
+  // -3.0 to +3.0 ns. Traffic of 8 to 72 beats before each reset, at random pop rates, leaves the
+  // pointers past row 7, in the second lap or wrapped. The trials and the judgement of every pop
+  // are those of rx_reset_alone, with core edges counted from the core side's clear and one edge
+  // more where core_active resolved late.
+  localparam realtime SKEW_BOUND = 3.0;
+  localparam realtime SKEW_STEP = 1.06;       // each offset at random inside its step
+  localparam int      SKEW_TRAFFIC_MIN = 8;
+  localparam int      SKEW_TRAFFIC_MAX = 72;   // every pointer code, in both laps and after the wrap
+  localparam realtime LATE_APERTURE = 1.0;  // as in the synchronizer model
+
+  realtime skew_lag_min = -SKEW_BOUND;
+  realtime skew_lag_max = SKEW_BOUND;
+  realtime skew_lag_step = 0.75;
+  bit      late_active_model = 1'b0;
+  int      late_active_chances = 0;        // edges with core_active's input inside the aperture
+  int      late_active_count = 0;          // of them, held a cycle late
+  int      skew_positions [3];             // resets by beats written since the release
+  int      skew_pending_peak = 0;
+
+  function automatic string signed_ns(input realtime value);
+    return $sformatf("%s%.2f", value >= 0.0 ? "+" : "", value);
+  endfunction
+
+  task automatic skew_trial_run(input bit after_drain, input int lane, input realtime lag, input realtime offset,
+                                output int outcome);
+    int      rates [3] = '{100, 50, 25};
+    int      count = $urandom_range(SKEW_TRAFFIC_MAX, SKEW_TRAFFIC_MIN);
+    int      rate = rates[$urandom_range(2, 0)];
+    realtime hold = RX_RESET_LENGTH + $urandom_range(20000, 0) / 1000.0;
+    realtime spread = SKEW_BOUND - (lag < 0.0 ? -lag : lag);
+    realtime base = spread > 0.0 ? $urandom_range(int'(spread * 1000.0), 0) / 1000.0 : 0.0;
+    int      written;
+    int      target;
+    int      waits = 0;
+    int      rx_edges = 0;
+    int      errors_before = errors;
+    int      stale_before = alone_stale_pops;
+    int      late_before = alone_late_pops;
+
+    rx_side_delay = base + (lag < 0.0 ? -lag : 0.0);
+    core_side_delay = base + (lag > 0.0 ? lag : 0.0);
+    alone_trial = $sformatf("lag %s ns, rx side %.3f ns, core side %.3f ns, %s anchor on lane %0d, offset %.2f ns, %0d beats, pops %0d%%",
+                            signed_ns(lag), rx_side_delay, core_side_delay, after_drain ? "drain" : "write", lane, offset,
+                            count, rate);
+
+    // earlier traffic sent, then this trial's on both lanes
+    while (!sources_done() && waits < ALONE_WAIT_LIMIT) begin
+      @(posedge clk_rx);
+      waits++;
+    end
+    if (waits >= ALONE_WAIT_LIMIT) fail($sformatf("rx_reset_skew: earlier traffic not sent (%s)", alone_trial));
+    target = alone_written[lane].size() + count;
+    for (int source = 0; source < 2; source++) begin
+      set_pattern(2 + source, make_pattern(rate));
+      add_random(source, count);
+    end
+    alone_wait_anchor(after_drain, lane, target);
+
+    // rst_rx_n alone, edges counted from the core side's clear
+    #(offset);
+    rst_rx_n = 1'b0;
+    alone_assert_time = $realtime;
+    note_resets();
+    written = alone_written[lane].size();
+    skew_positions[written < 2 * design_depth ? (written < design_depth ? 0 : 1) : 2]++;
+    if (written - alone_popped[lane] > skew_pending_peak) skew_pending_peak = written - alone_popped[lane];
+    #(core_side_delay);
+    alone_edges = 0;
+    alone_grace = '{0, 0};
+    alone_phase = 1;
+    #(hold - core_side_delay);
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
+        fail($sformatf("rx_reset_skew: lane %0d: tready still low %0d rx cycles after the release (%s)", source,
+                       rx_edges, alone_trial));
+    alone_phase = 0;
+    if (alone_stale_pops != stale_before)     outcome = 2;
+    else if (alone_late_pops != late_before) outcome = errors - errors_before == alone_late_pops - late_before ? 1 : 3;
+    else                                     outcome = errors != errors_before ? 3 : 0;
+  endtask
+
+  task automatic test_rx_reset_skew();
+    string   lines [$];
+    string   failing;
+    int      trials;
+    int      failures;
+    int      stale_before;
+    int      late_before;
+    int      outcome;
+    realtime span;
+    realtime offset;
+
+    begin_test("rx_reset_skew", 1'b1);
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
+    late_active_chances = 0;
+    late_active_count = 0;
+    alone_grace_pops = 0;
+    skew_positions = '{0, 0, 0};
+    skew_pending_peak = 0;
+    alone_active = 1'b1;
+    late_active_model = 1'b1;
+
+    // each lag after the last write, then after the drain
+    for (realtime lag = skew_lag_min; lag < skew_lag_max + 0.001; lag += skew_lag_step) begin
+      trials = 0;
+      failures = 0;
+      failing = "";
+      stale_before = alone_stale_pops;
+      late_before = alone_late_pops;
+      for (int after_drain = 0; after_drain < 2; after_drain++) begin
+        span = after_drain != 0 ? ALONE_DRAIN_SPAN : ALONE_WRITE_SPAN;
+        for (realtime step = EDGE_CLEARANCE + 0.05; step < span; step += SKEW_STEP)
+          for (int lane = 0; lane < 2; lane++) begin
+            offset = step + $urandom_range(int'(SKEW_STEP * 1000.0) - 1, 0) / 1000.0;
+            skew_trial_run(after_drain != 0, lane, lag, offset, outcome);
+            trials++;
+            if (outcome != 0) begin
+              failures++;
+              if (failures <= 4) failing = $sformatf("%s %s %.2f", failing, after_drain != 0 ? "drain" : "write", offset);
+            end
+          end
+      end
+      lines.push_back($sformatf("rx_reset_skew: lag %s ns: %0d of %0d trials failed, stale pops %0d, late pops %0d%s%s",
+                                signed_ns(lag), failures, trials, alone_stale_pops - stale_before, alone_late_pops - late_before,
+                                failing != "" ? ", first at offsets (ns)" : "", failing));
+    end
+    rx_side_delay = 0.0;
+    core_side_delay = 0.0;
+    late_active_model = 1'b0;
+
+    // a last burst after the last release
+    for (int lane = 0; lane < 2; lane++) begin
+      set_pattern(2 + lane, make_pattern(100));
+      add_random(lane, ALONE_BURST_MAX);
+    end
+    alone_wait_anchor(1'b1, 0, ALONE_BURST_MAX);
+    alone_wait_anchor(1'b1, 1, ALONE_BURST_MAX);
+    alone_active = 1'b0;
+
+    // the model and the pointers must have reached the cases
+    if (late_active_count == 0)
+      fail($sformatf("rx_reset_skew: core_active never resolved late (%0d edges inside the aperture)",
+                     late_active_chances));
+    if (skew_positions[1] == 0 || skew_positions[2] == 0)
+      fail($sformatf("rx_reset_skew: resets in the second lap %0d, after the wrap %0d", skew_positions[1],
+                     skew_positions[2]));
+
+    $display("rx_reset_skew: rx resets alone %0d at core side lags of %s to %s ns, pops checked %0d, stale pops %0d, late pops %0d",
+             reset_count_in_test, signed_ns(skew_lag_min), signed_ns(skew_lag_max), alone_pops, alone_stale_pops, alone_late_pops);
+    $display("rx_reset_skew: late core_active %0d of %0d edges inside the aperture, %0d pops at the core edge after a late one",
+             late_active_count, late_active_chances, alone_grace_pops);
+    $display("rx_reset_skew: write pointer at the assertion in rows 8 to 23 of the first lap %0d, second lap %0d, wrapped %0d; up to %0d entries pending",
+             skew_positions[0], skew_positions[1], skew_positions[2], skew_pending_peak);
+    if (skew_lag_min < -SKEW_BOUND - 0.001 || skew_lag_max > SKEW_BOUND + 0.001)
+      $display("rx_reset_skew: lags beyond the %.1f ns bound of the raw reset are outside the specification",
+               SKEW_BOUND);
+    foreach (lines[index]) $display("%s", lines[index]);
+    end_test();
+  endtask
+
   // SEQUENCE
   function automatic bit selected(input string name);
     int start = 0;
@@ -859,6 +1291,9 @@
     void'($value$plusargs("tests=%s", tests));
     void'($value$plusargs("bursts=%d", bursts));
     void'($value$plusargs("spectrum_gap=%d", spectrum_gap));
+    void'($value$plusargs("skew_lag_min=%f", skew_lag_min));
+    void'($value$plusargs("skew_lag_max=%f", skew_lag_max));
+    void'($value$plusargs("skew_lag_step=%f", skew_lag_step));
     judge_short_gaps = $test$plusargs("judge_short_gaps");
     if ($test$plusargs("no_compare")) begin
       compare = 1'b0;
@@ -904,6 +1339,8 @@
     if (selected("double_burst")) test_double_burst();
     if (selected("overload")) test_overload();
     if (selected("reset")) test_reset();
+    if (selected("rx_reset_alone")) test_rx_reset_alone();
+    if (selected("rx_reset_skew")) test_rx_reset_skew();
 
     if (passed + failed == 0) fail($sformatf("no test named in %s", tests));
     $display("tb_ingress_fifo: %0d beats checked, %0d rx and %0d core cycles compared with release 1.1, %.1f us",
@@ -913,4 +1350,44 @@
     $finish;
   end
 
+  // SKEW TEST PROCESSES
+  // These processes follow the sequence, because a process placed ahead of it changes the seeds of
+  // the processes after it, and with them the random draws of every other test.
+  always @(rst_rx_n) begin
+    rst_rx_rx_side_n   <= #(rx_side_delay) rst_rx_n;
+    rst_rx_core_side_n <= #(core_side_delay) rst_rx_n;
+  end
+
+  reset_synchronizer u_design_rx_reset_sync (
+    .clock       (clk_rx),
+    .reset_in_n  (rst_rx_rx_side_n),
+    .scan_mode   (1'b0),
+    .reset_out_n (design_rx_reset_n)
+  );
+
+  // LATE CORE_ACTIVE
+  // From release 2.1 the clear of u_rx_reset_sync moves core_active's input between core edges. Where
+  // it moved less than the aperture before an edge, the bench forces core_active to its old value at
+  // that edge, on half of the chances at random, and releases it 0.1 ns later. The force overrides the
+  // flop's update at the edge, and the released variable keeps the old value until the flop's next
+  // edge, as a flop that resolves a cycle late.
+  for (genvar lane = 0; lane < 2; lane++) begin : g_late_active
+    realtime input_changed = -1.0e6;
+
+    always @(g_lane[lane].u_design.rx_reset_seen_n) input_changed = $realtime;
+
+    always @(posedge clk_core)
+      if (late_active_model && core_reset_n === 1'b1 && $realtime - input_changed < LATE_APERTURE &&
+          g_lane[lane].u_design.rx_reset_seen_n !== g_lane[lane].u_design.core_active) begin
+        late_active_chances++;
+        if ($urandom_range(1, 0) != 0) begin
+          if (g_lane[lane].u_design.core_active) force g_lane[lane].u_design.core_active = 1'b1;
+          else                                   force g_lane[lane].u_design.core_active = 1'b0;
+          late_active_count++;
+          if (alone_phase == 1) alone_grace[lane] = 1;
+          #(0.1) release g_lane[lane].u_design.core_active;
+        end
+      end
+  end
+
 endmodule
