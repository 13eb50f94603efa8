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
  output logic        full_seen         // pulse once per full episode
);

  localparam int DEPTH = 16;

  // GRAY CODE HELPERS
  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // RX SIDE STATE
  logic        core_reset_seen_n;  // low while the core reset is seen in clk_rx
  logic        core_active_rx;     // core side running, as seen in clk_rx
  logic        rx_active;
  logic        rx_go;
  logic [40:0] input_data;
  logic        input_valid;
  logic [40:0] storage [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_rx;
  logic [4:0]  read_pointer_rx;
  logic [4:0]  write_pointer_next;
  logic [4:0]  fill;
  logic [5:0]  fill_next;

  // CORE SIDE STATE
  logic        rx_reset_seen_n;  // low while the rx reset is seen in clk_core
  logic        rx_active_core;
  logic        core_active;
  logic [4:0]  write_gray_core;
  logic [4:0]  write_pointer_core;
  logic [4:0]  read_pointer;
  logic [4:0]  read_gray;
  logic [4:0]  read_pointer_next;
  logic        full_core;
  logic        full_previous;


  synchronizer #(.WIDTH(1)) u_core_reset_sync (
    .clock    (rx_clock),
    .reset_n  (rx_reset_n),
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

  synchronizer #(.WIDTH(5)) u_read_pointer_sync (
    .clock    (rx_clock),
    .reset_n  (rx_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_rx)
  );

  assign read_pointer_rx    = from_gray(read_gray_rx);
  assign write_pointer_next = write_pointer + 5'(input_valid);

  // Ready assumes a beat is taken whenever it is offered, so that tvalid only reaches flops.
  assign fill      = write_pointer_next - read_pointer_rx;
  assign fill_next = {1'b0, fill} + 6'(rx_tready);

  always_ff @(posedge rx_clock) begin
    input_data <= {rx_tlast, rx_tuser, rx_tdata};
  end

  always_ff @(posedge rx_clock) begin
    if (input_valid) storage[write_pointer[3:0]] <= input_data;
  end

  always_ff @(posedge rx_clock or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      input_valid   <= 1'b0;
      write_pointer <= '0;
      write_gray    <= '0;
      rx_tready     <= 1'b0;
    end else if (!rx_go) begin
      input_valid   <= 1'b0;
      write_pointer <= '0;
      write_gray    <= '0;
      rx_tready     <= 1'b0;
    end else begin
      input_valid   <= rx_tvalid & rx_tready;
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
      rx_tready     <= fill_next <= 6'(DEPTH - 1);
    end
  end

  // CORE SIDE
  synchronizer #(.WIDTH(1)) u_rx_reset_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (rx_reset_raw_n),
    .data_out (rx_reset_seen_n)
  );

  synchronizer #(.WIDTH(1)) u_rx_active_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (rx_active),
    .data_out (rx_active_core)
  );

  synchronizer #(.WIDTH(5)) u_write_pointer_sync (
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
  assign write_pointer_core = from_gray(write_gray_core);
  assign head_valid         = core_ready & (write_gray_core != read_gray);
  assign head_data          = storage[read_pointer[3:0]];
  assign read_pointer_next  = read_pointer + 5'd1;
  assign full_core          = (write_pointer_core - read_pointer) == 5'(DEPTH);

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

  // Overflow event
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      full_previous <= 1'b0;
      full_seen     <= 1'b0;
    end else begin
      full_previous <= full_core & core_ready;
      full_seen     <= full_core & core_ready & ~full_previous;
    end
  end

endmodule
