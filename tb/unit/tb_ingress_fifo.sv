`timescale 1ns/1fs

module tb_ingress_fifo;

  // CLOCKS AND LIMITS
  localparam realtime CORE_PERIOD_NOMINAL = 7.1429;
  localparam realtime RX_PERIOD = 16.276;
  localparam realtime RX_RESET_LENGTH = 66.0;
  localparam realtime CORE_RESET_LENGTH = 80.0;
  localparam realtime EDGE_CLEARANCE = 0.00005;  // keeps reset edges off the clock edges
  localparam int      REFERENCE_DEPTH = 32;
  localparam int      SPECIFIED_FILL = 20;       // release 1.1 write-side fill of specified operation
  localparam int      READY_RISE_LIMIT = 8;      // rx cycles after the later release
  localparam int      RESET_SETTLE = 3;          // edges for an rx reset to cross, one more with late bits
  localparam int      STALL_REPORT_CYCLES = 4;   // rx cycles for a stall to reach stall_seen
  localparam int      SPECTRUM = 256;
  localparam int      SPECIFIED_GAP = 32;        // rx cycles without tvalid after a spectrum at full rate
  localparam int      DRAIN_TIMEOUT = 200000;    // core cycles
  localparam int      MESSAGE_LIMIT = 30;
  localparam int      ABORT_LIMIT = 5000;

  realtime core_period = CORE_PERIOD_NOMINAL;
  realtime core_phase;
  realtime rx_phase;
  int      design_depth = 24;
  string   tests = "random,spectra,idle,pops,burst,double_burst,overload,reset";
  int      bursts = 24;
  int      spectrum_gap = SPECIFIED_GAP;
  bit      judge_short_gaps;
  bit      nominal;
  bit      compare = 1'b1;   // off where the two FIFOs' synchronizers differ in latency
  int      reset_settle = RESET_SETTLE;

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_rx_n = 1'b1;
  logic core_reset_n;
  logic rx_reset_n;

  // RX RESET ARRIVALS
  // The design FIFOs take rst_rx_n through a delay for each side, at the rx reset synchronizer and at
  // the core side's raw input. Only the skew test sets the delays, and the reference FIFOs see the pin.
  // The delays and the second synchronizer are placed after the sequence.
  realtime rx_side_delay = 0.0;
  realtime core_side_delay = 0.0;
  logic    rst_rx_rx_side_n = 1'b1;
  logic    rst_rx_core_side_n = 1'b1;
  logic    design_rx_reset_n;

  // PORTS
  // Index 2 * lane is the lane's release 1.1 FIFO, 2 * lane + 1 the design's.
  logic [3:0]  tvalid = '0;
  logic [40:0] tbeat [4];
  wire  [3:0]  tready;
  wire  [3:0]  core_ready;
  wire  [3:0]  head_valid;
  wire  [40:0] head_data [4];
  wire  [3:0]  pop;
  wire  [3:0]  stall_seen;
  logic [1:0]  pop_enable = '0;
  wire  [5:0]  reference_fill [2];

  reset_synchronizer u_core_reset_sync (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_rx_reset_sync (
    .clock       (clk_rx),
    .reset_in_n  (rst_rx_n),
    .scan_mode   (1'b0),
    .reset_out_n (rx_reset_n)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam int REFERENCE = 2 * lane;
    localparam int DESIGN = 2 * lane + 1;

    ingress_fifo_v1_1 u_reference (
      .rx_clock         (clk_rx),
      .rx_reset_n       (rx_reset_n),
      .core_reset_raw_n (rst_core_n),
      .rx_tdata         (tbeat[REFERENCE][31:0]),
      .rx_tuser         (tbeat[REFERENCE][39:32]),
      .rx_tlast         (tbeat[REFERENCE][40]),
      .rx_tvalid        (tvalid[REFERENCE]),
      .rx_tready        (tready[REFERENCE]),
      .core_clock       (clk_core),
      .core_reset_n     (core_reset_n),
      .rx_reset_raw_n   (rst_rx_n),
      .core_ready       (core_ready[REFERENCE]),
      .head_valid       (head_valid[REFERENCE]),
      .head_data        (head_data[REFERENCE]),
      .pop              (pop[REFERENCE]),
      .stall_seen       (stall_seen[REFERENCE])
    );

    ingress_fifo u_design (
      .rx_clock         (clk_rx),
      .rx_reset_n       (design_rx_reset_n),
      .core_reset_raw_n (rst_core_n),
      .rx_tdata         (tbeat[DESIGN][31:0]),
      .rx_tuser         (tbeat[DESIGN][39:32]),
      .rx_tlast         (tbeat[DESIGN][40]),
      .rx_tvalid        (tvalid[DESIGN]),
      .rx_tready        (tready[DESIGN]),
      .core_clock       (clk_core),
      .core_reset_n     (core_reset_n),
      .rx_reset_raw_n   (rst_rx_core_side_n),
      .core_ready       (core_ready[DESIGN]),
      .head_valid       (head_valid[DESIGN]),
      .head_data        (head_data[DESIGN]),
      .pop              (pop[DESIGN]),
`ifndef INGRESS_FIFO_WITHOUT_SCAN
      .scan_en          (1'b0),
`endif
      .stall_seen       (stall_seen[DESIGN])
    );

    // The reference's own count decides whether the design must match it.
    assign reference_fill[lane] = u_reference.fill_next;

    assign pop[REFERENCE] = pop_enable[lane] & head_valid[REFERENCE];
    assign pop[DESIGN]    = pop_enable[lane] & head_valid[DESIGN];
  end

  // MESSAGES
  int errors = 0;
  int passed = 0;
  int failed = 0;

  // A FIFO that stops delivering would otherwise run every drain to its timeout.
  function automatic void fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) $error("%s", message);
    else if (errors == MESSAGE_LIMIT + 1) $display("further failures are counted, not printed");
    if (errors == ABORT_LIMIT) begin
      $display("tb_ingress_fifo: stopped after %0d failures", errors);
      $display("tb_ingress_fifo: %0d passed, %0d failed", passed, failed + 1);
      $fatal(1, "tb_ingress_fifo: %0d failures", errors);
    end
  endfunction

  function automatic string fifo_name(input int index);
    if (index % 2 != 0) return $sformatf("lane %0d design", index / 2);
    return $sformatf("lane %0d reference", index / 2);
  endfunction

  function automatic int capacity(input int index);
    return index % 2 != 0 ? design_depth : REFERENCE_DEPTH;
  endfunction

  // TRAFFIC PATTERNS
  // A pattern alternates active runs and gaps. In an active run each cycle is taken with the given
  // chance, and only every stride-th cycle counts (lane 0 on even cycles, lane 1 on odd ones).
  // Channels 0 and 1 offer beats to lanes 0 and 1, channels 2 and 3 pop them.
  typedef struct {
    int percent;
    int on_min;
    int on_max;
    int off_min;
    int off_max;   // 0 for no gaps
    int stride;
  } pattern_t;

  pattern_t pattern [4];
  int       run_left [4];
  bit       run_active [4];

  function automatic pattern_t make_pattern(input int percent, input int on_min = 1, input int on_max = 1,
                                            input int off_min = 0, input int off_max = 0,
                                            input int stride = 1);
    pattern_t result;
    result.percent = percent;
    result.on_min  = on_min;
    result.on_max  = on_max;
    result.off_min = off_min;
    result.off_max = off_max;
    result.stride  = stride;
    return result;
  endfunction

  function automatic void set_pattern(input int channel, input pattern_t value);
    pattern[channel]    = value;
    run_left[channel]   = 0;
    run_active[channel] = 1'b0;
  endfunction

  function automatic bit draw(input int channel, input longint cycle);
    pattern_t p = pattern[channel];
    if (p.off_max == 0) begin
      run_active[channel] = 1'b1;
    end else begin
      while (run_left[channel] == 0) begin
        run_active[channel] = !run_active[channel];
        run_left[channel] = run_active[channel] ? $urandom_range(p.on_max, p.on_min)
                                                : $urandom_range(p.off_max, p.off_min);
      end
      run_left[channel]--;
    end
    if (p.stride > 1 && (cycle + longint'(channel[0])) % longint'(p.stride) != 0) return 1'b0;
    return run_active[channel] && $urandom_range(99, 0) < p.percent;
  endfunction

  // BEAT SOURCES
  // Each lane has one list of beats. Both FIFOs of a lane take it in order, each at its own pace,
  // so that they see the same stream even after their tready parts.
  logic [40:0] beats [2][$];
  int          sent [4];
  int          serial [2];
  longint      rx_cycle = 0;
  longint      core_cycle = 0;
  longint      stall_start [4];
  int          stall_episodes_cut [4];
  int          source_gap = 0;   // rx cycles each source stays idle after a TLAST beat
  int          gap_left [4];

  // tdata is a bijection of the serial number, so every beat of a lane is unique.
  function automatic logic [31:0] beat_data(input int lane);
    logic [31:0] value = 32'(serial[lane]) * 32'h9E3779B1 ^ (lane != 0 ? 32'h5A5A_A5A5 : 32'h0);
    serial[lane]++;
    return value;
  endfunction

  function automatic void add_random(input int lane, input int count);
    repeat (count) beats[lane].push_back({$urandom_range(63, 0) == 0, 8'($urandom), beat_data(lane)});
  endfunction

  function automatic void add_spectra(input int lane, input int count);
    repeat (count)
      for (int bin = 0; bin < SPECTRUM; bin++)
        beats[lane].push_back({bin == SPECTRUM - 1, 8'(bin), beat_data(lane)});
  endfunction

  function automatic bit sources_done();
    for (int index = 0; index < 4; index++)
      if (sent[index] < beats[index / 2].size() || tvalid[index]) return 1'b0;
    return 1'b1;
  endfunction

  // RESET BOOKKEEPING
  // The generation counts every start and end of a reset episode. A beat keeps the generation in
  // which it was accepted, and beats of an older generation are dropped once core_ready is low.
  int  generation = 0;
  bit  in_reset = 1'b0;
  int  rx_edges_since = 0;
  int  core_edges_since = 0;
  int  core_reset_rx_edges = 0;  // rx edges since rst_core_n fell
  int  core_reset_edges_checked = 0;
  int  core_reset_beats_refused = 0;  // beats waiting at the first edge
  bit  ready_pending [4];
  int  ready_rise_worst = 0;
  int  reset_episodes = 0;
  bit  outputs_known = 1'b0;

  function automatic void note_resets();
    bit active = !(rst_rx_n && rst_core_n);
    if (active == in_reset) return;
    generation++;
    in_reset = active;
    rx_edges_since = 0;
    core_edges_since = 0;
    if (active) begin
      reset_episodes++;
      for (int index = 0; index < 4; index++)
        if (rx_cycle - stall_start[index] <= STALL_REPORT_CYCLES) stall_episodes_cut[index]++;
    end else for (int index = 0; index < 4; index++) ready_pending[index] = 1'b1;
  endfunction

  task automatic pulse_resets(input bit rx, input bit core, input realtime core_delay = 0.0);
    realtime rx_length = RX_RESET_LENGTH + $urandom_range(60000, 0) / 1000.0;
    realtime core_length = CORE_RESET_LENGTH + $urandom_range(60000, 0) / 1000.0;
    #(EDGE_CLEARANCE);
    fork
      if (rx) begin
        rst_rx_n = 1'b0;
        note_resets();
        #(rx_length) rst_rx_n = 1'b1;
        note_resets();
      end
      if (core) begin
        #(core_delay) rst_core_n = 1'b0;
        note_resets();
        #(core_length) rst_core_n = 1'b1;
        note_resets();
      end
    join
  endtask

  // SCOREBOARD AND COUNTS
  typedef struct packed {
    logic [40:0] beat;
    logic [31:0] generation;
  } entry_t;

  entry_t expected [4][$];
  int     accepted [4];
  int     delivered [4];
  int     held [4];
  int     occupancy_peak [4];
  int     ready_falls [4];
  int     fall_fill_min [4];
  int     fall_fill_max [4];
  bit     ready_before [4];
  int     stall_pulses [4];
  int     stall_episodes [4];
  bit     stalled_before [4];
  int     rx_compared [2];
  int     core_compared [2];
  int     data_compared [2];
  int     fill_peak [2];
  bit     lockstep [2];
  int     lockstep_lost_fill [2];

  function automatic void clear_counts();
    for (int index = 0; index < 4; index++) begin
      accepted[index] = 0;
      delivered[index] = 0;
      held[index] = 0;
      occupancy_peak[index] = 0;
      ready_falls[index] = 0;
      fall_fill_min[index] = 1 << 30;
      fall_fill_max[index] = 0;
      stall_pulses[index] = 0;
      stall_episodes[index] = 0;
      stall_episodes_cut[index] = 0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      rx_compared[lane] = 0;
      core_compared[lane] = 0;
      data_compared[lane] = 0;
      fill_peak[lane] = 0;
      lockstep_lost_fill[lane] = 0;
    end
  endfunction

  // RX SIDE
  always @(posedge clk_rx) begin
    bit offer [2];
    int fill;
    bit stalled;

    rx_cycle++;
    rx_edges_since++;
    core_reset_rx_edges = rst_core_n ? 0 : core_reset_rx_edges + 1;

    for (int index = 0; index < 4; index++) begin
      if (outputs_known && $isunknown(tready[index]))
        fail($sformatf("%s: tready is unknown", fifo_name(index)));

      // acceptance
      if (tvalid[index] && tready[index] === 1'b1) begin
        expected[index].push_back({tbeat[index], 32'(generation)});
        accepted[index]++;
        if (expected[index].size() > capacity(index))
          fail($sformatf("%s: %0d beats accepted and not delivered, more than its %0d entries",
                         fifo_name(index), expected[index].size(), capacity(index)));
        if (expected[index].size() > occupancy_peak[index]) occupancy_peak[index] = expected[index].size();
        if (source_gap > 0 && tbeat[index][40]) gap_left[index] = source_gap;
      end
      if (tvalid[index] && tready[index] !== 1'b1 && !in_reset) held[index]++;

      // tready falling with the FIFO running
      if (ready_before[index] && tready[index] === 1'b0 && !in_reset) begin
        ready_falls[index]++;
        if (expected[index].size() < fall_fill_min[index]) fall_fill_min[index] = expected[index].size();
        if (expected[index].size() > fall_fill_max[index]) fall_fill_max[index] = expected[index].size();
      end
      ready_before[index] = tready[index] === 1'b1;

      // stall episodes, each of which must give one stall_seen pulse
      stalled = tvalid[index] && tready[index] === 1'b0 && !in_reset && !ready_pending[index];
      if (stalled && !stalled_before[index]) begin
        stall_episodes[index]++;
        stall_start[index] = rx_cycle;
      end
      stalled_before[index] = stalled;

      // reset behaviour
      // tready must already be low at the first rx edge after rst_core_n falls, so that a beat
      // waiting for that edge stays with its source. Only an rx reset has edges to cross.
      if (!rst_core_n && tready[index] !== 1'b0)
        fail($sformatf("%s: tready is %b at rx edge %0d of a core reset%s", fifo_name(index), tready[index],
                       core_reset_rx_edges, tvalid[index] && tready[index] === 1'b1 ?
                       $sformatf(", beat %h taken", tbeat[index]) : ""));
      else if (in_reset && rx_edges_since > reset_settle && tready[index] !== 1'b0)
        fail($sformatf("%s: tready is %b %0d rx cycles into a reset", fifo_name(index), tready[index],
                       rx_edges_since - 1));
      if (!rst_core_n && index % 2 != 0) begin
        core_reset_edges_checked++;
        if (core_reset_rx_edges == 1 && tvalid[index] && tready[index] === 1'b0) core_reset_beats_refused++;
      end
      if (!in_reset && ready_pending[index]) begin
        if (tready[index] === 1'b1) begin
          ready_pending[index] = 1'b0;
          if (rx_edges_since - 1 > ready_rise_worst) ready_rise_worst = rx_edges_since - 1;
        end else if (rx_edges_since - 1 >= READY_RISE_LIMIT) begin
          ready_pending[index] = 1'b0;
          fail($sformatf("%s: tready still low %0d rx cycles after the reset release", fifo_name(index),
                         rx_edges_since - 1));
        end
      end
    end

    // cycle-by-cycle comparison with the reference
    for (int lane = 0; lane < 2; lane++) begin
      if (lockstep[lane]) begin
        rx_compared[lane]++;
        if (tready[2 * lane + 1] !== tready[2 * lane])
          fail($sformatf("lane %0d rx cycle %0d: design tready %b, reference %b", lane, rx_cycle,
                         tready[2 * lane + 1], tready[2 * lane]));
      end
      if (tready[2 * lane] === 1'b1 && !in_reset) begin
        fill = int'(reference_fill[lane]);
        if (fill > fill_peak[lane]) fill_peak[lane] = fill;
        if (lockstep[lane] && fill > SPECIFIED_FILL) begin
          lockstep[lane] = 1'b0;
          lockstep_lost_fill[lane] = fill;
        end
      end
    end

    // sources
    for (int lane = 0; lane < 2; lane++) offer[lane] = draw(lane, rx_cycle);
    for (int index = 0; index < 4; index++) begin
      if (!tvalid[index] || tready[index] === 1'b1) begin
        if (gap_left[index] > 0) begin
          gap_left[index]--;
          tvalid[index] <= 1'b0;
        end else if (offer[index / 2] && sent[index] < beats[index / 2].size()) begin
          tvalid[index] <= 1'b1;
          tbeat[index]  <= beats[index / 2][sent[index]];
          sent[index]++;
        end else begin
          tvalid[index] <= 1'b0;
        end
      end
    end
  end

  // CORE SIDE
  always @(posedge clk_core) begin
    core_cycle++;
    core_edges_since++;

    for (int index = 0; index < 4; index++) begin
      if (outputs_known && $isunknown({core_ready[index], head_valid[index], stall_seen[index]}))
        fail($sformatf("%s: core_ready %b, head_valid %b, stall_seen %b", fifo_name(index),
                       core_ready[index], head_valid[index], stall_seen[index]));
      if (!rst_core_n && (core_ready[index] !== 1'b0 || head_valid[index] !== 1'b0))
        fail($sformatf("%s: core_ready %b, head_valid %b at a core edge of a core reset", fifo_name(index),
                       core_ready[index], head_valid[index]));
      else if (in_reset && core_edges_since > reset_settle &&
               (core_ready[index] !== 1'b0 || head_valid[index] !== 1'b0))
        fail($sformatf("%s: core_ready %b, head_valid %b %0d core cycles into a reset", fifo_name(index),
                       core_ready[index], head_valid[index], core_edges_since - 1));

      // beats of an earlier generation are gone once the core side is cleared
      if (core_ready[index] !== 1'b1)
        while (expected[index].size() > 0 && expected[index][0].generation < generation)
          void'(expected[index].pop_front());

      // delivery
      if (head_valid[index] === 1'b1 && pop[index]) begin
        if (expected[index].size() == 0)
          fail($sformatf("%s: delivered %h, which was never accepted or was dropped by a reset",
                         fifo_name(index), head_data[index]));
        else if (head_data[index] !== expected[index][0].beat)
          fail($sformatf("%s: delivered %h, expected %h (beat %0d of the test)", fifo_name(index),
                         head_data[index], expected[index][0].beat, delivered[index]));
        else
          void'(expected[index].pop_front());
        delivered[index]++;
      end

      if (stall_seen[index] === 1'b1) stall_pulses[index]++;
    end

    // cycle-by-cycle comparison with the reference
    for (int lane = 0; lane < 2; lane++) begin
      if (lockstep[lane]) begin
        core_compared[lane]++;
        if ({core_ready[2 * lane + 1], head_valid[2 * lane + 1], stall_seen[2 * lane + 1]} !==
            {core_ready[2 * lane], head_valid[2 * lane], stall_seen[2 * lane]})
          fail($sformatf("lane %0d core cycle %0d: design core_ready %b head_valid %b stall_seen %b, reference %b %b %b",
                         lane, core_cycle, core_ready[2 * lane + 1], head_valid[2 * lane + 1],
                         stall_seen[2 * lane + 1], core_ready[2 * lane], head_valid[2 * lane],
                         stall_seen[2 * lane]));
        if (head_valid[2 * lane] === 1'b1) begin
          data_compared[lane]++;
          if (head_data[2 * lane + 1] !== head_data[2 * lane])
            fail($sformatf("lane %0d core cycle %0d: design head_data %h, reference %h", lane, core_cycle,
                           head_data[2 * lane + 1], head_data[2 * lane]));
        end
      end
    end

    // pops
    for (int lane = 0; lane < 2; lane++) pop_enable[lane] <= draw(2 + lane, core_cycle);
  end

  // TEST FRAME
  string test_name;
  bit    test_specified;
  int    test_errors;
  int    reset_count_in_test;
  int    total_beats = 0;
  int    total_rx_compared = 0;
  int    total_core_compared = 0;

  function automatic bit quiet();
    if (!sources_done()) return 1'b0;
    for (int index = 0; index < 4; index++)
      if (expected[index].size() > 0 || head_valid[index] !== 1'b0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_rx(input int cycles);
    repeat (cycles) @(posedge clk_rx);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Wait for the sources to run dry, then pop every cycle until all four FIFOs are empty.
  task automatic drain(input bit keep_pops = 1'b0);
    int cycles = 0;
    while (!sources_done() && cycles < DRAIN_TIMEOUT) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!keep_pops) for (int lane = 0; lane < 2; lane++) set_pattern(2 + lane, make_pattern(100));
    while (!quiet() && cycles < DRAIN_TIMEOUT) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= DRAIN_TIMEOUT) begin
      for (int index = 0; index < 4; index++)
        fail($sformatf("%s: not drained after %0d core cycles, %0d of %0d beats sent, %0d waiting",
                       fifo_name(index), cycles, sent[index], beats[index / 2].size(),
                       expected[index].size()));
      for (int index = 0; index < 4; index++) expected[index].delete();
    end
    wait_rx(12);
  endtask

  task automatic begin_test(input string name, input bit specified);
    test_name = name;
    test_specified = specified;
    test_errors = errors;
    for (int lane = 0; lane < 2; lane++) begin
      beats[lane].delete();
      serial[lane] = 0;
      set_pattern(lane, make_pattern(100));
      set_pattern(2 + lane, make_pattern(100));
    end
    for (int index = 0; index < 4; index++) begin
      sent[index] = 0;
      gap_left[index] = 0;
    end
    @(posedge clk_core);
    clear_counts();
    lockstep[0] = compare;
    lockstep[1] = compare;
  endtask

  task automatic end_test(input bit keep_pops = 1'b0);
    drain(keep_pops);
    for (int lane = 0; lane < 2; lane++) begin
      if (lockstep[lane]) begin
        total_rx_compared += rx_compared[lane];
        total_core_compared += core_compared[lane];
      end else if (test_specified && lockstep_lost_fill[lane] > 0) begin
        fail($sformatf("%s: lane %0d left specified operation (release 1.1 fill %0d)", test_name, lane,
                       lockstep_lost_fill[lane]));
      end
      lockstep[lane] = 1'b0;
    end
    for (int index = 0; index < 4; index++) begin
      if (stall_pulses[index] > stall_episodes[index] ||
          stall_pulses[index] < stall_episodes[index] - stall_episodes_cut[index])
        fail($sformatf("%s: %s gave %0d stall_seen pulses for %0d stall episodes, %0d of them cut short by a reset",
                       test_name, fifo_name(index), stall_pulses[index], stall_episodes[index],
                       stall_episodes_cut[index]));
      if (delivered[index] != accepted[index] && reset_count_in_test == 0)
        fail($sformatf("%s: %s accepted %0d beats and delivered %0d", test_name, fifo_name(index),
                       accepted[index], delivered[index]));
      total_beats += delivered[index];
    end
    $display("%s: beats delivered in order %0d %0d (lane 0), %0d %0d (lane 1); cycles compared rx %0d %0d, core %0d %0d (head_data in %0d %0d)",
             test_name, delivered[0], delivered[1], delivered[2], delivered[3],
             rx_compared[0], rx_compared[1], core_compared[0], core_compared[1],
             data_compared[0], data_compared[1]);
    $display("%s: release 1.1 fill at most %0d %0d, held back %0d %0d %0d %0d, stall episodes %0d %0d %0d %0d",
             test_name, fill_peak[0], fill_peak[1], held[0], held[1], held[2], held[3],
             stall_episodes[0], stall_episodes[1], stall_episodes[2], stall_episodes[3]);
    if (reset_count_in_test > 0)
      $display("%s: %0d resets, beats dropped with the FIFO contents %0d %0d %0d %0d", test_name,
               reset_count_in_test, accepted[0] - delivered[0], accepted[1] - delivered[1],
               accepted[2] - delivered[2], accepted[3] - delivered[3]);
    for (int lane = 0; lane < 2; lane++)
      if (lockstep_lost_fill[lane] > 0)
        $display("%s: lane %0d compared until the release 1.1 fill reached %0d", test_name, lane,
                 lockstep_lost_fill[lane]);
    if (errors == test_errors) begin
      passed++;
      $display("%s: passed", test_name);
    end else begin
      failed++;
      $display("%s: FAILED with %0d errors", test_name, errors - test_errors);
    end
  endtask

  // TESTS
  // Random beats with random tvalid gaps and pops fast enough to stay in specified operation.
  task automatic test_random();
    begin_test("random", 1'b1);
    reset_count_in_test = 0;
    for (int lane = 0; lane < 2; lane++) begin
      add_random(lane, 4000);
      set_pattern(lane, make_pattern($urandom_range(100, 50), 1, 64, 1, 16));
      set_pattern(2 + lane, make_pattern(80, 1, 32, 1, 4));
    end
    end_test();
  endtask

  // Spectra back to back at one beat per rx cycle.
  task automatic test_spectra();
    begin_test("spectra", 1'b1);
    reset_count_in_test = 0;
    for (int lane = 0; lane < 2; lane++) begin
      add_spectra(lane, 16);
      set_pattern(2 + lane, make_pattern(75, 1, 32, 1, 4));
    end
    end_test();
  endtask

  // Spectra in runs with long idle gaps, in which the FIFOs run empty.
  task automatic test_idle();
    begin_test("idle", 1'b1);
    reset_count_in_test = 0;
    for (int lane = 0; lane < 2; lane++) begin
      add_spectra(lane, 8);
      set_pattern(lane, make_pattern(100, 20, 400, 50, 1500));
      set_pattern(2 + lane, make_pattern(70));
    end
    end_test();
  endtask

  // Pop patterns that change every 500 core cycles, under a light stream.
  task automatic test_pops();
    pattern_t choices [6];
    choices[0] = make_pattern(100);
    choices[1] = make_pattern(100, 1, 1, 0, 0, 2);
    choices[2] = make_pattern(100, 1, 1, 0, 0, 3);
    choices[3] = make_pattern(45);
    choices[4] = make_pattern(100, 1, 8, 1, 8);
    choices[5] = make_pattern(100, 8, 24, 16, 40);
    begin_test("pops", 1'b1);
    reset_count_in_test = 0;
    for (int lane = 0; lane < 2; lane++) begin
      add_random(lane, 3000);
      set_pattern(lane, make_pattern(35));
    end
    while (!sources_done()) begin
      for (int lane = 0; lane < 2; lane++) set_pattern(2 + lane, choices[$urandom_range(5, 0)]);
      wait_core(500);
    end
    end_test();
  endtask

  // Bursts of whole spectra on both lanes at one beat per rx cycle, each lane popped on alternate
  // core cycles. A source leaves gap rx cycles without tvalid after each spectrum it has sent, and a
  // random idle time between bursts moves the clock phases.
  task automatic run_bursts(input string name, input int spectra, input int gap, input bit judged);
    int held_total [4];
    int held_bursts [4];
    int peak_min [4];
    int peak_max [4];
    int fill_max [2];
    int errors_at_start;
    int delivered_total [4];
    int rx_total [2];
    int core_total [2];
    bit lost [2];
    string setting = $sformatf("core period %.4f ns", core_period);
    string gap_note = "";

    if (spectra > 1) begin
      setting = $sformatf("%s, gap %0d rx cycles", setting, gap);
      gap_note = $sformatf(" with a gap of %0d rx cycles", gap);
    end
    for (int index = 0; index < 4; index++) begin
      held_total[index] = 0;
      held_bursts[index] = 0;
      peak_min[index] = 1 << 30;
      peak_max[index] = 0;
      delivered_total[index] = 0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      fill_max[lane] = 0;
      rx_total[lane] = 0;
      core_total[lane] = 0;
      lost[lane] = 1'b0;
    end

    for (int burst = 0; burst < bursts; burst++) begin
      begin_test(name, judged);
      if (burst == 0) errors_at_start = errors;
      reset_count_in_test = 0;
      for (int lane = 0; lane < 2; lane++) begin
        set_pattern(2 + lane, make_pattern(100, 1, 1, 0, 0, 2));
        set_pattern(lane, make_pattern(0));
      end
      wait_core($urandom_range(200, 1));
      source_gap = gap;
      for (int lane = 0; lane < 2; lane++) begin
        add_spectra(lane, spectra);
        set_pattern(lane, make_pattern(100));
      end
      drain(1'b1);
      source_gap = 0;
      for (int index = 0; index < 4; index++) begin
        held_total[index] += held[index];
        if (held[index] > 0) held_bursts[index]++;
        if (occupancy_peak[index] < peak_min[index]) peak_min[index] = occupancy_peak[index];
        if (occupancy_peak[index] > peak_max[index]) peak_max[index] = occupancy_peak[index];
        if (stall_pulses[index] != stall_episodes[index])
          fail($sformatf("%s %0d: %s gave %0d stall_seen pulses for %0d stall episodes", name, burst,
                         fifo_name(index), stall_pulses[index], stall_episodes[index]));
        if (delivered[index] != spectra * SPECTRUM || accepted[index] != spectra * SPECTRUM)
          fail($sformatf("%s %0d: %s accepted %0d beats and delivered %0d of %0d", name, burst,
                         fifo_name(index), accepted[index], delivered[index], spectra * SPECTRUM));
        delivered_total[index] += delivered[index];
        if (judged && held[index] > 0)
          fail($sformatf("%s %0d: %s held back %0d beats at the nominal clocks%s (peak occupancy %0d)",
                         name, burst, fifo_name(index), held[index], gap_note, occupancy_peak[index]));
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (fill_peak[lane] > fill_max[lane]) fill_max[lane] = fill_peak[lane];
        rx_total[lane] += rx_compared[lane];
        core_total[lane] += core_compared[lane];
        if (lockstep_lost_fill[lane] > 0) begin
          lost[lane] = 1'b1;
          if (judged)
            fail($sformatf("%s %0d: lane %0d left specified operation (release 1.1 fill %0d)", name, burst,
                           lane, lockstep_lost_fill[lane]));
        end else if (lockstep[lane]) begin
          total_rx_compared += rx_compared[lane];
          total_core_compared += core_compared[lane];
        end
        lockstep[lane] = 1'b0;
      end
    end

    for (int index = 0; index < 4; index++) total_beats += delivered_total[index];
    $display("%s: %s, %0d bursts, beats delivered in order %0d %0d (lane 0), %0d %0d (lane 1); cycles compared rx %0d %0d, core %0d %0d",
             name, setting, bursts, delivered_total[0], delivered_total[1], delivered_total[2],
             delivered_total[3], rx_total[0], rx_total[1], core_total[0], core_total[1]);
    for (int index = 0; index < 4; index++)
      $display("%s: %s, %s: held back %0d beats in %0d of %0d bursts, peak occupancy %0d to %0d",
               name, setting, fifo_name(index), held_total[index], held_bursts[index], bursts,
               peak_min[index], peak_max[index]);
    $display("%s: %s, release 1.1 fill at most %0d %0d", name, setting, fill_max[0], fill_max[1]);
    if (lost[0] || lost[1]) $display("%s: above the specified fill in some bursts, compared up to it", name);
    if (spectra > 1 && !judged)
      $display("%s: %s, outside the specified traffic or clocks, held back beats not judged", name, setting);
    if (errors == errors_at_start) begin
      passed++;
      $display("%s: passed", name);
    end else begin
      failed++;
      $display("%s: FAILED with %0d errors", name, errors - errors_at_start);
    end
  endtask

  // The worst burst, one whole spectrum.
  task automatic test_burst();
    run_bursts("burst", 1, 0, nominal);
  endtask

  // Two spectra per burst. A gap under SPECIFIED_GAP is outside the specified traffic, so such a run
  // is judged only with +judge_short_gaps.
  task automatic test_double_burst();
    bit judged = nominal && (spectrum_gap >= SPECIFIED_GAP || judge_short_gaps);
    run_bursts("double_burst", 2, spectrum_gap, judged);
  endtask

  // Starved pops fill the FIFOs, so tready must fall before an entry is overwritten. A reset of
  // each side meets the full FIFOs halfway through, and slow pops end the test.
  task automatic wait_full();
    int cycles = 0;
    while (tready === 4'b0000 && cycles < 4000) begin
      @(posedge clk_rx);
      cycles++;
    end
    while (!(tready === 4'b0000 && tvalid === 4'b1111) && cycles < 4000) begin
      @(posedge clk_rx);
      cycles++;
    end
    if (cycles >= 4000) fail("overload: the FIFOs did not fill up");
    wait_rx($urandom_range(10, 1));
  endtask

  task automatic test_overload();
    begin_test("overload", 1'b0);
    reset_count_in_test = 0;
    for (int lane = 0; lane < 2; lane++) begin
      add_random(lane, 1600);
      set_pattern(2 + lane, make_pattern(100, 10, 60, 150, 500));
    end
    wait_full();
    wait_full();
    pulse_resets(1'b1, 1'b0);
    reset_count_in_test++;
    wait_full();
    pulse_resets(1'b0, 1'b1);
    reset_count_in_test++;
    wait_full();
    for (int lane = 0; lane < 2; lane++) set_pattern(2 + lane, make_pattern(25));
    wait_core(3000);
    for (int index = 0; index < 4; index++) begin
      if (ready_falls[index] == 0)
        fail($sformatf("overload: %s never lowered tready", fifo_name(index)));
      else
        $display("overload: %s lowered tready %0d times, at %0d to %0d beats inside, at most %0d of %0d entries",
                 fifo_name(index), ready_falls[index], fall_fill_min[index], fall_fill_max[index],
                 occupancy_peak[index], capacity(index));
    end
    end_test();
  endtask

  // Resets of either side, alone and overlapping, in the middle of traffic.
  task automatic test_reset();
    begin_test("reset", 1'b1);
    reset_count_in_test = 0;
    for (int lane = 0; lane < 2; lane++) begin
      add_random(lane, 2400);
      add_spectra(lane, 8);
      set_pattern(lane, make_pattern($urandom_range(100, 60), 1, 64, 1, 16));
      set_pattern(2 + lane, make_pattern(80, 1, 32, 1, 4));
    end
    for (int event_number = 0; event_number < 16; event_number++) begin
      wait_core($urandom_range(800, 200));
      case (event_number % 4)
        0: pulse_resets(1'b1, 1'b0);
        1: pulse_resets(1'b0, 1'b1);
        2: pulse_resets(1'b1, 1'b1, $urandom_range(40000, 0) / 1000.0);
        3: begin
          fork
            pulse_resets(1'b0, 1'b1);
            begin
              #($urandom_range(50000, 0) / 1000.0);
              pulse_resets(1'b1, 1'b0);
            end
          join
        end
      endcase
      reset_count_in_test++;
    end
    if (sources_done()) fail("reset: the traffic ended before the last reset");
    end_test();
    $display("reset: %0d reset episodes in the run so far, tready back at most %0d rx cycles after a release",
             reset_episodes, ready_rise_worst);
    $display("reset: design tready checked at %0d rx edges of core resets, %0d beats refused at the first edge",
             core_reset_edges_checked, core_reset_beats_refused);
  endtask

  // RX RESET ALONE
  // rst_rx_n alone meets each design FIFO at swept offsets after the last accepted beat of a short
  // burst and after the pop that empties it. A record of the beats accepted since the last release
  // judges every pop: it must return the oldest entry written before the assertion and not yet
  // popped. No pop may come at or after the second core edge after the assertion.
  localparam realtime ALONE_STEP = 0.29;         // well inside the late-bit aperture of 1 ns
  localparam realtime ALONE_WRITE_SPAN = 45.0;   // past the drain of the longest burst
  localparam realtime ALONE_DRAIN_SPAN = 20.0;
  localparam int      ALONE_BURST_MAX = 7;
  localparam int      ALONE_WAIT_LIMIT = 4000;   // wake-ups while waiting for a burst
  localparam int      ALONE_MESSAGE_LIMIT = 10;  // of each kind

  bit          alone_active = 1'b0;
  int          alone_phase = 0;           // 0 before the assertion, 1 asserted, 2 released
  realtime     alone_assert_time = 0.0;
  int          alone_edges = 0;           // core edges since the assertion
  longint      alone_core_cycle = 0;
  string       alone_trial = "";
  logic [40:0] alone_written [2][$];      // beats accepted since the last release
  int          alone_popped [2];          // of them, popped in order
  logic [40:0] alone_history [2][$];      // every beat accepted in the test
  bit          alone_history_popped [2][$];
  int          alone_pops = 0;
  int          alone_stale_pops = 0;
  int          alone_late_pops = 0;
  int          alone_grace [2] = '{0, 0};  // one more core edge where core_active resolved late
  int          alone_grace_pops = 0;      // pops at that edge
  event        alone_accepted;
  event        alone_delivered;

  // Each kind of pop failure prints its own first messages past the bench's limit, so that many
  // failures of one kind cannot hide the other.
  function automatic void alone_fail(input string message, input int count);
    if (errors >= MESSAGE_LIMIT && count <= ALONE_MESSAGE_LIMIT) $error("%s", message);
    fail(message);
  endfunction

  function automatic string alone_when();
    if (alone_phase == 0) return "before the rx reset";
    if (alone_phase == 2) return $sformatf("%.3f ns after the rx reset, released", $realtime - alone_assert_time);
    return $sformatf("%.3f ns after the rx reset, at core edge %0d", $realtime - alone_assert_time, alone_edges);
  endfunction

  function automatic void alone_mark_popped(input int lane, input logic [40:0] beat);
    for (int position = 0; position < alone_history[lane].size(); position++)
      if (alone_history[lane][position] === beat) alone_history_popped[lane][position] = 1'b1;
  endfunction

  function automatic string alone_classify(input int lane, input logic [40:0] beat);
    if ($isunknown(beat)) return "a row never written";
    for (int position = 0; position < alone_history[lane].size(); position++)
      if (alone_history[lane][position] === beat)
        return alone_history_popped[lane][position] ? "an entry already popped"
                                                    : "an entry dropped or not next";
    return "an entry never written";
  endfunction

  // rx side record
  always @(posedge clk_rx) begin
    if (alone_active)
      for (int lane = 0; lane < 2; lane++)
        if (tvalid[2 * lane + 1] && tready[2 * lane + 1] === 1'b1) begin
          alone_written[lane].push_back(tbeat[2 * lane + 1]);
          alone_history[lane].push_back(tbeat[2 * lane + 1]);
          alone_history_popped[lane].push_back(1'b0);
        end
    -> alone_accepted;
  end

  // core side judgement
  always @(posedge clk_core) begin
    int          index;
    logic [40:0] beat;

    alone_core_cycle++;
    alone_edges++;
    if (alone_active)
      for (int lane = 0; lane < 2; lane++) begin
        index = 2 * lane + 1;
        if (head_valid[index] !== 1'b1 || pop[index] !== 1'b1) continue;
        alone_pops++;
        beat = head_data[index];
        if (alone_popped[lane] < alone_written[lane].size() && beat === alone_written[lane][alone_popped[lane]]) begin
          alone_popped[lane]++;
          alone_mark_popped(lane, beat);
        end else begin
          alone_stale_pops++;
          alone_fail($sformatf("%s: lane %0d core cycle %0d: stale entry popped %s, data %h, %s, %0d written entries pending (%s)",
                               test_name, lane, alone_core_cycle, alone_when(), beat, alone_classify(lane, beat),
                               alone_written[lane].size() - alone_popped[lane], alone_trial), alone_stale_pops);
          alone_mark_popped(lane, beat);
        end
        if (alone_phase == 1 && alone_edges == 2 && alone_grace[lane] != 0) alone_grace_pops++;
        if (alone_phase == 1 && alone_edges >= 2 + alone_grace[lane]) begin
          alone_late_pops++;
          alone_fail($sformatf("%s: lane %0d core cycle %0d: pop %s, data %h, reads not blocked by the %s core edge (%s)",
                               test_name, lane, alone_core_cycle, alone_when(), beat,
                               alone_grace[lane] != 0 ? "third" : "second", alone_trial), alone_late_pops);
        end
      end
    -> alone_delivered;
  end

  // Wait for the anchor event of a trial on one lane: the last beat of the burst accepted, or the
  // last of them popped. The wait ends in the time step of that edge, so that the offset counts
  // from the edge itself.
  task automatic alone_wait_anchor(input bit after_drain, input int lane, input int count);
    int wakes = 0;
    if (after_drain)
      while (alone_popped[lane] < count && wakes < ALONE_WAIT_LIMIT) begin
        @(alone_delivered);
        wakes++;
      end
    else
      while (alone_written[lane].size() < count && wakes < ALONE_WAIT_LIMIT) begin
        @(alone_accepted);
        wakes++;
      end
    if (wakes >= ALONE_WAIT_LIMIT)
      fail($sformatf("%s: lane %0d: %0d of %0d beats %s (%s)", test_name, lane,
                     after_drain ? alone_popped[lane] : alone_written[lane].size(), count,
                     after_drain ? "popped" : "accepted", alone_trial));
  endtask

  // The outcome is 0 for a clean trial, 1 for late pops alone, 2 with a stale entry and 3 for any
  // other failure.
  task automatic alone_trial_run(input bit after_drain, input int lane, input realtime offset,
                                 output int outcome);
    int      count = $urandom_range(ALONE_BURST_MAX, 1);
    realtime hold = RX_RESET_LENGTH + $urandom_range(20000, 0) / 1000.0;
    int      rx_edges = 0;
    int      errors_before = errors;
    int      stale_before = alone_stale_pops;
    int      late_before = alone_late_pops;

    alone_trial = $sformatf("%s anchor on lane %0d, offset %.2f ns, burst of %0d", after_drain ? "drain" : "write",
                            lane, offset, count);

    // burst on both lanes
    for (int source = 0; source < 2; source++) add_random(source, count);
    alone_wait_anchor(after_drain, lane, count);

    // rst_rx_n alone
    #(offset);
    rst_rx_n = 1'b0;
    alone_assert_time = $realtime;
    alone_edges = 0;
    alone_phase = 1;
    note_resets();
    #(hold);
    rst_rx_n = 1'b1;
    note_resets();
    for (int source = 0; source < 2; source++) begin
      alone_written[source].delete();
      alone_popped[source] = 0;
    end
    alone_phase = 2;
    reset_count_in_test++;

    // traffic resumes
    while (!(tready[1] === 1'b1 && tready[3] === 1'b1) && rx_edges <= READY_RISE_LIMIT) begin
      @(posedge clk_rx);
      rx_edges++;
    end
    for (int source = 0; source < 2; source++)
      if (tready[2 * source + 1] !== 1'b1)
        fail($sformatf("rx_reset_alone: lane %0d: tready still low %0d rx cycles after the release (%s)", source,
                       rx_edges, alone_trial));
    alone_phase = 0;
    if (alone_stale_pops != stale_before)     outcome = 2;
    else if (alone_late_pops != late_before) outcome = errors - errors_before == alone_late_pops - late_before ? 1 : 3;
    else                                     outcome = errors != errors_before ? 3 : 0;
  endtask

  task automatic test_rx_reset_alone();
    string   failing [2][2][4];  // offsets by outcome
    int      failures [2][2];
    int      trials [2][2];
    int      outcome;
    realtime span;

    begin_test("rx_reset_alone", 1'b1);
    reset_count_in_test = 0;
    for (int lane = 0; lane < 2; lane++) begin
      alone_written[lane].delete();
      alone_history[lane].delete();
      alone_history_popped[lane].delete();
      alone_popped[lane] = 0;
    end
    alone_pops = 0;
    alone_stale_pops = 0;
    alone_late_pops = 0;
    alone_phase = 0;
    alone_active = 1'b1;

    // offsets after the last write, then after the drain
    for (int after_drain = 0; after_drain < 2; after_drain++) begin
      span = after_drain != 0 ? ALONE_DRAIN_SPAN : ALONE_WRITE_SPAN;
      for (int lane = 0; lane < 2; lane++) begin
        for (int kind = 0; kind < 4; kind++) failing[after_drain][lane][kind] = "";
        failures[after_drain][lane] = 0;
        trials[after_drain][lane] = 0;
      end
      for (realtime offset = EDGE_CLEARANCE + 0.05; offset < span; offset += ALONE_STEP)
        for (int lane = 0; lane < 2; lane++) begin
          alone_trial_run(after_drain != 0, lane, offset, outcome);
          trials[after_drain][lane]++;
          if (outcome != 0) begin
            failures[after_drain][lane]++;
            failing[after_drain][lane][outcome] = $sformatf("%s %.2f", failing[after_drain][lane][outcome], offset);
          end
        end
    end

    // a last burst after the last release
    for (int lane = 0; lane < 2; lane++) add_random(lane, ALONE_BURST_MAX);
    alone_wait_anchor(1'b1, 0, ALONE_BURST_MAX);
    alone_wait_anchor(1'b1, 1, ALONE_BURST_MAX);
    alone_active = 1'b0;

    $display("rx_reset_alone: rx resets alone %0d, pops checked %0d, stale pops %0d, pops at or after the second core edge %0d",
             reset_count_in_test, alone_pops, alone_stale_pops, alone_late_pops);
    for (int after_drain = 0; after_drain < 2; after_drain++)
      for (int lane = 0; lane < 2; lane++) begin
        $display("rx_reset_alone: %s anchor, lane %0d: %0d of %0d trials failed", after_drain != 0 ? "drain" : "write",
                 lane, failures[after_drain][lane], trials[after_drain][lane]);
        for (int kind = 1; kind < 4; kind++)
          if (failing[after_drain][lane][kind] != "")
            $display("rx_reset_alone: %s anchor, lane %0d: %s at offsets (ns)%s", after_drain != 0 ? "drain" : "write",
                     lane, kind == 1 ? "late pops alone" : kind == 2 ? "stale entries" : "other failures",
                     failing[after_drain][lane][kind]);
      end
    end_test();
  endtask

  // RX RESET SKEW
  // rst_rx_n alone reaches the design FIFOs' rx side and core side at delays of their own, each
  // within the partition's 3.0 ns bound of the raw reset, so that the core side lags the rx side by
  // -3.0 to +3.0 ns. Traffic of 8 to 72 beats before each reset, at random pop rates, leaves the
  // pointers past row 7, in the second lap or wrapped. The trials and the judgement of every pop
  // are those of rx_reset_alone, with core edges counted from the core side's clear and one edge
  // more where core_active resolved late.
  localparam realtime SKEW_BOUND = 3.0;
  localparam realtime SKEW_STEP = 1.06;       // each offset at random inside its step
  localparam int      SKEW_TRAFFIC_MIN = 8;
  localparam int      SKEW_TRAFFIC_MAX = 72;   // every pointer code, in both laps and after the wrap
  localparam realtime LATE_APERTURE = 1.0;  // as in the synchronizer model

  realtime skew_lag_min = -SKEW_BOUND;
  realtime skew_lag_max = SKEW_BOUND;
  realtime skew_lag_step = 0.75;
  bit      late_active_model = 1'b0;
  int      late_active_chances = 0;        // edges with core_active's input inside the aperture
  int      late_active_count = 0;          // of them, held a cycle late
  int      skew_positions [3];             // resets by beats written since the release
  int      skew_pending_peak = 0;

  function automatic string signed_ns(input realtime value);
    return $sformatf("%s%.2f", value >= 0.0 ? "+" : "", value);
  endfunction

  task automatic skew_trial_run(input bit after_drain, input int lane, input realtime lag, input realtime offset,
                                output int outcome);
    int      rates [3] = '{100, 50, 25};
    int      count = $urandom_range(SKEW_TRAFFIC_MAX, SKEW_TRAFFIC_MIN);
    int      rate = rates[$urandom_range(2, 0)];
    realtime hold = RX_RESET_LENGTH + $urandom_range(20000, 0) / 1000.0;
    realtime spread = SKEW_BOUND - (lag < 0.0 ? -lag : lag);
    realtime base = spread > 0.0 ? $urandom_range(int'(spread * 1000.0), 0) / 1000.0 : 0.0;
    int      written;
    int      target;
    int      waits = 0;
    int      rx_edges = 0;
    int      errors_before = errors;
    int      stale_before = alone_stale_pops;
    int      late_before = alone_late_pops;

    rx_side_delay = base + (lag < 0.0 ? -lag : 0.0);
    core_side_delay = base + (lag > 0.0 ? lag : 0.0);
    alone_trial = $sformatf("lag %s ns, rx side %.3f ns, core side %.3f ns, %s anchor on lane %0d, offset %.2f ns, %0d beats, pops %0d%%",
                            signed_ns(lag), rx_side_delay, core_side_delay, after_drain ? "drain" : "write", lane, offset,
                            count, rate);

    // earlier traffic sent, then this trial's on both lanes
    while (!sources_done() && waits < ALONE_WAIT_LIMIT) begin
      @(posedge clk_rx);
      waits++;
    end
    if (waits >= ALONE_WAIT_LIMIT) fail($sformatf("rx_reset_skew: earlier traffic not sent (%s)", alone_trial));
    target = alone_written[lane].size() + count;
    for (int source = 0; source < 2; source++) begin
      set_pattern(2 + source, make_pattern(rate));
      add_random(source, count);
    end
    alone_wait_anchor(after_drain, lane, target);

    // rst_rx_n alone, edges counted from the core side's clear
    #(offset);
    rst_rx_n = 1'b0;
    alone_assert_time = $realtime;
    note_resets();
    written = alone_written[lane].size();
    skew_positions[written < 2 * design_depth ? (written < design_depth ? 0 : 1) : 2]++;
    if (written - alone_popped[lane] > skew_pending_peak) skew_pending_peak = written - alone_popped[lane];
    #(core_side_delay);
    alone_edges = 0;
    alone_grace = '{0, 0};
    alone_phase = 1;
    #(hold - core_side_delay);
    rst_rx_n = 1'b1;
    note_resets();
    for (int source = 0; source < 2; source++) begin
      alone_written[source].delete();
      alone_popped[source] = 0;
    end
    alone_phase = 2;
    reset_count_in_test++;

    // traffic resumes
    while (!(tready[1] === 1'b1 && tready[3] === 1'b1) && rx_edges <= READY_RISE_LIMIT) begin
      @(posedge clk_rx);
      rx_edges++;
    end
    for (int source = 0; source < 2; source++)
      if (tready[2 * source + 1] !== 1'b1)
        fail($sformatf("rx_reset_skew: lane %0d: tready still low %0d rx cycles after the release (%s)", source,
                       rx_edges, alone_trial));
    alone_phase = 0;
    if (alone_stale_pops != stale_before)     outcome = 2;
    else if (alone_late_pops != late_before) outcome = errors - errors_before == alone_late_pops - late_before ? 1 : 3;
    else                                     outcome = errors != errors_before ? 3 : 0;
  endtask

  task automatic test_rx_reset_skew();
    string   lines [$];
    string   failing;
    int      trials;
    int      failures;
    int      stale_before;
    int      late_before;
    int      outcome;
    realtime span;
    realtime offset;

    begin_test("rx_reset_skew", 1'b1);
    reset_count_in_test = 0;
    for (int lane = 0; lane < 2; lane++) begin
      alone_written[lane].delete();
      alone_history[lane].delete();
      alone_history_popped[lane].delete();
      alone_popped[lane] = 0;
    end
    alone_pops = 0;
    alone_stale_pops = 0;
    alone_late_pops = 0;
    alone_phase = 0;
    late_active_chances = 0;
    late_active_count = 0;
    alone_grace_pops = 0;
    skew_positions = '{0, 0, 0};
    skew_pending_peak = 0;
    alone_active = 1'b1;
    late_active_model = 1'b1;

    // each lag after the last write, then after the drain
    for (realtime lag = skew_lag_min; lag < skew_lag_max + 0.001; lag += skew_lag_step) begin
      trials = 0;
      failures = 0;
      failing = "";
      stale_before = alone_stale_pops;
      late_before = alone_late_pops;
      for (int after_drain = 0; after_drain < 2; after_drain++) begin
        span = after_drain != 0 ? ALONE_DRAIN_SPAN : ALONE_WRITE_SPAN;
        for (realtime step = EDGE_CLEARANCE + 0.05; step < span; step += SKEW_STEP)
          for (int lane = 0; lane < 2; lane++) begin
            offset = step + $urandom_range(int'(SKEW_STEP * 1000.0) - 1, 0) / 1000.0;
            skew_trial_run(after_drain != 0, lane, lag, offset, outcome);
            trials++;
            if (outcome != 0) begin
              failures++;
              if (failures <= 4) failing = $sformatf("%s %s %.2f", failing, after_drain != 0 ? "drain" : "write", offset);
            end
          end
      end
      lines.push_back($sformatf("rx_reset_skew: lag %s ns: %0d of %0d trials failed, stale pops %0d, late pops %0d%s%s",
                                signed_ns(lag), failures, trials, alone_stale_pops - stale_before, alone_late_pops - late_before,
                                failing != "" ? ", first at offsets (ns)" : "", failing));
    end
    rx_side_delay = 0.0;
    core_side_delay = 0.0;
    late_active_model = 1'b0;

    // a last burst after the last release
    for (int lane = 0; lane < 2; lane++) begin
      set_pattern(2 + lane, make_pattern(100));
      add_random(lane, ALONE_BURST_MAX);
    end
    alone_wait_anchor(1'b1, 0, ALONE_BURST_MAX);
    alone_wait_anchor(1'b1, 1, ALONE_BURST_MAX);
    alone_active = 1'b0;

    // the model and the pointers must have reached the cases
    if (late_active_count == 0)
      fail($sformatf("rx_reset_skew: core_active never resolved late (%0d edges inside the aperture)",
                     late_active_chances));
    if (skew_positions[1] == 0 || skew_positions[2] == 0)
      fail($sformatf("rx_reset_skew: resets in the second lap %0d, after the wrap %0d", skew_positions[1],
                     skew_positions[2]));

    $display("rx_reset_skew: rx resets alone %0d at core side lags of %s to %s ns, pops checked %0d, stale pops %0d, late pops %0d",
             reset_count_in_test, signed_ns(skew_lag_min), signed_ns(skew_lag_max), alone_pops, alone_stale_pops, alone_late_pops);
    $display("rx_reset_skew: late core_active %0d of %0d edges inside the aperture, %0d pops at the core edge after a late one",
             late_active_count, late_active_chances, alone_grace_pops);
    $display("rx_reset_skew: write pointer at the assertion in rows 8 to 23 of the first lap %0d, second lap %0d, wrapped %0d; up to %0d entries pending",
             skew_positions[0], skew_positions[1], skew_positions[2], skew_pending_peak);
    if (skew_lag_min < -SKEW_BOUND - 0.001 || skew_lag_max > SKEW_BOUND + 0.001)
      $display("rx_reset_skew: lags beyond the %.1f ns bound of the raw reset are outside the specification",
               SKEW_BOUND);
    foreach (lines[index]) $display("%s", lines[index]);
    end_test();
  endtask

  // SEQUENCE
  function automatic bit selected(input string name);
    int start = 0;
    for (int position = 0; position <= tests.len(); position++) begin
      if (position == tests.len() || tests[position] == ",") begin
        if (tests.substr(start, position - 1) == name) return 1'b1;
        start = position + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("design_depth=%d", design_depth));
    void'($value$plusargs("tests=%s", tests));
    void'($value$plusargs("bursts=%d", bursts));
    void'($value$plusargs("spectrum_gap=%d", spectrum_gap));
    void'($value$plusargs("skew_lag_min=%f", skew_lag_min));
    void'($value$plusargs("skew_lag_max=%f", skew_lag_max));
    void'($value$plusargs("skew_lag_step=%f", skew_lag_step));
    judge_short_gaps = $test$plusargs("judge_short_gaps");
    if ($test$plusargs("no_compare")) begin
      compare = 1'b0;
      reset_settle = RESET_SETTLE + 1;
    end
    nominal = core_period > CORE_PERIOD_NOMINAL - 1.0e-6 && core_period < CORE_PERIOD_NOMINAL + 1.0e-6;
    core_phase = $urandom_range(8510, 0) / 1000.0;
    rx_phase = $urandom_range(16275, 0) / 1000.0;
    $display("tb_ingress_fifo: core period %.4f ns, rx period %.3f ns, phases %.3f ns and %.3f ns, design depth %0d, tests %s%s",
             core_period, RX_PERIOD, core_phase, rx_phase, design_depth, tests,
             compare ? "" : ", no comparison with release 1.1");
    for (int index = 0; index < 4; index++) tbeat[index] = '0;
    for (int channel = 0; channel < 4; channel++) set_pattern(channel, make_pattern(0));

    fork
      begin
        #(core_phase);
        forever #(core_period / 2.0) clk_core = ~clk_core;
      end
      begin
        #(rx_phase);
        forever #(RX_PERIOD / 2.0) clk_rx = ~clk_rx;
      end
    join_none

    // first reset
    #(1.0 + EDGE_CLEARANCE);
    rst_rx_n = 1'b0;
    rst_core_n = 1'b0;
    note_resets();
    #(200.0 + EDGE_CLEARANCE);
    rst_rx_n = 1'b1;
    rst_core_n = 1'b1;
    note_resets();
    wait_rx(16);
    outputs_known = 1'b1;

    if (selected("random")) test_random();
    if (selected("spectra")) test_spectra();
    if (selected("idle")) test_idle();
    if (selected("pops")) test_pops();
    if (selected("burst")) test_burst();
    if (selected("double_burst")) test_double_burst();
    if (selected("overload")) test_overload();
    if (selected("reset")) test_reset();
    if (selected("rx_reset_alone")) test_rx_reset_alone();
    if (selected("rx_reset_skew")) test_rx_reset_skew();

    if (passed + failed == 0) fail($sformatf("no test named in %s", tests));
    $display("tb_ingress_fifo: %0d beats checked, %0d rx and %0d core cycles compared with release 1.1, %.1f us",
             total_beats, total_rx_compared, total_core_compared, $realtime / 1000.0);
    $display("tb_ingress_fifo: %0d passed, %0d failed", passed, failed + (passed + failed == 0));
    if (errors > 0) $fatal(1, "tb_ingress_fifo: %0d failures", errors);
    $finish;
  end

  // SKEW TEST PROCESSES
  // These processes follow the sequence, because a process placed ahead of it changes the seeds of
  // the processes after it, and with them the random draws of every other test.
  always @(rst_rx_n) begin
    rst_rx_rx_side_n   <= #(rx_side_delay) rst_rx_n;
    rst_rx_core_side_n <= #(core_side_delay) rst_rx_n;
  end

  reset_synchronizer u_design_rx_reset_sync (
    .clock       (clk_rx),
    .reset_in_n  (rst_rx_rx_side_n),
    .scan_mode   (1'b0),
    .reset_out_n (design_rx_reset_n)
  );

  // LATE CORE_ACTIVE
  // From release 2.1 the clear of u_rx_reset_sync moves core_active's input between core edges. Where
  // it moved less than the aperture before an edge, the bench forces core_active to its old value at
  // that edge, on half of the chances at random, and releases it 0.1 ns later. The force overrides the
  // flop's update at the edge, and the released variable keeps the old value until the flop's next
  // edge, as a flop that resolves a cycle late.
  for (genvar lane = 0; lane < 2; lane++) begin : g_late_active
    realtime input_changed = -1.0e6;

    always @(g_lane[lane].u_design.rx_reset_seen_n) input_changed = $realtime;

    always @(posedge clk_core)
      if (late_active_model && core_reset_n === 1'b1 && $realtime - input_changed < LATE_APERTURE &&
          g_lane[lane].u_design.rx_reset_seen_n !== g_lane[lane].u_design.core_active) begin
        late_active_chances++;
        if ($urandom_range(1, 0) != 0) begin
          if (g_lane[lane].u_design.core_active) force g_lane[lane].u_design.core_active = 1'b1;
          else                                   force g_lane[lane].u_design.core_active = 1'b0;
          late_active_count++;
          if (alone_phase == 1) alone_grace[lane] = 1;
          #(0.1) release g_lane[lane].u_design.core_active;
        end
      end
  end

endmodule
