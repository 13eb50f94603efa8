// Complex multiply-accumulate of x_a * conj(x_b) over the 16 spectra of one common bin.
module mac_engine (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        operand_valid,
  input  logic        operand_first,
  input  logic        operand_last,
  input  logic [8:0]  operand_entry,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,

  output logic        result_valid,
  output logic [8:0]  result_entry,
  output logic [63:0] result_data,
  output logic        busy
);

  logic signed [15:0] a_real;
  logic signed [15:0] a_imaginary;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imaginary;

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [8:0]         product_entry;
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ir;
  logic signed [31:0] product_ri;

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

  assign a_real      = operand_a[15:0];
  assign a_imaginary = operand_a[31:16];
  assign b_real      = operand_b[15:0];
  assign b_imaginary = operand_b[31:16];

  // MULTIPLY
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      product_entry <= '0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last  <= operand_last;
      product_entry <= operand_entry;
    end
  end

  always_ff @(posedge clock) begin
    product_rr <= a_real * b_real;
    product_ii <= a_imaginary * b_imaginary;
    product_ir <= a_imaginary * b_real;
    product_ri <= a_real * b_imaginary;
  end

  // SUM
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last  <= 1'b0;
      sum_entry <= '0;
    end else begin
      sum_valid <= product_valid;
      sum_first <= product_first;
      sum_last  <= product_last;
      sum_entry <= product_entry;
    end
  end

  always_ff @(posedge clock) begin
    sum_real      <= 33'(product_rr) + 33'(product_ii);
    sum_imaginary <= 33'(product_ir) - 33'(product_ri);
  end

  // ACCUMULATE
  assign next_real      = (sum_first ? 37'sd0 : accumulator_real) + 37'(sum_real);
  assign next_imaginary = (sum_first ? 37'sd0 : accumulator_imaginary) + 37'(sum_imaginary);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulator_real      <= '0;
      accumulator_imaginary <= '0;
      result_valid          <= 1'b0;
      result_entry          <= '0;
      result_data           <= '0;
    end else begin
      result_valid <= sum_valid & sum_last;
      if (sum_valid) begin
        accumulator_real      <= next_real;
        accumulator_imaginary <= next_imaginary;
      end
      if (sum_valid & sum_last) begin
        result_entry <= sum_entry;
        result_data  <= {next_imaginary[36:5], next_real[36:5]};
      end
    end
  end

  assign busy = product_valid | sum_valid | result_valid;

endmodule
