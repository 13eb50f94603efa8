// Snapshot capture of both lanes at the capture point, with the bin lists and the port A write queue.
module snapshot_capture (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // Commands
  input  logic        arm,
  input  logic        start,
  input  logic        freeze,
  input  logic        ingress_reset,

  // Capture point of each lane
  input  logic [1:0]  point_valid,
  input  logic [1:0]  point_flag,
  input  logic [31:0] point_raw [2],
  input  logic [7:0]  point_bin [2],
  input  logic [1:0]  point_first,
  input  logic [1:0]  point_last,

  // Status
  output logic        frozen,
  output logic        busy,            // some lane armed, waiting or capturing
  output logic        marker,
  output logic        trigger,
  output logic [4:0]  count [2],
  output logic [7:0]  list  [2][16],

  // Snapshot port A writes
  output logic        write_valid,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  input  logic        write_taken
);

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    WAITING,
    CAPTURING,
    DONE
  } lane_state_t;

  lane_state_t state [2];
  logic [3:0]  spectrum [2];
  logic [1:0]  append;
  logic [1:0]  store;
  logic [1:0]  clear;
  logic [8:0]  store_address [2];
  logic        abort;
  logic        triggered;

  // Abort when an ingress reset meets a capture in progress
  always_comb begin
    abort = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (ingress_reset && (state[lane] == WAITING || state[lane] == CAPTURING)) abort = 1'b1;
    end
  end

  // LANE STATE MACHINES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [3:0]  spectrum_now;
    logic        capturing_now;
    logic [15:0] match;
    logic [3:0]  match_slot;

    // The first bin of capture spectrum 0 is taken in the cycle that leaves waiting
    assign capturing_now = point_valid[lane] &&
                           ((state[lane] == WAITING && point_first[lane]) || state[lane] == CAPTURING);
    assign spectrum_now  = (state[lane] == WAITING) ? 4'd0 :
                           (point_first[lane] ? spectrum[lane] + 4'd1 : spectrum[lane]);

    always_comb begin
      match_slot = '0;
      for (int slot = 15; slot >= 0; slot--) begin
        match[slot] = 5'(slot) < count[lane] && list[lane][slot] == point_bin[lane];
        if (match[slot]) match_slot = 4'(slot);
      end
    end

    assign append[lane] = capturing_now && spectrum_now == 4'd0 && point_flag[lane] && count[lane] != 5'd16;
    assign store[lane]  = append[lane] || (capturing_now && spectrum_now != 4'd0 && match != '0);
    assign store_address[lane] = {1'(lane), spectrum_now, append[lane] ? count[lane][3:0] : match_slot};
    assign clear[lane] = (freeze && state[lane] != DONE) || (abort && state[lane] != IDLE && state[lane] != ARMED);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        state[lane]    <= IDLE;
        spectrum[lane] <= '0;
        count[lane]    <= '0;
      end else if (arm) begin
        state[lane] <= ARMED;
        count[lane] <= '0;
      end else if (clear[lane]) begin
        state[lane] <= DONE;
        count[lane] <= '0;
      end else begin
        case (state[lane])
          ARMED:   if (start) state[lane] <= WAITING;
          WAITING: if (capturing_now) state[lane] <= CAPTURING;
          default: ;
        endcase

        if (capturing_now) begin
          spectrum[lane] <= spectrum_now;
          if (spectrum_now == 4'd15 && point_last[lane]) state[lane] <= DONE;
        end

        if (append[lane]) count[lane] <= count[lane] + 5'd1;
      end
    end

    // The list changes only on an arm, a clear or an append, so its 128 bits run on a gated clock.
    logic list_clock;

    clock_gate u_list_gate (
      .clock       (clock),
      .enable      (arm || clear[lane] || append[lane]),
      .test_enable (scan_en),
      .gated_clock (list_clock)
    );

    always_ff @(posedge list_clock or negedge reset_n) begin
      if (!reset_n) begin
        for (int slot = 0; slot < 16; slot++) list[lane][slot] <= '0;
      end else if (arm || clear[lane]) begin
        for (int slot = 0; slot < 16; slot++) list[lane][slot] <= '0;
      end else begin
        list[lane][count[lane][3:0]] <= point_bin[lane];
      end
    end
  end

  // STATUS AND EVENTS
  logic [1:0] point_marker;
  logic [1:0] point_trigger;
  logic       queue_empty;

  for (genvar lane = 0; lane < 2; lane++) begin : g_event
    assign point_marker[lane]  = point_valid[lane] && point_bin[lane] == 8'd128;
    assign point_trigger[lane] = point_valid[lane] && point_flag[lane] && state[lane] == ARMED;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frozen    <= 1'b0;
      busy      <= 1'b0;
      marker    <= 1'b0;
      trigger   <= 1'b0;
      triggered <= 1'b0;
    end else begin
      frozen  <= !arm && state[0] == DONE && state[1] == DONE && queue_empty && !(|store);
      busy    <= arm || (state[0] inside {ARMED, WAITING, CAPTURING}) || (state[1] inside {ARMED, WAITING, CAPTURING});
      marker  <= |point_marker;
      trigger <= !arm && !triggered && |point_trigger;
      if (arm)                triggered <= 1'b0;
      else if (|point_trigger) triggered <= 1'b1;
    end
  end

  // WRITE QUEUE
  // Both lanes can store in one cycle. Two lanes' flush steps give at most 16 surplus writes
  // between drains, so sixteen entries never overflow.
  localparam int QUEUE_DEPTH = 16;

  logic [QUEUE_DEPTH-1:0][40:0] queue;  // packed, so that the rows read as flops and not as a memory
  logic [4:0]  queue_write;
  logic [4:0]  queue_read;
  logic [40:0] entry [2];
  logic [3:0]  second_slot;

  assign queue_empty = queue_write == queue_read;
  assign second_slot = queue_write[3:0] + 4'(store[0]);

  for (genvar lane = 0; lane < 2; lane++) begin : g_entry
    assign entry[lane] = {store_address[lane], point_raw[lane]};
  end

  // Each row loads on its own gated clock, since a row is written at most once in sixteen stores.
  for (genvar row = 0; row < QUEUE_DEPTH; row++) begin : g_row
    logic first_write;
    logic second_write;
    logic row_clock;

    assign first_write  = store[0] && queue_write[3:0] == 4'(row);
    assign second_write = store[1] && second_slot == 4'(row);

    clock_gate u_gate (
      .clock       (clock),
      .enable      (first_write || second_write),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) queue[row] <= second_write ? entry[1] : entry[0];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      queue_write <= queue_write + 5'(store[0]) + 5'(store[1]);
      if (write_taken) queue_read <= queue_read + 5'd1;
    end
  end

  assign write_valid   = !queue_empty;
  assign write_address = queue[queue_read[3:0]][40:32];
  assign write_data    = queue[queue_read[3:0]][31:0];

endmodule
