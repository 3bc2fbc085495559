// Register port, host side
module htr_reg_host (
  input  logic hclk,
  input  logic hrst_n,
  input  logic host_req,
  input  logic host_we,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic host_ack,
  output logic [31:0] host_rdata,
  output logic request,
  output logic hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic core_ack,
  input  logic [31:0] core_rdata
);

  // Gray-coded, so request and host_ack are state bits
  typedef enum logic [1:0] {
    HOST_IDLE = 2'b00,
    HOST_REQUEST = 2'b01,
    HOST_ACKED = 2'b11,
    HOST_RELEASE = 2'b10
  } host_state_t;

  host_state_t state;
  logic request_pin;
  logic ack_seen;
  logic take;

  // Synchronize the acknowledge
  htr_sync2 u_ack_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .d(core_ack),
    .q(ack_seen)
  );

  // Register the request pin
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= host_req;
    end
  end

  // Accept only after the last acknowledge
  assign take = (state == HOST_IDLE) && request_pin && !ack_seen;

  // Hold the request fields. They have no reset, so a host reset cannot change an access in flight.
  always_ff @(posedge hclk) begin
    if (take) begin
      hold_we <= host_we;
      hold_addr <= host_addr;
      hold_wdata <= host_wdata;
    end
  end

  // Step the handshake
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state <= HOST_IDLE;
    end else begin
      unique case (state)
        HOST_IDLE: begin
          if (take) begin
            state <= HOST_REQUEST;
          end
        end
        HOST_REQUEST: begin
          if (ack_seen) begin
            state <= HOST_ACKED;
          end
        end
        HOST_ACKED: begin
          if (!request_pin) begin
            state <= HOST_RELEASE;
          end
        end
        HOST_RELEASE: begin
          if (!ack_seen) begin
            state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  assign request = state[0];
  assign host_ack = state[1];

  // Capture the read data
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      host_rdata <= '0;
    end else if ((state == HOST_REQUEST) && ack_seen) begin
      host_rdata <= core_rdata;
    end
  end

endmodule
