// Snapshot read sequence of one engine: 16 spectra of each common bin of its pair.
module read_sequencer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  // LOAD
  input  logic        load,
  input  logic [4:0]  load_pair,
  input  logic [2:0]  load_channel_a,
  input  logic [2:0]  load_channel_b,
  input  logic        load_lane_a,
  input  logic        load_lane_b,
  input  logic [15:0] load_vector_a,
  input  logic [15:0] load_vector_b,
  output logic        free,

  // ISSUE
  output logic        issue_valid,
  output logic [2:0]  issue_channel_a,
  output logic [2:0]  issue_channel_b,
  output logic [8:0]  issue_address_a,
  output logic [8:0]  issue_address_b,
  output logic        issue_first,
  output logic        issue_last,
  output logic [8:0]  issue_entry
);

  function automatic logic [3:0] first_set(input logic [15:0] bits);
    first_set = '0;
    for (int n = 15; n >= 0; n--) begin
      if (bits[n]) begin
        first_set = 4'(n);
      end
    end
  endfunction

  logic        active;
  logic [4:0]  pair;
  logic [2:0]  channel_a;
  logic [2:0]  channel_b;
  logic        lane_a;
  logic        lane_b;
  logic [15:0] remaining_a;
  logic [15:0] remaining_b;
  logic [3:0]  slot_a;
  logic [3:0]  slot_b;
  logic [3:0]  spectrum;
  logic [3:0]  bin;
  logic [3:0]  next_slot_a;
  logic [3:0]  next_slot_b;
  logic [15:0] load_remaining_a;
  logic [15:0] load_remaining_b;
  logic        sequence_load;
  logic        sequence_clock;
  logic        issue_clock;

  assign next_slot_a      = first_set(remaining_a);
  assign next_slot_b      = first_set(remaining_b);
  assign load_remaining_a = load_vector_a & ~(16'd1 << first_set(load_vector_a));
  assign load_remaining_b = load_vector_b & ~(16'd1 << first_set(load_vector_b));

  // SEQUENCE
  // Every change of the sequence comes from a load or from an active engine.
  assign sequence_load = load | active;

  clock_gate u_sequence_gate (
    .clock       (clock),
    .enable      (sequence_load),
    .test_enable (scan_enable),
    .gated_clock (sequence_clock)
  );

  always_ff @(posedge sequence_clock or negedge reset_n) begin
    if (!reset_n) begin
      active      <= 1'b0;
      pair        <= '0;
      channel_a   <= '0;
      channel_b   <= '0;
      lane_a      <= 1'b0;
      lane_b      <= 1'b0;
      remaining_a <= '0;
      remaining_b <= '0;
      slot_a      <= '0;
      slot_b      <= '0;
      spectrum    <= '0;
      bin         <= '0;
    end else if (load) begin
      active      <= 1'b1;
      pair        <= load_pair;
      channel_a   <= load_channel_a;
      channel_b   <= load_channel_b;
      lane_a      <= load_lane_a;
      lane_b      <= load_lane_b;
      slot_a      <= first_set(load_vector_a);
      slot_b      <= first_set(load_vector_b);
      remaining_a <= load_remaining_a;
      remaining_b <= load_remaining_b;
      spectrum    <= '0;
      bin         <= '0;
    end else begin
      spectrum <= spectrum + 4'd1;
      if (spectrum == 4'd15) begin
        if (remaining_a == 16'd0) begin
          active <= 1'b0;
        end else begin
          slot_a      <= next_slot_a;
          slot_b      <= next_slot_b;
          remaining_a <= remaining_a & ~(16'd1 << next_slot_a);
          remaining_b <= remaining_b & ~(16'd1 << next_slot_b);
          bin         <= bin + 4'd1;
        end
      end
    end
  end

  assign free = ~active;

  // ISSUE REGISTER
  clock_gate u_issue_gate (
    .clock       (clock),
    .enable      (active),
    .test_enable (scan_enable),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= active;
    end
  end

  always_ff @(posedge issue_clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_channel_a <= '0;
      issue_channel_b <= '0;
      issue_address_a <= '0;
      issue_address_b <= '0;
      issue_first     <= 1'b0;
      issue_last      <= 1'b0;
      issue_entry     <= '0;
    end else begin
      issue_channel_a <= channel_a;
      issue_channel_b <= channel_b;
      issue_address_a <= {lane_a, spectrum, slot_a};
      issue_address_b <= {lane_b, spectrum, slot_b};
      issue_first     <= spectrum == 4'd0;
      issue_last      <= spectrum == 4'd15;
      issue_entry     <= {pair, bin};
    end
  end

endmodule
