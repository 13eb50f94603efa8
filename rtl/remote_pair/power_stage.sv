// Two-stage power computation p = I*I + Q*Q, with the dithered sum for the average.
module power_stage (
  input  logic        clock,
  input  logic        reset_n,

  // Stage 1
  input  logic        stage1_bin_valid,
  input  logic        stage1_config_valid,
  input  logic [1:0]  stage1_config_operation,
  input  logic [8:0]  stage1_address,
  input  logic [31:0] stage1_raw,
  input  logic        stage1_first,
  input  logic        stage1_last,
  input  logic        stage1_restart,
  input  logic [14:0] stage1_dither,
  input  logic [3:0]  stage1_alpha,

  // Stage 2
  output logic        stage2_bin_valid,
  output logic [8:0]  stage2_address,

  // Stage 3
  output logic        stage3_bin_valid,
  output logic        stage3_config_valid,
  output logic [1:0]  stage3_config_operation,
  output logic [8:0]  stage3_address,
  output logic [31:0] stage3_raw,
  output logic        stage3_first,
  output logic        stage3_last,
  output logic        stage3_restart,
  output logic [3:0]  stage3_alpha,
  output logic [31:0] stage3_power,
  output logic [31:0] stage3_dithered   // power plus dither, below 2^32
);

  // SQUARES FROM BYTE PRODUCTS
  // Each square is split as x*x = (h*h << 16) + (h*l << 9) + l*l, with h the signed high byte
  // and l the unsigned low byte, so that no 16x16 multiplier sits in one stage.
  logic signed [7:0]  in_phase_high;
  logic        [7:0]  in_phase_low;
  logic signed [7:0]  quadrature_high;
  logic        [7:0]  quadrature_low;
  logic        [14:0] high_i;
  logic signed [16:0] cross_i;
  logic        [15:0] low_i;
  logic        [14:0] high_q;
  logic signed [16:0] cross_q;
  logic        [15:0] low_q;
  logic        [13:0] high_i_bits;
  logic        [14:0] low_i_bits;
  logic        [13:0] high_q_bits;
  logic        [14:0] low_q_bits;
  logic               stage2_config_valid;
  logic [1:0]         stage2_config_operation;
  logic [31:0]        stage2_raw;
  logic               stage2_first;
  logic               stage2_last;
  logic               stage2_restart;
  logic [14:0]        stage2_dither;
  logic [3:0]         stage2_alpha;

  assign in_phase_high   = stage1_raw[15:8];
  assign in_phase_low    = stage1_raw[7:0];
  assign quadrature_high = stage1_raw[31:24];
  assign quadrature_low  = stage1_raw[23:16];

  function automatic logic [14:0] square_high(input logic signed [7:0] high);
    logic signed [15:0] product;
    product = high * high;
    return product[14:0];
  endfunction

  function automatic logic signed [16:0] cross_product(input logic signed [7:0] high, input logic [7:0] low);
    logic signed [16:0] low_signed;
    low_signed = {9'd0, low};
    return high * low_signed;
  endfunction

  function automatic logic [15:0] square_low(input logic [7:0] low);
    return low * low;
  endfunction

  // A square never has bit 1 set. That bit gets no flop, because synthesis would remove a
  // constant flop and the equivalence check would then miss a register.
  function automatic logic [14:0] drop_bit1(input logic [15:0] square);
    return {square[15:2], square[0]};
  endfunction

  always_ff @(posedge clock) begin
    high_i_bits <= 14'(drop_bit1({1'b0, square_high(in_phase_high)}));
    cross_i     <= cross_product(in_phase_high, in_phase_low);
    low_i_bits  <= drop_bit1(square_low(in_phase_low));
    high_q_bits <= 14'(drop_bit1({1'b0, square_high(quadrature_high)}));
    cross_q     <= cross_product(quadrature_high, quadrature_low);
    low_q_bits  <= drop_bit1(square_low(quadrature_low));
  end

  assign high_i = {high_i_bits[13:1], 1'b0, high_i_bits[0]};
  assign low_i  = {low_i_bits[14:1], 1'b0, low_i_bits[0]};
  assign high_q = {high_q_bits[13:1], 1'b0, high_q_bits[0]};
  assign low_q  = {low_q_bits[14:1], 1'b0, low_q_bits[0]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage2_bin_valid    <= 1'b0;
      stage2_config_valid <= 1'b0;
    end else begin
      stage2_bin_valid    <= stage1_bin_valid;
      stage2_config_valid <= stage1_config_valid;
    end
  end

  always_ff @(posedge clock) begin
    stage2_config_operation <= stage1_config_operation;
    stage2_address          <= stage1_address;
    stage2_raw              <= stage1_raw;
    stage2_first            <= stage1_first;
    stage2_last             <= stage1_last;
    stage2_restart          <= stage1_restart;
    stage2_dither           <= stage1_dither;
    stage2_alpha            <= stage1_alpha;
  end

  // SUM
  logic signed [33:0] high_sum;
  logic signed [33:0] cross_sum;
  logic signed [33:0] low_sum;
  logic signed [33:0] power_wide;
  logic signed [33:0] dithered_wide;

  assign high_sum      = {3'd0, high_i, 16'd0} + {3'd0, high_q, 16'd0};
  assign cross_sum     = {{8{cross_i[16]}}, cross_i, 9'd0} + {{8{cross_q[16]}}, cross_q, 9'd0};
  assign low_sum       = {18'd0, low_i} + {18'd0, low_q};
  assign power_wide    = high_sum + cross_sum + low_sum;
  assign dithered_wide = high_sum + cross_sum + low_sum + {19'd0, stage2_dither};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage3_bin_valid    <= 1'b0;
      stage3_config_valid <= 1'b0;
    end else begin
      stage3_bin_valid    <= stage2_bin_valid;
      stage3_config_valid <= stage2_config_valid;
    end
  end

  always_ff @(posedge clock) begin
    stage3_power            <= power_wide[31:0];
    stage3_dithered         <= dithered_wide[31:0];
    stage3_config_operation <= stage2_config_operation;
    stage3_address          <= stage2_address;
    stage3_raw              <= stage2_raw;
    stage3_first            <= stage2_first;
    stage3_last             <= stage2_last;
    stage3_restart          <= stage2_restart;
    stage3_alpha            <= stage2_alpha;
  end

endmodule
