// Four-phase configuration slave with the partition registers.
module config_slave (
  input  logic        clock,
  input  logic        reset_n,

  // Bus
  input  logic        config_request,
  input  logic        config_write,
  input  logic [10:0] config_address,
  input  logic [31:0] config_write_data,
  output logic [31:0] config_read_data,
  output logic        config_acknowledge,

  // Registers
  output logic [3:0]  alpha,
  output logic [7:0]  scale,
  output logic [1:0]  restart_set,
  input  logic        frozen,
  input  logic        busy,
  input  logic [4:0]  count [2],

  // Pipeline slot for SRAM accesses
  output logic        slot_request,
  output logic [1:0]  slot_operation,
  output logic [8:0]  slot_address,
  output logic [15:0] slot_write_data,
  input  logic        slot_grant,
  input  logic        slot_done,
  input  logic [31:0] slot_result
);

  localparam logic [1:0] OPERATION_MASK_READ    = 2'd0;
  localparam logic [1:0] OPERATION_MASK_WRITE   = 2'd1;
  localparam logic [1:0] OPERATION_AVERAGE_READ = 2'd2;
  localparam logic [1:0] OPERATION_PEAK_READ    = 2'd3;

  localparam logic [10:0] ADDRESS_CONTROL = 11'h600;
  localparam logic [10:0] ADDRESS_RESTART = 11'h601;
  localparam logic [10:0] ADDRESS_STATUS  = 11'h602;

  // INPUT REGISTERS
  logic        request;
  logic        write;
  logic [10:0] address;
  logic [15:0] write_data;  // no register uses the upper half

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) request <= 1'b0;
    else          request <= config_request;
  end

  always_ff @(posedge clock) begin
    write      <= config_write;
    address    <= config_address;
    write_data <= config_write_data[15:0];
  end

  assign slot_address    = address[8:0];
  assign slot_write_data = write_data;

  // DECODE
  logic       sram_access;
  logic [1:0] operation;

  always_comb begin
    sram_access = 1'b1;
    operation   = OPERATION_MASK_READ;
    case (address[10:9])
      2'b00:   operation = write ? OPERATION_MASK_WRITE : OPERATION_MASK_READ;
      2'b01:   begin operation = OPERATION_AVERAGE_READ; sram_access = !write; end
      2'b10:   begin operation = OPERATION_PEAK_READ;    sram_access = !write; end
      default: sram_access = 1'b0;
    endcase
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    WAIT_SLOT,
    WAIT_DONE,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state              <= IDLE;
      slot_request       <= 1'b0;
      slot_operation     <= OPERATION_MASK_READ;
      config_acknowledge <= 1'b0;
      config_read_data   <= '0;
      alpha              <= 4'd4;
      scale              <= 8'h20;
      restart_set        <= '0;
    end else begin
      restart_set <= '0;
      case (state)
        IDLE: begin
          if (request) begin
            if (sram_access) begin
              state          <= WAIT_SLOT;
              slot_request   <= 1'b1;
              slot_operation <= operation;
            end else begin
              state              <= ACKNOWLEDGE;
              config_acknowledge <= 1'b1;
              config_read_data   <= '0;
              case (address)
                ADDRESS_CONTROL: begin
                  if (write) begin
                    alpha <= write_data[3:0];
                    scale <= write_data[11:4];
                  end
                  config_read_data <= {20'd0, scale, alpha};
                end
                ADDRESS_RESTART: if (write) restart_set <= write_data[1:0];
                ADDRESS_STATUS:  config_read_data <= {20'd0, count[1], count[0], busy, frozen};
                default: ;
              endcase
            end
          end
        end
        WAIT_SLOT: begin
          if (slot_grant) begin
            state        <= WAIT_DONE;
            slot_request <= 1'b0;
          end
        end
        WAIT_DONE: begin
          if (slot_done) begin
            state              <= ACKNOWLEDGE;
            config_acknowledge <= 1'b1;
            config_read_data   <= slot_result;
          end
        end
        ACKNOWLEDGE: begin
          if (!request) begin
            state              <= IDLE;
            config_acknowledge <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
