// Arming, capture window and job start for the four partitions.
module capture_control (
  input  logic       clock,
  input  logic       reset_n,

  // REGISTER COMMANDS
  input  logic       arm_write,
  input  logic [3:0] arm_mask,
  input  logic       command_start,
  input  logic       command_force,

  // PARTITIONS
  output logic [3:0] capture_arm,
  output logic [3:0] capture_start,
  output logic [3:0] capture_freeze,
  input  logic [3:0] capture_frozen,
  input  logic [3:0] capture_marker,
  input  logic [3:0] event_trigger,

  // JOB
  output logic       job_start,
  output logic [3:0] job_partitions,
  input  logic       job_done,
  output logic       capture_done,

  // STATUS
  output logic [3:0] armed,
  output logic [3:0] frozen,
  output logic       request_pending,
  output logic       window_open,
  output logic       job_running,
  output logic       arm_held
);

  // A partition still shows its old frozen level for a few cycles after an arm, so its frozen
  // input is ignored for 15 cycles after each arm.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  logic [3:0] frozen_sample;
  logic [3:0] marker_sample;
  logic [3:0] trigger_sample;
  logic [3:0] held_mask;
  logic [3:0] settle_count [4];

  logic [3:0] arm_send;
  logic       arm_hold;
  logic       arm_now;
  logic       request_now;
  logic       start_now;
  logic       force_now;
  logic       begin_job;
  logic       all_frozen;

  // PARTITION SAMPLES
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frozen_sample  <= '0;
      marker_sample  <= '0;
      trigger_sample <= '0;
    end else begin
      frozen_sample  <= capture_frozen;
      marker_sample  <= capture_marker;
      trigger_sample <= event_trigger;
    end
  end

  // DECISIONS
  // An arm written during a job or an open capture window waits for the job to end, so that the
  // window closes on the partitions it opened for and the snapshots stay intact. The cycle that
  // decides a start or a freeze counts as open, so that no partition gets an arm with it.
  assign arm_hold    = job_running | window_open | start_now | force_now;
  assign arm_now     = arm_write & (~arm_hold | job_done);
  assign arm_send    = (job_done ? held_mask : 4'd0) | (arm_now ? arm_mask : 4'd0);
  assign all_frozen  = (armed & ~frozen) == 4'd0;
  assign request_now = (command_start | (|(trigger_sample & armed))) & (|armed)
                     & ~request_pending & ~window_open & ~job_running;
  assign start_now   = request_pending & (|(marker_sample & armed));
  assign force_now   = command_force & (|armed) & ~job_running;
  assign begin_job   = window_open & all_frozen & ~start_now & ~force_now;

  // PARTITION PULSES
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_arm    <= '0;
      capture_start  <= '0;
      capture_freeze <= '0;
    end else begin
      capture_arm    <= arm_send;
      capture_start  <= start_now ? armed : 4'd0;
      capture_freeze <= force_now ? armed : 4'd0;
    end
  end

  // ARMED AND FROZEN VIEW
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      armed     <= '0;
      held_mask <= '0;
    end else begin
      if (job_done) begin
        armed     <= arm_send;
        held_mask <= '0;
      end else begin
        armed <= armed | arm_send;
        if (arm_write & arm_hold) begin
          held_mask <= held_mask | arm_mask;
        end
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : gen_frozen
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        frozen[q]       <= 1'b0;
        settle_count[q] <= '0;
      end else if (arm_send[q]) begin
        frozen[q]       <= 1'b0;
        settle_count[q] <= SETTLE_CYCLES;
      end else begin
        frozen[q] <= frozen_sample[q] & (settle_count[q] == 4'd0);
        if (settle_count[q] != 4'd0) begin
          settle_count[q] <= settle_count[q] - 4'd1;
        end
      end
    end
  end

  // CAPTURE WINDOW AND JOB
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_pending <= 1'b0;
      window_open     <= 1'b0;
      job_running     <= 1'b0;
      job_start       <= 1'b0;
      job_partitions  <= '0;
      capture_done    <= 1'b0;
    end else begin
      job_start    <= begin_job;
      capture_done <= begin_job;

      if (start_now | force_now) begin
        request_pending <= 1'b0;
      end else if (request_now) begin
        request_pending <= 1'b1;
      end

      if (begin_job) begin
        window_open <= 1'b0;
      end else if (start_now | force_now) begin
        window_open <= 1'b1;
      end

      if (job_done) begin
        job_running <= 1'b0;
      end else if (begin_job) begin
        job_running <= 1'b1;
      end

      if (begin_job) begin
        job_partitions <= armed;
      end
    end
  end

  assign arm_held = |held_mask;

endmodule
