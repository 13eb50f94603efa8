// Bin lists of the eight remotes, read over the snapshot channels at job start.
module flag_table #(
  parameter int CAPTURE_DELAY = 6
) (
  input  logic                  clock,
  input  logic                  reset_n,

  input  logic                  load,
  input  logic [3:0]            partitions,
  output logic                  ready,

  // CHANNEL REQUESTS AND CAPTURED DATA
  output logic                  list_read,
  output logic [3:0]            list_read_partitions,
  output logic [3:0]            list_read_slot,
  input  logic [7:0][8:0]       list_data,

  // LISTS: {valid, bin} per remote and slot
  output logic [7:0][15:0][8:0] lists
);

  logic                     reading;
  logic [3:0]               slot;
  logic [CAPTURE_DELAY-1:0] return_valid;
  logic [3:0]               return_slot [CAPTURE_DELAY];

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
      ready        <= 1'b0;
      for (int stage = 0; stage < CAPTURE_DELAY; stage++) begin
        return_slot[stage] <= '0;
      end
    end else begin
      return_valid   <= {return_valid[CAPTURE_DELAY-2:0], list_read};
      return_slot[0] <= list_read_slot;
      for (int stage = 1; stage < CAPTURE_DELAY; stage++) begin
        return_slot[stage] <= return_slot[stage-1];
      end
      if (load) begin
        ready <= 1'b0;
      end else if (return_valid[CAPTURE_DELAY-1] & (return_slot[CAPTURE_DELAY-1] == 4'd15)) begin
        ready <= 1'b1;
      end
    end
  end

  // LIST STORE
  // Remotes of partitions outside the job keep no valid entry.
  for (genvar remote = 0; remote < 8; remote++) begin : gen_remote
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        lists[remote] <= '0;
      end else if (load) begin
        lists[remote] <= '0;
      end else if (return_valid[CAPTURE_DELAY-1] & list_read_partitions[remote/2]) begin
        lists[remote][return_slot[CAPTURE_DELAY-1]] <= list_data[remote];
      end
    end
  end

endmodule
