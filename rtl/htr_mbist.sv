// Memory BIST controller
module htr_mbist
  import htr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic done,
  output logic pass,
  output logic [3*SLICES-1:0] fail,
  output logic bist_mode,
  output logic bist_valid,
  output logic bist_we,
  output logic [RAM_ADDR_W-1:0] bist_addr,
  output logic bist_data,
  output logic bist_check,
  output logic bist_clear,
  input  logic [3*SLICES-1:0] bist_fail
);

  // Quiet cycles around the march, above the 8 that the slices need
  localparam logic [3:0] SETTLE = 4'd10;
  localparam logic [3:0] CLEAR_CYCLE = 4'd2;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [RAM_ADDR_W-1:0] TOP_ADDRESS = '1;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_ENTER,
    BIST_MARCH,
    BIST_DRAIN,
    BIST_LEAVE
  } bist_state_t;

  bist_state_t state;
  logic [3:0] wait_count;
  logic settled;
  logic [2:0] element;
  logic second_op;
  logic [RAM_ADDR_W-1:0] address;
  logic element_pair;
  logic element_down;
  logic next_down;
  logic read_value;
  logic op_read;
  logic op_data;
  logic op_last;
  logic element_end;

  // Decode the March C- element
  assign element_pair = (element != 3'd0) && (element != LAST_ELEMENT);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign op_read = (element == LAST_ELEMENT) || (element_pair && !second_op);
  assign op_data = op_read ? read_value : (element_pair && !read_value);
  assign op_last = !element_pair || second_op;
  assign element_end = op_last && (address == (element_down ? '0 : TOP_ADDRESS));

  assign settled = wait_count == SETTLE - 1'b1;
  assign busy = state != BIST_IDLE;

  // Sequence the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      wait_count <= '0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
    end else begin
      unique case (state)
        BIST_IDLE: begin
          wait_count <= '0;
          if (start) begin
            state <= BIST_ENTER;
          end
        end
        BIST_ENTER: begin
          wait_count <= wait_count + 1'b1;
          element <= '0;
          second_op <= 1'b0;
          address <= '0;
          if (settled) begin
            state <= BIST_MARCH;
          end
        end
        BIST_MARCH: begin
          wait_count <= '0;
          second_op <= !op_last;
          if (op_last) begin
            if (element_end) begin
              element <= element + 1'b1;
              address <= next_down ? TOP_ADDRESS : '0;
              if (element == LAST_ELEMENT) begin
                state <= BIST_DRAIN;
              end
            end else begin
              address <= element_down ? address - 1'b1 : address + 1'b1;
            end
          end
        end
        BIST_DRAIN: begin
          wait_count <= wait_count + 1'b1;
          if (settled) begin
            wait_count <= '0;
            state <= BIST_LEAVE;
          end
        end
        BIST_LEAVE: begin
          wait_count <= wait_count + 1'b1;
          if (settled) begin
            state <= BIST_IDLE;
          end
        end
        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // Drive the BIST ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_valid <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_mode <= (state == BIST_ENTER) || (state == BIST_MARCH) || (state == BIST_DRAIN);
      bist_clear <= (state == BIST_ENTER) && (wait_count == CLEAR_CYCLE);
      bist_valid <= state == BIST_MARCH;
      if (state == BIST_MARCH) begin
        bist_we <= !op_read;
        bist_addr <= address;
        bist_data <= op_data;
        bist_check <= op_read;
      end
    end
  end

  // Keep the last result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      pass <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= (state == BIST_LEAVE) && settled;
      if (start && (state == BIST_IDLE)) begin
        pass <= 1'b0;
      end
      if ((state == BIST_DRAIN) && settled) begin
        fail <= bist_fail;
      end
      if ((state == BIST_LEAVE) && settled) begin
        pass <= fail == '0;
      end
    end
  end

endmodule
