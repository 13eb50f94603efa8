// Release 1.1 ingress FIFO as of 5b3385a, renamed to ingress_fifo_v1_1 as the reference of the unit benches,
// with two rules added since: rst_rx_n clears the core side's rx reset synchronizer, as from release
// 2.1 (the line marked RX RESET), and tready is low while rst_core_n is low, so that no beat is taken
// in a core reset (the lines marked CORE RESET).
module ingress_fifo_v1_1 (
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
  output logic        stall_seen        // pulse once per stall episode
);

  // The worst burst brings the write side's count to 15 or 16, depending on the clock phases, so
  // 16 entries would leave no room for a late synchronizer. Gray pointers need a power of two.
  localparam int DEPTH = 32;
  localparam int WIDTH = $clog2(DEPTH) + 1;  // one wrap bit

  typedef logic [WIDTH-1:0] pointer_t;

  // GRAY CODE HELPERS
  function automatic pointer_t to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t value;
    value[WIDTH-1] = gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // RX SIDE STATE
  logic        core_reset_seen_n;  // low while the core reset is seen in clk_rx
  logic        core_active_rx;     // core side running, as seen in clk_rx
  logic        rx_active;
  logic        rx_go;
  logic        room;               // CORE RESET
  logic        accept;
  logic [40:0] storage [DEPTH];
  pointer_t    write_pointer;
  pointer_t    write_gray;
  pointer_t    read_gray_rx;
  pointer_t    read_pointer_rx;
  pointer_t    write_pointer_next;
  pointer_t    fill_next;

  // CORE SIDE STATE
  logic        rx_reset_seen_n;  // low while the rx reset is seen in clk_core
  logic        rx_active_core;
  logic        core_active;
  pointer_t    write_gray_core;
  pointer_t    read_pointer;
  pointer_t    read_gray;
  pointer_t    read_pointer_next;


  synchronizer #(.WIDTH(1)) u_core_reset_sync (
    .clock    (rx_clock),
    .reset_n  (rx_reset_n & core_reset_raw_n),  // CORE RESET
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

  synchronizer #(.WIDTH(WIDTH)) u_read_pointer_sync (
    .clock    (rx_clock),
    .reset_n  (rx_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_rx)
  );

  // WRITE AND READY
  // Beats go straight into the storage, so the write pointer leaves for clk_core at the edge that
  // takes the beat. Ready counts this edge's beat and keeps room for one at the next edge.
  assign rx_tready          = room & rx_go;  // CORE RESET
  assign accept             = rx_tvalid & rx_tready;
  assign read_pointer_rx    = from_gray(read_gray_rx);
  assign write_pointer_next = write_pointer + WIDTH'(accept);
  assign fill_next          = write_pointer_next - read_pointer_rx;

  always_ff @(posedge rx_clock) begin
    if (accept) storage[write_pointer[WIDTH-2:0]] <= {rx_tlast, rx_tuser, rx_tdata};
  end

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      room          <= 1'b0;  // CORE RESET
    end else if (!rx_go) begin
      write_pointer <= '0;
      write_gray    <= '0;
      room          <= 1'b0;  // CORE RESET
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
      room          <= fill_next < WIDTH'(DEPTH);  // CORE RESET
    end
  end

  // CORE SIDE
  synchronizer #(.WIDTH(1)) u_rx_reset_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n & rx_reset_raw_n),  // RX RESET
    .data_in  (rx_reset_raw_n),
    .data_out (rx_reset_seen_n)
  );

  synchronizer #(.WIDTH(1)) u_rx_active_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (rx_active),
    .data_out (rx_active_core)
  );

  synchronizer #(.WIDTH(WIDTH)) u_write_pointer_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) core_active <= 1'b0;
    else               core_active <= rx_reset_seen_n;
  end

  assign core_ready         = core_active & rx_active_core;
  assign head_valid         = core_ready & (write_gray_core != read_gray);
  assign head_data          = storage[read_pointer[WIDTH-2:0]];
  assign read_pointer_next  = read_pointer + 1'b1;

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
