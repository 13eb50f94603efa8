// Common bins of remote pairs: counts of all 28 pairs, and slot vectors on request.
module pair_merge (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_enable,

  input  logic                  clear,
  input  logic                  start,
  input  logic [7:0][15:0][8:0] lists,

  // PAIR TABLE
  output logic [27:0]           merged,
  output logic [27:0][4:0]      pair_count,

  // SLOT VECTORS: bit s is set when slot s of the remote's list holds a common bin
  input  logic                  vector_request,
  input  logic [4:0]            vector_pair,
  output logic                  vector_valid,
  output logic [15:0]           vector_a,
  output logic [15:0]           vector_b
);

  // Remotes {first, second} of pair p, in lexicographic order
  function automatic logic [5:0] pair_remotes(input logic [4:0] pair);
    int index;
    pair_remotes = '0;
    index        = 0;
    for (int first = 0; first < 8; first++) begin
      for (int second = first + 1; second < 8; second++) begin
        if (index == int'(pair)) begin
          pair_remotes = {3'(first), 3'(second)};
        end
        index++;
      end
    end
  endfunction

  function automatic logic [4:0] popcount16(input logic [15:0] bits);
    popcount16 = '0;
    for (int n = 0; n < 16; n++) begin
      popcount16 = popcount16 + {4'd0, bits[n]};
    end
  endfunction

  logic             counting;
  logic [4:0]       count_pair;
  logic             request_pending;
  logic [4:0]       request_pair;

  logic             walking;
  logic             walk_vector;
  logic [4:0]       pair;
  logic [1:0]       group;
  logic [5:0]       remotes;
  logic             boundary;

  logic             slice_valid;
  logic             slice_vector;
  logic [4:0]       slice_pair;
  logic [1:0]       slice_group;
  logic [3:0][8:0]  slice_first;
  logic [15:0][8:0] slice_second;

  logic [3:0]       hit_first;
  logic [15:0]      hit_second;
  logic             final_valid;
  logic             final_vector;
  logic [4:0]       final_pair;
  logic             table_load;

  logic             slice_clock;
  logic             vector_clock;
  logic             table_clock;

  // WALK
  // A vector request waits for the end of the pair in progress, then goes ahead of the counts.
  assign boundary = ~walking | (group == 2'd3);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      counting        <= 1'b0;
      count_pair      <= '0;
      request_pending <= 1'b0;
      request_pair    <= '0;
      walking         <= 1'b0;
      walk_vector     <= 1'b0;
      pair            <= '0;
      group           <= '0;
    end else if (clear) begin
      counting        <= 1'b0;
      count_pair      <= '0;
      request_pending <= 1'b0;
      walking         <= 1'b0;
    end else begin
      if (start) begin
        counting <= 1'b1;
      end
      if (vector_request) begin
        request_pending <= 1'b1;
        request_pair    <= vector_pair;
      end
      group <= group + 2'd1;
      if (boundary) begin
        group <= '0;
        if (request_pending) begin
          walking         <= 1'b1;
          walk_vector     <= 1'b1;
          pair            <= request_pair;
          request_pending <= 1'b0;
        end else if (counting) begin
          walking     <= 1'b1;
          walk_vector <= 1'b0;
          pair        <= count_pair;
          count_pair  <= count_pair + 5'd1;
          if (count_pair == 5'd27) begin
            counting <= 1'b0;
          end
        end else begin
          walking <= 1'b0;
        end
      end
    end
  end

  assign remotes = pair_remotes(pair);

  // LIST SELECTION
  // The slices are loaded only while a pair is walked; the compare reads them only then.
  clock_gate u_slice_gate (
    .clock       (clock),
    .enable      (walking),
    .test_enable (scan_enable),
    .gated_clock (slice_clock)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= walking & ~clear;
    end
  end

  always_ff @(posedge slice_clock or negedge reset_n) begin
    if (!reset_n) begin
      slice_vector <= 1'b0;
      slice_pair   <= '0;
      slice_group  <= '0;
    end else begin
      slice_vector <= walk_vector;
      slice_pair   <= pair;
      slice_group  <= group;
    end
  end

  always_ff @(posedge slice_clock) begin
    for (int n = 0; n < 4; n++) begin
      slice_first[n] <= lists[remotes[5:3]][{group, 2'(n)}];
    end
    slice_second <= lists[remotes[2:0]];
  end

  // COMPARE
  always_comb begin
    hit_first  = '0;
    hit_second = '0;
    for (int n = 0; n < 4; n++) begin
      for (int t = 0; t < 16; t++) begin
        if (slice_first[n][8] & slice_second[t][8] & (slice_first[n][7:0] == slice_second[t][7:0])) begin
          hit_first[n]  = 1'b1;
          hit_second[t] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= slice_valid & (slice_group == 2'd3) & ~clear;
    end
  end

  clock_gate u_vector_gate (
    .clock       (clock),
    .enable      (slice_valid),
    .test_enable (scan_enable),
    .gated_clock (vector_clock)
  );

  always_ff @(posedge vector_clock or negedge reset_n) begin
    if (!reset_n) begin
      vector_a     <= '0;
      vector_b     <= '0;
      final_vector <= 1'b0;
      final_pair   <= '0;
    end else begin
      vector_a     <= ((slice_group == 2'd0) ? 16'd0 : vector_a) | (16'(hit_first) << {slice_group, 2'b00});
      vector_b     <= ((slice_group == 2'd0) ? 16'd0 : vector_b) | hit_second;
      final_vector <= slice_vector;
      final_pair   <= slice_pair;
    end
  end

  assign vector_valid = final_valid & final_vector;

  // PAIR TABLE
  assign table_load = clear | (final_valid & ~final_vector);

  clock_gate u_table_gate (
    .clock       (clock),
    .enable      (table_load),
    .test_enable (scan_enable),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock or negedge reset_n) begin
    if (!reset_n) begin
      merged     <= '0;
      pair_count <= '0;
    end else if (clear) begin
      merged     <= '0;
      pair_count <= '0;
    end else begin
      merged[final_pair]     <= 1'b1;
      pair_count[final_pair] <= popcount16(vector_a);
    end
  end

endmodule
