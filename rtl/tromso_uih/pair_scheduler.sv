// Hands the next compatible pair with common bins to a free engine, skipping ahead in index order.
module pair_scheduler #(
  parameter int ENGINES = 2
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_enable,

  input  logic                  clear,
  input  logic [27:0]           merged,
  input  logic [27:0][4:0]      pair_count,
  output logic                  idle,

  // SLOT VECTORS FROM THE MERGE
  output logic                  vector_request,
  output logic [4:0]            vector_pair,
  input  logic                  vector_valid,
  input  logic [15:0]           vector_a,
  input  logic [15:0]           vector_b,

  // ENGINE LOAD
  input  logic [ENGINES-1:0]    engine_free,
  output logic [ENGINES-1:0]    load,
  output logic [4:0]            load_pair,
  output logic [2:0]            load_channel_a,
  output logic [2:0]            load_channel_b,
  output logic                  load_lane_a,
  output logic                  load_lane_b,
  output logic [15:0]           load_vector_a,
  output logic [15:0]           load_vector_b
);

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

  localparam int ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  function automatic logic [3:0] pair_partitions(input logic [4:0] pair);
    int index;
    pair_partitions = '0;
    index           = 0;
    for (int first = 0; first < 8; first++) begin
      for (int second = first + 1; second < 8; second++) begin
        if (index == int'(pair)) begin
          pair_partitions = {2'(first / 2), 2'(second / 2)};
        end
        index++;
      end
    end
  endfunction

  logic [27:0]           pending;
  logic [27:0]           nonempty;
  logic                  fetching;
  logic [ENGINE_BITS-1:0] select_engine;
  logic [4:0]            select_pair;

  logic                  engine_found;
  logic [ENGINE_BITS-1:0] free_engine;
  logic [27:0]           compatible;
  logic [27:0]           eligible;
  logic                  pair_found;
  logic [4:0]            next_pair;

  // Partition use of each engine's running pair: one channel, or both of a partition
  logic [3:0]            uses [ENGINES];
  logic [3:0]            doubles [ENGINES];
  logic [5:0]            load_remotes;
  logic                  select_load;
  logic                  select_clock;

  for (genvar p = 0; p < 28; p++) begin : gen_nonempty
    assign nonempty[p] = pair_count[p] != 5'd0;
  end

  // SELECT
  always_comb begin
    engine_found = 1'b0;
    free_engine  = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_free[e] & ~fetching) begin
        engine_found = 1'b1;
        free_engine  = ENGINE_BITS'(e);
      end
    end
  end

  // Two pairs may run together when no partition is asked for more than its two channels.
  always_comb begin
    logic [3:0] partitions;
    logic [1:0] first_partition;
    logic [1:0] second_partition;
    for (int p = 0; p < 28; p++) begin
      partitions       = pair_partitions(5'(p));
      first_partition  = partitions[3:2];
      second_partition = partitions[1:0];
      compatible[p]    = 1'b1;
      for (int e = 0; e < ENGINES; e++) begin
        if (~engine_free[e]) begin
          if (first_partition == second_partition) begin
            compatible[p] = compatible[p] & ~uses[e][first_partition];
          end else begin
            compatible[p] = compatible[p] & ~doubles[e][first_partition] & ~doubles[e][second_partition];
          end
        end
      end
    end
  end

  assign eligible = pending & merged & nonempty & compatible;

  always_comb begin
    pair_found = 1'b0;
    next_pair  = '0;
    for (int p = 27; p >= 0; p--) begin
      if (eligible[p]) begin
        pair_found = 1'b1;
        next_pair  = 5'(p);
      end
    end
  end

  // The chosen pair's slot vectors come from the merge a few cycles later; the engine is loaded
  // when they arrive, and no other pair is chosen meanwhile.
  // With no pair pending and no fetch the selection cannot change until the next clear.
  assign select_load = clear | fetching | (|pending);

  clock_gate u_select_gate (
    .clock       (clock),
    .enable      (select_load),
    .test_enable (scan_enable),
    .gated_clock (select_clock)
  );

  always_ff @(posedge select_clock or negedge reset_n) begin
    if (!reset_n) begin
      pending        <= '0;
      fetching       <= 1'b0;
      select_engine  <= '0;
      select_pair    <= '0;
      vector_request <= 1'b0;
    end else if (clear) begin
      pending        <= '1;
      fetching       <= 1'b0;
      vector_request <= 1'b0;
    end else begin
      vector_request <= 1'b0;
      pending        <= pending & ~(merged & ~nonempty);
      if (fetching) begin
        if (vector_valid) begin
          fetching <= 1'b0;
        end
      end else if (engine_found & pair_found) begin
        fetching       <= 1'b1;
        select_engine  <= free_engine;
        select_pair    <= next_pair;
        vector_request <= 1'b1;
        for (int p = 0; p < 28; p++) begin
          if (next_pair == 5'(p)) begin
            pending[p] <= 1'b0;
          end
        end
      end
    end
  end

  assign vector_pair = select_pair;

  // LOAD
  // A pair within one partition uses both of its channels; a pair across two partitions uses
  // channel A on engine 0 and channel B on engine 1, so two running engines never meet.
  assign load_remotes  = pair_remotes(select_pair);
  assign load_lane_a   = load_remotes[3];
  assign load_lane_b   = load_remotes[0];
  assign load_vector_a = vector_a;
  assign load_vector_b = vector_b;
  assign load_pair     = select_pair;

  always_comb begin
    if (load_remotes[5:4] == load_remotes[2:1]) begin
      load_channel_a = {load_remotes[5:4], 1'b0};
      load_channel_b = {load_remotes[2:1], 1'b1};
    end else begin
      load_channel_a = {load_remotes[5:4], select_engine[0]};
      load_channel_b = {load_remotes[2:1], select_engine[0]};
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    assign load[e] = fetching & vector_valid & (select_engine == ENGINE_BITS'(e));

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        uses[e]    <= '0;
        doubles[e] <= '0;
      end else if (load[e]) begin
        uses[e]    <= (4'd1 << load_remotes[5:4]) | (4'd1 << load_remotes[2:1]);
        doubles[e] <= (load_remotes[5:4] == load_remotes[2:1]) ? (4'd1 << load_remotes[5:4]) : 4'd0;
      end
    end
  end

  assign idle = (pending == 28'd0) & ~fetching;

endmodule
