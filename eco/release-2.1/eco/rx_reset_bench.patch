diff --git a/tb/synchronizer_jitter_fifo.sv b/tb/synchronizer_jitter_fifo.sv
new file mode 100644
index 0000000..5b3774f
--- /dev/null
+++ b/tb/synchronizer_jitter_fifo.sv
@@ -0,0 +1,58 @@
+// Two-flop synchronizer whose first stage, inside an ingress FIFO, may take a bit that changed just before the edge a cycle late.
+module synchronizer #(
+  parameter int WIDTH = 1,
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0
+) (
+  input  logic             clock,
+  input  logic             reset_n,
+  input  logic [WIDTH-1:0] data_in,
+  output logic [WIDTH-1:0] data_out
+);
+
+  // A bit is in doubt for this long after it changes, which must stay below the sending period so
+  // that only the latest change of a pointer is ever in doubt.
+  localparam realtime APERTURE = 1.0;
+
+  logic [WIDTH-1:0] stage1;
+  logic [WIDTH-1:0] stage2;
+  logic [WIDTH-1:0] last_seen;
+  logic [WIDTH-1:0] previous;
+  realtime          changed_at [WIDTH];
+  bit               in_fifo = 1'b0;
+
+  // The other crossings of the top keep the plain behaviour, which their tests assume
+  initial begin
+    string path;
+    path = $sformatf("%m");
+    for (int index = 0; index + 7 <= path.len(); index++)
+      if (path.substr(index, index + 6) == ".u_fifo")
+        in_fifo = 1'b1;
+  end
+
+  // CHANGES OF THE INPUT
+  always @(data_in) begin
+    for (int position = 0; position < WIDTH; position++) begin
+      if (data_in[position] !== last_seen[position]) begin
+        previous[position] = last_seen[position];
+        changed_at[position] = $realtime;
+      end
+    end
+    last_seen = data_in;
+  end
+
+  // STAGES
+  always @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      stage1 <= RESET_VALUE;
+      stage2 <= RESET_VALUE;
+    end else begin
+      for (int position = 0; position < WIDTH; position++)
+        stage1[position] <= in_fifo && $realtime - changed_at[position] < APERTURE && $urandom_range(1, 0) != 0
+                            ? previous[position] : data_in[position];
+      stage2 <= stage1;
+    end
+  end
+
+  assign data_out = stage2;
+
+endmodule
diff --git a/tb/tb_tromso_uih.sv b/tb/tb_tromso_uih.sv
index 1700cc6..eeb5196 100644
--- a/tb/tb_tromso_uih.sv
+++ b/tb/tb_tromso_uih.sv
@@ -256,6 +256,49 @@ module tb_tromso_uih;
   bit           ready_checks = 1'b0;
   int           core_reset_rx_edges = 0;
 
+  // Beats that the core side may still take when rst_rx_n falls stay out of the model until the
+  // Welch words show which of them were taken (rx_reset_alone only). The rows hold what each
+  // ingress FIFO would read at its write pointer. The window spans the pointer's two synchronizer
+  // stages, a turn of the other lane and the pop, about five core cycles, with margin.
+  localparam realtime DOUBT_WINDOW = 80.0;
+  localparam int      FIFO_DEPTH = 24;
+
+  typedef struct {
+    logic [31:0] data;
+    logic [7:0]  bin;
+    logic        last;
+    logic [3:0]  alpha;
+    logic [7:0]  scale;
+    realtime     written;
+  } held_beat_t;
+
+  bit           hold_commits = 1'b0;
+  bit           judging = 1'b0;
+  held_beat_t   held [8][$];
+  held_beat_t   fifo_rows [8][FIFO_DEPTH];
+  bit           row_written [8][FIFO_DEPTH];
+  int           fifo_write [8];
+  realtime      last_write [8];
+
+  function automatic void hold_beat(int remote);
+    held_beat_t beat;
+    beat.data = rx_tdata[remote];
+    beat.bin = rx_tuser[remote];
+    beat.last = rx_tlast[remote];
+    beat.alpha = bench::alpha[remote / 2];
+    beat.scale = bench::scale[remote / 2];
+    beat.written = candidate_time[remote] + RX_PERIOD / 2.0;
+    held[remote].push_back(beat);
+    fifo_rows[remote][fifo_write[remote]] = beat;
+    row_written[remote][fifo_write[remote]] = 1'b1;
+    fifo_write[remote] = (fifo_write[remote] + 1) % FIFO_DEPTH;
+    last_write[remote] = beat.written;
+  endfunction
+
+  function automatic void release_beat(int remote, held_beat_t beat);
+    bench::lanes[remote].accept(beat.data, beat.bin, beat.last, beat.alpha, beat.scale);
+  endfunction
+
   // Every remote idle and at the rate with the whole spectrum, and a new model
   function automatic void clear_sources();
     for (int remote = 0; remote < 8; remote++) begin
@@ -394,7 +437,10 @@ module tb_tromso_uih;
   endfunction
 
   function automatic void commit_beat(int remote);
-    bench::lanes[remote].accept(rx_tdata[remote], rx_tuser[remote], rx_tlast[remote], bench::alpha[remote / 2], bench::scale[remote / 2]);
+    if (hold_commits)
+      hold_beat(remote);
+    else
+      bench::lanes[remote].accept(rx_tdata[remote], rx_tuser[remote], rx_tlast[remote], bench::alpha[remote / 2], bench::scale[remote / 2]);
     accepted_beats[remote]++;
     pending[remote] = 1'b0;
     position[remote]++;
@@ -481,6 +527,23 @@ module tb_tromso_uih;
       source_step(remote);
   end
 
+  // Held beats join the model once no core edge can still miss them
+  always @(negedge clk_rx)
+    if (hold_commits && !judging)
+      for (int remote = 0; remote < 8; remote++)
+        while (held[remote].size() > 0 && held[remote][0].written < $realtime - DOUBT_WINDOW)
+          release_beat(remote, held[remote].pop_front());
+
+  // Latest clk_rx edge, for resets kept clear of it
+  realtime rx_edge_time = 0;
+  realtime rx_half_period = 0;
+
+  always @(clk_rx) begin
+    if (rx_edge_time > 0)
+      rx_half_period = $realtime - rx_edge_time;
+    rx_edge_time = $realtime;
+  end
+
   // Beats already taken at a rising edge go into the model before the reset. A
   // beat still waiting for its edge is refused by an rx reset, since tready falls
   // with the reset, but is taken by the rx side during a core reset.
@@ -3543,6 +3606,318 @@ module tb_tromso_uih;
              $realtime, offsets.num(), lowest, highest, seen);
   endtask
 
+  // RX RESET ALONE
+  // Each round stops the sources after a swept beat and asserts rst_rx_n alone a swept number of
+  // core cycles after the last write, a swept lead before a core edge. The core side may take any
+  // leading run of the beats in doubt, each once, and nothing else. The averages of their bins, of
+  // the bin in the row at each write pointer (what a drained FIFO would read again) and of the
+  // dropped tail's ends are read before the restart spectrum writes them, and again after the
+  // restart and one more spectrum, whose averages take the dither.
+  localparam int      RESET_ROUNDS = 48;
+  localparam int      DRAIN_EDGES = 8;
+  localparam realtime RESET_LEADS [6] = '{0.25, 0.5, 0.8, 1.7, 3.9, 6.3};
+  localparam realtime NEAR_EDGE = 1.0;
+
+  int      judged_bins [8][$];
+  int      resets_near_edge = 0;
+  int      beats_in_doubt = 0;
+  int      beats_taken = 0;
+  int      words_judged = 0;
+  int      stale_entries = 0;
+  realtime shortest_offset = 1.0e9;
+  realtime longest_offset = 0;
+
+  function automatic realtime core_edge_after(realtime moment);
+    realtime aim;
+    aim = core_edge_time;
+    while (aim < moment)
+      aim += core_edge_period;
+    return aim;
+  endfunction
+
+  function automatic realtime rx_edge_distance(realtime moment);
+    realtime phase;
+    phase = moment - rx_edge_time;
+    while (phase >= rx_half_period)
+      phase -= rx_half_period;
+    return (phase < rx_half_period - phase) ? phase : rx_half_period - phase;
+  endfunction
+
+  function automatic void add_bin(ref int list [$], ref string roles [$], input int bin, input string role);
+    foreach (list[index])
+      if (list[index] == bin)
+        return;
+    list.push_back(bin);
+    roles.push_back(role);
+  endfunction
+
+  task automatic stop_at_boundaries(string label);
+    realtime limit;
+    for (int remote = 0; remote < 8; remote++) begin
+      hold_left[remote] = 0;
+      stop_at_boundary[remote] = 1'b1;
+    end
+    limit = $realtime + 20000.0;
+    for (int remote = 0; remote < 8; remote++)
+      while (source_on[remote] || in_spectrum[remote] || pending[remote] || candidate[remote]) begin
+        @(negedge clk_rx);
+        if ($realtime > limit)
+          bench::fatal($sformatf("%s: remote %0d did not reach a spectrum boundary", label, remote));
+      end
+    #(DOUBT_WINDOW + 120.0);
+  endtask
+
+  // Finds the leading run of beats in doubt that one remote's words show, reports every word that
+  // no run explains, and brings the model to what the design did
+  task automatic judge_remote(int number, realtime fall, realtime lead, int remote, int in_doubt, int stale_row,
+                              held_beat_t stale, bit stale_known, realtime offset);
+    int          doubted [$];
+    string       roles [$];
+    logic [31:0] seen_average [$];
+    logic [31:0] seen_peak [$];
+    bit          peak_read [$];
+    logic [31:0] expected_average [$];
+    logic [31:0] expected_peak [$];
+    bit          expected_known [$];
+    logic [31:0] data;
+    lane_model   trial;
+    int          runs;
+    int          match;
+    int          closest;
+    int          closest_differences;
+    int          applied;
+    bit          explained;
+    string       cause;
+
+    // Bins in doubt
+    for (int index = 0; index < held[remote].size(); index++)
+      if (index < in_doubt)
+        add_bin(doubted, roles, held[remote][index].bin, "in doubt");
+    if (stale_known)
+      add_bin(doubted, roles, stale.bin, "of the row at the write pointer");
+    if (held[remote].size() > in_doubt) begin
+      add_bin(doubted, roles, held[remote][in_doubt].bin, "of the dropped tail");
+      add_bin(doubted, roles, held[remote][held[remote].size() - 1].bin, "of the dropped tail");
+    end
+
+    // A second pass of an entry moves its bin's average, so the peak is read only where the
+    // stale entry would land
+    foreach (doubted[index]) begin
+      bench::read_register(partition_address(remote / 2, AVERAGE_WORD + lane_word(remote, doubted[index])), data);
+      seen_average.push_back(data);
+      peak_read.push_back(stale_known && doubted[index] == stale.bin);
+      data = '0;
+      if (peak_read[index])
+        bench::read_register(partition_address(remote / 2, PEAK_WORD + lane_word(remote, doubted[index])), data);
+      seen_peak.push_back(data);
+    end
+
+    // Words of each run
+    // Run k takes the first k beats in doubt, and the last run takes all of them and the stale row.
+    // The dropped tail leaves every word as it is.
+    trial = new bench::lanes[remote];
+    runs = stale_known ? in_doubt + 2 : in_doubt + 1;
+    for (int run = 0; run < runs; run++) begin
+      if (run > 0 && run <= in_doubt)
+        trial.accept(held[remote][run - 1].data, held[remote][run - 1].bin, held[remote][run - 1].last,
+                     held[remote][run - 1].alpha, held[remote][run - 1].scale);
+      else if (run > in_doubt)
+        trial.accept(stale.data, stale.bin, stale.last, bench::alpha[remote / 2], bench::scale[remote / 2]);
+      foreach (doubted[index]) begin
+        expected_average.push_back(trial.average[doubted[index]]);
+        expected_peak.push_back({16'd0, trial.peak[doubted[index]]});
+        expected_known.push_back(trial.known[doubted[index]]);
+      end
+    end
+
+    // Judgement
+    match = -1;
+    closest = 0;
+    closest_differences = 1 << 30;
+    explained = 1'b0;
+    for (int run = 0; run < runs; run++) begin
+      int differences;
+      differences = 0;
+      foreach (doubted[index]) begin
+        int word;
+        word = run * doubted.size() + index;
+        if (expected_known[word] && (seen_average[index] != expected_average[word]
+                                     || (peak_read[index] && seen_peak[index] != expected_peak[word])))
+          differences++;
+      end
+      if (run > in_doubt)
+        explained = differences == 0;
+      else if (differences == 0)
+        match = run;
+      else if (differences <= closest_differences) begin
+        closest = run;
+        closest_differences = differences;
+      end
+    end
+
+    bench::checks += doubted.size() + int'(stale_known);
+    words_judged += doubted.size() + int'(stale_known);
+    applied = match;
+    if (match < 0) begin
+      cause = explained ? $sformatf(", which the stale entry of row %0d (bin %0d, taken once before) explains", stale_row, stale.bin) : "";
+      foreach (doubted[index]) begin
+        int word;
+        word = closest * doubted.size() + index;
+        if (!expected_known[word])
+          continue;
+        if (seen_average[index] != expected_average[word])
+          bench::mismatch($sformatf("rx reset %0d at %0.3f ns, remote %0d bin %0d (%s), %0.3f ns after the remote's last write and %0.2f ns before a core edge: AVERAGE with %0d of %0d beats in doubt taken%s",
+                                    number, fall, remote, doubted[index], roles[index], offset, lead, closest, in_doubt, cause),
+                          expected_average[word], seen_average[index]);
+        if (peak_read[index] && seen_peak[index] != expected_peak[word])
+          bench::mismatch($sformatf("rx reset %0d at %0.3f ns, remote %0d bin %0d (%s), %0.3f ns after the remote's last write and %0.2f ns before a core edge: PEAK with %0d of %0d beats in doubt taken%s",
+                                    number, fall, remote, doubted[index], roles[index], offset, lead, closest, in_doubt, cause),
+                          expected_peak[word], seen_peak[index]);
+      end
+      // The model follows the design, so that each later reset is judged on its own
+      applied = explained ? in_doubt + 1 : closest;
+      if (explained)
+        stale_entries++;
+    end
+
+    // Model
+    for (int index = 0; index < in_doubt && index < applied; index++)
+      release_beat(remote, held[remote][index]);
+    if (applied > in_doubt)
+      bench::lanes[remote].accept(stale.data, stale.bin, stale.last, bench::alpha[remote / 2], bench::scale[remote / 2]);
+    bench::lanes[remote].ingress_reset();
+    held[remote] = held[remote][in_doubt:$];
+    judged_bins[remote] = doubted;
+    beats_in_doubt += in_doubt;
+    beats_taken += (applied < in_doubt) ? applied : in_doubt;
+  endtask
+
+  task automatic rx_reset_round(int number);
+    int         stop;
+    int         drain;
+    realtime    lead;
+    realtime    writes [8];
+    realtime    latest;
+    realtime    aim;
+    realtime    fall;
+    int         in_doubt [8];
+    int         stale_row [8];
+    held_beat_t stale [8];
+    bit         stale_known [8];
+    int         spectra [8];
+    string      label;
+    realtime    limit;
+
+    stop = (11 * number + 5 * seed) % 32;
+    drain = number % DRAIN_EDGES;
+    lead = RESET_LEADS[(number / DRAIN_EDGES + seed) % 6];
+
+    // Stop after a swept beat
+    start_sources(8'hff);
+    wait_position(0, stop);
+    for (int remote = 0; remote < 8; remote++)
+      hold_left[remote] = 1 << 30;
+    // A beat offered at this falling edge is still written at the next rising edge
+    latest = $realtime;
+    for (int remote = 0; remote < 8; remote++) begin
+      writes[remote] = candidate[remote] ? candidate_time[remote] + RX_PERIOD / 2.0 : last_write[remote];
+      if (writes[remote] > latest)
+        latest = writes[remote];
+    end
+
+    // Aim at a core edge
+    aim = core_edge_after(latest + 0.5 + lead) + drain * core_edge_period;
+    while (rx_edge_distance(aim - lead) < 0.3)
+      aim += core_edge_period;
+    fall = aim - lead;
+    #(fall - $realtime);
+    if (lead < NEAR_EDGE)
+      resets_near_edge++;
+    for (int remote = 0; remote < 8; remote++) begin
+      if (fall - writes[remote] < shortest_offset)
+        shortest_offset = fall - writes[remote];
+      if (fall - writes[remote] > longest_offset)
+        longest_offset = fall - writes[remote];
+    end
+
+    // Reset
+    judging = 1'b1;
+    settle_candidates(1'b1);
+    rst_rx_n = 1'b0;
+    for (int remote = 0; remote < 8; remote++) begin
+      in_doubt[remote] = held[remote].size();
+      stale_row[remote] = fifo_write[remote];
+      stale[remote] = fifo_rows[remote][fifo_write[remote]];
+      stale_known[remote] = row_written[remote][fifo_write[remote]];
+      fifo_write[remote] = 0;
+    end
+    #(RX_RESET_LENGTH);
+    rst_rx_n = 1'b1;
+
+    // Tail, dropped up to and with its TLAST
+    label = $sformatf("rx reset %0d at %0.3f ns", number, fall);
+    stop_at_boundaries(label);
+    for (int remote = 0; remote < 8; remote++)
+      judge_remote(number, fall, lead, remote, in_doubt[remote], stale_row[remote], stale[remote], stale_known[remote],
+                   fall - writes[remote]);
+    judging = 1'b0;
+
+    // Restart spectrum and one more
+    for (int remote = 0; remote < 8; remote++)
+      spectra[remote] = spectrum_number[remote];
+    start_sources(8'hff);
+    limit = $realtime + 20000.0;
+    for (int remote = 0; remote < 8; remote++)
+      while (spectrum_number[remote] == spectra[remote]) begin
+        @(negedge clk_rx);
+        if ($realtime > limit)
+          bench::fatal($sformatf("%s: remote %0d sent no restart spectrum", label, remote));
+      end
+    stop_at_boundaries(label);
+    for (int remote = 0; remote < 8; remote++)
+      check_lane_state($sformatf("restart after %s, remote %0d %0.3f ns after its last write,", label, remote,
+                                 fall - writes[remote]), 8'(1) << remote, judged_bins[remote], 1'b0);
+  endtask
+
+  // rst_rx_n alone around the last write and the drain of the ingress FIFOs
+  task automatic test_rx_reset_alone();
+    realtime started;
+
+    watchdog_limit = $realtime + 3.0e6;
+    power_on();
+    for (int remote = 0; remote < 8; remote++) begin
+      held[remote] = {};
+      fifo_write[remote] = 0;
+    end
+    for (int partition = 0; partition < 4; partition++)
+      bench::write_register(partition_address(partition, CONTROL_WORD), {20'd0, 8'h20, 4'(1 + partition % 2)});
+    data_scheme = DATA_RANDOM;
+    for (int remote = 0; remote < 8; remote++) begin
+      layout[remote] = {};
+      for (int index = 0; index < 31; index++)
+        layout[remote].push_back((37 * remote + 8 * index + 3) % 255);
+      layout[remote].push_back(255);
+      start_delay[remote] = remote % 3;
+    end
+    hold_commits = 1'b1;
+    start_sources(8'hff);
+    wait_spectra(0, 3);
+
+    started = $realtime;
+    for (int number = 0; number < RESET_ROUNDS; number++)
+      rx_reset_round(number);
+
+    // Every bin once more, and no event on the way
+    for (int remote = 0; remote < 8; remote++)
+      check_lane_state("after every rx reset", 8'(1) << remote, layout[remote], 1'b1);
+    bench::expect_register("IRQ_STATUS after the rx resets", IRQ_STATUS, 32'h0, 32'hffffffff);
+    bench::expect_register("STATUS after the rx resets", STATUS, 32'h0, 32'hffffffff);
+    $display("%t rx_reset_alone: %0d resets in %0.1f us, %0d less than %0.1f ns before a core edge, %0.3f to %0.3f ns after a remote's last write; %0d beats in doubt, %0d taken; %0d words judged; %0d stale entries",
+             $realtime, RESET_ROUNDS, ($realtime - started) / 1000.0, resets_near_edge, NEAR_EDGE, shortest_offset,
+             longest_offset, beats_in_doubt, beats_taken, words_judged, stale_entries);
+    hold_commits = 1'b0;
+  endtask
+
   // A run may name several tests, separated by commas, and each one after the first starts
   // from idle sources and a power-on of its own
   function automatic void split_tests(string list, ref string tests [$]);
@@ -3584,6 +3959,7 @@ module tb_tromso_uih;
         "skew":             test_skew();
         "rearm":            test_rearm();
         "reset_ingress":    test_reset_ingress();
+        "rx_reset_alone":   test_rx_reset_alone();
         "reset_apb":        test_reset_apb();
         "reset_all":        test_reset_all();
         "silent":           test_silent();
