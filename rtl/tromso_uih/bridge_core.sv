// Core side of the APB bridge: takes a request, runs it on the access engine and acknowledges.
module bridge_core (
  input  logic        clock,
  input  logic        reset_n,

  // FROM CLK_APB
  input  logic        apb_alive,
  input  logic        request,
  input  logic [13:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_write_data,

  // TO CLK_APB
  output logic        acknowledge,
  output logic [31:0] reply_data,
  output logic        reply_error,
  output logic        core_alive,

  // ACCESS ENGINE
  output logic        access_start,
  output logic [13:0] access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_busy,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    ACKNOWLEDGED
  } state_t;

  state_t state;
  logic   request_sync;
  logic   apb_running;
  logic   take;

  // CROSSINGS FROM CLK_APB
  synchronizer #(.WIDTH(1)) u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The APB reset state is synchronized on assertion too, so this side is cleared synchronously.
  synchronizer #(.WIDTH(1)) u_apb_state_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (apb_alive),
    .data_out (apb_running)
  );

  assign take = apb_running & (state == IDLE) & request_sync & ~access_busy & ~access_start;

  // PAYLOAD CAPTURE
  always_ff @(posedge clock) begin
    if (take) begin
      access_address    <= request_address;
      access_write      <= request_write;
      access_write_data <= request_write_data;
    end
  end

  // The access engine holds its reply until it takes the next access, which cannot happen while
  // the acknowledge is high.
  assign reply_data  = access_read_data;
  assign reply_error = access_error;

  // HANDSHAKE
  // A reply that arrives after an APB reset finds this side idle and is dropped.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state        <= IDLE;
      acknowledge  <= 1'b0;
      access_start <= 1'b0;
      core_alive   <= 1'b0;
    end else begin
      core_alive   <= 1'b1;
      access_start <= take;
      if (~apb_running) begin
        state       <= IDLE;
        acknowledge <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (take) begin
              state <= PENDING;
            end
          end
          PENDING: begin
            if (access_done) begin
              acknowledge <= 1'b1;
              state       <= ACKNOWLEDGED;
            end
          end
          default: begin
            if (~request_sync) begin
              acknowledge <= 1'b0;
              state       <= IDLE;
            end
          end
        endcase
      end
    end
  end

endmodule
