`timescale 1ns/1ps

module tb_remote_pair_compare;

  // CLOCKS AND RESETS
  localparam realtime RX_PERIOD = 16.276;
  localparam realtime RESET_LENGTH = 250.0;   // over the 80 ns and 66 ns minimums
  localparam realtime RX_RESET_LENGTH = 90.0;

  realtime core_period = 7.1429;

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_rx_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial forever #(RX_PERIOD / 2.0) clk_rx = ~clk_rx;

  // INPUTS, SHARED BY BOTH PARTITIONS
  logic [31:0] rx_tdata [2];
  logic [7:0]  rx_tuser [2];
  logic        rx_tlast [2];
  logic        rx_tvalid [2];

  logic        snapshot_a_read = 1'b0;
  logic [9:0]  snapshot_a_address = '0;
  logic        snapshot_b_read = 1'b0;
  logic [9:0]  snapshot_b_address = '0;

  logic        capture_arm = 1'b0;
  logic        capture_start = 1'b0;
  logic        capture_freeze = 1'b0;

  logic        config_request = 1'b0;
  logic        config_write = 1'b0;
  logic [10:0] config_address = '0;
  logic [31:0] config_write_data = '0;

  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [5:0]  scan_in = '0;

  initial
    for (int lane = 0; lane < 2; lane++) begin
      rx_tdata[lane]  = '0;
      rx_tuser[lane]  = '0;
      rx_tlast[lane]  = 1'b0;
      rx_tvalid[lane] = 1'b0;
    end

  // OUTPUTS, INDEX 0 THE DESIGN AND 1 RELEASE 1.1
  localparam int DESIGN = 0;
  localparam int REFERENCE = 1;

  wire [1:0]  tready [2];
  wire [31:0] snapshot_a_data [2];
  wire [31:0] snapshot_b_data [2];
  wire        capture_frozen [2];
  wire        capture_marker [2];
  wire [4:0]  capture_count0 [2];
  wire [4:0]  capture_count1 [2];
  wire [31:0] config_read_data [2];
  wire        config_acknowledge [2];
  wire        event_trigger [2];
  wire        event_overflow [2];
  wire        event_error [2];
  wire [5:0]  scan_out [2];

  remote_pair dut (
    .clk_core           (clk_core),
    .clk_rx             (clk_rx),
    .rst_core_n         (rst_core_n),
    .rst_rx_n           (rst_rx_n),
    .rx0_tdata          (rx_tdata[0]),
    .rx0_tuser          (rx_tuser[0]),
    .rx0_tlast          (rx_tlast[0]),
    .rx0_tvalid         (rx_tvalid[0]),
    .rx0_tready         (tready[DESIGN][0]),
    .rx1_tdata          (rx_tdata[1]),
    .rx1_tuser          (rx_tuser[1]),
    .rx1_tlast          (rx_tlast[1]),
    .rx1_tvalid         (rx_tvalid[1]),
    .rx1_tready         (tready[DESIGN][1]),
    .snapshot_a_read    (snapshot_a_read),
    .snapshot_a_address (snapshot_a_address),
    .snapshot_a_data    (snapshot_a_data[DESIGN]),
    .snapshot_b_read    (snapshot_b_read),
    .snapshot_b_address (snapshot_b_address),
    .snapshot_b_data    (snapshot_b_data[DESIGN]),
    .capture_arm        (capture_arm),
    .capture_start      (capture_start),
    .capture_freeze     (capture_freeze),
    .capture_frozen     (capture_frozen[DESIGN]),
    .capture_marker     (capture_marker[DESIGN]),
    .capture_count0     (capture_count0[DESIGN]),
    .capture_count1     (capture_count1[DESIGN]),
    .config_request     (config_request),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_write_data  (config_write_data),
    .config_read_data   (config_read_data[DESIGN]),
    .config_acknowledge (config_acknowledge[DESIGN]),
    .event_trigger      (event_trigger[DESIGN]),
    .event_overflow     (event_overflow[DESIGN]),
    .event_error        (event_error[DESIGN]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out[DESIGN])
  );

  remote_pair_v1_1 reference (
    .clk_core           (clk_core),
    .clk_rx             (clk_rx),
    .rst_core_n         (rst_core_n),
    .rst_rx_n           (rst_rx_n),
    .rx0_tdata          (rx_tdata[0]),
    .rx0_tuser          (rx_tuser[0]),
    .rx0_tlast          (rx_tlast[0]),
    .rx0_tvalid         (rx_tvalid[0]),
    .rx0_tready         (tready[REFERENCE][0]),
    .rx1_tdata          (rx_tdata[1]),
    .rx1_tuser          (rx_tuser[1]),
    .rx1_tlast          (rx_tlast[1]),
    .rx1_tvalid         (rx_tvalid[1]),
    .rx1_tready         (tready[REFERENCE][1]),
    .snapshot_a_read    (snapshot_a_read),
    .snapshot_a_address (snapshot_a_address),
    .snapshot_a_data    (snapshot_a_data[REFERENCE]),
    .snapshot_b_read    (snapshot_b_read),
    .snapshot_b_address (snapshot_b_address),
    .snapshot_b_data    (snapshot_b_data[REFERENCE]),
    .capture_arm        (capture_arm),
    .capture_start      (capture_start),
    .capture_freeze     (capture_freeze),
    .capture_frozen     (capture_frozen[REFERENCE]),
    .capture_marker     (capture_marker[REFERENCE]),
    .capture_count0     (capture_count0[REFERENCE]),
    .capture_count1     (capture_count1[REFERENCE]),
    .config_request     (config_request),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_write_data  (config_write_data),
    .config_read_data   (config_read_data[REFERENCE]),
    .config_acknowledge (config_acknowledge[REFERENCE]),
    .event_trigger      (event_trigger[REFERENCE]),
    .event_overflow     (event_overflow[REFERENCE]),
    .event_error        (event_error[REFERENCE]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out[REFERENCE])
  );

  // COMPARISON
  // Every output is compared in every cycle of its clock, on the falling edge, where the flops that
  // drive the ports have settled.
  localparam int MESSAGE_LIMIT = 10;
  localparam int CYCLES_AFTER_MISMATCH = 2000;

  longint core_cycles = 0;
  longint rx_cycles = 0;
  longint comparisons = 0;
  int     mismatches = 0;
  int     failures = 0;
  longint first_mismatch_cycle = -1;
  string  phase = "reset";

  function automatic string differences();
    string text = "";
    if (tready[DESIGN][0] !== tready[REFERENCE][0])
      text = {text, $sformatf(" rx0_tready %b/%b", tready[DESIGN][0], tready[REFERENCE][0])};
    if (tready[DESIGN][1] !== tready[REFERENCE][1])
      text = {text, $sformatf(" rx1_tready %b/%b", tready[DESIGN][1], tready[REFERENCE][1])};
    if (snapshot_a_data[DESIGN] !== snapshot_a_data[REFERENCE])
      text = {text, $sformatf(" snapshot_a_data %h/%h", snapshot_a_data[DESIGN], snapshot_a_data[REFERENCE])};
    if (snapshot_b_data[DESIGN] !== snapshot_b_data[REFERENCE])
      text = {text, $sformatf(" snapshot_b_data %h/%h", snapshot_b_data[DESIGN], snapshot_b_data[REFERENCE])};
    if (capture_frozen[DESIGN] !== capture_frozen[REFERENCE])
      text = {text, $sformatf(" capture_frozen %b/%b", capture_frozen[DESIGN], capture_frozen[REFERENCE])};
    if (capture_marker[DESIGN] !== capture_marker[REFERENCE])
      text = {text, $sformatf(" capture_marker %b/%b", capture_marker[DESIGN], capture_marker[REFERENCE])};
    if (capture_count0[DESIGN] !== capture_count0[REFERENCE])
      text = {text, $sformatf(" capture_count0 %0d/%0d", capture_count0[DESIGN], capture_count0[REFERENCE])};
    if (capture_count1[DESIGN] !== capture_count1[REFERENCE])
      text = {text, $sformatf(" capture_count1 %0d/%0d", capture_count1[DESIGN], capture_count1[REFERENCE])};
    if (config_read_data[DESIGN] !== config_read_data[REFERENCE])
      text = {text, $sformatf(" config_read_data %h/%h", config_read_data[DESIGN], config_read_data[REFERENCE])};
    if (config_acknowledge[DESIGN] !== config_acknowledge[REFERENCE])
      text = {text, $sformatf(" config_acknowledge %b/%b", config_acknowledge[DESIGN], config_acknowledge[REFERENCE])};
    if (event_trigger[DESIGN] !== event_trigger[REFERENCE])
      text = {text, $sformatf(" event_trigger %b/%b", event_trigger[DESIGN], event_trigger[REFERENCE])};
    if (event_overflow[DESIGN] !== event_overflow[REFERENCE])
      text = {text, $sformatf(" event_overflow %b/%b", event_overflow[DESIGN], event_overflow[REFERENCE])};
    if (event_error[DESIGN] !== event_error[REFERENCE])
      text = {text, $sformatf(" event_error %b/%b", event_error[DESIGN], event_error[REFERENCE])};
    if (scan_out[DESIGN] !== scan_out[REFERENCE])
      text = {text, $sformatf(" scan_out %h/%h", scan_out[DESIGN], scan_out[REFERENCE])};
    return text;
  endfunction

  // The verdict comes before the first error as well, since a simulator may end the run there
  task automatic bench_error(input string message);
    failures++;
    if (failures == 1) $display("BENCH FAIL");
    if (failures <= MESSAGE_LIMIT) $error("%s", message);
  endtask

  task automatic compare_outputs(input string clock_name, input longint cycle);
    string text;
    comparisons++;
    text = differences();
    if (text != "") begin
      mismatches++;
      if (first_mismatch_cycle < 0) first_mismatch_cycle = core_cycles;
      bench_error($sformatf("mismatch in %s, %s cycle %0d (design/release 1.1):%s", phase, clock_name, cycle, text));
    end
  endtask

  always @(posedge clk_core) core_cycles <= core_cycles + 1;
  always @(posedge clk_rx)   rx_cycles <= rx_cycles + 1;

  always @(negedge clk_core) compare_outputs("clk_core", core_cycles);
  always @(negedge clk_rx)   compare_outputs("clk_rx", rx_cycles);

  // A failing run stops soon after its first mismatch, since every mutant repeats it
  always @(posedge clk_core)
    if (first_mismatch_cycle >= 0 && (mismatches >= MESSAGE_LIMIT || core_cycles > first_mismatch_cycle + CYCLES_AFTER_MISMATCH))
      finish_run();

  // WATCHDOG
  realtime watchdog_limit = 4.0e6;

  initial begin
    #1;
    while ($realtime < watchdog_limit) #(10000.0);
    bench_error($sformatf("watchdog: still in %s after %0t", phase, $realtime));
    finish_run();
  end

  // RANDOM NUMBERS
  // Own generators, one for each process that draws, so that every simulator gives a seed the same
  // stimulus whatever the order in which it runs the processes.
  localparam int MAIN = 0;
  localparam int SIDE = 3;   // 1 and 2 are the lanes' senders

  int              seed = 1;
  longint unsigned random_state [4];

  function automatic int unsigned random32(input int stream = MAIN);
    random_state[stream] ^= random_state[stream] << 13;
    random_state[stream] ^= random_state[stream] >> 7;
    random_state[stream] ^= random_state[stream] << 17;
    return random_state[stream][63:32];
  endfunction

  function automatic int random_range(input int low, input int high, input int stream = MAIN);
    return low + int'(random32(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent, input int stream = MAIN);
    return random_range(0, 99, stream) < percent;
  endfunction

  // POWER ARITHMETIC
  function automatic logic [15:0] power_code(input logic [31:0] value);
    int leading = 11;
    for (int i = 12; i < 32; i++) if (value[i]) leading = i;
    if (value[31:11] == '0) return {5'd0, value[10:0]};
    return {5'(leading - 10), 11'(value >> (leading - 11))};
  endfunction

  function automatic longint square_root(input longint value);
    longint root;
    if (value <= 0) return 0;
    root = longint'($sqrt(real'(value)));
    while (root * root > value) root--;
    while ((root + 1) * (root + 1) <= value) root++;
    return root;
  endfunction

  localparam longint POWER_LIMIT = 64'd2 * 32767 * 32767;

  // A tdata word {Q, I} with random signs and order whose power I*I + Q*Q is the least at or above
  // the value, or the most at or below it, over a few hundred values of I. Returns 0 where no word
  // is found, as above 2 x 32767^2.
  function automatic bit power_word(input longint value, input bit above, output logic [31:0] word);
    longint first;
    longint second;
    longint rest;
    longint power;
    longint best_first = -1;
    longint best_second = 0;
    longint best_error = 0;
    logic [15:0] i_part;
    logic [15:0] q_part;
    if (value < 1 || value > POWER_LIMIT) return 1'b0;
    first = square_root(value);
    if (first > 32767) first = 32767;
    for (int step = 0; step < 300 && first >= 0 && first * first * 2 >= value - 2 * first; step++, first--) begin
      rest = value - first * first;
      second = square_root(rest);
      if (above && second * second < rest) second++;
      if (second > 32767) continue;
      power = first * first + second * second;
      if (above ? power < value : power > value) continue;
      if (best_first < 0 || (above ? power - value : value - power) < best_error) begin
        best_first = first;
        best_second = second;
        best_error = above ? power - value : value - power;
      end
      if (best_error == 0) break;
    end
    if (best_first < 0) return 1'b0;
    i_part = chance(50) ? 16'(best_first) : -16'(best_first);
    q_part = chance(50) ? 16'(best_second) : -16'(best_second);
    word = chance(50) ? {q_part, i_part} : {i_part, q_part};
    return 1'b1;
  endfunction

  function automatic longint word_power(input logic [31:0] word);
    longint i_part = longint'($signed(word[15:0]));
    longint q_part = longint'($signed(word[31:16]));
    return i_part * i_part + q_part * q_part;
  endfunction

  // Random power near the value, not exact
  function automatic logic [31:0] near_word(input longint value);
    longint first;
    longint second;
    logic [15:0] i_part;
    logic [15:0] q_part;
    if (value > POWER_LIMIT) value = POWER_LIMIT;
    first = longint'(random32()) % (square_root(value) + 1);
    if (first > 32767) first = 32767;
    second = square_root(value - first * first);
    if (second > 32767) second = 32767;
    i_part = chance(50) ? 16'(first) : -16'(first);
    q_part = chance(50) ? 16'(second) : -16'(second);
    return {q_part, i_part};
  endfunction

  // SPECTRA
  // A spectrum is a run of ascending bins from first_bin to last_bin, with TLAST on the last beat.
  int          first_bin [2];
  int          last_bin [2];
  logic [31:0] bin_word [2][256];
  int          idle_percent [2];
  int          start_delay [2];
  int          stalls = 0;
  bit          in_ingress_reset = 1'b0;
  int          spectra_sent = 0;
  int          error_spectra = 0;
  longint      beats_sent = 0;

  // The stimulus changes on falling edges, half a period from the edges that sample it.
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_rx(input int cycles);
    repeat (cycles) @(negedge clk_rx);
  endtask

  // Beats at most one per clk_rx cycle. A beat is taken at the next rising edge when tready, which
  // changes only at clk_rx edges outside a reset, is high now. The idle cycles that follow bring the spectrum down to the mean rate (1.2
  // cycles a beat) and to at least 32 idle cycles.
  task automatic send_spectrum(input int lane);
    int beats = 0;
    int cycles = 0;
    int rest;
    @(negedge clk_rx);
    repeat (start_delay[lane]) begin
      @(negedge clk_rx);
      cycles++;
    end
    for (int bin = first_bin[lane]; bin <= last_bin[lane]; bin++) begin
      while (chance(idle_percent[lane], 1 + lane)) begin
        rx_tvalid[lane] = 1'b0;
        @(negedge clk_rx);
        cycles++;
      end
      rx_tvalid[lane] = 1'b1;
      rx_tdata[lane]  = bin_word[lane][bin];
      rx_tuser[lane]  = 8'(bin);
      rx_tlast[lane]  = bin == last_bin[lane];
      while (tready[REFERENCE][lane] !== 1'b1) begin
        if (!in_ingress_reset) stalls++;
        @(negedge clk_rx);
        cycles++;
      end
      @(negedge clk_rx);
      cycles++;
      beats++;
    end
    rx_tvalid[lane] = 1'b0;
    rx_tlast[lane]  = 1'b0;
    rx_tdata[lane]  = random32(1 + lane);
    rx_tuser[lane]  = 8'(random32(1 + lane));
    beats_sent += beats;
    spectra_sent++;
    if (last_bin[lane] != 255) error_spectra++;
    rest = (beats * 6 + 4) / 5 - cycles;
    wait_rx(rest > 32 ? rest : 32);
  endtask

  // Each lane has its own sender process, and the sequence waits for both
  bit send_request [2] = '{1'b0, 1'b0};

  initial forever begin
    wait (send_request[0]);
    send_spectrum(0);
    send_request[0] = 1'b0;
  end

  initial forever begin
    wait (send_request[1]);
    send_spectrum(1);
    send_request[1] = 1'b0;
  end

  task automatic send_both();
    send_request[0] = 1'b1;
    send_request[1] = 1'b1;
    wait (!send_request[0] && !send_request[1]);
  endtask

  task automatic choose_pacing();
    for (int lane = 0; lane < 2; lane++) begin
      idle_percent[lane] = chance(30) ? 0 : random_range(1, 35);
      start_delay[lane]  = random_range(0, 12);
    end
  endtask

  // Random full spectrum around a level, for spectra whose flags are not read
  task automatic random_spectrum(input int lane);
    longint level = longint'(1) << random_range(2, 30);
    first_bin[lane] = 0;
    last_bin[lane]  = 255;
    for (int bin = 0; bin < 256; bin++)
      bin_word[lane][bin] = chance(5) ? random32() : near_word(level * random_range(50, 150) / 100);
  endtask

  // CONFIGURATION BUS
  // The handshake follows release 1.1's acknowledge, so that a design that never answers cannot
  // stall the stimulus. The comparison reports it instead.
  localparam logic [10:0] ADDRESS_MASK    = 11'h000;
  localparam logic [10:0] ADDRESS_AVERAGE = 11'h200;
  localparam logic [10:0] ADDRESS_PEAK    = 11'h400;
  localparam logic [10:0] ADDRESS_CONTROL = 11'h600;
  localparam logic [10:0] ADDRESS_RESTART = 11'h601;
  localparam logic [10:0] ADDRESS_STATUS  = 11'h602;

  int config_accesses = 0;

  task automatic config_access(input bit write, input logic [10:0] address, input logic [31:0] data,
                               output logic [31:0] read_data);
    @(negedge clk_core);
    config_request    = 1'b1;
    config_write      = write;
    config_address    = address;
    config_write_data = data;
    do @(negedge clk_core); while (config_acknowledge[REFERENCE] !== 1'b1);
    read_data = config_read_data[REFERENCE];
    config_request    = 1'b0;
    config_write      = !write;
    config_address    = ~address;
    config_write_data = {data[15:0], ~data[31:16]};
    do @(negedge clk_core); while (config_acknowledge[REFERENCE] !== 1'b0);
    config_accesses++;
  endtask

  task automatic config_write_word(input logic [10:0] address, input logic [31:0] data);
    logic [31:0] unused;
    config_access(1'b1, address, data, unused);
  endtask

  task automatic config_read_word(input logic [10:0] address);
    logic [31:0] unused;
    config_access(1'b0, address, '0, unused);
  endtask

  // CAPTURE COMMANDS
  localparam int ARM = 0;
  localparam int START = 1;
  localparam int FREEZE = 2;

  task automatic pulse(input int command);
    @(negedge clk_core);
    capture_arm    = command == ARM;
    capture_start  = command == START;
    capture_freeze = command == FREEZE;
    @(negedge clk_core);
    capture_arm    = 1'b0;
    capture_start  = 1'b0;
    capture_freeze = 1'b0;
  endtask

  // SNAPSHOT CHANNELS
  // Reads go out one per cycle, and each word is on its channel four falling edges later.
  logic [31:0] read_word [2][64];
  int          channel_reads = 0;

  task automatic read_channels(input int count, input int address_a [64], input int address_b [64],
                               input bit use_a);
    for (int cycle = 0; cycle < count + 4; cycle++) begin
      @(negedge clk_core);
      if (cycle >= 4) begin
        read_word[0][cycle-4] = snapshot_a_data[REFERENCE];
        read_word[1][cycle-4] = snapshot_b_data[REFERENCE];
      end
      snapshot_a_read    = use_a && cycle < count;
      snapshot_b_read    = cycle < count;
      snapshot_a_address = (use_a && cycle < count) ? 10'(address_a[cycle]) : 10'(random32());
      snapshot_b_address = cycle < count ? 10'(address_b[cycle]) : 10'(random32());
    end
    snapshot_a_read = 1'b0;
    snapshot_b_read = 1'b0;
    channel_reads += use_a ? 2 * count : count;
  endtask

  // Both lanes' bin lists on channel B, and on channel A too while frozen
  logic [8:0] list_entry [2][16];

  task automatic read_lists(input bit use_a);
    int address_a [64];
    int address_b [64];
    for (int entry = 0; entry < 32; entry++) begin
      address_b[entry] = 512 + entry;
      address_a[entry] = 512 + 31 - entry;
    end
    read_channels(32, address_a, address_b, use_a);
    for (int entry = 0; entry < 32; entry++) list_entry[entry / 16][entry % 16] = read_word[1][entry][8:0];
  endtask

  // Every snapshot word, split over both channels, with a few reads of one word on both and of the
  // zero region. Words of slots at or above the count are undefined to the top, but the first
  // capture of the run writes every word, so both releases must still hold the same data there.
  task automatic read_snapshot();
    int address_a [64];
    int address_b [64];
    for (int start = 0; start < 512; start += 128) begin
      for (int j = 0; j < 64; j++) begin
        address_a[j] = start + 2 * j;
        address_b[j] = chance(5) ? address_a[j] : start + 2 * j + 1;
      end
      read_channels(64, address_a, address_b, 1'b1);
    end
    for (int j = 0; j < 8; j++) begin
      address_a[j] = random_range(544, 1023);
      address_b[j] = random_range(512, 1023);
    end
    read_channels(8, address_a, address_b, 1'b1);
  endtask

  // DETECTOR DECISIONS
  // The flag rule of the specification, section Detector, gives the release 1.1 flags of a spectrum
  // whose averages are its powers (a restart spectrum). Probes are bins set just above or just
  // below the threshold, with windows that hold no other probe.
  int          scale = 8'h20;
  int          alpha = 4;
  logic [15:0] mask_word [2][256];
  bit          masked [2][256];
  int          expected_count [2];
  int          expected_list [2][16];
  int          probes = 0;
  int          edge_probes = 0;
  int          equal_probes = 0;
  int          lists_agreed = 0;
  int          lists_checked = 0;
  int          captured_flags = 0;

  function automatic void window(input int lane, input int centre, output int count, output longint sum);
    count = 0;
    sum = 0;
    for (int bin = centre - 8; bin <= centre + 8; bin++)
      if (bin != centre && bin >= first_bin[lane] && bin <= last_bin[lane]) begin
        count++;
        sum += word_power(bin_word[lane][bin]);
      end
  endfunction

  function automatic bit flagged(input int lane, input int bin);
    int count;
    longint sum;
    longint average = word_power(bin_word[lane][bin]);
    window(lane, bin, count, sum);
    return power_code(32'(average)) > mask_word[lane][bin] && count > 0 &&
           average * count * 16 > longint'(scale) * sum;
  endfunction

  // The probe's power: at or above the least that passes the threshold, by the offset, or at or
  // below the most that does not. Returns 0 where the window is empty or no such power exists.
  function automatic bit probe_word(input int lane, input int centre, input bit above, input longint offset,
                                    output logic [31:0] word);
    int count;
    longint sum;
    longint limit;
    window(lane, centre, count, sum);
    if (count == 0) return 1'b0;
    limit = (longint'(scale) * sum) / (16 * count);
    return above ? power_word(limit + 1 + offset, 1'b1, word) : power_word(limit - offset, 1'b0, word);
  endfunction

  // A probe exactly at the threshold, a x n x 16 = scale x S, which is not flagged. The nearest
  // neighbour to the right, a background bin, takes up the difference in S.
  function automatic longint common_divisor(input longint a, input longint b);
    while (b != 0) begin
      longint rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  function automatic bit exact_word(input longint value, output logic [31:0] word);
    return power_word(value, 1'b1, word) && word_power(word) == value;
  endfunction

  function automatic bit equal_probe(input int lane, input int centre);
    int count;
    longint sum;
    longint step;
    longint base;
    logic [31:0] centre_word;
    logic [31:0] right_word;
    window(lane, centre, count, sum);
    if (count == 0 || scale == 0 || centre + 1 > last_bin[lane]) return 1'b0;
    step = longint'(scale) / common_divisor(longint'(scale), 16 * count);
    base = (longint'(scale) * sum) / (16 * count) / step;
    for (int k = 0; k < 40; k++) begin
      longint power = (base + ((k % 2 == 0) ? k / 2 : -(k + 1) / 2)) * step;
      longint right = word_power(bin_word[lane][centre + 1]) + power * 16 * count / scale - sum;
      if (power >= 1 && right >= 1 && exact_word(power, centre_word) && exact_word(right, right_word)) begin
        bin_word[lane][centre] = centre_word;
        bin_word[lane][centre + 1] = right_word;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic [10:0] mask_writes [$];
  bit          mask_pending [2][256];

  task automatic set_mask(input int lane, input int bin, input logic [15:0] value);
    if (mask_word[lane][bin] != value && !mask_pending[lane][bin]) begin
      mask_writes.push_back(11'({lane[0], 8'(bin)}));
      mask_pending[lane][bin] = 1'b1;
    end
    mask_word[lane][bin] = value;
  endtask

  int design_probes [2];
  int design_edge_probes [2];
  int design_equal_probes [2];
  int targets_met = 0;
  int targets = 0;
  int read_captures = 0;
  int target_offset = 0;
  int above_percent = 55;

  task automatic design_spectrum(input int lane);
    int     shape = random_range(0, 99);
    longint level = longint'(1) << random_range(3, 26);
    int     centre;
    int     low_edge;
    int     high_edge;
    logic [31:0] word;

    // Shape: whole, tail, head, middle or a few bins
    if (shape < 60) begin
      first_bin[lane] = 0;
      last_bin[lane]  = 255;
    end else if (shape < 75) begin
      first_bin[lane] = random_range(180, 250);
      last_bin[lane]  = 255;
    end else if (shape < 88) begin
      first_bin[lane] = 0;
      last_bin[lane]  = random_range(3, 60);
    end else if (shape < 96) begin
      first_bin[lane] = random_range(20, 200);
      last_bin[lane]  = first_bin[lane] + random_range(2, 40);
    end else begin
      first_bin[lane] = random_range(0, 255);
      last_bin[lane]  = first_bin[lane] + random_range(0, 2);
      if (last_bin[lane] > 255) last_bin[lane] = 255;
    end

    // A flat background within 4 %, which no scale from 0x13 up flags
    for (int bin = 0; bin < 256; bin++) begin
      bin_word[lane][bin] = near_word(level * random_range(960, 1040) / 1000);
      if (masked[lane][bin]) set_mask(lane, bin, 16'd0);
      masked[lane][bin] = 1'b0;
    end

    // Probes at both edges and every 9 to 24 bins between them
    design_probes[lane] = 0;
    design_edge_probes[lane] = 0;
    design_equal_probes[lane] = 0;
    low_edge  = first_bin[lane] + random_range(0, 8);
    if (low_edge > last_bin[lane]) low_edge = last_bin[lane];
    high_edge = last_bin[lane] - random_range(0, 8);
    centre = low_edge;
    while (centre <= last_bin[lane]) begin
      bit above = chance(above_percent);
      longint offset;
      case (random_range(0, 3))
        0:       offset = 0;
        1:       offset = random_range(0, 15);
        2:       offset = random_range(0, 1 << random_range(4, 12));
        default: offset = random_range(0, 1 << random_range(8, 20));
      endcase
      if (chance(15) && equal_probe(lane, centre)) begin
        design_probes[lane]++;
        design_equal_probes[lane]++;
        if (centre - first_bin[lane] < 8 || last_bin[lane] - centre < 8) design_edge_probes[lane]++;
      end else if (probe_word(lane, centre, above, offset, word)) begin
        bin_word[lane][centre] = word;
        design_probes[lane]++;
        if (centre - first_bin[lane] < 8 || last_bin[lane] - centre < 8) design_edge_probes[lane]++;

        // Some probes well above the threshold are judged by the mask alone, just passing or not
        if (above && chance(20) && probe_word(lane, centre, 1'b1, offset + level / 4 + 64, word)) begin
          bin_word[lane][centre] = word;
          set_mask(lane, centre, power_code(32'(word_power(word))) - 16'(chance(50)));
          masked[lane][centre] = 1'b1;
        end
      end
      if (centre < high_edge && centre + 9 + 24 > high_edge && high_edge - centre >= 9) centre = high_edge;
      else centre += random_range(9, 24);
    end

    // The flags expected in capture spectrum 0
    expected_count[lane] = 0;
    for (int bin = first_bin[lane]; bin <= last_bin[lane]; bin++)
      if (flagged(lane, bin)) begin
        if (expected_count[lane] < 16) expected_list[lane][expected_count[lane]] = bin;
        expected_count[lane]++;
      end
    if (expected_count[lane] > 16) expected_count[lane] = 16;
  endtask

  // The reference's lists against the rule: a check of the stimulus, not of the design
  task automatic check_lists();
    for (int lane = 0; lane < 2; lane++) begin
      bit agree = 1'b1;
      int count = lane == 0 ? capture_count0[REFERENCE] : capture_count1[REFERENCE];
      if (count != expected_count[lane]) agree = 1'b0;
      for (int slot = 0; slot < 16; slot++) begin
        bit valid = list_entry[lane][slot][8];
        if (valid != (slot < expected_count[lane])) agree = 1'b0;
        else if (valid && list_entry[lane][slot][7:0] != 8'(expected_list[lane][slot])) agree = 1'b0;
      end
      lists_checked++;
      if (agree) lists_agreed++;
      captured_flags += count;
    end
  endtask

  // ROUNDS
  // A round arms, sends spectrum A with the start timed from the marker and a RESTART write after
  // it, then the designed restart spectrum B, which is capture spectrum 0, and reads the lists.
  int rounds = 24;
  int late_freezes = 0;   // lane 0 kept its list and lane 1 was cleared
  int triggers = 0;
  int markers = 0;

  always @(negedge clk_core) begin
    if (event_trigger[REFERENCE]) triggers++;
    if (capture_marker[REFERENCE]) markers++;
  end

  task automatic write_masks();
    while (mask_writes.size() > 0) begin
      logic [10:0] address = mask_writes.pop_front();
      mask_pending[address[8]][address[7:0]] = 1'b0;
      config_write_word(ADDRESS_MASK + address, {16'(random32()), mask_word[address[8]][address[7:0]]});
    end
  endtask

  task automatic read_back(input int reads, input int stream = MAIN);
    repeat (reads) begin
      int lane = random_range(0, 1, stream);
      int bin = random_range(0, 255, stream);
      case (random_range(0, 9, stream))
        0, 1, 2: config_read_word(ADDRESS_AVERAGE + 11'({lane[0], 8'(bin)}));
        3, 4, 5: config_read_word(ADDRESS_PEAK + 11'({lane[0], 8'(bin)}));
        6, 7:    config_read_word(ADDRESS_MASK + 11'({lane[0], 8'(bin)}));
        8:       config_read_word(ADDRESS_STATUS);
        default: config_read_word(chance(50, stream) ? ADDRESS_CONTROL : 11'(random_range(11'h603, 11'h7FF, stream)));
      endcase
    end
  endtask

  // Start within 0 to 4 cycles of the first marker, then RESTART for spectrum B
  task automatic start_at_marker();
    do @(negedge clk_core); while (capture_marker[REFERENCE] !== 1'b1);
    wait_core(random_range(0, 3, SIDE));
    pulse(START);
    config_write_word(ADDRESS_RESTART, 32'h3);
    read_back(random_range(0, 4, SIDE), SIDE);
  endtask

  // SIDE ACTIONS
  // One process runs an action beside the spectra: the start and RESTART at the marker, a freeze
  // or an ingress reset some clk_rx cycles in, or the first writes of every mask word.
  localparam int NO_ACTION = 0;
  localparam int START_AT_MARKER = 1;
  localparam int FREEZE_AFTER = 2;
  localparam int RX_RESET_AFTER = 3;
  localparam int CLEAR_MASKS = 4;

  int side_action = NO_ACTION;
  int side_delay = 0;

  task automatic side(input int action, input int delay);
    side_delay = delay;
    side_action = action;
  endtask

  task automatic side_done();
    wait (side_action == NO_ACTION);
  endtask

  initial forever begin
    wait (side_action != NO_ACTION);
    case (side_action)
      START_AT_MARKER: start_at_marker();
      FREEZE_AFTER: begin
        wait_rx(side_delay);
        pulse(FREEZE);
      end
      RX_RESET_AFTER: begin
        wait_rx(side_delay);
        in_ingress_reset = 1'b1;
        #(RX_PERIOD / 4.0);
        rst_rx_n = 1'b0;
        #(RX_RESET_LENGTH);
        rst_rx_n = 1'b1;
        wait_rx(12);
        in_ingress_reset = 1'b0;
      end
      CLEAR_MASKS:
        for (int address = 0; address < 512; address++) config_write_word(ADDRESS_MASK + 11'(address), '0);
      default: ;
    endcase
    side_action = NO_ACTION;
  end

  task automatic new_settings();
    int choice = random_range(0, 9);
    case (choice)
      0:       scale = 8'h28;
      1:       scale = 8'h13;
      2:       scale = 8'h2f;
      3:       scale = 8'hff;
      4:       scale = 8'h20;
      5:       scale = chance(70) ? random_range(8'h11, 8'h1f) : random_range(0, 8'h10);
      default: scale = random_range(8'h13, 8'hff);
    endcase
    alpha = random_range(0, 15);
  endtask

  localparam int PLAIN = 0;
  localparam int FULL = 1;            // all 16 spectra, then the snapshot is read
  localparam int FREEZE_EARLY = 2;    // freeze in capture spectrum 3
  localparam int FREEZE_LATE = 3;     // freeze when lane 0 is done and lane 1 is not

  task automatic round(input int index, input int mode);
    int b_first [2];
    int b_last [2];

    phase = $sformatf("round %0d", index);
    new_settings();
    for (int lane = 0; lane < 2; lane++) begin
      // A capture whose snapshot is read gets a list of a chosen length, so that the words of the
      // slots past it are seen too. The lengths step by two from a random start, so that a run
      // meets one of every two neighbouring lengths in each lane.
      int target = 1 + (2 * read_captures + lane + target_offset) % 15;
      above_percent = 55;
      design_spectrum(lane);
      for (int attempt = 0; attempt < 80 && mode != PLAIN && expected_count[lane] != target; attempt++) begin
        above_percent += expected_count[lane] < target ? 5 : -5;
        if (above_percent < 10) above_percent = 10;
        if (above_percent > 95) above_percent = 95;
        design_spectrum(lane);
      end
      probes += design_probes[lane];
      edge_probes += design_edge_probes[lane];
      equal_probes += design_equal_probes[lane];
      if (mode != PLAIN) begin
        targets++;
        targets_met += expected_count[lane] == target;
      end
    end
    if (mode != PLAIN) read_captures++;

    // Settings before spectrum A. The CONTROL write sometimes meets the last bins of the previous
    // spectrum in the judge stages, where both releases must read scale at the same step.
    if (chance(25)) wait_core(random_range(0, 10));
    else            wait_core(40);
    config_write_word(ADDRESS_CONTROL, {16'(random32()), 4'(random32()), 8'(scale), 4'(alpha)});
    write_masks();
    if (chance(30)) config_read_word(ADDRESS_CONTROL);
    pulse(ARM);

    // Spectrum A: B's words over all 256 bins, so the averages move towards them at this alpha
    for (int lane = 0; lane < 2; lane++) begin
      b_first[lane] = first_bin[lane];
      b_last[lane] = last_bin[lane];
      first_bin[lane] = 0;
      last_bin[lane] = 255;
    end
    choose_pacing();
    side(START_AT_MARKER, 0);
    send_both();
    side_done();

    // Spectrum B
    for (int lane = 0; lane < 2; lane++) begin
      first_bin[lane] = b_first[lane];
      last_bin[lane] = b_last[lane];
    end
    choose_pacing();
    send_both();
    wait_core(40);
    read_lists(1'b0);
    check_lists();
    read_back(random_range(1, 4));
    if (mode == PLAIN) return;

    for (int spectrum = 1; spectrum < 16; spectrum++) begin
      choose_pacing();
      for (int lane = 0; lane < 2; lane++) random_spectrum(lane);
      if (mode == FREEZE_EARLY && spectrum == 3) begin
        side(FREEZE_AFTER, random_range(20, 250));
        send_both();
        side_done();
        break;
      end
      if (spectrum == 15) begin
        start_delay[1] = 400;
        if (mode == FREEZE_LATE) side(FREEZE_AFTER, 580);
        send_both();
        side_done();
      end else begin
        send_both();
      end
    end
    do @(negedge clk_core); while (capture_frozen[REFERENCE] !== 1'b1);
    if (mode == FREEZE_LATE && capture_count0[REFERENCE] == expected_count[0] && capture_count1[REFERENCE] == 0)
      late_freezes++;
    read_lists(1'b1);
    read_snapshot();
    config_read_word(ADDRESS_STATUS);
  endtask

  // A first capture with scale 0 lists bins 0 to 15 in both lanes and so writes every snapshot word.
  // The start comes while no bin passes, and the spectra hold only the listed bins.
  task automatic fill_snapshot();
    phase = "first capture";
    config_write_word(ADDRESS_CONTROL, {20'd0, 8'h00, 4'(alpha)});
    pulse(ARM);
    wait_core(random_range(1, 8));
    pulse(START);
    for (int spectrum = 0; spectrum < 16; spectrum++) begin
      choose_pacing();
      for (int lane = 0; lane < 2; lane++) begin
        random_spectrum(lane);
        last_bin[lane] = 15;
      end
      send_both();
    end
    do @(negedge clk_core); while (capture_frozen[REFERENCE] !== 1'b1);
    if (capture_count0[REFERENCE] != 16 || capture_count1[REFERENCE] != 16) begin
      bench_error($sformatf("the first capture listed %0d and %0d bins, not 16 and 16",
                            capture_count0[REFERENCE], capture_count1[REFERENCE]));
    end
    read_lists(1'b1);
    read_snapshot();
  endtask

  // Ingress reset during a capture: both lanes abort and the partition freezes
  task automatic ingress_reset();
    phase = "ingress reset";
    pulse(ARM);
    choose_pacing();
    for (int lane = 0; lane < 2; lane++) random_spectrum(lane);
    side(START_AT_MARKER, 0);
    send_both();
    side_done();
    choose_pacing();
    for (int lane = 0; lane < 2; lane++) random_spectrum(lane);
    side(RX_RESET_AFTER, random_range(40, 200));
    send_both();
    side_done();
    do @(negedge clk_core); while (capture_frozen[REFERENCE] !== 1'b1);
    read_lists(1'b1);
    config_read_word(ADDRESS_STATUS);
    // The first spectrum after the reset is dropped up to its TLAST, the next one restarts
    for (int spectrum = 0; spectrum < 2; spectrum++) begin
      choose_pacing();
      for (int lane = 0; lane < 2; lane++) random_spectrum(lane);
      send_both();
    end
  endtask

  // SEQUENCE
  bit with_ingress_reset = 1'b0;

  task automatic finish_run();
    $display("tb_remote_pair_compare: seed %0d, %0d rounds, %0d spectra (%0d ending off bin 255), %0d beats",
             seed, rounds, spectra_sent, error_spectra, beats_sent);
    $display("tb_remote_pair_compare: %0d probes, %0d at an edge, %0d exactly at the threshold, %0d bins listed",
             probes, edge_probes, equal_probes, captured_flags);
    $display("tb_remote_pair_compare: lists as the rule expects in %0d of %0d", lists_agreed, lists_checked);
    $display("tb_remote_pair_compare: %0d of %0d read captures with the list length chosen, %0d late freeze with lane 0 kept",
             targets_met, targets, late_freezes);
    $display("tb_remote_pair_compare: %0d triggers, %0d markers, %0d configuration accesses, %0d channel reads, %0d stalls",
             triggers, markers, config_accesses, channel_reads, stalls);
    $display("tb_remote_pair_compare: %0d comparisons in %0d core cycles, %0d mismatches", comparisons, core_cycles,
             mismatches);
    if (failures == 0) $display("BENCH PASS");
    else               $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    with_ingress_reset = $test$plusargs("ingress_reset");
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = 64'h9E3779B97F4A7C15 ^ (64'(seed * 4 + stream + 1) * 64'hD1B54A32D192ED03);
      repeat (4) void'(random32(stream));
    end
    for (int lane = 0; lane < 2; lane++)
      for (int bin = 0; bin < 256; bin++) begin
        mask_word[lane][bin] = '0;
        masked[lane][bin] = 1'b0;
        mask_pending[lane][bin] = 1'b0;
      end

    // Reset
    #1;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    #(RESET_LENGTH);
    rst_rx_n = 1'b1;
    #(3.3);
    rst_core_n = 1'b1;
    do @(negedge clk_rx); while (tready[REFERENCE] !== 2'b11);

    // Every mask word while the first spectra pass: the first is dropped and the second restarts
    phase = "masks";
    side(CLEAR_MASKS, 0);
    repeat (6) begin
      choose_pacing();
      for (int lane = 0; lane < 2; lane++) random_spectrum(lane);
      send_both();
    end
    side_done();
    read_back(8);

    target_offset = random_range(0, 14);
    fill_snapshot();
    for (int index = 0; index < rounds; index++)
      round(index, index == rounds / 2     ? FULL :
                   index == 2 * rounds / 3 ? FREEZE_LATE :
                   index % 4 == 3          ? FREEZE_EARLY : PLAIN);

    if (with_ingress_reset) ingress_reset();

    // A freeze while armed, then a last idle stretch
    phase = "end";
    pulse(ARM);
    wait_core(10);
    pulse(FREEZE);
    do @(negedge clk_core); while (capture_frozen[REFERENCE] !== 1'b1);
    read_lists(1'b1);
    wait_core(100);
    if (stalls > 0) begin
      bench_error($sformatf("tready fell %0d times: the stimulus left the specified traffic, so the releases may differ",
                            stalls));
    end
    if (lists_agreed == 0 || captured_flags == 0) begin
      bench_error("no capture list as the rule expects: the stimulus does not reach marginal decisions");
    end
    finish_run();
  end

endmodule
