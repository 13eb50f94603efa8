// Complex multiply-accumulate of x_a * conj(x_b) over the 16 spectra of one common bin.
module mac_engine (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        operand_valid,
  input  logic        operand_first,
  input  logic        operand_last,
  input  logic [8:0]  operand_entry,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,

  // RESULT: held until the result queue takes it
  output logic        result_valid,
  output logic [8:0]  result_entry,
  output logic [63:0] result_data,
  input  logic        result_taken,
  output logic        busy
);

  logic signed [15:0] a_real;
  logic signed [15:0] a_imaginary;
  logic signed [7:0]  b_real_high;
  logic signed [7:0]  b_imaginary_high;
  logic signed [8:0]  b_real_low;
  logic signed [8:0]  b_imaginary_low;

  // Each 16x16 product is split on the second operand's bytes, so the multiply takes one stage
  // and the four-term sum of the next stage finishes it.
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic [8:0]         partial_entry;
  logic signed [23:0] rr_high;
  logic signed [24:0] rr_low;
  logic signed [23:0] ii_high;
  logic signed [24:0] ii_low;
  logic signed [23:0] ir_high;
  logic signed [24:0] ir_low;
  logic signed [23:0] ri_high;
  logic signed [24:0] ri_low;

  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic [8:0]         sum_entry;
  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imaginary;

  logic signed [36:0] accumulator_real;
  logic signed [36:0] accumulator_imaginary;
  logic signed [36:0] next_real;
  logic signed [36:0] next_imaginary;
  logic               result_load;

  logic               partial_clock;
  logic               sum_clock;
  logic               accumulator_clock;
  logic               result_clock;

  assign a_real           = operand_a[15:0];
  assign a_imaginary      = operand_a[31:16];
  assign b_real_high      = operand_b[15:8];
  assign b_imaginary_high = operand_b[31:24];
  assign b_real_low       = {1'b0, operand_b[7:0]};
  assign b_imaginary_low  = {1'b0, operand_b[23:16]};

  // PARTIAL PRODUCTS
  // Each stage is clocked only when its input is valid, so an idle engine holds still.
  clock_gate u_partial_gate (
    .clock       (clock),
    .enable      (operand_valid),
    .test_enable (scan_enable),
    .gated_clock (partial_clock)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge partial_clock or negedge reset_n) begin
    if (!reset_n) begin
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
      partial_entry <= '0;
    end else begin
      partial_first <= operand_first;
      partial_last  <= operand_last;
      partial_entry <= operand_entry;
    end
  end

  always_ff @(posedge partial_clock) begin
    rr_high <= a_real * b_real_high;
    rr_low  <= a_real * b_real_low;
    ii_high <= a_imaginary * b_imaginary_high;
    ii_low  <= a_imaginary * b_imaginary_low;
    ir_high <= a_imaginary * b_real_high;
    ir_low  <= a_imaginary * b_real_low;
    ri_high <= a_real * b_imaginary_high;
    ri_low  <= a_real * b_imaginary_low;
  end

  // SUM
  clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (partial_valid),
    .test_enable (scan_enable),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
    end
  end

  always_ff @(posedge sum_clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_first <= 1'b0;
      sum_last  <= 1'b0;
      sum_entry <= '0;
    end else begin
      sum_first <= partial_first;
      sum_last  <= partial_last;
      sum_entry <= partial_entry;
    end
  end

  always_ff @(posedge sum_clock) begin
    sum_real      <= (33'(rr_high) <<< 8) + 33'(rr_low) + (33'(ii_high) <<< 8) + 33'(ii_low);
    sum_imaginary <= (33'(ir_high) <<< 8) + 33'(ir_low) - (33'(ri_high) <<< 8) - 33'(ri_low);
  end

  // ACCUMULATE
  assign next_real      = (sum_first ? 37'sd0 : accumulator_real) + 37'(sum_real);
  assign next_imaginary = (sum_first ? 37'sd0 : accumulator_imaginary) + 37'(sum_imaginary);

  assign result_load = sum_valid & sum_last;

  clock_gate u_accumulator_gate (
    .clock       (clock),
    .enable      (sum_valid),
    .test_enable (scan_enable),
    .gated_clock (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulator_real      <= '0;
      accumulator_imaginary <= '0;
    end else begin
      accumulator_real      <= next_real;
      accumulator_imaginary <= next_imaginary;
    end
  end

  // RESULT
  clock_gate u_result_gate (
    .clock       (clock),
    .enable      (result_load),
    .test_enable (scan_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      result_entry <= '0;
      result_data  <= '0;
    end else begin
      result_entry <= sum_entry;
      result_data  <= {next_imaginary[36:5], next_real[36:5]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else if (result_load) begin
      result_valid <= 1'b1;
    end else if (result_taken) begin
      result_valid <= 1'b0;
    end
  end

  assign busy = partial_valid | sum_valid | result_valid;

  // A result is taken long before the next one, which is 16 cycles behind it
  assert property (@(posedge clock)
                   (sum_valid & sum_last) |-> (~result_valid | result_taken));

endmodule
