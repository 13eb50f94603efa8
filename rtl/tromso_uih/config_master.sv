// Four-phase configuration bus master towards the four partitions.
module config_master (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,

  // ACCESS ENGINE
  input  logic             start,
  input  logic [1:0]       partition,
  input  logic             write,
  input  logic [10:0]      address,
  input  logic [31:0]      write_data,
  output logic             done,
  output logic [31:0]      read_data,
  output logic             busy,

  // PARTITIONS
  output logic [3:0]       config_request,
  output logic             config_write,
  output logic [10:0]      config_address,
  output logic [31:0]      config_write_data,
  input  logic [3:0][31:0] config_read_data,
  input  logic [3:0]       config_acknowledge
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t            state;
  logic [1:0]        target;
  logic [3:0]        acknowledge_sample;
  logic [3:0][31:0]  read_data_sample;
  logic              sample_load;
  logic              payload_load;
  logic              sample_clock;
  logic              payload_clock;

  // PARTITION SAMPLES
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge_sample <= '0;
    end else begin
      acknowledge_sample <= config_acknowledge;
    end
  end

  // The access engine takes the read data in the cycle after the sample of the acknowledge,
  // which is the last sample taken in REQUEST.
  assign sample_load = state == REQUEST;

  clock_gate u_sample_gate (
    .clock       (clock),
    .enable      (sample_load),
    .test_enable (scan_enable),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data_sample <= '0;
    end else begin
      read_data_sample <= config_read_data;
    end
  end

  // PAYLOAD
  assign payload_load = start & (state == IDLE);

  clock_gate u_payload_gate (
    .clock       (clock),
    .enable      (payload_load),
    .test_enable (scan_enable),
    .gated_clock (payload_clock)
  );

  always_ff @(posedge payload_clock or negedge reset_n) begin
    if (!reset_n) begin
      target            <= '0;
      config_write      <= 1'b0;
      config_address    <= '0;
      config_write_data <= '0;
    end else begin
      target            <= partition;
      config_write      <= write;
      config_address    <= address;
      config_write_data <= write_data;
    end
  end

  // HANDSHAKE
  // Read data stays valid in the sample register until the partition sees the request fall.
  assign read_data = read_data_sample[target];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state          <= IDLE;
      config_request <= '0;
      done           <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            config_request[partition] <= 1'b1;
            state                     <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_sample[target]) begin
            config_request <= '0;
            done           <= 1'b1;
            state          <= RELEASE;
          end
        end
        default: begin
          if (~acknowledge_sample[target]) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != IDLE;

endmodule
