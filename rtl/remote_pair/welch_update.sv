// Welch average and peak-hold read-modify-write loops.
module welch_update (
  input  logic        clock,
  input  logic        reset_n,

  // Stage 3
  input  logic        stage3_bin_valid,
  input  logic        stage3_config_valid,
  input  logic [1:0]  stage3_config_operation,
  input  logic [8:0]  stage3_address,
  input  logic [31:0] stage3_raw,
  input  logic        stage3_first,
  input  logic        stage3_last,
  input  logic        stage3_restart,
  input  logic [3:0]  stage3_alpha,
  input  logic [31:0] stage3_power,
  input  logic [31:0] stage3_dithered,

  // SRAM read data, one cycle after the read
  input  logic [31:0] average_read_data,
  input  logic [15:0] peak_read_data,
  input  logic [15:0] mask_read_data,

  // SRAM write ports
  output logic        write_enable,
  output logic        peak_write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] average_write_data,
  output logic [15:0] peak_write_data,

  // Stage 4
  output logic        stage4_bin_valid,
  output logic        stage4_lane,
  output logic [7:0]  stage4_bin,
  output logic [31:0] stage4_average,
  output logic [31:0] stage4_raw,
  output logic [15:0] stage4_mask,
  output logic        stage4_first,
  output logic        stage4_last,

  // Configuration reads
  output logic        config_done,
  output logic [31:0] config_result
);

  localparam logic [1:0] OPERATION_MASK_READ    = 2'd0;
  localparam logic [1:0] OPERATION_AVERAGE_READ = 2'd2;
  localparam logic [1:0] OPERATION_PEAK_READ    = 2'd3;

  // READ REGISTERS
  // Nothing may sit between the macro outputs and these flops.
  logic [31:0] average;
  logic [15:0] peak;
  logic [15:0] mask;

  always_ff @(posedge clock) begin
    average <= average_read_data;
    peak    <= peak_read_data;
    mask    <= mask_read_data;
  end

  // AVERAGE LOOP
  logic signed [33:0] dithered_wide;
  logic signed [33:0] average_wide;
  logic signed [33:0] difference;
  logic signed [33:0] step;
  logic [31:0]        average_next;

  assign dithered_wide = {2'b00, stage3_dithered};
  assign average_wide  = {2'b00, average};
  assign difference    = dithered_wide - average_wide;
  assign step          = difference >>> stage3_alpha;
  assign average_next  = average + step[31:0];

  // PEAK LOOP
  logic [15:0] power_code_value;

  power_code u_power_code (
    .value (stage3_power),
    .code  (power_code_value)
  );

  // WRITE PORT
  // The peak word is written only for a higher code or in a restart spectrum, so that a held peak
  // costs no write.
  assign write_enable       = stage3_bin_valid;
  assign peak_write_enable  = stage3_bin_valid && (stage3_restart || power_code_value > peak);
  assign write_address      = stage3_address;
  assign average_write_data = stage3_restart ? stage3_power : average_next;
  assign peak_write_data    = power_code_value;

  // STAGE 4 REGISTER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) stage4_bin_valid <= 1'b0;
    else          stage4_bin_valid <= stage3_bin_valid;
  end

  always_ff @(posedge clock) begin
    stage4_lane    <= stage3_address[8];
    stage4_bin     <= stage3_address[7:0];
    stage4_average <= average_write_data;
    stage4_raw     <= stage3_raw;
    stage4_mask    <= mask;
    stage4_first   <= stage3_first;
    stage4_last    <= stage3_last;
  end

  // CONFIGURATION RESULT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      config_done   <= 1'b0;
      config_result <= '0;
    end else begin
      config_done <= stage3_config_valid;
      case (stage3_config_operation)
        OPERATION_MASK_READ:    config_result <= {16'd0, mask};
        OPERATION_AVERAGE_READ: config_result <= average;
        OPERATION_PEAK_READ:    config_result <= {16'd0, peak};
        default:                config_result <= '0;
      endcase
    end
  end

endmodule
