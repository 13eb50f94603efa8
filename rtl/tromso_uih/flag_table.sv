// Bin lists of the eight remotes, read over the snapshot channels at job start.
module flag_table #(
  parameter int CAPTURE_DELAY = 6
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_enable,

  input  logic                  load,
  input  logic [3:0]            partitions,
  output logic                  ready,

  // CHANNEL REQUESTS AND CAPTURED DATA
  output logic                  list_read,
  output logic [3:0]            list_read_partitions,
  output logic [3:0]            list_read_slot,
  input  logic [7:0][8:0]       list_data,
  output logic                  list_capture,    // capture registers take list data next edge

  // LISTS: {valid, bin} per remote and slot
  output logic [7:0][15:0][8:0] lists
);

  logic                     reading;
  logic [3:0]               slot;
  logic [CAPTURE_DELAY-1:0] return_valid;
  logic [CAPTURE_DELAY-1:0] return_last;
  logic                     shift;
  logic                     list_clock;

  // READ ISSUE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reading              <= 1'b0;
      slot                 <= '0;
      list_read            <= 1'b0;
      list_read_partitions <= '0;
      list_read_slot       <= '0;
    end else begin
      list_read <= reading;
      if (load) begin
        reading              <= 1'b1;
        slot                 <= '0;
        list_read_partitions <= partitions;
      end else if (reading) begin
        list_read_slot <= slot;
        slot           <= slot + 4'd1;
        if (slot == 4'd15) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // RETURN TRACKING
  // A read issued at edge n is captured at edge n + CAPTURE_DELAY and stored one edge later.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      return_valid <= '0;
      return_last  <= '0;
      ready        <= 1'b0;
    end else begin
      return_valid <= {return_valid[CAPTURE_DELAY-2:0], list_read};
      return_last  <= {return_last[CAPTURE_DELAY-2:0], list_read & (list_read_slot == 4'd15)};
      if (load) begin
        ready <= 1'b0;
      end else if (return_last[CAPTURE_DELAY-1]) begin
        ready <= 1'b1;
      end
    end
  end

  assign shift        = return_valid[CAPTURE_DELAY-1];
  assign list_capture = return_valid[CAPTURE_DELAY-2];

  // LIST STORE
  // Each list is a shift register that takes its 16 slots in order. One clock gate replaces a
  // hold multiplexer on each of the 1,152 bits.
  clock_gate u_list_gate (
    .clock       (clock),
    .enable      (shift),
    .test_enable (scan_enable),
    .gated_clock (list_clock)
  );

  // Remotes of partitions outside the job take entries without the valid bit.
  for (genvar remote = 0; remote < 8; remote++) begin : gen_remote
    always_ff @(posedge list_clock) begin
      lists[remote][15]   <= {list_data[remote][8] & list_read_partitions[remote/2], list_data[remote][7:0]};
      lists[remote][14:0] <= lists[remote][15:1];
    end
  end

endmodule
