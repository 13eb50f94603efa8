// Remote-pair partition: ingress, Welch statistics, detection and snapshot capture for two remotes.
module remote_pair (
  input  logic        clk_core,
  input  logic        clk_rx,
  input  logic        rst_core_n,
  input  logic        rst_rx_n,

  // Channelizer streams
  input  logic [31:0] rx0_tdata,
  input  logic [7:0]  rx0_tuser,
  input  logic        rx0_tlast,
  input  logic        rx0_tvalid,
  output logic        rx0_tready,
  input  logic [31:0] rx1_tdata,
  input  logic [7:0]  rx1_tuser,
  input  logic        rx1_tlast,
  input  logic        rx1_tvalid,
  output logic        rx1_tready,

  // Snapshot channels
  input  logic        snapshot_a_read,
  input  logic [9:0]  snapshot_a_address,
  output logic [31:0] snapshot_a_data,
  input  logic        snapshot_b_read,
  input  logic [9:0]  snapshot_b_address,
  output logic [31:0] snapshot_b_data,

  // Capture control
  input  logic        capture_arm,
  input  logic        capture_start,
  input  logic        capture_freeze,
  output logic        capture_frozen,
  output logic        capture_marker,
  output logic [4:0]  capture_count0,
  output logic [4:0]  capture_count1,

  // Configuration bus
  input  logic        config_request,
  input  logic        config_write,
  input  logic [10:0] config_address,
  input  logic [31:0] config_write_data,
  output logic [31:0] config_read_data,
  output logic        config_acknowledge,

  // Events
  output logic        event_trigger,
  output logic        event_overflow,
  output logic        event_error,

  // Scan, stitched by the flow
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  localparam logic [1:0] OPERATION_MASK_WRITE   = 2'd1;
  localparam logic [1:0] OPERATION_AVERAGE_READ = 2'd2;
  localparam logic [1:0] OPERATION_PEAK_READ    = 2'd3;

  assign scan_out = '0;

  // RESETS
  logic core_reset_n;
  logic rx_reset_n;

  reset_synchronizer u_core_reset_sync (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_rx_reset_sync (
    .clock       (clk_rx),
    .reset_in_n  (rst_rx_n),
    .scan_mode   (scan_mode),
    .reset_out_n (rx_reset_n)
  );

  // INGRESS FIFOS
  logic [1:0]  fifo_ready;
  logic [1:0]  head_valid;
  logic [40:0] head_data [2];
  logic [1:0]  pop;
  logic [1:0]  stall_seen;

  ingress_fifo u_fifo0 (
    .rx_clock         (clk_rx),
    .rx_reset_n       (rx_reset_n),
    .core_reset_raw_n (rst_core_n),
    .rx_tdata         (rx0_tdata),
    .rx_tuser         (rx0_tuser),
    .rx_tlast         (rx0_tlast),
    .rx_tvalid        (rx0_tvalid),
    .rx_tready        (rx0_tready),
    .core_clock       (clk_core),
    .core_reset_n     (core_reset_n),
    .rx_reset_raw_n   (rst_rx_n),
    .core_ready       (fifo_ready[0]),
    .head_valid       (head_valid[0]),
    .head_data        (head_data[0]),
    .pop              (pop[0]),
    .stall_seen       (stall_seen[0]),
    .scan_en          (scan_en)
  );

  ingress_fifo u_fifo1 (
    .rx_clock         (clk_rx),
    .rx_reset_n       (rx_reset_n),
    .core_reset_raw_n (rst_core_n),
    .rx_tdata         (rx1_tdata),
    .rx_tuser         (rx1_tuser),
    .rx_tlast         (rx1_tlast),
    .rx_tvalid        (rx1_tvalid),
    .rx_tready        (rx1_tready),
    .core_clock       (clk_core),
    .core_reset_n     (core_reset_n),
    .rx_reset_raw_n   (rst_rx_n),
    .core_ready       (fifo_ready[1]),
    .head_valid       (head_valid[1]),
    .head_data        (head_data[1]),
    .pop              (pop[1]),
    .stall_seen       (stall_seen[1]),
    .scan_en          (scan_en)
  );

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) event_overflow <= 1'b0;
    else               event_overflow <= |stall_seen;
  end

  // CONFIGURATION
  logic [3:0]  alpha;
  logic [7:0]  scale;
  logic [1:0]  restart_set;
  logic        slot_request;
  logic [1:0]  slot_operation;
  logic [8:0]  slot_address;
  logic [15:0] slot_write_data;
  logic        slot_grant;
  logic        slot_done;
  logic [31:0] slot_result;
  logic        capture_busy;
  logic [4:0]  count [2];
  logic [7:0]  list  [2][16];

  config_slave u_config (
    .clock              (clk_core),
    .reset_n            (core_reset_n),
    .config_request     (config_request),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_write_data  (config_write_data),
    .config_read_data   (config_read_data),
    .config_acknowledge (config_acknowledge),
    .alpha              (alpha),
    .scale              (scale),
    .restart_set        (restart_set),
    .frozen             (capture_frozen),
    .busy               (capture_busy),
    .count              (count),
    .slot_request       (slot_request),
    .slot_operation     (slot_operation),
    .slot_address       (slot_address),
    .slot_write_data    (slot_write_data),
    .slot_grant         (slot_grant),
    .slot_done          (slot_done),
    .slot_result        (slot_result)
  );

  // ARBITER, STAGE 1
  logic        stage1_bin_valid;
  logic        stage1_config_valid;
  logic [1:0]  stage1_config_operation;
  logic [8:0]  stage1_address;
  logic [31:0] stage1_raw;
  logic        stage1_first;
  logic        stage1_last;
  logic        stage1_restart;
  logic [14:0] stage1_dither;
  logic [3:0]  stage1_alpha;
  logic        stage2_bin_valid;
  logic [8:0]  stage2_address;

  bin_arbiter u_arbiter (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .fifo_ready       (fifo_ready),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .pop              (pop),
    .alpha            (alpha),
    .restart_set      (restart_set),
    .slot_request     (slot_request),
    .slot_operation   (slot_operation),
    .slot_address     (slot_address),
    .slot_grant       (slot_grant),
    .stage2_bin_valid (stage2_bin_valid),
    .stage2_address   (stage2_address),
    .bin_valid        (stage1_bin_valid),
    .config_valid     (stage1_config_valid),
    .config_operation (stage1_config_operation),
    .address          (stage1_address),
    .raw              (stage1_raw),
    .first            (stage1_first),
    .last             (stage1_last),
    .restart          (stage1_restart),
    .dither           (stage1_dither),
    .bin_alpha        (stage1_alpha),
    .event_error      (event_error)
  );

  // POWER, STAGES 2 AND 3
  logic        stage3_bin_valid;
  logic        stage3_config_valid;
  logic [1:0]  stage3_config_operation;
  logic [8:0]  stage3_address;
  logic [31:0] stage3_raw;
  logic        stage3_first;
  logic        stage3_last;
  logic        stage3_restart;
  logic [3:0]  stage3_alpha;
  logic [31:0] stage3_power;
  logic [31:0] stage3_dithered;

  power_stage u_power (
    .clock                   (clk_core),
    .reset_n                 (core_reset_n),
    .stage1_bin_valid        (stage1_bin_valid),
    .stage1_config_valid     (stage1_config_valid),
    .stage1_config_operation (stage1_config_operation),
    .stage1_address          (stage1_address),
    .stage1_raw              (stage1_raw),
    .stage1_first            (stage1_first),
    .stage1_last             (stage1_last),
    .stage1_restart          (stage1_restart),
    .stage1_dither           (stage1_dither),
    .stage1_alpha            (stage1_alpha),
    .stage2_bin_valid        (stage2_bin_valid),
    .stage2_address          (stage2_address),
    .stage3_bin_valid        (stage3_bin_valid),
    .stage3_config_valid     (stage3_config_valid),
    .stage3_config_operation (stage3_config_operation),
    .stage3_address          (stage3_address),
    .stage3_raw              (stage3_raw),
    .stage3_first            (stage3_first),
    .stage3_last             (stage3_last),
    .stage3_restart          (stage3_restart),
    .stage3_alpha            (stage3_alpha),
    .stage3_power            (stage3_power),
    .stage3_dithered         (stage3_dithered)
  );

  // AVERAGE, PEAK AND MASK MEMORIES
  logic        average_read_enable;
  logic        peak_read_enable;
  logic        mask_enable;
  logic        mask_write;
  logic [31:0] average_read_data;
  logic [15:0] peak_read_data;
  logic [15:0] mask_read_data;
  logic        write_enable;
  logic        peak_write_enable;
  logic [8:0]  write_address;
  logic [31:0] average_write_data;
  logic [15:0] peak_write_data;
  logic [31:0] average_unused;
  logic [15:0] peak_unused;

  assign average_read_enable = stage1_bin_valid || (stage1_config_valid && stage1_config_operation == OPERATION_AVERAGE_READ);
  assign peak_read_enable    = stage1_bin_valid || (stage1_config_valid && stage1_config_operation == OPERATION_PEAK_READ);
  assign mask_enable         = stage1_bin_valid || (stage1_config_valid && !stage1_config_operation[1]);
  assign mask_write          = stage1_config_valid && stage1_config_operation == OPERATION_MASK_WRITE;

  sram_2p_512x32 u_average (
    .clock        (clk_core),
    .a_enable     (average_read_enable),
    .a_write      (1'b0),
    .a_address    (stage1_address),
    .a_write_data (32'd0),
    .a_read_data  (average_read_data),
    .b_enable     (write_enable),
    .b_write      (1'b1),
    .b_address    (write_address),
    .b_write_data (average_write_data),
    .b_read_data  (average_unused)
  );

  sram_2p_512x16 u_peak (
    .clock        (clk_core),
    .a_enable     (peak_read_enable),
    .a_write      (1'b0),
    .a_address    (stage1_address),
    .a_write_data (16'd0),
    .a_read_data  (peak_read_data),
    .b_enable     (peak_write_enable),
    .b_write      (1'b1),
    .b_address    (write_address),
    .b_write_data (peak_write_data),
    .b_read_data  (peak_unused)
  );

  sram_1p_512x16 u_mask (
    .clock      (clk_core),
    .enable     (mask_enable),
    .write      (mask_write),
    .address    (stage1_address),
    .write_data (slot_write_data),
    .read_data  (mask_read_data)
  );

  // WELCH LOOPS, STAGE 4
  logic        stage4_bin_valid;
  logic        stage4_lane;
  logic [7:0]  stage4_bin;
  logic [31:0] stage4_average;
  logic [31:0] stage4_raw;
  logic [15:0] stage4_mask;
  logic        stage4_first;
  logic        stage4_last;

  welch_update u_welch (
    .clock                   (clk_core),
    .reset_n                 (core_reset_n),
    .stage3_bin_valid        (stage3_bin_valid),
    .stage3_config_valid     (stage3_config_valid),
    .stage3_config_operation (stage3_config_operation),
    .stage3_address          (stage3_address),
    .stage3_raw              (stage3_raw),
    .stage3_first            (stage3_first),
    .stage3_last             (stage3_last),
    .stage3_restart          (stage3_restart),
    .stage3_alpha            (stage3_alpha),
    .stage3_power            (stage3_power),
    .stage3_dithered         (stage3_dithered),
    .average_read_data       (average_read_data),
    .peak_read_data          (peak_read_data),
    .mask_read_data          (mask_read_data),
    .write_enable            (write_enable),
    .peak_write_enable       (peak_write_enable),
    .write_address           (write_address),
    .average_write_data      (average_write_data),
    .peak_write_data         (peak_write_data),
    .stage4_bin_valid        (stage4_bin_valid),
    .stage4_lane             (stage4_lane),
    .stage4_bin              (stage4_bin),
    .stage4_average          (stage4_average),
    .stage4_raw              (stage4_raw),
    .stage4_mask             (stage4_mask),
    .stage4_first            (stage4_first),
    .stage4_last             (stage4_last),
    .config_done             (slot_done),
    .config_result           (slot_result)
  );

  // DETECTOR LANES
  logic [1:0]  point_step;
  logic [1:0]  point_valid;
  logic [1:0]  point_flag;
  logic [31:0] point_raw [2];
  logic [7:0]  point_bin [2];
  logic [1:0]  point_first;
  logic [1:0]  point_last;

  for (genvar lane = 0; lane < 2; lane++) begin : g_detector
    detector_lane u_detector (
      .clock         (clk_core),
      .reset_n       (core_reset_n),
      .scan_en       (scan_en),
      .scale         (scale),
      .bin_valid     (stage4_bin_valid && stage4_lane == 1'(lane)),
      .bin_average   (stage4_average),
      .bin_raw       (stage4_raw),
      .bin_index     (stage4_bin),
      .bin_mask      (stage4_mask),
      .bin_first     (stage4_first),
      .bin_last      (stage4_last),
      .capture_step  (point_step[lane]),
      .capture_valid (point_valid[lane]),
      .capture_flag  (point_flag[lane]),
      .capture_raw   (point_raw[lane]),
      .capture_bin   (point_bin[lane]),
      .capture_first (point_first[lane]),
      .capture_last  (point_last[lane])
    );

    // A bin leaving its FIFO shifts its lane's window, and the judged centre reaches the
    // capture point eight cycles after the bin left; eleven are allowed.
    assert property (@(posedge clk_core) disable iff (!core_reset_n)
                     $past(stage1_bin_valid && stage1_address[8] == 1'(lane), 8) |-> point_step[lane]);
  end

  // CAPTURE
  logic        arm;
  logic        start;
  logic        freeze;
  logic        queue_valid;
  logic [8:0]  queue_address;
  logic [31:0] queue_data;
  logic        queue_taken;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      arm    <= 1'b0;
      start  <= 1'b0;
      freeze <= 1'b0;
    end else begin
      arm    <= capture_arm;
      start  <= capture_start;
      freeze <= capture_freeze;
    end
  end

  snapshot_capture u_capture (
    .clock         (clk_core),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .arm           (arm),
    .start         (start),
    .freeze        (freeze),
    .ingress_reset (fifo_ready != 2'b11),
    .point_valid   (point_valid),
    .point_flag    (point_flag),
    .point_raw     (point_raw),
    .point_bin     (point_bin),
    .point_first   (point_first),
    .point_last    (point_last),
    .frozen        (capture_frozen),
    .busy          (capture_busy),
    .marker        (capture_marker),
    .trigger       (event_trigger),
    .count         (count),
    .list          (list),
    .write_valid   (queue_valid),
    .write_address (queue_address),
    .write_data    (queue_data),
    .write_taken   (queue_taken)
  );

  assign capture_count0 = count[0];
  assign capture_count1 = count[1];

  // SNAPSHOT MEMORY AND READ CHANNELS
  logic        channel_a_enable;
  logic [8:0]  channel_a_address;
  logic        channel_b_enable;
  logic [8:0]  channel_b_address;
  logic [31:0] snapshot_a_read_data;
  logic [31:0] snapshot_b_read_data;

  // Channel A is only used while frozen, when the queue is empty, so its read may take the port.
  assign queue_taken = queue_valid && !channel_a_enable;

  sram_2p_512x32 u_snapshot (
    .clock        (clk_core),
    .a_enable     (channel_a_enable || queue_valid),
    .a_write      (!channel_a_enable),
    .a_address    (channel_a_enable ? channel_a_address : queue_address),
    .a_write_data (queue_data),
    .a_read_data  (snapshot_a_read_data),
    .b_enable     (channel_b_enable),
    .b_write      (1'b0),
    .b_address    (channel_b_address),
    .b_write_data (32'd0),
    .b_read_data  (snapshot_b_read_data)
  );

  snapshot_channel u_channel_a (
    .clock          (clk_core),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .read           (snapshot_a_read),
    .read_address   (snapshot_a_address),
    .read_data      (snapshot_a_data),
    .count          (count),
    .list           (list),
    .sram_enable    (channel_a_enable),
    .sram_address   (channel_a_address),
    .sram_read_data (snapshot_a_read_data)
  );

  snapshot_channel u_channel_b (
    .clock          (clk_core),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .read           (snapshot_b_read),
    .read_address   (snapshot_b_address),
    .read_data      (snapshot_b_data),
    .count          (count),
    .list           (list),
    .sram_enable    (channel_b_enable),
    .sram_address   (channel_b_address),
    .sram_read_data (snapshot_b_read_data)
  );

endmodule
