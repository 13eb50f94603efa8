// Chip top: four remote-pair partitions, the correlator and the APB register interface.
module tromso_uih #(
  parameter int ENGINES = 2
) (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_rx,
  input  logic        clk_apb,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_rx_n,
  input  logic        rst_apb_n,

  // REMOTE STREAMS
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

  input  logic [31:0] rx2_tdata,
  input  logic [7:0]  rx2_tuser,
  input  logic        rx2_tlast,
  input  logic        rx2_tvalid,
  output logic        rx2_tready,

  input  logic [31:0] rx3_tdata,
  input  logic [7:0]  rx3_tuser,
  input  logic        rx3_tlast,
  input  logic        rx3_tvalid,
  output logic        rx3_tready,

  input  logic [31:0] rx4_tdata,
  input  logic [7:0]  rx4_tuser,
  input  logic        rx4_tlast,
  input  logic        rx4_tvalid,
  output logic        rx4_tready,

  input  logic [31:0] rx5_tdata,
  input  logic [7:0]  rx5_tuser,
  input  logic        rx5_tlast,
  input  logic        rx5_tvalid,
  output logic        rx5_tready,

  input  logic [31:0] rx6_tdata,
  input  logic [7:0]  rx6_tuser,
  input  logic        rx6_tlast,
  input  logic        rx6_tvalid,
  output logic        rx6_tready,

  input  logic [31:0] rx7_tdata,
  input  logic [7:0]  rx7_tuser,
  input  logic        rx7_tlast,
  input  logic        rx7_tvalid,
  output logic        rx7_tready,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        irq,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [30:0] scan_in,
  output logic [30:0] scan_out
);

  logic             core_clock;
  logic             rx_clock;
  logic             apb_clock;
  logic             core_reset_n;
  logic             apb_reset_n;

  // Partition side of the boundary
  logic [7:0]       channel_read;
  logic [7:0][9:0]  channel_address;
  logic [7:0][31:0] channel_data;
  logic [3:0]       capture_arm;
  logic [3:0]       capture_start;
  logic [3:0]       capture_freeze;
  logic [3:0]       capture_frozen;
  logic [3:0]       capture_marker;
  logic [3:0][4:0]  capture_count0;
  logic [3:0][4:0]  capture_count1;
  logic [3:0]       config_request;
  logic             config_write;
  logic [10:0]      config_address;
  logic [31:0]      config_write_data;
  logic [3:0][31:0] config_read_data;
  logic [3:0]       config_acknowledge;
  logic [3:0]       event_trigger;
  logic [3:0]       event_overflow;
  logic [3:0]       event_error;

  // Bridge
  logic             bridge_request;
  logic [13:0]      bridge_address;
  logic             bridge_write;
  logic [31:0]      bridge_write_data;
  logic             bridge_acknowledge;
  logic [31:0]      bridge_reply_data;
  logic             bridge_reply_error;
  logic             core_alive;
  logic             apb_alive;
  logic             access_start;
  logic [13:0]      access_address;
  logic             access_write;
  logic [31:0]      access_write_data;
  logic             access_busy;
  logic             access_done;
  logic [31:0]      access_read_data;
  logic             access_error;

  // Capture control and registers
  logic             arm_write;
  logic [3:0]       arm_mask;
  logic             command_start;
  logic             command_force;
  logic [3:0]       armed;
  logic [3:0]       frozen;
  logic             request_pending;
  logic             window_open;
  logic             job_running;
  logic             arm_held;
  logic             capture_done;
  logic             job_start;
  logic [3:0]       job_partitions;
  logic             job_done;
  logic [15:0]      job_cycles;
  logic [27:0][4:0] pair_count;
  logic             result_read;
  logic [9:0]       result_read_word;
  logic             result_read_valid;
  logic [31:0]      result_read_data;
  logic             config_start;
  logic [1:0]       config_partition;
  logic             config_access_write;
  logic [10:0]      config_access_address;
  logic [31:0]      config_access_write_data;
  logic             config_done;
  logic [31:0]      config_access_read_data;
  logic             config_busy;

  // Result SRAM
  logic             memory_enable;
  logic             memory_write;
  logic [8:0]       memory_address;
  logic [63:0]      memory_write_data;
  logic [63:0]      memory_read_data;

  // CLOCK ROOTS
  clock_mux u_clock_mux_core (
    .clock_in   (clk_core),
    .test_clock (scan_clk),
    .select     (scan_mode),
    .clock_out  (core_clock)
  );

  clock_mux u_clock_mux_rx (
    .clock_in   (clk_rx),
    .test_clock (scan_clk),
    .select     (scan_mode),
    .clock_out  (rx_clock)
  );

  clock_mux u_clock_mux_apb (
    .clock_in   (clk_apb),
    .test_clock (scan_clk),
    .select     (scan_mode),
    .clock_out  (apb_clock)
  );

  // RESETS
  // Partitions take the raw resets and synchronize them themselves.
  reset_synchronizer u_reset_sync_core (
    .clock       (core_clock),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_reset_sync_apb (
    .clock       (apb_clock),
    .reset_in_n  (rst_apb_n),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_reset_n)
  );

  // PARTITIONS
  remote_pair u_pair0 (
    .clk_core           (core_clock),
    .clk_rx             (rx_clock),
    .rst_core_n         (rst_core_n),
    .rst_rx_n           (rst_rx_n),
    .rx0_tdata          (rx0_tdata),
    .rx0_tuser          (rx0_tuser),
    .rx0_tlast          (rx0_tlast),
    .rx0_tvalid         (rx0_tvalid),
    .rx0_tready         (rx0_tready),
    .rx1_tdata          (rx1_tdata),
    .rx1_tuser          (rx1_tuser),
    .rx1_tlast          (rx1_tlast),
    .rx1_tvalid         (rx1_tvalid),
    .rx1_tready         (rx1_tready),
    .snapshot_a_read    (channel_read[0]),
    .snapshot_a_address (channel_address[0]),
    .snapshot_a_data    (channel_data[0]),
    .snapshot_b_read    (channel_read[1]),
    .snapshot_b_address (channel_address[1]),
    .snapshot_b_data    (channel_data[1]),
    .capture_arm        (capture_arm[0]),
    .capture_start      (capture_start[0]),
    .capture_freeze     (capture_freeze[0]),
    .capture_frozen     (capture_frozen[0]),
    .capture_marker     (capture_marker[0]),
    .capture_count0     (capture_count0[0]),
    .capture_count1     (capture_count1[0]),
    .config_request     (config_request[0]),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_write_data  (config_write_data),
    .config_read_data   (config_read_data[0]),
    .config_acknowledge (config_acknowledge[0]),
    .event_trigger      (event_trigger[0]),
    .event_overflow     (event_overflow[0]),
    .event_error        (event_error[0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[5:0]),
    .scan_out           (scan_out[5:0])
  );

  remote_pair u_pair1 (
    .clk_core           (core_clock),
    .clk_rx             (rx_clock),
    .rst_core_n         (rst_core_n),
    .rst_rx_n           (rst_rx_n),
    .rx0_tdata          (rx2_tdata),
    .rx0_tuser          (rx2_tuser),
    .rx0_tlast          (rx2_tlast),
    .rx0_tvalid         (rx2_tvalid),
    .rx0_tready         (rx2_tready),
    .rx1_tdata          (rx3_tdata),
    .rx1_tuser          (rx3_tuser),
    .rx1_tlast          (rx3_tlast),
    .rx1_tvalid         (rx3_tvalid),
    .rx1_tready         (rx3_tready),
    .snapshot_a_read    (channel_read[2]),
    .snapshot_a_address (channel_address[2]),
    .snapshot_a_data    (channel_data[2]),
    .snapshot_b_read    (channel_read[3]),
    .snapshot_b_address (channel_address[3]),
    .snapshot_b_data    (channel_data[3]),
    .capture_arm        (capture_arm[1]),
    .capture_start      (capture_start[1]),
    .capture_freeze     (capture_freeze[1]),
    .capture_frozen     (capture_frozen[1]),
    .capture_marker     (capture_marker[1]),
    .capture_count0     (capture_count0[1]),
    .capture_count1     (capture_count1[1]),
    .config_request     (config_request[1]),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_write_data  (config_write_data),
    .config_read_data   (config_read_data[1]),
    .config_acknowledge (config_acknowledge[1]),
    .event_trigger      (event_trigger[1]),
    .event_overflow     (event_overflow[1]),
    .event_error        (event_error[1]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[11:6]),
    .scan_out           (scan_out[11:6])
  );

  remote_pair u_pair2 (
    .clk_core           (core_clock),
    .clk_rx             (rx_clock),
    .rst_core_n         (rst_core_n),
    .rst_rx_n           (rst_rx_n),
    .rx0_tdata          (rx4_tdata),
    .rx0_tuser          (rx4_tuser),
    .rx0_tlast          (rx4_tlast),
    .rx0_tvalid         (rx4_tvalid),
    .rx0_tready         (rx4_tready),
    .rx1_tdata          (rx5_tdata),
    .rx1_tuser          (rx5_tuser),
    .rx1_tlast          (rx5_tlast),
    .rx1_tvalid         (rx5_tvalid),
    .rx1_tready         (rx5_tready),
    .snapshot_a_read    (channel_read[4]),
    .snapshot_a_address (channel_address[4]),
    .snapshot_a_data    (channel_data[4]),
    .snapshot_b_read    (channel_read[5]),
    .snapshot_b_address (channel_address[5]),
    .snapshot_b_data    (channel_data[5]),
    .capture_arm        (capture_arm[2]),
    .capture_start      (capture_start[2]),
    .capture_freeze     (capture_freeze[2]),
    .capture_frozen     (capture_frozen[2]),
    .capture_marker     (capture_marker[2]),
    .capture_count0     (capture_count0[2]),
    .capture_count1     (capture_count1[2]),
    .config_request     (config_request[2]),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_write_data  (config_write_data),
    .config_read_data   (config_read_data[2]),
    .config_acknowledge (config_acknowledge[2]),
    .event_trigger      (event_trigger[2]),
    .event_overflow     (event_overflow[2]),
    .event_error        (event_error[2]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[17:12]),
    .scan_out           (scan_out[17:12])
  );

  remote_pair u_pair3 (
    .clk_core           (core_clock),
    .clk_rx             (rx_clock),
    .rst_core_n         (rst_core_n),
    .rst_rx_n           (rst_rx_n),
    .rx0_tdata          (rx6_tdata),
    .rx0_tuser          (rx6_tuser),
    .rx0_tlast          (rx6_tlast),
    .rx0_tvalid         (rx6_tvalid),
    .rx0_tready         (rx6_tready),
    .rx1_tdata          (rx7_tdata),
    .rx1_tuser          (rx7_tuser),
    .rx1_tlast          (rx7_tlast),
    .rx1_tvalid         (rx7_tvalid),
    .rx1_tready         (rx7_tready),
    .snapshot_a_read    (channel_read[6]),
    .snapshot_a_address (channel_address[6]),
    .snapshot_a_data    (channel_data[6]),
    .snapshot_b_read    (channel_read[7]),
    .snapshot_b_address (channel_address[7]),
    .snapshot_b_data    (channel_data[7]),
    .capture_arm        (capture_arm[3]),
    .capture_start      (capture_start[3]),
    .capture_freeze     (capture_freeze[3]),
    .capture_frozen     (capture_frozen[3]),
    .capture_marker     (capture_marker[3]),
    .capture_count0     (capture_count0[3]),
    .capture_count1     (capture_count1[3]),
    .config_request     (config_request[3]),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_write_data  (config_write_data),
    .config_read_data   (config_read_data[3]),
    .config_acknowledge (config_acknowledge[3]),
    .event_trigger      (event_trigger[3]),
    .event_overflow     (event_overflow[3]),
    .event_error        (event_error[3]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[23:18]),
    .scan_out           (scan_out[23:18])
  );

  // Scan chains of the top are stitched by the flow
  logic scan_unused;

  assign scan_out[30:24] = '0;
  assign scan_unused     = ^scan_in[30:24];

  // APB SLAVE AND BRIDGE
  apb_slave u_apb_slave (
    .clock              (apb_clock),
    .reset_n            (apb_reset_n),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .request            (bridge_request),
    .request_address    (bridge_address),
    .request_write      (bridge_write),
    .request_write_data (bridge_write_data),
    .acknowledge        (bridge_acknowledge),
    .reply_data         (bridge_reply_data),
    .reply_error        (bridge_reply_error),
    .core_alive         (core_alive),
    .apb_alive          (apb_alive)
  );

  bridge_core u_bridge_core (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .apb_alive          (apb_alive),
    .request            (bridge_request),
    .request_address    (bridge_address),
    .request_write      (bridge_write),
    .request_write_data (bridge_write_data),
    .acknowledge        (bridge_acknowledge),
    .reply_data         (bridge_reply_data),
    .reply_error        (bridge_reply_error),
    .core_alive         (core_alive),
    .access_start       (access_start),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_busy        (access_busy),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  // REGISTERS AND INTERRUPT
  register_file u_register_file (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .access_start      (access_start),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_write_data (access_write_data),
    .access_busy       (access_busy),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .arm_write         (arm_write),
    .arm_mask          (arm_mask),
    .command_start     (command_start),
    .command_force     (command_force),
    .armed             (armed),
    .frozen            (frozen),
    .request_pending   (request_pending),
    .window_open       (window_open),
    .job_running       (job_running),
    .arm_held          (arm_held),
    .capture_done      (capture_done),
    .job_partitions    (job_partitions),
    .job_done          (job_done),
    .job_cycles        (job_cycles),
    .pair_count        (pair_count),
    .result_read       (result_read),
    .result_read_word  (result_read_word),
    .result_read_valid (result_read_valid),
    .result_read_data  (result_read_data),
    .config_start      (config_start),
    .config_partition  (config_partition),
    .config_write      (config_access_write),
    .config_address    (config_access_address),
    .config_write_data (config_access_write_data),
    .config_done       (config_done),
    .config_read_data  (config_access_read_data),
    .config_busy       (config_busy),
    .capture_count0    (capture_count0),
    .capture_count1    (capture_count1),
    .event_overflow    (event_overflow),
    .event_error       (event_error),
    .irq               (irq)
  );

  config_master u_config_master (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .start              (config_start),
    .partition          (config_partition),
    .write              (config_access_write),
    .address            (config_access_address),
    .write_data         (config_access_write_data),
    .done               (config_done),
    .read_data          (config_access_read_data),
    .busy               (config_busy),
    .config_request     (config_request),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_write_data  (config_write_data),
    .config_read_data   (config_read_data),
    .config_acknowledge (config_acknowledge)
  );

  // CAPTURE CONTROL
  capture_control u_capture_control (
    .clock           (core_clock),
    .reset_n         (core_reset_n),
    .arm_write       (arm_write),
    .arm_mask        (arm_mask),
    .command_start   (command_start),
    .command_force   (command_force),
    .capture_arm     (capture_arm),
    .capture_start   (capture_start),
    .capture_freeze  (capture_freeze),
    .capture_frozen  (capture_frozen),
    .capture_marker  (capture_marker),
    .event_trigger   (event_trigger),
    .job_start       (job_start),
    .job_partitions  (job_partitions),
    .job_done        (job_done),
    .capture_done    (capture_done),
    .armed           (armed),
    .frozen          (frozen),
    .request_pending (request_pending),
    .window_open     (window_open),
    .job_running     (job_running),
    .arm_held        (arm_held)
  );

  // CORRELATOR
  correlator #(
    .ENGINES (ENGINES)
  ) u_correlator (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .job_start         (job_start),
    .job_partitions    (job_partitions),
    .job_done          (job_done),
    .job_cycles        (job_cycles),
    .pair_count        (pair_count),
    .channel_read      (channel_read),
    .channel_address   (channel_address),
    .channel_data      (channel_data),
    .read_request      (result_read),
    .read_word         (result_read_word),
    .read_valid        (result_read_valid),
    .read_data         (result_read_data),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data),
    .memory_read_data  (memory_read_data)
  );

  // RESULT SRAM
  sram_1p_512x64 u_result (
    .clock      (core_clock),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

endmodule
