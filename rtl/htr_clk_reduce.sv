// Slot clock remainder pipeline
module htr_clk_reduce #(
  parameter int STAGES = 6
) (
  input  logic clk,
  input  logic [20:0] x,
  input  logic add_e,
  input  logic [6:0] e,
  input  logic [6:0] modulus,
  input  logic [8:0] modulus_times_3,
  output logic [6:0] rem_79,
  output logic [6:0] rem_n
);

  // The remainder of 16 x + e starts from x[20:17], which is below any
  // modulus of 20 or more. Operation 0 takes x[16], operations 1 to 8 take
  // two bits of x each, operation 9 adds e[6:4] and operations 10 and 11
  // take two bits of e each. Only add_e travels with the slot, because e stays
  // constant while a slot is in the pipeline. The modulus is copied along the
  // stages to keep its fanout local.
  localparam int OPS = 12;
  localparam int OPS_PER_STAGE = (OPS + STAGES - 1) / STAGES;

  // shift in one bit, modulo m
  function automatic logic [6:0] radix_2(
    input logic [6:0] r,
    input logic digit,
    input logic [6:0] m
  );
    logic [7:0] value;
    value = {r, digit};
    return (value >= {1'b0, m}) ? 7'(value - {1'b0, m}) : value[6:0];
  endfunction

  // shift in two bits, modulo m, from the borrows of three trial subtractions
  function automatic logic [6:0] radix_4(
    input logic [6:0] r,
    input logic [1:0] digits,
    input logic [6:0] m,
    input logic [8:0] m_times_3
  );
    logic [8:0] value;
    value = {r, digits};
    if (value >= m_times_3) begin
      return 7'(value - m_times_3);
    end
    if (value >= {1'b0, m, 1'b0}) begin
      return 7'(value - {1'b0, m, 1'b0});
    end
    if (value >= {2'b00, m}) begin
      return 7'(value - {2'b00, m});
    end
    return value[6:0];
  endfunction

  // add a value below 8, modulo m
  function automatic logic [6:0] add_small(
    input logic [6:0] r,
    input logic [2:0] a,
    input logic [6:0] m
  );
    logic [7:0] value;
    value = {1'b0, r} + {5'b00000, a};
    return (value >= {1'b0, m}) ? 7'(value - {1'b0, m}) : value[6:0];
  endfunction

  // one operation of the schedule
  function automatic logic [6:0] reduce_op(
    input int op,
    input logic [6:0] r,
    input logic [20:0] xv,
    input logic [6:0] ev,
    input logic [6:0] m,
    input logic [8:0] m_times_3
  );
    if (op == 0) begin
      return radix_2(r, xv[16], m);
    end
    if (op < 9) begin
      return radix_4(r, xv[17-2*op-:2], m, m_times_3);
    end
    if (op == 9) begin
      return add_small(r, ev[6:4], m);
    end
    return radix_4(r, ev[23-2*op-:2], m, m_times_3);
  endfunction

  logic [20:0] stage_x [STAGES+1];
  logic stage_add_e [STAGES+1];
  logic [6:0] stage_m [STAGES+1];
  logic [8:0] stage_m_times_3 [STAGES+1];
  logic [6:0] stage_r79 [STAGES+1];
  logic [6:0] stage_rn [STAGES+1];

  assign stage_x[0] = x;
  assign stage_add_e[0] = add_e;
  assign stage_m[0] = modulus;
  assign stage_m_times_3[0] = modulus_times_3;
  assign stage_r79[0] = {3'b000, x[20:17]};
  assign stage_rn[0] = {3'b000, x[20:17]};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [6:0] next_r79;
    logic [6:0] next_rn;

    // Apply this stage's operations
    always_comb begin
      next_r79 = stage_r79[s];
      next_rn = stage_rn[s];
      for (int op = s * OPS_PER_STAGE; op < (s + 1) * OPS_PER_STAGE && op < OPS; op++) begin
        next_r79 = reduce_op(op, next_r79, stage_x[s], stage_add_e[s] ? e : 7'd0, 7'd79, 9'd237);
        next_rn = reduce_op(op, next_rn, stage_x[s], stage_add_e[s] ? e : 7'd0, stage_m[s], stage_m_times_3[s]);
      end
    end

    // Register the partial remainders
    always_ff @(posedge clk) begin
      stage_x[s+1] <= stage_x[s];
      stage_add_e[s+1] <= stage_add_e[s];
      stage_m[s+1] <= stage_m[s];
      stage_m_times_3[s+1] <= stage_m_times_3[s];
      stage_r79[s+1] <= next_r79;
      stage_rn[s+1] <= next_rn;
    end
  end

  assign rem_79 = stage_r79[STAGES];
  assign rem_n = stage_rn[STAGES];

endmodule
