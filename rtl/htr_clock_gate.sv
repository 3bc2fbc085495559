// Clock gate wrapper
module htr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Instantiate the kit gate
  sg13g2_slgcp_1 u_cell (
    .GATE(enable),
    .CLK(clk),
    .SCE(test_enable),
    .GCLK(gclk)
  );

endmodule
