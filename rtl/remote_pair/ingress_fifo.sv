// Asynchronous bin FIFO from the channelizer clock into the core clock.
module ingress_fifo (
  // RX SIDE
  input  logic        rx_clock,
  input  logic        rx_reset_n,       // own synchronized reset
  input  logic        core_reset_raw_n, // raw core reset, synchronized here
  input  logic [31:0] rx_tdata,
  input  logic [7:0]  rx_tuser,
  input  logic        rx_tlast,
  input  logic        rx_tvalid,
  output logic        rx_tready,

  // CORE SIDE
  input  logic        core_clock,
  input  logic        core_reset_n,     // own synchronized reset
  input  logic        rx_reset_raw_n,   // raw rx reset, synchronized here
  output logic        core_ready,       // both sides out of reset and cleared
  output logic        head_valid,
  output logic [40:0] head_data,        // {tlast, tuser, tdata}
  input  logic        pop,
  output logic        stall_seen,       // pulse once per stall episode

  // SCAN
  input  logic        scan_en
);

  // 24 entries, not a power of two, hold the worst burst with the core period up to 3.4% long.
  localparam int DEPTH = 24;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int GRAY_WIDTH = INDEX_WIDTH + 1;

  // A pointer counts from 0 to 2 * DEPTH - 1 as lap * DEPTH + index, so the index addresses the
  // storage directly. It crosses as the Gray code of the count plus GRAY_OFFSET, the middle 48
  // codes of the 64, whose first and last differ in one bit like any neighbours.
  localparam int GRAY_OFFSET = (2 ** GRAY_WIDTH - 2 * DEPTH) / 2;

  typedef struct packed {
    logic                   lap;
    logic [INDEX_WIDTH-1:0] index;
  } pointer_t;

  typedef logic [GRAY_WIDTH-1:0] gray_t;

  // The code of pointer 0 is XORed out, so that pointer 0 crosses as 0 and the pointer flops and
  // synchronizers reset to 0. A constant XOR keeps every step a single-bit change.
  localparam gray_t GRAY_ZERO = gray_t'(GRAY_OFFSET) ^ (gray_t'(GRAY_OFFSET) >> 1);

  // POINTER HELPERS
  function automatic pointer_t increment(input pointer_t pointer);
    if (pointer.index == INDEX_WIDTH'(DEPTH - 1)) return '{lap: ~pointer.lap, index: '0};
    return '{lap: pointer.lap, index: pointer.index + 1'b1};
  endfunction

  function automatic gray_t to_gray(input pointer_t pointer);
    gray_t count;
    count = GRAY_WIDTH'(pointer.index) + GRAY_WIDTH'(GRAY_OFFSET) + (pointer.lap ? GRAY_WIDTH'(DEPTH) : '0);
    return count ^ (count >> 1) ^ GRAY_ZERO;
  endfunction

  function automatic pointer_t from_gray(input gray_t gray);
    gray_t code;
    gray_t count;
    code = gray ^ GRAY_ZERO;
    count[GRAY_WIDTH-1] = code[GRAY_WIDTH-1];
    for (int i = GRAY_WIDTH - 2; i >= 0; i--) count[i] = count[i+1] ^ code[i];
    count = count - GRAY_WIDTH'(GRAY_OFFSET);
    if (count >= GRAY_WIDTH'(DEPTH)) return '{lap: 1'b1, index: INDEX_WIDTH'(count - GRAY_WIDTH'(DEPTH))};
    return '{lap: 1'b0, index: INDEX_WIDTH'(count)};
  endfunction

  // Entries from the read pointer to the write pointer, modulo 2 * DEPTH
  function automatic logic [GRAY_WIDTH-1:0] distance(input pointer_t write, input pointer_t read);
    return GRAY_WIDTH'(write.index) - GRAY_WIDTH'(read.index) + (write.lap != read.lap ? GRAY_WIDTH'(DEPTH) : '0);
  endfunction

  // RX SIDE STATE
  logic        core_reset_seen_n;  // low while the core reset is seen in clk_rx
  logic        core_active_rx;     // core side running, as seen in clk_rx
  logic        rx_active;
  logic        rx_go;
  logic        room;               // the FIFO has room for a beat at this edge
  logic        accept;
  logic [DEPTH-1:0][40:0] storage;  // packed, so that the rows read as flops and not as a memory
  logic [DEPTH-1:0] row_write;
  logic [DEPTH-1:0] row_clock;
  pointer_t    write_pointer;
  gray_t       write_gray;
  gray_t       read_gray_rx;
  pointer_t    read_pointer_rx;
  pointer_t    write_pointer_next;
  logic [GRAY_WIDTH-1:0] fill_next;

  // CORE SIDE STATE
  logic        rx_reset_seen_n;  // low from the rx reset's assertion until its release is seen in clk_core
  logic        rx_active_core;
  logic        core_active;
  gray_t       write_gray_core;
  pointer_t    read_pointer;
  gray_t       read_gray;
  pointer_t    read_pointer_next;


  // The core reset clears this synchronizer on assertion, so that tready falls as the reset falls
  // and no beat is taken while the core side is in reset. Its release is synchronized in both flops.
  synchronizer #(.WIDTH(1)) u_core_reset_sync (
    .clock    (rx_clock),
    .reset_n  (rx_reset_n & core_reset_raw_n),
    .data_in  (core_reset_raw_n),
    .data_out (core_reset_seen_n)
  );

  assign rx_active = core_reset_seen_n;

  synchronizer #(.WIDTH(1)) u_core_active_sync (
    .clock    (rx_clock),
    .reset_n  (rx_reset_n),
    .data_in  (core_active),
    .data_out (core_active_rx)
  );

  assign rx_go = rx_active & core_active_rx;

  synchronizer #(.WIDTH(GRAY_WIDTH)) u_read_pointer_sync (
    .clock    (rx_clock),
    .reset_n  (rx_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_rx)
  );

  // WRITE AND READY
  // Beats go straight into the storage, so the write pointer leaves for clk_core at the edge that
  // takes the beat. Ready counts this edge's beat and keeps room for one at the next edge, and the
  // port's tready is that flop while both sides run.
  assign rx_tready          = room & rx_go;
  assign accept             = rx_tvalid & rx_tready;
  assign read_pointer_rx    = from_gray(read_gray_rx);
  assign write_pointer_next = accept ? increment(write_pointer) : write_pointer;
  assign fill_next          = distance(write_pointer_next, read_pointer_rx);

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      room          <= 1'b0;
    end else if (!rx_go) begin
      write_pointer <= '0;
      write_gray    <= '0;
      room          <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
      room          <= fill_next < GRAY_WIDTH'(DEPTH);
    end
  end

  // STORAGE
  // Each row loads on its own gated clock, which runs in every cycle under scan_en so that the
  // rows shift with their chains. The enable comes from rx_tvalid through the row decode, and the
  // gate sees the clock ahead of the rows, so its setup from rx_tvalid is tighter than theirs.
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    assign row_write[row] = accept & (write_pointer.index == INDEX_WIDTH'(row));

    clock_gate u_gate (
      .clock       (rx_clock),
      .enable      (row_write[row]),
      .test_enable (scan_en),
      .gated_clock (row_clock[row])
    );

    always_ff @(posedge row_clock[row]) storage[row] <= {rx_tlast, rx_tuser, rx_tdata};
  end

  // CORE SIDE
  // The rx reset clears this synchronizer on assertion, so that core_active falls at the first core
  // edge after rst_rx_n falls (the second if that edge resolves late), no later than the first edge
  // at which the cleared write pointer can arrive. Its release is synchronized in both flops.
  synchronizer #(.WIDTH(1)) u_rx_reset_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n & rx_reset_raw_n),
    .data_in  (rx_reset_raw_n),
    .data_out (rx_reset_seen_n)
  );

  synchronizer #(.WIDTH(1)) u_rx_active_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (rx_active),
    .data_out (rx_active_core)
  );

  synchronizer #(.WIDTH(GRAY_WIDTH)) u_write_pointer_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) core_active <= 1'b0;
    else               core_active <= rx_reset_seen_n;
  end

  assign core_ready = core_active & rx_active_core;
  assign head_valid = core_ready & (write_gray_core != read_gray);
  assign read_pointer_next = increment(read_pointer);

  // The index never passes the last row, but a read past it gives 0, so that the netlist is
  // defined in every state and the equivalence proof needs no reachability.
  always_comb begin
    head_data = '0;
    for (int row = 0; row < DEPTH; row++)
      if (read_pointer.index == INDEX_WIDTH'(row)) head_data = storage[row];
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (!core_ready) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
    end
  end

  // STALL EVENT
  // A stall is a cycle with tvalid high and tready low while the FIFO runs. The rx side flips a
  // toggle at the start of each stall episode, and the core side pulses on each change.
  logic rx_running;
  logic stalled;
  logic stalled_previous;
  logic stall_toggle;
  logic stall_toggle_core;
  logic stall_toggle_seen;
  logic stall_toggle_previous;

  assign stalled = rx_tvalid & ~rx_tready & rx_running & rx_go;

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      rx_running       <= 1'b0;
      stalled_previous <= 1'b0;
      stall_toggle     <= 1'b0;
    end else begin
      rx_running       <= rx_go;
      stalled_previous <= stalled;
      if (!rx_go)                           stall_toggle <= 1'b0;
      else if (stalled && !stalled_previous) stall_toggle <= ~stall_toggle;
    end
  end

  synchronizer #(.WIDTH(1)) u_stall_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (stall_toggle),
    .data_out (stall_toggle_core)
  );

  // An rx reset clears the toggle without a stall. Compare one flop later, by which time
  // core_ready has fallen, so that change never counts.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stall_toggle_seen     <= 1'b0;
      stall_toggle_previous <= 1'b0;
      stall_seen            <= 1'b0;
    end else begin
      stall_toggle_seen     <= stall_toggle_core;
      stall_toggle_previous <= stall_toggle_seen;
      stall_seen            <= core_ready & (stall_toggle_seen ^ stall_toggle_previous);
    end
  end

endmodule
