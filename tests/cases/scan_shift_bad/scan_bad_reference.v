// Reference for the broken scan chains
module scan_bad (clk, hclk, rst_n, hrst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input hclk;
  input rst_n;
  input hrst_n;
  input test_mode;
  input scan_en;
  input [6:0] scan_in;
  output [6:0] scan_out;

  wire zero;
  wire shift;
  wire a0, a1, a2, a1_bar;
  wire b0, b1, b2;
  wire c0, c1, c2;
  wire d0, d1;
  wire e0, e1, e2;
  wire f0, stage1, stage2;
  wire g0, g1, g2;

  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_buf_1 u_shift (.A(scan_en), .X(shift));

  // Chain 0 is sound
  sg13g2_dfrbpq_1 a0_reg (.Q(a0), .CLK(clk), .D(zero), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 a1_reg (.Q(a1), .CLK(clk), .D(a0), .RESET_B(rst_n));
  // a2 takes the inverse of a1 here, so that its capture differs
  sg13g2_inv_1 u_a1_bar (.A(a1), .Y(a1_bar));
  sg13g2_dfrbpq_1 a2_reg (.Q(a2), .CLK(clk), .D(a1_bar), .RESET_B(rst_n));
  sg13g2_buf_1 a_out (.A(a2), .X(scan_out[0]));

  // Chain 1 leaves out b1
  sg13g2_dfrbpq_1 b0_reg (.Q(b0), .CLK(clk), .D(zero), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 b1_reg (.Q(b1), .CLK(clk), .D(b0), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 b2_reg (.Q(b2), .CLK(clk), .D(b1), .RESET_B(rst_n));
  sg13g2_buf_1 b_out (.A(b2), .X(scan_out[1]));

  // Chain 2 crosses from clk to hclk
  sg13g2_dfrbpq_1 c0_reg (.Q(c0), .CLK(clk), .D(zero), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 c1_reg (.Q(c1), .CLK(hclk), .D(zero), .RESET_B(hrst_n));
  sg13g2_dfrbpq_1 c2_reg (.Q(c2), .CLK(hclk), .D(c1), .RESET_B(hrst_n));
  sg13g2_buf_1 c_out (.A(c2), .X(scan_out[2]));

  // Chains 3 and 4 start at each other's inputs
  sg13g2_dfrbpq_1 d0_reg (.Q(d0), .CLK(clk), .D(zero), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 d1_reg (.Q(d1), .CLK(clk), .D(d0), .RESET_B(rst_n));
  sg13g2_buf_1 d_out (.A(d1), .X(scan_out[3]));
  sg13g2_dfrbpq_1 e0_reg (.Q(e0), .CLK(clk), .D(zero), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 e1_reg (.Q(e1), .CLK(clk), .D(e0), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 e2_reg (.Q(e2), .CLK(clk), .D(e1), .RESET_B(rst_n));
  sg13g2_buf_1 e_out (.A(e2), .X(scan_out[4]));

  // Chain 5 ends on the first stage of the acknowledge synchronizer
  sg13g2_dfrbpq_1 f0_reg (.Q(f0), .CLK(hclk), .D(zero), .RESET_B(hrst_n));
  sg13g2_dfrbpq_1 \u_ack_sync/sync_stage2_reg  (.Q(stage2), .CLK(hclk), .D(stage1), .RESET_B(hrst_n));
  sg13g2_dfrbpq_1 \u_ack_sync/sync_stage1_reg  (.Q(stage1), .CLK(hclk), .D(a2), .RESET_B(hrst_n));
  sg13g2_buf_1 f_out (.A(stage1), .X(scan_out[5]));

  // Chain 6 has g1 and g2 stitched in the wrong order, which closes a loop
  sg13g2_dfrbpq_1 g0_reg (.Q(g0), .CLK(clk), .D(zero), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 g1_reg (.Q(g1), .CLK(clk), .D(g0), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 g2_reg (.Q(g2), .CLK(clk), .D(g1), .RESET_B(rst_n));
  sg13g2_buf_1 g_out (.A(g2), .X(scan_out[6]));
endmodule
