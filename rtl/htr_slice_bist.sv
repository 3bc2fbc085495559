// Slice memory BIST collar
module htr_slice_bist (
  input  logic clk,
  input  logic rst_n,

  // commands from the slice input registers
  input  logic mode,
  input  logic op_valid,
  input  logic op_we,
  input  logic [7:0] op_addr,
  input  logic op_data,
  input  logic op_check,
  input  logic clear,

  // to the functional units and the wrappers
  output logic func_hold,
  output logic ram_hold,
  output logic ram_bist_en,
  output logic ram_bist_men,
  output logic ram_bist_we,
  output logic [7:0] ram_bist_addr,
  output logic ram_bist_data,

  // read data registers of the wrappers
  input  logic [63:0] pico_rdata,
  input  logic [47:0] hit_rdata,
  input  logic [31:0] hyp_rdata,

  output logic [2:0] fail
);

  typedef enum logic [1:0] {
    BIST_OFF,
    BIST_RISE,
    BIST_ON,
    BIST_FALL
  } bist_state_t;

  bist_state_t state;
  logic [1:0] guard_count;
  logic men_delayed;
  logic op_checked;
  logic check_stage1;
  logic check_stage2;
  logic expect_stage1;
  logic expect_stage2;
  logic pico_mismatch;
  logic hit_mismatch;
  logic hyp_mismatch;

  // Sequence A_BIST_EN with two quiet cycles on each side of each edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_OFF;
      guard_count <= 2'd0;
      ram_hold <= 1'b0;
      ram_bist_en <= 1'b0;
    end else begin
      case (state)
        BIST_OFF: begin
          if (mode) begin
            ram_hold <= 1'b1;
            guard_count <= 2'd1;
            state <= BIST_RISE;
          end
        end
        BIST_RISE: begin
          if (guard_count != 2'd0) begin
            guard_count <= guard_count - 2'd1;
          end else begin
            ram_bist_en <= 1'b1;
            guard_count <= 2'd2;
            state <= BIST_ON;
          end
        end
        BIST_ON: begin
          if (guard_count != 2'd0) begin
            guard_count <= guard_count - 2'd1;
          end else if (!mode && !ram_bist_men && !men_delayed) begin
            ram_bist_en <= 1'b0;
            guard_count <= 2'd1;
            state <= BIST_FALL;
          end
        end
        BIST_FALL: begin
          if (guard_count != 2'd0) begin
            guard_count <= guard_count - 2'd1;
          end else begin
            ram_hold <= 1'b0;
            state <= BIST_OFF;
          end
        end
        default: begin
          state <= BIST_OFF;
        end
      endcase
    end
  end

  assign func_hold = mode | ram_hold;

  // Drive the BIST ports from registers, only once A_BIST_EN has settled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_bist_men <= 1'b0;
      men_delayed <= 1'b0;
    end else begin
      ram_bist_men <= op_valid & mode & (state == BIST_ON) & (guard_count == 2'd0);
      men_delayed <= ram_bist_men;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      ram_bist_we <= op_we;
      ram_bist_addr <= op_addr;
      ram_bist_data <= op_data;
      op_checked <= op_check;
    end
  end

  // Follow each checked read until its data is in the wrapper registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage1 <= 1'b0;
      check_stage2 <= 1'b0;
    end else begin
      check_stage1 <= ram_bist_men & ~ram_bist_we & op_checked;
      check_stage2 <= check_stage1;
    end
  end

  always_ff @(posedge clk) begin
    expect_stage1 <= ram_bist_data;
    expect_stage2 <= expect_stage1;
  end

  // Compare every bit with the background and keep failures until cleared
  assign pico_mismatch = pico_rdata != {64{expect_stage2}};
  assign hit_mismatch = hit_rdata != {48{expect_stage2}};
  assign hyp_mismatch = hyp_rdata != {32{expect_stage2}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 3'd0;
    end else if (clear) begin
      fail <= 3'd0;
    end else if (check_stage2) begin
      fail <= fail | {hyp_mismatch, hit_mismatch, pico_mismatch};
    end
  end

endmodule
