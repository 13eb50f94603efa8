// Result SRAM port: engine results first, register reads in cycles without a result.
module result_writer #(
  parameter int ENGINES = 2
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     scan_enable,

  // ENGINE RESULTS
  // Each engine holds its result until it is taken, which makes a queue of one entry per engine.
  // That is enough because an engine delivers at most one result every 16 cycles.
  input  logic [ENGINES-1:0]       result_valid,
  input  logic [ENGINES-1:0][8:0]  result_entry,
  input  logic [ENGINES-1:0][63:0] result_data,
  output logic [ENGINES-1:0]       result_taken,

  // REGISTER READS: word = {entry, imaginary half}
  input  logic                     read_request,
  input  logic [9:0]               read_word,
  output logic                     read_valid,
  output logic [31:0]              read_data,

  // SRAM PORT
  output logic                     memory_enable,
  output logic                     memory_write,
  output logic [8:0]               memory_address,
  output logic [63:0]              memory_write_data,
  input  logic [63:0]              memory_read_data
);

  logic        write_found;
  logic [8:0]  write_entry;
  logic [63:0] write_data;
  logic        read_issue;
  logic [2:0]  read_stage;
  logic        read_half;
  logic [63:0] read_capture;
  logic        write_clock;
  logic        capture_clock;
  logic        read_clock;

  // ARBITER
  always_comb begin
    write_found  = 1'b0;
    result_taken = '0;
    write_entry  = '0;
    write_data   = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (result_valid[e] & ~write_found) begin
        write_found     = 1'b1;
        result_taken[e] = 1'b1;
        write_entry     = result_entry[e];
        write_data      = result_data[e];
      end
    end
  end

  // SRAM PORT
  assign read_issue = ~write_found & read_request & (read_stage == 3'd0) & ~read_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
      memory_address <= '0;
      read_stage     <= '0;
      read_half      <= 1'b0;
    end else begin
      memory_enable  <= write_found | read_issue;
      memory_write   <= write_found;
      memory_address <= write_found ? write_entry : read_word[9:1];
      read_stage     <= {read_stage[1:0], read_issue};
      if (read_issue) begin
        read_half <= read_word[0];
      end
    end
  end

  // The write data holds between writes, where the macro ignores it.
  clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_found),
    .test_enable (scan_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_write_data <= '0;
    end else begin
      memory_write_data <= write_data;
    end
  end

  // READ DATA
  // The macro output is registered with no logic in front, then the half is selected. Both
  // registers are clocked only in their stage of a read.
  clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (read_stage[1]),
    .test_enable (scan_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_capture <= memory_read_data;
  end

  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_stage[2]),
    .test_enable (scan_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_stage[2];
    end
  end

  always_ff @(posedge read_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_half ? read_capture[63:32] : read_capture[31:0];
    end
  end

endmodule
