// Result queue into the 1P result SRAM, with register reads in cycles without a write.
module result_writer #(
  parameter int ENGINES = 2
) (
  input  logic                     clock,
  input  logic                     reset_n,

  // ENGINE RESULTS
  input  logic [ENGINES-1:0]       result_valid,
  input  logic [ENGINES-1:0][8:0]  result_entry,
  input  logic [ENGINES-1:0][63:0] result_data,
  output logic                     busy,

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

  // One entry per engine is enough: an engine delivers at most one result every 16 cycles.
  logic [ENGINES-1:0]       queue_valid;
  logic [8:0]               queue_entry [ENGINES];
  logic [63:0]              queue_data  [ENGINES];

  logic                     write_found;
  logic [ENGINES-1:0]       write_grant;
  logic [8:0]               write_entry;
  logic [63:0]              write_data;
  logic                     read_issue;
  logic [2:0]               read_stage;
  logic                     read_half;
  logic [63:0]              read_capture;

  // QUEUE
  always_comb begin
    write_found = 1'b0;
    write_grant = '0;
    write_entry = '0;
    write_data  = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (queue_valid[e] & ~write_found) begin
        write_found    = 1'b1;
        write_grant[e] = 1'b1;
        write_entry    = queue_entry[e];
        write_data     = queue_data[e];
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : gen_queue
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        queue_valid[e] <= 1'b0;
        queue_entry[e] <= '0;
      end else if (result_valid[e]) begin
        queue_valid[e] <= 1'b1;
        queue_entry[e] <= result_entry[e];
      end else if (write_grant[e]) begin
        queue_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clock) begin
      if (result_valid[e]) begin
        queue_data[e] <= result_data[e];
      end
    end
  end

  // SRAM PORT
  // A read is issued only when no result waits and no read is in flight.
  assign read_issue = ~write_found & read_request & (read_stage == 3'd0) & ~read_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      memory_enable     <= 1'b0;
      memory_write      <= 1'b0;
      memory_address    <= '0;
      memory_write_data <= '0;
      read_stage        <= '0;
      read_half         <= 1'b0;
    end else begin
      memory_enable <= write_found | read_issue;
      memory_write  <= write_found;
      if (write_found) begin
        memory_address    <= write_entry;
        memory_write_data <= write_data;
      end else if (read_issue) begin
        memory_address <= read_word[9:1];
        read_half      <= read_word[0];
      end
      read_stage <= {read_stage[1:0], read_issue};
    end
  end

  // READ DATA
  // The macro output is registered with no logic in front, then the half is selected.
  always_ff @(posedge clock) begin
    read_capture <= memory_read_data;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_data  <= '0;
    end else begin
      read_valid <= read_stage[2];
      if (read_stage[2]) begin
        read_data <= read_half ? read_capture[63:32] : read_capture[31:0];
      end
    end
  end

  assign busy = |queue_valid;

endmodule
