// Eight snapshot read channels: address registers, capture registers and the operand crossbar.
module snapshot_crossbar #(
  parameter int ENGINES       = 2,
  parameter int CAPTURE_DELAY = 6
) (
  input  logic                            clock,
  input  logic                            reset_n,
  input  logic                            scan_enable,

  // LIST READS
  input  logic                            list_read,
  input  logic [3:0]                      list_read_partitions,
  input  logic [3:0]                      list_read_slot,
  input  logic                            list_capture,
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
  logic             address_load;
  logic             capture_load;
  logic             address_clock;
  logic             capture_clock;

  // Issue tags wait CAPTURE_DELAY cycles for their data
  logic [CAPTURE_DELAY-1:0] delay_valid [ENGINES];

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
      channel_read <= '0;
    end else begin
      channel_read <= read_next;
    end
  end

  // The addresses follow every cycle with a read on any channel and hold in between, where the
  // partitions ignore them.
  assign address_load = list_read | (|issue_valid);

  clock_gate u_address_gate (
    .clock       (clock),
    .enable      (address_load),
    .test_enable (scan_enable),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock or negedge reset_n) begin
    if (!reset_n) begin
      channel_address <= '0;
    end else begin
      channel_address <= address_next;
    end
  end

  // CAPTURE REGISTERS
  // Clocked for the edge at which the data of a list read or an engine read arrives.
  always_comb begin
    capture_load = list_capture;
    for (int e = 0; e < ENGINES; e++) begin
      capture_load = capture_load | delay_valid[e][CAPTURE_DELAY-2];
    end
  end

  clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (capture_load),
    .test_enable (scan_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= channel_data;
  end

  for (genvar c = 0; c < 8; c++) begin : gen_list
    assign list_data[c] = capture[c][8:0];
  end

  // TAG DELAY AND OPERAND CROSSBAR
  // The tags and operands move only while the engine has a read in flight. A stage without a
  // valid read is never used, so the stopped line needs no flush.
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    logic [CAPTURE_DELAY-1:0] delay_first;
    logic [CAPTURE_DELAY-1:0] delay_last;
    logic [2:0]               delay_channel_a [CAPTURE_DELAY];
    logic [2:0]               delay_channel_b [CAPTURE_DELAY];
    logic [8:0]               delay_entry     [CAPTURE_DELAY];
    logic                     held_first;
    logic                     held_last;
    logic [8:0]               held_entry;
    logic [31:0]              held_a;
    logic [31:0]              held_b;
    logic                     delay_load;
    logic                     delay_clock;
    logic                     operand_clock;

    assign delay_load = issue_valid[e] | (|delay_valid[e][CAPTURE_DELAY-2:0]);

    clock_gate u_delay_gate (
      .clock       (clock),
      .enable      (delay_load),
      .test_enable (scan_enable),
      .gated_clock (delay_clock)
    );

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        delay_valid[e] <= '0;
      end else begin
        delay_valid[e] <= {delay_valid[e][CAPTURE_DELAY-2:0], issue_valid[e]};
      end
    end

    always_ff @(posedge delay_clock or negedge reset_n) begin
      if (!reset_n) begin
        delay_first <= '0;
        delay_last  <= '0;
        for (int stage = 0; stage < CAPTURE_DELAY; stage++) begin
          delay_channel_a[stage] <= '0;
          delay_channel_b[stage] <= '0;
          delay_entry[stage]     <= '0;
        end
      end else begin
        delay_first        <= {delay_first[CAPTURE_DELAY-2:0], issue_first[e]};
        delay_last         <= {delay_last[CAPTURE_DELAY-2:0], issue_last[e]};
        delay_channel_a[0] <= issue_channel_a[e];
        delay_channel_b[0] <= issue_channel_b[e];
        delay_entry[0]     <= issue_entry[e];
        for (int stage = 1; stage < CAPTURE_DELAY; stage++) begin
          delay_channel_a[stage] <= delay_channel_a[stage-1];
          delay_channel_b[stage] <= delay_channel_b[stage-1];
          delay_entry[stage]     <= delay_entry[stage-1];
        end
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        operand_valid[e] <= 1'b0;
      end else begin
        operand_valid[e] <= delay_valid[e][CAPTURE_DELAY-1];
      end
    end

    // Operands hold between reads, so the multipliers see no change when idle.
    clock_gate u_operand_gate (
      .clock       (clock),
      .enable      (delay_valid[e][CAPTURE_DELAY-1]),
      .test_enable (scan_enable),
      .gated_clock (operand_clock)
    );

    always_ff @(posedge operand_clock or negedge reset_n) begin
      if (!reset_n) begin
        held_first <= 1'b0;
        held_last  <= 1'b0;
        held_entry <= '0;
      end else begin
        held_first <= delay_first[CAPTURE_DELAY-1];
        held_last  <= delay_last[CAPTURE_DELAY-1];
        held_entry <= delay_entry[CAPTURE_DELAY-1];
      end
    end

    always_ff @(posedge operand_clock) begin
      held_a <= capture[delay_channel_a[CAPTURE_DELAY-1]];
      held_b <= capture[delay_channel_b[CAPTURE_DELAY-1]];
    end

    assign operand_first[e] = held_first;
    assign operand_last[e]  = held_last;
    assign operand_entry[e] = held_entry;
    assign operand_a[e]     = held_a;
    assign operand_b[e]     = held_b;
  end

  always_comb begin
    busy = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      busy = busy | (|delay_valid[e]) | operand_valid[e];
    end
  end

endmodule
