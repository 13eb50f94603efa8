diff -ruN a/tb/tb_tromso_uih.sv b/tb/tb_tromso_uih.sv
--- a/tb/tb_tromso_uih.sv
+++ b/tb/tb_tromso_uih.sv
@@ -135,6 +135,7 @@
   localparam logic [15:0] JOB_CYCLES = 16'h0018;
   localparam logic [15:0] COUNTS_LOW = 16'h001C;
   localparam logic [15:0] COUNTS_HIGH = 16'h0020;
+  localparam logic [15:0] EVENT_SOURCE = 16'h0024;
   localparam logic [15:0] PAIR_COUNT = 16'h0080;
   localparam logic [15:0] RESULT = 16'h1000;
   localparam logic [31:0] ID_VALUE = 32'h55494801;
@@ -246,6 +247,8 @@
   int           idle_left [8];
   int           cycle_count [8];
   int           burst_left [8];
+  int           hold_after_stall [8];
+  int           hold_left [8];
   longint       accepted_beats [8];
   longint       stall_cycles [8];
   bit           count_stalls = 1'b0;
@@ -253,7 +256,8 @@
   bit           ready_checks = 1'b0;
   int           core_reset_rx_edges = 0;
 
-  initial begin
+  // Every remote idle and at the rate with the whole spectrum, and a new model
+  function automatic void clear_sources();
     for (int remote = 0; remote < 8; remote++) begin
       pattern[remote] = PATTERN_RATE;
       alternate_phase[remote] = 1'b0;
@@ -275,9 +279,12 @@
       idle_left[remote] = 0;
       cycle_count[remote] = 0;
       burst_left[remote] = 0;
+      hold_after_stall[remote] = 0;
+      hold_left[remote] = 0;
       accepted_beats[remote] = 0;
       stall_cycles[remote] = 0;
       burst_check[remote] = 1'b0;
+      layout[remote] = {};
       for (int bin = 0; bin < 256; bin++) begin
         tone_level[remote][bin] = 0;
         layout[remote].push_back(bin);
@@ -288,7 +295,13 @@
       bench::alpha[partition] = 4'd4;
       bench::scale[partition] = 8'h20;
     end
-  end
+    data_scheme = DATA_TONES;
+    frame_cycles = 0;
+    count_stalls = 1'b0;
+  endfunction
+
+  initial
+    clear_sources();
 
   // Tone magnitudes by level: background, weak, medium, strong, full scale, low, and just
   // under full scale (power 0x7ffe0002)
@@ -424,6 +437,10 @@
       in_spectrum[remote] = 1'b1;
       position[remote] = 0;
     end
+    if (hold_left[remote] > 0) begin
+      hold_left[remote]--;
+      return;
+    end
     if (!slot_open(remote))
       return;
     bin = current_layout[remote][position[remote]];
@@ -452,6 +469,7 @@
       end else begin
         if (count_stalls)
           stall_cycles[remote]++;
+        hold_left[remote] = hold_after_stall[remote];
         if (burst_check[remote])
           bench::mismatch($sformatf("tready of remote %0d during a burst, beat %0d", remote, position[remote]), 1, 0);
       end
@@ -675,11 +693,17 @@
 
   // The rise is timed here, because a task may start waiting for it only after an access
   longint irq_rise_cycle = 0;
+  longint irq_fall_cycle = 0;
+  int     irq_changes = 0;
   bit     irq_high = 1'b0;
 
   always @(negedge clk_core) begin
     if (irq === 1'b1 && !irq_high)
       irq_rise_cycle <= core_cycles;
+    if (irq !== 1'b1 && irq_high)
+      irq_fall_cycle <= core_cycles;
+    if ((irq === 1'b1) != irq_high)
+      irq_changes <= irq_changes + 1;
     irq_high <= irq === 1'b1;
   end
 
@@ -1785,6 +1809,7 @@
 
     bench::expect_register("IRQ_STATUS after reset", IRQ_STATUS, 32'h0, 32'hffffffff);
     bench::expect_register("IRQ_ENABLE after reset", IRQ_ENABLE, 32'h0, 32'hffffffff);
+    bench::expect_register("EVENT_SOURCE after reset", EVENT_SOURCE, 32'h0, 32'hffffffff);
     bench::expect_register("STATUS after reset", STATUS, 32'h0, 32'hffffffff);
     bench::expect_register("ID after reset", ID, ID_VALUE, 32'hffffffff);
     for (int partition = 0; partition < 4; partition++)
@@ -2116,6 +2141,7 @@
     bench::expect_register("IRQ_ENABLE reset value", IRQ_ENABLE, 32'h0, 32'hffffffff);
     bench::expect_register("IRQ_STATUS reset value", IRQ_STATUS, 32'h0, 32'hffffffff);
     bench::expect_register("STATUS reset value", STATUS, 32'h0, 32'hffffffff);
+    bench::expect_register("EVENT_SOURCE reset value", EVENT_SOURCE, 32'h0, 32'hffffffff);
     for (int partition = 0; partition < 4; partition++) begin
       bench::expect_register("CONTROL reset value", partition_address(partition, CONTROL_WORD), CONTROL_RESET, 32'hffffffff);
       bench::expect_register("partition STATUS reset value", partition_address(partition, PARTITION_STATUS_WORD), 32'h0, 32'hffffffff);
@@ -2138,7 +2164,7 @@
     bench::write_register(partition_address(2, CONTROL_WORD), CONTROL_RESET);
 
     // Unmapped addresses
-    unmapped = '{16'h0024, 16'h0040, 16'h007c, 16'h00f0, 16'h0100, 16'h0800, 16'h0ffc, 16'h2000, 16'h4000, 16'h7ffc};
+    unmapped = '{16'h0028, 16'h0040, 16'h007c, 16'h00f0, 16'h0100, 16'h0800, 16'h0ffc, 16'h2000, 16'h4000, 16'h7ffc};
     foreach (unmapped[index]) begin
       bench::apb_access(1'b0, unmapped[index], '0, data, error, aborted);
       bench::check_value($sformatf("PSLVERR of read of unmapped 0x%04h", unmapped[index]), 1, error);
@@ -2150,6 +2176,10 @@
     bench::expect_register("IRQ_STATUS after unmapped writes", IRQ_STATUS, 32'h0, 32'hffffffff);
     bench::expect_register("STATUS after unmapped writes", STATUS, 32'h0, 32'hffffffff);
 
+    // EVENT_SOURCE at 0x0024 is mapped from release 1.1, so both accesses end without PSLVERR
+    bench::write_register(EVENT_SOURCE, 32'hffffffff);
+    bench::expect_register("EVENT_SOURCE after a write of ones", EVENT_SOURCE, 32'h0, 32'hffffffff);
+
     // Read-only registers ignore writes without an error
     // Memory words are unknown before their first write in a four-state
     // simulator, so the contents are compared as four-state values
@@ -2173,6 +2203,7 @@
     bench::write_register(IRQ_ENABLE, 32'h8);
     wait_irq(1'b1, 100000.0, "protocol error", cycle);
     bench::expect_register("IRQ_STATUS.error", IRQ_STATUS, 32'h8, 32'hffffffff);
+    bench::expect_register("EVENT_SOURCE after the error of remote 3", EVENT_SOURCE, 32'h20, 32'hffffffff);
     bench::write_register(IRQ_STATUS, 32'h8);
     repeat (4)
       @(negedge clk_core);
@@ -2183,6 +2214,7 @@
     error_spectrum[6] = spectrum_number[6] + 1;
     wait_spectra(6, 3);
     bench::expect_register("IRQ_STATUS.error while disabled", IRQ_STATUS, 32'h8, 32'hffffffff);
+    bench::expect_register("EVENT_SOURCE after the error of remote 6", EVENT_SOURCE, 32'ha0, 32'hffffffff);
     bench::check_value("irq while the error is disabled", 0, irq);
     bench::write_register(IRQ_ENABLE, 32'h8);
     repeat (6)
@@ -2204,6 +2236,7 @@
       bench::write_register(IRQ_STATUS, 32'hf);
     end else begin
       bench::expect_register("IRQ_STATUS overflow and error", IRQ_STATUS, 32'hc, 32'hffffffff);
+      bench::expect_register("EVENT_SOURCE after the overflow of partition 1", EVENT_SOURCE, 32'ha2, 32'hffffffff);
       bench::write_register(IRQ_STATUS, 32'h8);
       bench::expect_register("IRQ_STATUS after clearing the error only", IRQ_STATUS, 32'h4, 32'hffffffff);
       bench::check_value("irq with the overflow left", 1, irq);
@@ -2271,11 +2304,625 @@
     pause_sources(8'h0f);
   endtask
 
+  // EVENT SOURCES
+
+  typedef enum int {
+    OVERFLOW_EVENT,
+    ERROR_EVENT
+  } event_kind_t;
+
+  localparam int EVENT_PERIOD = 160;    // clk_rx cycles between the events of a steady source
+
+  function automatic int event_bit(event_kind_t kind, int partition);
+    return (kind == OVERFLOW_EVENT) ? partition : 4 + partition;
+  endfunction
+
+  function automatic logic [31:0] status_bit(event_kind_t kind);
+    return (kind == OVERFLOW_EVENT) ? 32'h4 : 32'h8;
+  endfunction
+
+  function automatic string event_name(event_kind_t kind);
+    return (kind == OVERFLOW_EVENT) ? "overflow" : "protocol error";
+  endfunction
+
+  task automatic core_tick();
+    @(negedge clk_core);
+    #0.1;
+  endtask
+
+  task automatic wait_cycle(longint cycle);
+    while (core_cycles < cycle)
+      core_tick();
+  endtask
+
+  // One event from one remote, taken from irq with only its status bit enabled. An overflow comes
+  // from a saturated lane against a partner at 19 of 20 cycles, and both then return to the rate,
+  // which lets the FIFO drain before the next access.
+  task automatic single_event(event_kind_t kind, int remote);
+    longint cycle;
+    bench::write_register(IRQ_STATUS, status_bit(kind));
+    bench::write_register(IRQ_ENABLE, status_bit(kind));
+    if (kind == ERROR_EVENT) begin
+      error_spectrum[remote] = spectrum_number[remote] + 1;
+      wait_irq(1'b1, 100000.0, $sformatf("the protocol error of remote %0d", remote), cycle);
+    end else begin
+      pattern[remote] = PATTERN_SATURATED;
+      pattern[remote ^ 1] = PATTERN_NEAR;
+      wait_irq(1'b1, 150000.0, $sformatf("the overflow of remote %0d", remote), cycle);
+      pattern[remote] = PATTERN_RATE;
+      pattern[remote ^ 1] = PATTERN_RATE;
+    end
+    #2000;
+  endtask
+
+  // Each partition's overflow and protocol error set their own EVENT_SOURCE bits, which only a
+  // write of 1 clears. IRQ_STATUS and irq go their own way.
+  task automatic test_event_source();
+    logic [31:0] expected;
+
+    watchdog_limit = $realtime + 2.0e6;
+    power_on();
+    bench::expect_register("EVENT_SOURCE reset value", EVENT_SOURCE, 32'h0, 32'hffffffff);
+    bench::write_register(EVENT_SOURCE, 32'hffffffff);
+    bench::expect_register("EVENT_SOURCE after writing ones", EVENT_SOURCE, 32'h0, 32'hffffffff);
+
+    // Own bits, one event at a time
+    start_sources(8'hff);
+    expected = '0;
+    for (int partition = 0; partition < 4; partition++) begin
+      int remote;
+      remote = 2 * partition + partition % 2;
+      single_event(ERROR_EVENT, remote);
+      expected |= 32'h10 << partition;
+      bench::expect_register($sformatf("EVENT_SOURCE after a protocol error of remote %0d", remote), EVENT_SOURCE, expected,
+                             32'hffffffff);
+      bench::expect_register($sformatf("IRQ_STATUS after a protocol error of remote %0d", remote), IRQ_STATUS, 32'h8,
+                             32'hffffffff);
+      bench::write_register(IRQ_STATUS, 32'h8);
+      bench::expect_register("EVENT_SOURCE after clearing IRQ_STATUS.error", EVENT_SOURCE, expected, 32'hffffffff);
+
+      single_event(OVERFLOW_EVENT, remote ^ 1);
+      expected |= 32'h1 << partition;
+      bench::expect_register($sformatf("EVENT_SOURCE after an overflow of remote %0d", remote ^ 1), EVENT_SOURCE, expected,
+                             32'hffffffff);
+      bench::expect_register($sformatf("IRQ_STATUS after an overflow of remote %0d", remote ^ 1), IRQ_STATUS, 32'h4,
+                             32'hffffffff);
+      bench::write_register(IRQ_STATUS, 32'h4);
+      bench::expect_register("EVENT_SOURCE after clearing IRQ_STATUS.overflow", EVENT_SOURCE, expected, 32'hffffffff);
+    end
+
+    // No enable and no irq
+    bench::write_register(IRQ_ENABLE, 32'hf);
+    repeat (4)
+      core_tick();
+    bench::check_value("irq with every EVENT_SOURCE bit set", 0, irq);
+
+    // Write one to clear, with IRQ_STATUS.error set beside it
+    single_event(ERROR_EVENT, 1);
+    bench::write_register(IRQ_ENABLE, 32'hf);
+    bench::expect_register("EVENT_SOURCE after a second error of partition 0", EVENT_SOURCE, 32'hff, 32'hffffffff);
+    bench::write_register(EVENT_SOURCE, 32'h0);
+    bench::expect_register("EVENT_SOURCE after writing 0", EVENT_SOURCE, 32'hff, 32'hffffffff);
+    bench::write_register(EVENT_SOURCE, 32'h05);
+    bench::expect_register("EVENT_SOURCE after clearing bits 0 and 2", EVENT_SOURCE, 32'hfa, 32'hffffffff);
+    bench::write_register(EVENT_SOURCE, 32'hffff_ff00);
+    bench::expect_register("EVENT_SOURCE after writing unlisted bits", EVENT_SOURCE, 32'hfa, 32'hffffffff);
+    bench::write_register(EVENT_SOURCE, 32'ha0);
+    bench::expect_register("EVENT_SOURCE after clearing bits 5 and 7", EVENT_SOURCE, 32'h5a, 32'hffffffff);
+    bench::write_register(EVENT_SOURCE, 32'h0f0f);
+    bench::expect_register("EVENT_SOURCE after clearing the overflow bits", EVENT_SOURCE, 32'h50, 32'hffffffff);
+    bench::expect_register("IRQ_STATUS after the EVENT_SOURCE writes", IRQ_STATUS, 32'h8, 32'hffffffff);
+    bench::check_value("irq after the EVENT_SOURCE writes", 1, irq);
+    bench::write_register(IRQ_STATUS, 32'h8);
+    repeat (4)
+      core_tick();
+    bench::check_value("irq after clearing IRQ_STATUS", 0, irq);
+    bench::expect_register("EVENT_SOURCE after clearing IRQ_STATUS", EVENT_SOURCE, 32'h50, 32'hffffffff);
+
+    // Cleared bits are set again by their own events
+    single_event(ERROR_EVENT, 3);
+    bench::expect_register("EVENT_SOURCE after an error of remote 3", EVENT_SOURCE, 32'h70, 32'hffffffff);
+    single_event(OVERFLOW_EVENT, 0);
+    bench::expect_register("EVENT_SOURCE after an overflow of remote 0", EVENT_SOURCE, 32'h71, 32'hffffffff);
+    bench::write_register(EVENT_SOURCE, 32'hff);
+    bench::expect_register("EVENT_SOURCE after clearing every bit", EVENT_SOURCE, 32'h0, 32'hffffffff);
+    bench::expect_register("IRQ_STATUS after clearing EVENT_SOURCE", IRQ_STATUS, 32'hc, 32'hffffffff);
+    pause_sources(8'hff);
+  endtask
+
+  // WRITE TIMING
+
+  // irq follows IRQ_STATUS and IRQ_ENABLE by one flop, so it moves two cycles after the cycle in
+  // which the register file takes a write that changes it, and two cycles after the cycle in
+  // which an event sets an enabled status bit. A write is taken a fixed number of cycles after
+  // the core cycle in which PSEL rises, or one more when PSEL rises late in that cycle. The count
+  // and the phase that splits the two are learnt from writes that move irq. EVENT_SOURCE is
+  // taken to accept its writes in the same cycle as the other top registers, which no port shows.
+  realtime core_edge_time = 0;
+  realtime core_edge_period = 0;
+  realtime select_time = 0;
+  longint  select_cycle = 0;
+  real     select_phase = 0.0;
+  int      learnt_writes = 0;
+  bit      timing_learnt = 1'b0;
+  int      fewest_cycles = 0;
+  real     early_phase [2];       // first and last PSEL phase of writes taken after fewest_cycles
+  real     late_phase [2];        // the same for one cycle more
+
+  always @(posedge clk_core) begin
+    if (core_edge_time > 0)
+      core_edge_period = $realtime - core_edge_time;
+    core_edge_time = $realtime;
+  end
+
+  always @(posedge apb_psel) begin
+    select_time = $realtime;
+    select_cycle = core_cycles;
+    select_phase = ($realtime - core_edge_time) / core_edge_period;
+  end
+
+  // The earliest and latest cycle of a write whose PSEL rises at the given cycle and phase
+  function automatic void predict_write(longint cycle, real phase, output longint earliest, output longint latest);
+    earliest = cycle + fewest_cycles + ((phase >= late_phase[0]) ? 1 : 0);
+    latest = cycle + fewest_cycles + ((phase > early_phase[1]) ? 1 : 0);
+  endfunction
+
+  // Learns from the last write, which irq has shown taken in the given cycle. Once the timing is
+  // learnt, every such write must also fall where it predicts.
+  function automatic void learn_write(longint taken, string what);
+    longint earliest;
+    longint latest;
+    int cycles;
+    cycles = int'(taken - select_cycle);
+    if (timing_learnt) begin
+      predict_write(select_cycle, select_phase, earliest, latest);
+      if (taken < earliest || taken > latest)
+        bench::mismatch($sformatf("cycles from PSEL to %s at PSEL phase %.3f, %0d to %0d", what, select_phase,
+                                  earliest - select_cycle, latest - select_cycle), earliest - select_cycle, cycles);
+    end
+    if (learnt_writes == 0 || (cycles == fewest_cycles - 1 && late_phase[0] > late_phase[1])) begin
+      late_phase = (learnt_writes == 0) ? '{1.0, 0.0} : early_phase;
+      early_phase = '{select_phase, select_phase};
+      fewest_cycles = cycles;
+    end else if (cycles == fewest_cycles) begin
+      early_phase = '{(select_phase < early_phase[0]) ? select_phase : early_phase[0],
+                      (select_phase > early_phase[1]) ? select_phase : early_phase[1]};
+    end else if (cycles == fewest_cycles + 1) begin
+      late_phase = '{(select_phase < late_phase[0]) ? select_phase : late_phase[0],
+                     (select_phase > late_phase[1]) ? select_phase : late_phase[1]};
+    end else begin
+      bench::mismatch($sformatf("cycles from PSEL to %s, one of %0d and %0d", what, fewest_cycles, fewest_cycles + 1),
+                      fewest_cycles, cycles);
+    end
+    if (early_phase[1] >= late_phase[0])
+      bench::mismatch($sformatf("PSEL phases of writes taken after %0d cycles and after one more overlap", fewest_cycles),
+                      0, 1);
+    learnt_writes++;
+  endfunction
+
+  // A write that must move irq, and the cycle in which it was taken
+  task automatic irq_write(logic [15:0] address, logic [31:0] data, string what, output longint taken);
+    bit level;
+    int changes;
+    level = irq_high;
+    changes = irq_changes;
+    bench::write_register(address, data);
+    core_tick();
+    if (irq_changes != changes + 1 || irq_high == level)
+      bench::fatal($sformatf("irq did not move once for %s", what));
+    taken = (level ? irq_fall_cycle : irq_rise_cycle) - 2;
+    learn_write(taken, what);
+  endtask
+
+  // IRQ_ENABLE toggled against a set IRQ_STATUS.error, with PSEL rising at spread phases. A write
+  // right after another waits for the bridge to close the last one, so they are spaced.
+  task automatic learn_write_timing(int writes);
+    longint taken;
+    single_event(ERROR_EVENT, 0);
+    for (int index = 0; index < writes; index++) begin
+      #(200.0 + APB_PERIOD * (index % 3) + 0.9 * index);
+      irq_write(IRQ_ENABLE, (index % 2) ? 32'h8 : 32'h0, "an IRQ_ENABLE write", taken);
+    end
+    timing_learnt = 1'b1;
+    $display("%t top register writes taken %0d or %0d core cycles after the cycle in which PSEL rises, split at phase %.3f to %.3f",
+             $realtime, fewest_cycles, fewest_cycles + 1, early_phase[1], late_phase[0]);
+  endtask
+
+  // The falling clk_apb edge nearest ahead at which PSEL can rise for a write taken in the given
+  // cycle for certain, or 0 when none can
+  function automatic realtime edge_for(longint cycle);
+    realtime first_edge;
+    first_edge = select_time + APB_PERIOD * $ceil(($realtime + 2.0 - select_time) / APB_PERIOD);
+    for (int step = 0; step < 400; step++) begin
+      realtime apb_edge;
+      real cycles_ahead;
+      longint earliest;
+      longint latest;
+      apb_edge = first_edge + APB_PERIOD * step;
+      cycles_ahead = (apb_edge - core_edge_time) / core_edge_period;
+      predict_write(core_cycles + longint'($floor(cycles_ahead)), cycles_ahead - $floor(cycles_ahead), earliest, latest);
+      if (earliest == cycle && latest == cycle)
+        return apb_edge;
+      if (earliest > cycle)
+        return 0;
+    end
+    return 0;
+  endfunction
+
+  // Issues a write taken at one of the given distances before a cycle, the first that a clk_apb
+  // edge allows, and returns the cycles in which it may be taken
+  task automatic aimed_write(logic [15:0] address, logic [31:0] data, longint cycle, int distances [$],
+                             output longint earliest, output longint latest);
+    realtime apb_edge;
+    apb_edge = 0;
+    foreach (distances[index])
+      if (apb_edge == 0)
+        apb_edge = edge_for(cycle - distances[index]);
+    if (apb_edge == 0)
+      bench::fatal($sformatf("no clk_apb edge gives a write near cycle %0d", cycle));
+    #(apb_edge - 1.0 - $realtime);
+    bench::write_register(address, data);
+    predict_write(select_cycle, select_phase, earliest, latest);
+  endtask
+
+  // SAME-CYCLE SWEEPS
+
+  // A steady source gives one event every EVENT_PERIOD clk_rx cycles. An overflow comes from a
+  // saturated lane that pauses for 5 cycles after each stall, against a partner at 19 of 20
+  // cycles, and a protocol error from spectra of bins 0 to 159 that end with TLAST on bin 159.
+  task automatic steady_source(event_kind_t kind, int remote, int delay);
+    if (kind == OVERFLOW_EVENT) begin
+      pattern[remote] = PATTERN_SATURATED;
+      pattern[remote ^ 1] = PATTERN_NEAR;
+      hold_after_stall[remote] = 5;
+      start_delay[remote] = delay;
+      start_delay[remote ^ 1] = delay;
+      start_sources(8'b11 << (remote & 6));
+    end else begin
+      layout[remote] = {};
+      for (int bin = 0; bin < EVENT_PERIOD; bin++)
+        layout[remote].push_back(bin);
+      pattern[remote] = PATTERN_SATURATED;
+      start_delay[remote] = delay;
+      start_sources(8'b1 << remote);
+    end
+  endtask
+
+  task automatic quiet_sources();
+    pause_sources(8'hff);
+    for (int remote = 0; remote < 8; remote++) begin
+      pattern[remote] = PATTERN_RATE;
+      hold_after_stall[remote] = 0;
+      hold_left[remote] = 0;
+      start_delay[remote] = 0;
+      layout[remote] = {};
+      for (int bin = 0; bin < 256; bin++)
+        layout[remote].push_back(bin);
+    end
+  endtask
+
+  // The setting cycle of a steady source's event, a number of events ahead of the last one seen,
+  // from the mean period since a first event. A source can slip by some cycles, so the first
+  // event moves to any event seen more than 2 cycles away from its prediction.
+  function automatic longint next_event(longint first, longint last, int events, int ahead);
+    real period;
+    period = (events > 0) ? real'(last - first) / events : EVENT_PERIOD * RX_PERIOD / core_edge_period;
+    return first + longint'(period * (events + ahead));
+  endfunction
+
+  function automatic void track_event(longint seen, longint predicted, int ahead, inout longint first, inout int events);
+    if (seen > predicted + 2 || seen < predicted - 2) begin
+      first = seen;
+      events = 0;
+    end else begin
+      events += ahead;
+    end
+  endfunction
+
+  // Clears of EVENT_SOURCE are aimed at the cycle in which the next event of a steady source sets
+  // the status bits, or at most 2 cycles away, taking the event one cycle before the write as
+  // often as in the write's cycle. irq gives that cycle, since IRQ_STATUS is
+  // cleared between the events, and the write timing gives the write's. The bit must be set when
+  // the event comes in the write's cycle or later. A protocol error of another partition half a
+  // period away sets a second bit, which every write also clears.
+  task automatic source_sweep(event_kind_t kind, int remote, int witness, int trials, inout int collisions);
+    int seen [int];
+    int partition;
+    int other;
+    int unsure;
+    int events;
+    longint first_cycle;
+    longint set_cycle;
+    longint cycle;
+    longint taken;
+    logic [31:0] cleared;
+    logic [31:0] data;
+    string label;
+
+    partition = remote / 2;
+    other = witness / 2;
+    label = $sformatf("%s of remote %0d against a clear of EVENT_SOURCE", event_name(kind), remote);
+    cleared = (32'h1 << event_bit(kind, partition)) | (32'h1 << event_bit(ERROR_EVENT, other));
+    unsure = 0;
+
+    bench::write_register(EVENT_SOURCE, 32'hff);
+    bench::write_register(IRQ_STATUS, 32'hf);
+    bench::write_register(IRQ_ENABLE, status_bit(kind));
+    steady_source(kind, remote, 0);
+    wait_irq(1'b1, 200000.0, {label, ", first event"}, cycle);
+    steady_source(ERROR_EVENT, witness, EVENT_PERIOD / 2);
+    set_cycle = cycle - 2;
+
+    // The first overflow comes when the FIFO first fills, off the steady period, so the period is
+    // taken from the second event on
+    for (int trial = -2; trial < trials; trial++) begin
+      longint earliest;
+      longint latest;
+      longint aim;
+      logic [31:0] expected;
+
+      // Clear IRQ_STATUS after the witness's event, so that irq shows the next one
+      wait_cycle(set_cycle + longint'(0.75 * EVENT_PERIOD * RX_PERIOD / core_period));
+      irq_write(IRQ_STATUS, 32'hc, "an IRQ_STATUS clear", taken);
+      if (trial < 0) begin
+        wait_irq(1'b1, 10000.0, {label, ", event before the trials"}, cycle);
+        set_cycle = cycle - 2;
+        if (trial == -2) begin
+          first_cycle = set_cycle;
+          events = 0;
+        end else begin
+          track_event(set_cycle, next_event(first_cycle, first_cycle, 0, 1), 1, first_cycle, events);
+        end
+        continue;
+      end
+
+      aim = next_event(first_cycle, set_cycle, events, 1);
+      if ((seen.exists(0) ? seen[0] : 0) <= (seen.exists(-1) ? seen[-1] : 0))
+        aimed_write(EVENT_SOURCE, cleared, aim, '{0, -1, 1, -2, 2}, earliest, latest);
+      else
+        aimed_write(EVENT_SOURCE, cleared, aim, '{-1, 0, 1, -2, 2}, earliest, latest);
+      wait_irq(1'b1, 10000.0, $sformatf("%s, trial %0d", label, trial), cycle);
+      set_cycle = cycle - 2;
+      track_event(set_cycle, aim, 1, first_cycle, events);
+      bench::read_register(EVENT_SOURCE, data);
+      if (set_cycle >= earliest && set_cycle < latest) begin
+        unsure++;
+      end else begin
+        int measured;
+        measured = int'(set_cycle - latest);
+        expected = (measured >= 0) ? (32'h1 << event_bit(kind, partition)) : 32'h0;
+        bench::check_value($sformatf("EVENT_SOURCE after the %s, event %0d cycles after the write", label, measured),
+                           expected, data);
+        if (earliest != latest)
+          unsure++;
+        else if (seen.exists(measured))
+          seen[measured]++;
+        else
+          seen[measured] = 1;
+      end
+      bench::expect_register({"IRQ_STATUS after the ", label}, IRQ_STATUS, status_bit(kind), 32'hffffffff);
+      if (core_cycles > set_cycle + longint'(0.4 * EVENT_PERIOD * RX_PERIOD / core_period))
+        bench::fatal($sformatf("%s: the reads of trial %0d met the witness's event", label, trial));
+    end
+
+    $display("%t %s: event in the write's cycle %0d times, one cycle before %0d, one after %0d, of %0d (%0d unsure)",
+             $realtime, label, seen.exists(0) ? seen[0] : 0, seen.exists(-1) ? seen[-1] : 0, seen.exists(1) ? seen[1] : 0,
+             trials, unsure);
+    if (!seen.exists(0))
+      bench::mismatch({label, ": no write met the event in its cycle"}, 1, 0);
+    if (!seen.exists(-1))
+      bench::mismatch({label, ": no write came one cycle after the event"}, 1, 0);
+    if (seen.exists(0))
+      collisions += seen[0];
+    quiet_sources();
+  endtask
+
+  // Clears of IRQ_STATUS against the events of a steady source, every second event from the
+  // third on. The event between two trials is seen on irq with its bit cleared before it, and
+  // the next is the aim.
+  // irq then shows the outcome: it keeps high when the event comes in the write's cycle, falls
+  // and rises again when the event comes later, and falls for good when it came before. The
+  // source's EVENT_SOURCE bit stays set all along.
+  task automatic status_sweep(event_kind_t kind, int remote, int trials, inout int collisions);
+    int kept;
+    int later;
+    int earlier;
+    int partition;
+    int events;
+    longint first_cycle;
+    longint set_cycle;
+    longint aim;
+    longint cycle;
+    longint taken;
+    string label;
+
+    partition = remote / 2;
+    label = $sformatf("%s of remote %0d against a clear of IRQ_STATUS", event_name(kind), remote);
+    kept = 0;
+    later = 0;
+    earlier = 0;
+
+    bench::write_register(EVENT_SOURCE, 32'hff);
+    bench::write_register(IRQ_STATUS, 32'hf);
+    bench::write_register(IRQ_ENABLE, status_bit(kind));
+    steady_source(kind, remote, 0);
+    wait_irq(1'b1, 200000.0, {label, ", first event"}, cycle);
+    set_cycle = cycle - 2;
+    wait_cycle(set_cycle + longint'(0.75 * EVENT_PERIOD * RX_PERIOD / core_period));
+    irq_write(IRQ_STATUS, status_bit(kind), "an IRQ_STATUS clear", taken);
+    wait_irq(1'b1, 10000.0, {label, ", event before the trials"}, cycle);
+    first_cycle = cycle - 2;
+    set_cycle = first_cycle;
+    events = 0;
+    aim = first_cycle;
+
+    for (int trial = 0; trial < trials; trial++) begin
+      longint earliest;
+      longint latest;
+      int changes;
+      logic [31:0] expected;
+
+      wait_cycle(aim + longint'(0.75 * EVENT_PERIOD * RX_PERIOD / core_period));
+      if (irq_high)
+        irq_write(IRQ_STATUS, status_bit(kind), "an IRQ_STATUS clear", taken);
+      else
+        bench::write_register(IRQ_STATUS, status_bit(kind));
+      wait_irq(1'b1, 10000.0, $sformatf("%s, event before trial %0d", label, trial), cycle);
+      track_event(cycle - 2, next_event(first_cycle, set_cycle, events, (trial == 0) ? 1 : 2), (trial == 0) ? 1 : 2,
+                  first_cycle, events);
+      set_cycle = cycle - 2;
+
+      changes = irq_changes;
+      aim = next_event(first_cycle, set_cycle, events, 1);
+      if (trial % 4 == 3)
+        aimed_write(IRQ_STATUS, status_bit(kind), aim, '{1, 2, -1, 0}, earliest, latest);
+      else
+        aimed_write(IRQ_STATUS, status_bit(kind), aim, '{0, -1, 1, -2, 2}, earliest, latest);
+      wait_cycle(aim + 8);
+      if (irq_changes == changes) begin
+        kept++;
+        expected = status_bit(kind);
+      end else begin
+        taken = irq_fall_cycle - 2;
+        learn_write(taken, "an IRQ_STATUS clear");
+        if (irq_changes == changes + 2) begin
+          later++;
+          expected = status_bit(kind);
+        end else begin
+          earlier++;
+          expected = 32'h0;
+        end
+      end
+      bench::expect_register($sformatf("IRQ_STATUS after the %s, trial %0d", label, trial), IRQ_STATUS, expected, 32'hffffffff);
+      bench::expect_register($sformatf("EVENT_SOURCE after the %s, trial %0d", label, trial), EVENT_SOURCE,
+                             32'h1 << event_bit(kind, partition), 32'hffffffff);
+    end
+
+    $display("%t %s: irq kept high %0d times, fell and rose %0d times, fell for good %0d times, of %0d", $realtime, label,
+             kept, later, earlier, trials);
+    if (kept == 0)
+      bench::mismatch({label, ": no write met the event in its cycle"}, 1, 0);
+    collisions += kept;
+    quiet_sources();
+  endtask
+
+  // An event and the write-one-to-clear of its own bit in the same core cycle, for both kinds in
+  // every partition, and for IRQ_STATUS beside EVENT_SOURCE
+  task automatic test_event_same_cycle();
+    int collisions;
+
+    watchdog_limit = $realtime + 3.0e6;
+    power_on();
+    start_sources(8'hff);
+    learn_write_timing(24);
+    quiet_sources();
+    collisions = 0;
+    for (int partition = 0; partition < 4; partition++) begin
+      int witness;
+      witness = 2 * ((partition + 1) % 4) + partition % 2;
+      source_sweep(OVERFLOW_EVENT, 2 * partition + partition % 2, witness, 12, collisions);
+      source_sweep(ERROR_EVENT, 2 * partition + 1 - partition % 2, witness, 12, collisions);
+    end
+    status_sweep(OVERFLOW_EVENT, 5, 12, collisions);
+    status_sweep(ERROR_EVENT, 2, 12, collisions);
+    $display("%t %0d writes met their event in the same cycle, %0d writes timed from irq", $realtime, collisions,
+             learnt_writes);
+  endtask
+
+  // rst_apb_n alone keeps EVENT_SOURCE and rst_core_n alone clears it, each in mid-traffic and
+  // followed at once by a read of it
+  task automatic test_event_resets();
+    logic [31:0] expected;
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+
+    watchdog_limit = $realtime + 2.0e6;
+    power_on();
+    start_sources(8'hff);
+    single_event(ERROR_EVENT, 2);
+    single_event(OVERFLOW_EVENT, 7);
+    single_event(ERROR_EVENT, 6);
+    expected = 32'ha8;
+    bench::expect_register("EVENT_SOURCE before the resets", EVENT_SOURCE, expected, 32'hffffffff);
+
+    // APB resets on an idle bus, in a read of EVENT_SOURCE and in writes that clear bit 3
+    for (int trial = 0; trial < 8; trial++) begin
+      logic [31:0] earlier;
+      wait_position(0, 30 + 27 * trial);
+      #(1.9 * trial);
+      earlier = expected;
+      case (trial % 4)
+        0: pulse_apb_reset(APB_RESET_LENGTH);
+        1, 2, 3:
+          fork
+            bench::apb_access(trial % 4 == 3, EVENT_SOURCE, 32'h08, data, error, aborted);
+            begin
+              while (apb_psel !== 1'b1)
+                #0.5;
+              #(APB_PERIOD * (trial % 4) + 2.3 * (trial % 5) + 0.5);
+              pulse_apb_reset(APB_RESET_LENGTH);
+            end
+          join
+      endcase
+      bench::apb_access(1'b0, EVENT_SOURCE, '0, data, error, aborted);
+      bench::check_value($sformatf("PSLVERR of the EVENT_SOURCE read right after rst_apb_n, trial %0d", trial), 0, error);
+      if (trial % 4 == 3 && data == (earlier & ~32'h08))
+        expected = data;
+      bench::check_value($sformatf("EVENT_SOURCE read right after rst_apb_n, trial %0d", trial), expected, data);
+      bench::expect_register("IRQ_ENABLE after rst_apb_n", IRQ_ENABLE, status_bit(ERROR_EVENT), 32'hffffffff);
+      if (expected != earlier)
+        $display("%t trial %0d: the write cut by rst_apb_n cleared bit 3", $realtime, trial);
+    end
+    if (expected[3]) begin
+      bench::write_register(EVENT_SOURCE, 32'h08);
+      expected = 32'ha0;
+    end
+    bench::expect_register("EVENT_SOURCE after the APB resets", EVENT_SOURCE, expected, 32'hffffffff);
+
+    // Core resets, each after an event of another partition
+    for (int trial = 0; trial < 4; trial++) begin
+      single_event(trial % 2 ? OVERFLOW_EVENT : ERROR_EVENT, 2 * trial + 1);
+      expected |= 32'h1 << event_bit(trial % 2 ? OVERFLOW_EVENT : ERROR_EVENT, trial);
+      bench::expect_register($sformatf("EVENT_SOURCE before rst_core_n %0d", trial), EVENT_SOURCE, expected, 32'hffffffff);
+      wait_position(1, 40 + 50 * trial);
+      #(2.3 * trial);
+      pulse_core_reset(CORE_RESET_LENGTH);
+      bench::apb_access(1'b0, EVENT_SOURCE, '0, data, error, aborted);
+      if (error)
+        bench::check_value("PRDATA with PSLVERR right after rst_core_n", 0, data);
+      else
+        bench::check_value("EVENT_SOURCE right after rst_core_n", 0, data);
+      repeat (6)
+        @(negedge clk_apb);
+      expected = '0;
+      bench::expect_register("EVENT_SOURCE after rst_core_n", EVENT_SOURCE, expected, 32'hffffffff);
+      bench::expect_register("IRQ_STATUS after rst_core_n", IRQ_STATUS, 32'h0, 32'hffffffff);
+    end
+    single_event(OVERFLOW_EVENT, 4);
+    bench::expect_register("EVENT_SOURCE after an overflow that follows rst_core_n", EVENT_SOURCE, 32'h04, 32'hffffffff);
+    pause_sources(8'hff);
+  endtask
+
+  // A run may name several tests, separated by commas, and each one after the first starts
+  // from idle sources and a power-on of its own
+  function automatic void split_tests(string list, ref string tests [$]);
+    int start;
+    start = 0;
+    for (int index = 0; index <= list.len(); index++)
+      if (index == list.len() || list[index] == ",") begin
+        tests.push_back(list.substr(start, index - 1));
+        start = index + 1;
+      end
+  endfunction
+
   initial begin
+    string tests [$];
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     $display("test %s seed %0d", test_name, seed);
-    if (test_name == "reset_all") begin
+    split_tests(test_name, tests);
+    if (tests[0] == "reset_all") begin
       rst_core_n = 1'b1;
       rst_rx_n = 1'b1;
       rst_apb_n = 1'b1;
@@ -2284,21 +2931,31 @@
       rst_rx_n = 1'b0;
       rst_apb_n = 1'b0;
     end
-    case (test_name)
-      "workload":      test_workload();
-      "saturation":    test_saturation();
-      "traffic":       test_traffic();
-      "repeat":        test_repeat();
-      "skew":          test_skew();
-      "rearm":         test_rearm();
-      "reset_ingress": test_reset_ingress();
-      "reset_apb":     test_reset_apb();
-      "reset_all":     test_reset_all();
-      "silent":        test_silent();
-      "dither":        test_dither();
-      "events":        test_events();
-      default:         bench::fatal($sformatf("unknown test '%s'", test_name));
-    endcase
+    foreach (tests[index]) begin
+      if (index > 0) begin
+        pause_sources(8'hff);
+        clear_sources();
+        bench::apb_back_to_back = 1'b0;
+      end
+      case (tests[index])
+        "workload":         test_workload();
+        "saturation":       test_saturation();
+        "traffic":          test_traffic();
+        "repeat":           test_repeat();
+        "skew":             test_skew();
+        "rearm":            test_rearm();
+        "reset_ingress":    test_reset_ingress();
+        "reset_apb":        test_reset_apb();
+        "reset_all":        test_reset_all();
+        "silent":           test_silent();
+        "dither":           test_dither();
+        "events":           test_events();
+        "event_source":     test_event_source();
+        "event_same_cycle": test_event_same_cycle();
+        "event_resets":     test_event_resets();
+        default:            bench::fatal($sformatf("unknown test '%s'", tests[index]));
+      endcase
+    end
     finish_run();
   end
 
