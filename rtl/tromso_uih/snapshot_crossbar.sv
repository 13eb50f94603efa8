// Eight snapshot read channels: address registers, capture registers and the operand crossbar.
module snapshot_crossbar #(
  parameter int ENGINES       = 2,
  parameter int CAPTURE_DELAY = 6
) (
  input  logic                            clock,
  input  logic                            reset_n,

  // LIST READS
  input  logic                            list_read,
  input  logic [3:0]                      list_read_partitions,
  input  logic [3:0]                      list_read_slot,
  output logic [7:0][8:0]                 list_data,

  // ENGINE READS
  input  logic [ENGINES-1:0]              issue_valid,
  input  logic [ENGINES-1:0][2:0]         issue_channel_a,
  input  logic [ENGINES-1:0][2:0]         issue_channel_b,
  input  logic [ENGINES-1:0][8:0]         issue_address_a,
  input  logic [ENGINES-1:0][8:0]         issue_address_b,
  input  logic [ENGINES-1:0]              issue_first,
  input  logic [ENGINES-1:0]              issue_last,
  input  logic [ENGINES-1:0][8:0]         issue_entry,

  // CHANNELS: 2q is channel A of partition q, 2q+1 channel B
  output logic [7:0]                      channel_read,
  output logic [7:0][9:0]                 channel_address,
  input  logic [7:0][31:0]                channel_data,

  // OPERANDS
  output logic [ENGINES-1:0]              operand_valid,
  output logic [ENGINES-1:0]              operand_first,
  output logic [ENGINES-1:0]              operand_last,
  output logic [ENGINES-1:0][8:0]         operand_entry,
  output logic [ENGINES-1:0][31:0]        operand_a,
  output logic [ENGINES-1:0][31:0]        operand_b,
  output logic                            busy
);

  logic [7:0][31:0] capture;
  logic [7:0]       read_next;
  logic [7:0][9:0]  address_next;
  logic [7:0][2*ENGINES:0] channel_claims;

  // Issue tags wait CAPTURE_DELAY cycles for their data
  logic [CAPTURE_DELAY-1:0] delay_valid [ENGINES];
  logic [CAPTURE_DELAY-1:0] delay_first [ENGINES];
  logic [CAPTURE_DELAY-1:0] delay_last  [ENGINES];
  logic [2:0]               delay_channel_a [ENGINES][CAPTURE_DELAY];
  logic [2:0]               delay_channel_b [ENGINES][CAPTURE_DELAY];
  logic [8:0]               delay_entry     [ENGINES][CAPTURE_DELAY];

  // CHANNEL ADDRESS REGISTERS
  // The scheduler never gives one channel to two readers in the same cycle.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      read_next[c]    = list_read & list_read_partitions[c/2];
      address_next[c] = {1'b1, 4'b0000, 1'(c % 2), list_read_slot};
      for (int e = 0; e < ENGINES; e++) begin
        if (issue_valid[e] & (issue_channel_a[e] == 3'(c))) begin
          read_next[c]    = 1'b1;
          address_next[c] = {1'b0, issue_address_a[e]};
        end
        if (issue_valid[e] & (issue_channel_b[e] == 3'(c))) begin
          read_next[c]    = 1'b1;
          address_next[c] = {1'b0, issue_address_b[e]};
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      channel_claims[c][0] = list_read & list_read_partitions[c/2];
      for (int e = 0; e < ENGINES; e++) begin
        channel_claims[c][2*e+1] = issue_valid[e] & (issue_channel_a[e] == 3'(c));
        channel_claims[c][2*e+2] = issue_valid[e] & (issue_channel_b[e] == 3'(c));
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : gen_claim_check
    assert property (@(posedge clock) $onehot0(channel_claims[c]));
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      channel_read    <= '0;
      channel_address <= '0;
    end else begin
      channel_read    <= read_next;
      channel_address <= address_next;
    end
  end

  // CAPTURE REGISTERS
  always_ff @(posedge clock) begin
    capture <= channel_data;
  end

  for (genvar c = 0; c < 8; c++) begin : gen_list
    assign list_data[c] = capture[c][8:0];
  end

  // TAG DELAY AND OPERAND CROSSBAR
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        delay_valid[e] <= '0;
        delay_first[e] <= '0;
        delay_last[e]  <= '0;
        for (int stage = 0; stage < CAPTURE_DELAY; stage++) begin
          delay_channel_a[e][stage] <= '0;
          delay_channel_b[e][stage] <= '0;
          delay_entry[e][stage]     <= '0;
        end
      end else begin
        delay_valid[e] <= {delay_valid[e][CAPTURE_DELAY-2:0], issue_valid[e]};
        delay_first[e] <= {delay_first[e][CAPTURE_DELAY-2:0], issue_first[e]};
        delay_last[e]  <= {delay_last[e][CAPTURE_DELAY-2:0], issue_last[e]};
        delay_channel_a[e][0] <= issue_channel_a[e];
        delay_channel_b[e][0] <= issue_channel_b[e];
        delay_entry[e][0]     <= issue_entry[e];
        for (int stage = 1; stage < CAPTURE_DELAY; stage++) begin
          delay_channel_a[e][stage] <= delay_channel_a[e][stage-1];
          delay_channel_b[e][stage] <= delay_channel_b[e][stage-1];
          delay_entry[e][stage]     <= delay_entry[e][stage-1];
        end
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        operand_valid[e] <= 1'b0;
        operand_first[e] <= 1'b0;
        operand_last[e]  <= 1'b0;
        operand_entry[e] <= '0;
      end else begin
        operand_valid[e] <= delay_valid[e][CAPTURE_DELAY-1];
        operand_first[e] <= delay_first[e][CAPTURE_DELAY-1];
        operand_last[e]  <= delay_last[e][CAPTURE_DELAY-1];
        operand_entry[e] <= delay_entry[e][CAPTURE_DELAY-1];
      end
    end

    always_ff @(posedge clock) begin
      operand_a[e] <= capture[delay_channel_a[e][CAPTURE_DELAY-1]];
      operand_b[e] <= capture[delay_channel_b[e][CAPTURE_DELAY-1]];
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      busy = busy | (|delay_valid[e]) | operand_valid[e];
    end
  end

endmodule
