// Round-robin bin arbiter between the two ingress FIFOs, with configuration slots.
module bin_arbiter (
  input  logic        clock,
  input  logic        reset_n,

  // FIFO heads
  input  logic [1:0]  fifo_ready,
  input  logic [1:0]  head_valid,
  input  logic [40:0] head_data [2],   // {tlast, tuser, tdata}
  output logic [1:0]  pop,

  // Settings
  input  logic [3:0]  alpha,
  input  logic [1:0]  restart_set,

  // Configuration slot
  input  logic        slot_request,
  input  logic [1:0]  slot_operation,
  input  logic [8:0]  slot_address,
  output logic        slot_grant,

  // Writes in flight two stages down
  input  logic        stage2_bin_valid,
  input  logic [8:0]  stage2_address,

  // Stage 1
  output logic        bin_valid,
  output logic        config_valid,
  output logic [1:0]  config_operation,
  output logic [8:0]  address,          // {lane, bin}
  output logic [31:0] raw,
  output logic        first,
  output logic        last,
  output logic        restart,
  output logic [14:0] dither,
  output logic [3:0]  bin_alpha,

  output logic        event_error
);

  localparam logic [1:0]  OPERATION_AVERAGE_READ = 2'd2;
  localparam logic [1:0]  OPERATION_PEAK_READ    = 2'd3;
  localparam int          FORCE_WAIT             = 61;
  localparam logic [15:0] DITHER_STEP            = 16'h9E37;   // 2^16 over the golden ratio

  // LANE STATE
  logic [1:0]  dropping;
  logic [1:0]  first_pending;
  logic [1:0]  restart_pending;
  logic [1:0]  restart_active;
  logic [15:0] dither_accumulator [2];

  // INTERLOCK
  logic [1:0] conflict;
  logic [1:0] eligible;
  logic       slot_conflict;
  logic       slot_reads_loop;
  logic       force_slot;
  logic [5:0] slot_wait;

  function automatic logic in_flight(input logic [8:0] key, input logic valid1, input logic [8:0] address1,
                                     input logic valid2, input logic [8:0] address2);
    return (valid1 && address1 == key) || (valid2 && address2 == key);
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_eligible
    assign conflict[lane] = in_flight({1'(lane), head_data[lane][39:32]}, bin_valid, address,
                                      stage2_bin_valid, stage2_address);
    assign eligible[lane] = head_valid[lane] & ~dropping[lane] & ~conflict[lane];
  end

  assign slot_reads_loop = (slot_operation == OPERATION_AVERAGE_READ) || (slot_operation == OPERATION_PEAK_READ);
  assign slot_conflict   = slot_reads_loop && in_flight(slot_address, bin_valid, address, stage2_bin_valid, stage2_address);
  assign force_slot      = slot_request && (slot_wait >= 6'(FORCE_WAIT));
  assign slot_grant      = slot_request && !slot_conflict && (force_slot || eligible == 2'b00);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)          slot_wait <= '0;
    else if (!slot_request || slot_grant) slot_wait <= '0;
    else if (!force_slot)  slot_wait <= slot_wait + 6'd1;
  end

  // ROUND ROBIN
  logic       last_lane;
  logic [1:0] pick;
  logic       picked;
  logic       picked_lane;

  always_comb begin
    pick = 2'b00;
    if (!slot_grant && !force_slot) begin
      if (eligible == 2'b11) pick[~last_lane] = 1'b1;
      else                   pick = eligible;
    end
  end

  assign picked      = pick != 2'b00;
  assign picked_lane = pick[1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_pop
    assign pop[lane] = pick[lane] | (dropping[lane] & head_valid[lane]);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n)    last_lane <= 1'b1;
    else if (picked) last_lane <= picked_lane;
  end

  // DROP, RESTART AND DITHER
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic tlast;

    assign tlast = head_data[lane][40];

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        dropping[lane]           <= 1'b1;
        first_pending[lane]      <= 1'b1;
        restart_pending[lane]    <= 1'b1;
        restart_active[lane]     <= 1'b0;
        dither_accumulator[lane] <= '0;
      end else begin
        if (!fifo_ready[lane]) begin
          dropping[lane] <= 1'b1;
        end else if (dropping[lane] && head_valid[lane] && tlast) begin
          dropping[lane]      <= 1'b0;
          first_pending[lane] <= 1'b1;
        end else if (pick[lane]) begin
          first_pending[lane] <= tlast;
        end

        // A restart set during the restart spectrum applies to the next spectrum
        if (pick[lane] && first_pending[lane]) begin
          restart_active[lane] <= restart_pending[lane];
        end
        if (restart_set[lane] || (dropping[lane] && head_valid[lane] && tlast)) begin
          restart_pending[lane] <= 1'b1;
        end else if (pick[lane] && first_pending[lane]) begin
          restart_pending[lane] <= 1'b0;
        end

        // The step is odd, so the low alpha bits run through every value once in 2^alpha spectra
        if (pick[lane] && tlast) dither_accumulator[lane] <= dither_accumulator[lane] + DITHER_STEP;
      end
    end
  end

  // STAGE 1 REGISTER
  logic [40:0] picked_data;
  logic [14:0] dither_mask;

  assign picked_data = head_data[picked_lane];
  assign dither_mask = ~(15'h7FFF << alpha);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bin_valid    <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      bin_valid    <= picked;
      config_valid <= slot_grant;
    end
  end

  always_ff @(posedge clock) begin
    config_operation <= slot_operation;
    address          <= slot_grant ? slot_address : {picked_lane, picked_data[39:32]};
    raw              <= picked_data[31:0];
    first            <= first_pending[picked_lane];
    last             <= picked_data[40];
    restart          <= first_pending[picked_lane] ? restart_pending[picked_lane] : restart_active[picked_lane];
    dither           <= dither_accumulator[picked_lane][14:0] & dither_mask;
    bin_alpha        <= alpha;
  end

  // PROTOCOL ERROR
  logic error_seen;

  always_comb begin
    error_seen = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (pop[lane] && head_data[lane][40] && head_data[lane][39:32] != 8'hFF) error_seen = 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) event_error <= 1'b0;
    else          event_error <= error_seen;
  end

endmodule
