// Top register file and access engine: decodes bridge accesses, holds the interrupt state.
module register_file (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,

  // BRIDGE
  input  logic             access_start,
  input  logic [13:0]      access_address,
  input  logic             access_write,
  input  logic [31:0]      access_write_data,
  output logic             access_busy,
  output logic             access_done,
  output logic [31:0]      access_read_data,
  output logic             access_error,

  // CAPTURE CONTROL
  output logic             arm_write,
  output logic [3:0]       arm_mask,
  output logic             command_start,
  output logic             command_force,
  input  logic [3:0]       armed,
  input  logic [3:0]       frozen,
  input  logic             request_pending,
  input  logic             window_open,
  input  logic             job_running,
  input  logic             arm_held,
  input  logic             capture_done,
  input  logic [3:0]        job_partitions,

  // CORRELATOR
  input  logic             job_done,
  input  logic [15:0]      job_cycles,
  input  logic [27:0][4:0] pair_count,
  output logic             result_read,
  output logic [9:0]       result_read_word,
  input  logic             result_read_valid,
  input  logic [31:0]      result_read_data,

  // CONFIGURATION BUS MASTER
  output logic             config_start,
  output logic [1:0]       config_partition,
  output logic             config_write,
  output logic [10:0]      config_address,
  output logic [31:0]      config_write_data,
  input  logic             config_done,
  input  logic [31:0]      config_read_data,
  input  logic             config_busy,

  // PARTITION STATUS
  input  logic [3:0][4:0]  capture_count0,
  input  logic [3:0][4:0]  capture_count1,
  input  logic [3:0]       event_overflow,
  input  logic [3:0]       event_error,

  output logic             irq
);

  localparam logic [31:0] ID_VALUE = 32'h5549_4801;

  // Word addresses (byte address / 4)
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_ARM         = 10'h001;
  localparam logic [9:0] WORD_COMMAND     = 10'h002;
  localparam logic [9:0] WORD_STATUS      = 10'h003;
  localparam logic [9:0] WORD_IRQ_STATUS  = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'h005;
  localparam logic [9:0] WORD_JOB_CYCLES  = 10'h006;
  localparam logic [9:0] WORD_COUNTS_LOW  = 10'h007;
  localparam logic [9:0] WORD_COUNTS_HIGH = 10'h008;
  localparam logic [9:0] WORD_EVENT_SOURCE = 10'h009;
  localparam logic [9:0] WORD_PAIR_COUNT  = 10'h020;

  typedef enum logic [1:0] {
    IDLE,
    RESULT,
    CONFIG
  } state_t;

  state_t           state;
  logic [3:0]       irq_status;
  logic [3:0]       irq_enable;
  logic [7:0]       event_source;      // [3:0] overflow, [7:4] protocol error, by partition
  logic [3:0][4:0]  job_count0;
  logic [3:0][4:0]  job_count1;
  logic [3:0]       overflow_sample;
  logic [3:0]       error_sample;

  logic             top_region;
  logic             result_region;
  logic             partition_region;
  logic [9:0]       word;
  logic [4:0]       pair_index;
  logic             pair_word;
  logic [31:0]      register_data;
  logic             register_mapped;
  logic [3:0]       irq_set;
  logic [3:0]       irq_clear;
  logic [7:0]       source_set;
  logic [7:0]       source_clear;
  logic             write_top;
  logic             count_clock;
  logic             payload_clock;

  // PARTITION SAMPLES
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      overflow_sample <= '0;
      error_sample    <= '0;
    end else begin
      overflow_sample <= event_overflow;
      error_sample    <= event_error;
    end
  end

  // The counts are taken when the job starts, so they still describe the job's lists after a
  // held arm clears the partitions. A partition outside the job counts as empty.
  clock_gate u_count_gate (
    .clock       (clock),
    .enable      (capture_done),
    .test_enable (scan_enable),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock or negedge reset_n) begin
    if (!reset_n) begin
      job_count0 <= '0;
      job_count1 <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        job_count0[q] <= job_partitions[q] ? capture_count0[q] : 5'd0;
        job_count1[q] <= job_partitions[q] ? capture_count1[q] : 5'd0;
      end
    end
  end

  // ADDRESS DECODE
  assign top_region       = access_address[13:10] == 4'b0000;
  assign result_region    = access_address[13:10] == 4'b0001;
  assign partition_region = access_address[13];
  assign word             = access_address[9:0];
  assign pair_word        = (word[9:5] == WORD_PAIR_COUNT[9:5]) & (word[4:0] < 5'd28);
  assign pair_index       = word[4:0];
  assign write_top        = access_start & (state == IDLE) & top_region & access_write;

  // TOP REGISTER READ
  always_comb begin
    register_data   = '0;
    register_mapped = 1'b1;
    if (pair_word) begin
      for (int p = 0; p < 28; p++) begin
        if (pair_index == 5'(p)) begin
          register_data[4:0] = pair_count[p];
        end
      end
    end else begin
      case (word)
        WORD_ID:          register_data = ID_VALUE;
        WORD_ARM:         register_data = '0;
        WORD_COMMAND:     register_data = '0;
        WORD_STATUS:      register_data[11:0] = {arm_held, job_running, window_open, request_pending,
                                                 frozen, armed};
        WORD_IRQ_STATUS:  register_data[3:0] = irq_status;
        WORD_IRQ_ENABLE:  register_data[3:0] = irq_enable;
        WORD_JOB_CYCLES:  register_data[15:0] = job_cycles;
        WORD_COUNTS_LOW:  register_data[19:0] = {job_count1[1], job_count0[1],
                                                 job_count1[0], job_count0[0]};
        WORD_COUNTS_HIGH: register_data[19:0] = {job_count1[3], job_count0[3],
                                                 job_count1[2], job_count0[2]};
        WORD_EVENT_SOURCE: register_data[7:0] = event_source;
        default:          register_mapped = 1'b0;
      endcase
    end
  end

  // ACCESS ENGINE
  // The reply registers load only as an access ends and have no reset, so that a core reset cannot
  // change a reply that the APB side is about to take: the reply stays as it was from before the
  // acknowledge rises until the next access ends.
  logic        reply_load;
  logic        reply_error;
  logic [31:0] reply_data;

  always_comb begin
    reply_load  = 1'b0;
    reply_error = 1'b0;
    reply_data  = '0;
    case (state)
      IDLE: begin
        if (access_start) begin
          if (top_region) begin
            reply_load  = 1'b1;
            reply_error = ~register_mapped;
            reply_data  = (access_write | ~register_mapped) ? 32'd0 : register_data;
          end else if (result_region & access_write) begin
            reply_load  = 1'b1;
          end else if (!result_region && !partition_region) begin
            reply_load  = 1'b1;
            reply_error = 1'b1;
          end
        end
      end
      RESULT: begin
        reply_load = result_read_valid;
        reply_data = result_read_data;
      end
      default: begin
        reply_load = config_done;
        reply_data = access_write ? 32'd0 : config_read_data;
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state        <= IDLE;
      access_done  <= 1'b0;
      result_read  <= 1'b0;
      config_start <= 1'b0;
    end else begin
      access_done  <= reply_load;
      config_start <= 1'b0;
      case (state)
        IDLE: begin
          if (access_start & result_region & ~access_write) begin
            result_read <= 1'b1;
            state       <= RESULT;
          end else if (access_start & partition_region) begin
            config_start <= 1'b1;
            state        <= CONFIG;
          end
        end
        RESULT: begin
          if (result_read_valid) begin
            result_read <= 1'b0;
            state       <= IDLE;
          end
        end
        default: begin
          if (config_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (reply_load) begin
      access_error     <= reply_error;
      access_read_data <= reply_data;
    end
  end

  // ACCESS PAYLOAD
  clock_gate u_payload_gate (
    .clock       (clock),
    .enable      (access_start),
    .test_enable (scan_enable),
    .gated_clock (payload_clock)
  );

  always_ff @(posedge payload_clock or negedge reset_n) begin
    if (!reset_n) begin
      result_read_word  <= '0;
      config_partition  <= '0;
      config_write      <= 1'b0;
      config_address    <= '0;
      config_write_data <= '0;
    end else if (state == IDLE) begin
      if (result_region & ~access_write) begin
        result_read_word <= access_address[9:0];
      end
      if (partition_region) begin
        config_partition  <= access_address[12:11];
        config_write      <= access_write;
        config_address    <= access_address[10:0];
        config_write_data <= access_write_data;
      end
    end
  end

  // Config accesses also wait for the master to see the acknowledge fall.
  assign access_busy = (state != IDLE) | config_busy | config_start;

  // COMMAND PULSES
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arm_write     <= 1'b0;
      arm_mask      <= '0;
      command_start <= 1'b0;
      command_force <= 1'b0;
    end else begin
      arm_write     <= write_top & (word == WORD_ARM);
      command_start <= write_top & (word == WORD_COMMAND) & access_write_data[0];
      command_force <= write_top & (word == WORD_COMMAND) & access_write_data[1];
      if (write_top & (word == WORD_ARM)) begin
        arm_mask <= access_write_data[3:0];
      end
    end
  end

  // INTERRUPT
  // A status bit set by an event in the same cycle as its clear stays set.
  assign irq_set   = {|error_sample, |overflow_sample, capture_done, job_done};
  assign irq_clear = (write_top & (word == WORD_IRQ_STATUS)) ? access_write_data[3:0] : 4'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_top & (word == WORD_IRQ_ENABLE)) begin
        irq_enable <= access_write_data[3:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // EVENT SOURCE
  // Set by the same samples as IRQ_STATUS[2] and [3], one bit for each partition. As there, an
  // event in the same cycle as the clear of its bit keeps the bit set.
  assign source_set   = {error_sample, overflow_sample};
  assign source_clear = (write_top & (word == WORD_EVENT_SOURCE)) ? access_write_data[7:0] : 8'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      event_source <= '0;
    end else begin
      event_source <= (event_source & ~source_clear) | source_set;
    end
  end

endmodule
