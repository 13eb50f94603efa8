// Snapshot read channel with a fixed three-cycle latency.
module snapshot_channel (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        read,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,

  // Bin lists
  input  logic [4:0]  count [2],
  input  logic [7:0]  list  [2][16],

  // SRAM port
  output logic        sram_enable,
  output logic [8:0]  sram_address,
  input  logic [31:0] sram_read_data
);

  // Each stage's data loads only behind a request, so every stage runs on its own gated clock.
  logic address_clock;
  logic stage2_clock;
  logic stage3_clock;
  logic data_clock;

  // CYCLE 1: SAMPLE THE REQUEST
  logic       request;
  logic [9:0] address;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) request <= 1'b0;
    else          request <= read;
  end

  clock_gate u_address_gate (
    .clock       (clock),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    address <= read_address;
  end

  assign sram_enable  = request && !address[9];
  assign sram_address = address[8:0];

  // CYCLE 2: SRAM ACCESS AND LIST LOOKUP
  logic       lane;
  logic [3:0] slot;
  logic       list_hit;
  logic [8:0] list_word;
  logic       request2;
  logic       from_sram2;
  logic [8:0] list_word2;

  assign lane      = address[4];
  assign slot      = address[3:0];
  assign list_hit  = address[9:5] == 5'b10000;
  assign list_word = list_hit ? {5'(slot) < count[lane], list[lane][slot]} : 9'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) request2 <= 1'b0;
    else          request2 <= request;
  end

  clock_gate u_stage2_gate (
    .clock       (clock),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clock (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    from_sram2 <= !address[9];
    list_word2 <= list_word;
  end

  // CYCLE 3: READ REGISTER AND SELECT
  logic [31:0] sram_word;
  logic        request3;
  logic        from_sram3;
  logic [8:0]  list_word3;

  clock_gate u_stage3_gate (
    .clock       (clock),
    .enable      (request2),
    .test_enable (scan_en),
    .gated_clock (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    sram_word  <= sram_read_data;
    from_sram3 <= from_sram2;
    list_word3 <= list_word2;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) request3 <= 1'b0;
    else          request3 <= request2;
  end

  clock_gate u_data_gate (
    .clock       (clock),
    .enable      (request3),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) read_data <= '0;
    else          read_data <= from_sram3 ? sram_word : {23'd0, list_word3};
  end

endmodule
