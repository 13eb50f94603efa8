// Common bins of all 28 remote pairs, four slots of the first list per cycle, into the pair table.
module pair_merge (
  input  logic                  clock,
  input  logic                  reset_n,

  input  logic                  clear,
  input  logic                  start,
  input  logic [7:0][15:0][8:0] lists,

  // PAIR TABLE
  output logic [27:0]           merged,
  output logic [27:0][4:0]      pair_count,
  output logic [27:0][15:0]     vector_a,
  output logic [27:0][15:0]     vector_b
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

  logic             running;
  logic [4:0]       pair;
  logic [1:0]       group;
  logic [5:0]       remotes;

  logic             slice_valid;
  logic [4:0]       slice_pair;
  logic [1:0]       slice_group;
  logic [3:0][8:0]  slice_first;
  logic [15:0][8:0] slice_second;

  logic [3:0]       hit_first;
  logic [15:0]      hit_second;
  logic [15:0]      accumulate_a;
  logic [15:0]      accumulate_b;
  logic             final_valid;
  logic [4:0]       final_pair;
  logic [15:0]      final_a;
  logic [15:0]      final_b;

  // PAIR AND GROUP WALK
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      pair    <= '0;
      group   <= '0;
    end else if (clear) begin
      running <= 1'b0;
      pair    <= '0;
      group   <= '0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running) begin
      group <= group + 2'd1;
      if (group == 2'd3) begin
        pair <= pair + 5'd1;
        if (pair == 5'd27) begin
          running <= 1'b0;
        end
      end
    end
  end

  assign remotes = pair_remotes(pair);

  // LIST SELECTION
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slice_valid <= 1'b0;
      slice_pair  <= '0;
      slice_group <= '0;
    end else begin
      slice_valid <= running & ~clear;
      slice_pair  <= pair;
      slice_group <= group;
    end
  end

  always_ff @(posedge clock) begin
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
      accumulate_a <= '0;
      accumulate_b <= '0;
      final_valid  <= 1'b0;
      final_pair   <= '0;
    end else begin
      final_valid <= slice_valid & (slice_group == 2'd3);
      final_pair  <= slice_pair;
      if (slice_valid) begin
        accumulate_a <= ((slice_group == 2'd0) ? 16'd0 : accumulate_a)
                      | (16'(hit_first) << {slice_group, 2'b00});
        accumulate_b <= ((slice_group == 2'd0) ? 16'd0 : accumulate_b) | hit_second;
      end
    end
  end

  assign final_a = accumulate_a;
  assign final_b = accumulate_b;

  // PAIR TABLE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      merged     <= '0;
      pair_count <= '0;
    end else if (clear) begin
      merged     <= '0;
      pair_count <= '0;
    end else if (final_valid) begin
      merged[final_pair]     <= 1'b1;
      pair_count[final_pair] <= popcount16(final_a);
    end
  end

  always_ff @(posedge clock) begin
    if (final_valid) begin
      vector_a[final_pair] <= final_a;
      vector_b[final_pair] <= final_b;
    end
  end

endmodule
