// APB3 slave in clk_apb and the request side of the bridge into clk_core.
module apb_slave (
  input  logic        clock,
  input  logic        reset_n,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // BRIDGE
  output logic        request,
  output logic [13:0] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] reply_data,
  input  logic        reply_error,
  input  logic        core_alive,
  output logic        apb_alive
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    WAIT_RELEASE
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_alive_sync;
  logic   access;
  logic   take;
  logic   byte_lane_unused;

  // Accesses are whole words
  assign byte_lane_unused = ^paddr[1:0];

  // CROSSINGS FROM CLK_CORE
  synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Starts as running after an APB reset, so the first access is not refused while the
  // synchronizer fills. A core in reset still ends that access with PSLVERR two cycles later.
  synchronizer #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_state_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (core_alive),
    .data_out (core_alive_sync)
  );

  // ACCESS PHASE
  assign access = psel & penable & ~pready;
  assign take   = (state == IDLE) & access & core_alive_sync & ~acknowledge_sync;

  // Payload registers are not reset. They only change while request is low.
  always_ff @(posedge clock) begin
    if (take) begin
      request_address    <= paddr[15:2];
      request_write      <= pwrite;
      request_write_data <= pwdata;
    end
  end

  // HANDSHAKE AND RESPONSE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state   <= IDLE;
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
      apb_alive <= 1'b0;
    end else begin
      apb_alive <= 1'b1;
      pready <= 1'b0;
      case (state)
        IDLE: begin
          if (access & ~core_alive_sync) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= '0;
          end else if (take) begin
            request <= 1'b1;
            state   <= WAIT_ACKNOWLEDGE;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (~core_alive_sync) begin
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= '0;
            state   <= WAIT_RELEASE;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= reply_error;
            prdata  <= reply_error ? 32'd0 : reply_data;
            state   <= WAIT_RELEASE;
          end
        end
        default: begin
          if (access & ~core_alive_sync) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= '0;
          end
          if (~acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
