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

  // SQUARES
  logic signed [15:0] in_phase;
  logic signed [15:0] quadrature;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic [30:0]        square_i;
  logic [30:0]        square_q;
  logic               stage2_config_valid;
  logic [1:0]         stage2_config_operation;
  logic [31:0]        stage2_raw;
  logic               stage2_first;
  logic               stage2_last;
  logic               stage2_restart;
  logic [14:0]        stage2_dither;
  logic [3:0]         stage2_alpha;

  assign in_phase   = stage1_raw[15:0];
  assign quadrature = stage1_raw[31:16];

  assign product_i = in_phase * in_phase;
  assign product_q = quadrature * quadrature;

  always_ff @(posedge clock) begin
    square_i <= product_i[30:0];
    square_q <= product_q[30:0];
  end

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
    stage3_power            <= 32'(square_i) + 32'(square_q);
    stage3_dithered         <= 32'(square_i) + 32'(square_q) + 32'(stage2_dither);
    stage3_config_operation <= stage2_config_operation;
    stage3_address          <= stage2_address;
    stage3_raw              <= stage2_raw;
    stage3_first            <= stage2_first;
    stage3_last             <= stage2_last;
    stage3_restart          <= stage2_restart;
    stage3_alpha            <= stage2_alpha;
  end

endmodule
