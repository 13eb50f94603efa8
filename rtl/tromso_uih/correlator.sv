// Correlation job: flag table, merge, scheduler, engines and result queue.
module correlator #(
  parameter int ENGINES = 2
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_enable,

  // JOB
  input  logic                  job_start,
  input  logic [3:0]            job_partitions,
  output logic                  job_done,
  output logic [15:0]           job_cycles,
  output logic [27:0][4:0]      pair_count,

  // SNAPSHOT CHANNELS: 2q is channel A of partition q, 2q+1 channel B
  output logic [7:0]            channel_read,
  output logic [7:0][9:0]       channel_address,
  input  logic [7:0][31:0]      channel_data,

  // RESULT READS
  input  logic                  read_request,
  input  logic [9:0]            read_word,
  output logic                  read_valid,
  output logic [31:0]           read_data,

  // RESULT SRAM
  output logic                  memory_enable,
  output logic                  memory_write,
  output logic [8:0]            memory_address,
  output logic [63:0]           memory_write_data,
  input  logic [63:0]           memory_read_data
);

  // Issue register to capture register: channel register, partition input register, three
  // partition cycles and the capture register.
  localparam int CAPTURE_DELAY = 6;

  logic                         running;
  logic [15:0]                  cycle_count;
  logic                         lists_ready;
  logic                         lists_ready_seen;
  logic                         merge_start;
  logic                         scheduler_idle;
  logic                         crossbar_busy;
  logic [ENGINES-1:0]           engine_busy;

  logic [7:0][15:0][8:0]        lists;
  logic                         list_read;
  logic [3:0]                   list_read_partitions;
  logic [3:0]                   list_read_slot;
  logic [7:0][8:0]              list_data;
  logic                         list_capture;

  logic [27:0]                  merged;
  logic                         vector_request;
  logic [4:0]                   vector_pair;
  logic                         vector_valid;
  logic [15:0]                  vector_a;
  logic [15:0]                  vector_b;

  logic [ENGINES-1:0]           engine_free;
  logic [ENGINES-1:0]           load;
  logic [4:0]                   load_pair;
  logic [2:0]                   load_channel_a;
  logic [2:0]                   load_channel_b;
  logic                         load_lane_a;
  logic                         load_lane_b;
  logic [15:0]                  load_vector_a;
  logic [15:0]                  load_vector_b;

  logic [ENGINES-1:0]           issue_valid;
  logic [ENGINES-1:0][2:0]      issue_channel_a;
  logic [ENGINES-1:0][2:0]      issue_channel_b;
  logic [ENGINES-1:0][8:0]      issue_address_a;
  logic [ENGINES-1:0][8:0]      issue_address_b;
  logic [ENGINES-1:0]           issue_first;
  logic [ENGINES-1:0]           issue_last;
  logic [ENGINES-1:0][8:0]      issue_entry;

  logic [ENGINES-1:0]           operand_valid;
  logic [ENGINES-1:0]           operand_first;
  logic [ENGINES-1:0]           operand_last;
  logic [ENGINES-1:0][8:0]      operand_entry;
  logic [ENGINES-1:0][31:0]     operand_a;
  logic [ENGINES-1:0][31:0]     operand_b;

  logic [ENGINES-1:0]           result_valid;
  logic [ENGINES-1:0][8:0]      result_entry;
  logic [ENGINES-1:0][63:0]     result_data;
  logic [ENGINES-1:0]           result_taken;

  logic                         finished;
  logic                         count_load;
  logic                         count_clock;

  // JOB SEQUENCE
  assign merge_start = lists_ready & ~lists_ready_seen;
  assign finished    = running & lists_ready_seen & scheduler_idle & (&engine_free) & ~(|issue_valid)
                     & ~crossbar_busy & ~(|engine_busy);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running          <= 1'b0;
      lists_ready_seen <= 1'b0;
      job_done         <= 1'b0;
    end else begin
      job_done <= 1'b0;
      if (job_start) begin
        running          <= 1'b1;
        lists_ready_seen <= 1'b0;
      end else if (running) begin
        if (merge_start) begin
          lists_ready_seen <= 1'b1;
        end
        if (finished) begin
          running  <= 1'b0;
          job_done <= 1'b1;
        end
      end
    end
  end

  // CYCLE COUNT
  assign count_load = job_start | running;

  clock_gate u_count_gate (
    .clock       (clock),
    .enable      (count_load),
    .test_enable (scan_enable),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle_count <= '0;
      job_cycles  <= '0;
    end else if (job_start) begin
      cycle_count <= 16'd1;
    end else begin
      if (cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (finished) begin
        job_cycles <= cycle_count;
      end
    end
  end

  // FLAG TABLE
  flag_table #(
    .CAPTURE_DELAY (CAPTURE_DELAY)
  ) u_flag_table (
    .clock                (clock),
    .reset_n              (reset_n),
    .scan_enable          (scan_enable),
    .load                 (job_start),
    .partitions           (job_partitions),
    .ready                (lists_ready),
    .list_read            (list_read),
    .list_read_partitions (list_read_partitions),
    .list_read_slot       (list_read_slot),
    .list_data            (list_data),
    .list_capture         (list_capture),
    .lists                (lists)
  );

  // PAIR MERGE AND PAIR TABLE
  pair_merge u_pair_merge (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_enable    (scan_enable),
    .clear          (job_start),
    .start          (merge_start & running),
    .lists          (lists),
    .merged         (merged),
    .pair_count     (pair_count),
    .vector_request (vector_request),
    .vector_pair    (vector_pair),
    .vector_valid   (vector_valid),
    .vector_a       (vector_a),
    .vector_b       (vector_b)
  );

  // SCHEDULER
  pair_scheduler #(
    .ENGINES (ENGINES)
  ) u_pair_scheduler (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_enable    (scan_enable),
    .clear          (job_start),
    .merged         (merged),
    .pair_count     (pair_count),
    .idle           (scheduler_idle),
    .vector_request (vector_request),
    .vector_pair    (vector_pair),
    .vector_valid   (vector_valid),
    .vector_a       (vector_a),
    .vector_b       (vector_b),
    .engine_free    (engine_free),
    .load           (load),
    .load_pair      (load_pair),
    .load_channel_a (load_channel_a),
    .load_channel_b (load_channel_b),
    .load_lane_a    (load_lane_a),
    .load_lane_b    (load_lane_b),
    .load_vector_a  (load_vector_a),
    .load_vector_b  (load_vector_b)
  );

  // ENGINES
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    read_sequencer u_read_sequencer (
      .clock           (clock),
      .reset_n         (reset_n),
      .scan_enable     (scan_enable),
      .load            (load[e]),
      .load_pair       (load_pair),
      .load_channel_a  (load_channel_a),
      .load_channel_b  (load_channel_b),
      .load_lane_a     (load_lane_a),
      .load_lane_b     (load_lane_b),
      .load_vector_a   (load_vector_a),
      .load_vector_b   (load_vector_b),
      .free            (engine_free[e]),
      .issue_valid     (issue_valid[e]),
      .issue_channel_a (issue_channel_a[e]),
      .issue_channel_b (issue_channel_b[e]),
      .issue_address_a (issue_address_a[e]),
      .issue_address_b (issue_address_b[e]),
      .issue_first     (issue_first[e]),
      .issue_last      (issue_last[e]),
      .issue_entry     (issue_entry[e])
    );

    mac_engine u_mac_engine (
      .clock         (clock),
      .reset_n       (reset_n),
      .scan_enable   (scan_enable),
      .operand_valid (operand_valid[e]),
      .operand_first (operand_first[e]),
      .operand_last  (operand_last[e]),
      .operand_entry (operand_entry[e]),
      .operand_a     (operand_a[e]),
      .operand_b     (operand_b[e]),
      .result_valid  (result_valid[e]),
      .result_entry  (result_entry[e]),
      .result_data   (result_data[e]),
      .result_taken  (result_taken[e]),
      .busy          (engine_busy[e])
    );
  end

  // CHANNELS AND CROSSBAR
  snapshot_crossbar #(
    .ENGINES       (ENGINES),
    .CAPTURE_DELAY (CAPTURE_DELAY)
  ) u_snapshot_crossbar (
    .clock                (clock),
    .reset_n              (reset_n),
    .scan_enable          (scan_enable),
    .list_read            (list_read),
    .list_read_partitions (list_read_partitions),
    .list_read_slot       (list_read_slot),
    .list_capture         (list_capture),
    .list_data            (list_data),
    .issue_valid          (issue_valid),
    .issue_channel_a      (issue_channel_a),
    .issue_channel_b      (issue_channel_b),
    .issue_address_a      (issue_address_a),
    .issue_address_b      (issue_address_b),
    .issue_first          (issue_first),
    .issue_last           (issue_last),
    .issue_entry          (issue_entry),
    .channel_read         (channel_read),
    .channel_address      (channel_address),
    .channel_data         (channel_data),
    .operand_valid        (operand_valid),
    .operand_first        (operand_first),
    .operand_last         (operand_last),
    .operand_entry        (operand_entry),
    .operand_a            (operand_a),
    .operand_b            (operand_b),
    .busy                 (crossbar_busy)
  );

  // RESULT QUEUE
  result_writer #(
    .ENGINES (ENGINES)
  ) u_result_writer (
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_enable       (scan_enable),
    .result_valid      (result_valid),
    .result_entry      (result_entry),
    .result_data       (result_data),
    .result_taken      (result_taken),
    .read_request      (read_request),
    .read_word         (read_word),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data),
    .memory_read_data  (memory_read_data)
  );

endmodule
