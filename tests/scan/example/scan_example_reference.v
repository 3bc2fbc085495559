// Scan example before scan insertion
module scan_example (clk, hclk, rst_n, hrst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input hclk;
  input rst_n;
  input hrst_n;
  input test_mode;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire zero;
  wire one;
  wire shift;
  wire shift_buffered;
  wire first_in;
  wire gated_clk;
  wire p0, p1, p1_bar, p2, p3, p3_bar;
  wire release1, release2, core_rst_n;
  wire q0, q1;
  wire r0, stage1, stage2;

  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_buf_1 u_shift (.A(scan_en), .X(shift));
  sg13g2_buf_4 u_shift_buffer (.A(shift), .X(shift_buffered));

  // Flops of chain 0, behind a clock gate that test_mode opens
  sg13g2_slgcp_1 u_gate (.GCLK(gated_clk), .GATE(zero), .SCE(test_mode), .CLK(clk));
  sg13g2_buf_2 u_first_in (.A(scan_in[0]), .X(first_in));
  sg13g2_dfrbpq_1 p0_reg (.Q(p0), .CLK(clk), .D(zero), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 p1_reg (.Q(p1), .CLK(gated_clk), .D(p0), .RESET_B(rst_n));
  sg13g2_inv_1 u_p1_bar (.A(p1), .Y(p1_bar));
  sg13g2_dfrbpq_1 p2_reg (.Q(p2), .CLK(gated_clk), .D(p1), .RESET_B(rst_n));
  sg13g2_dfrbp_1 p3_reg (.Q(p3), .Q_N(p3_bar), .CLK(clk), .D(p2), .RESET_B(rst_n));
  sg13g2_buf_1 p_out (.A(p3), .X(scan_out[0]));

  // Core reset synchronizer, bypassed in test mode
  sg13g2_dfrbpq_1 \u_core_reset_sync/release_stage1_reg  (.Q(release1), .CLK(clk), .D(one), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \u_core_reset_sync/release_stage2_reg  (.Q(release2), .CLK(clk), .D(release1), .RESET_B(rst_n));
  sg13g2_mux2_1 \u_core_reset_sync/bypass  (.X(core_rst_n), .A0(release2), .A1(rst_n), .S(test_mode));
  sg13g2_dfrbpq_1 q0_reg (.Q(q0), .CLK(clk), .D(p3_bar), .RESET_B(core_rst_n));
  sg13g2_dfrbpq_1 q1_reg (.Q(q1), .CLK(clk), .D(q0), .RESET_B(core_rst_n));
  sg13g2_buf_1 q_out (.A(q1), .X(scan_out[1]));

  // Flops on hclk and the acknowledge synchronizer
  sg13g2_dfrbpq_1 r0_reg (.Q(r0), .CLK(hclk), .D(zero), .RESET_B(hrst_n));
  sg13g2_dfrbpq_1 \u_ack_sync/sync_stage1_reg  (.Q(stage1), .CLK(hclk), .D(q1), .RESET_B(hrst_n));
  sg13g2_dfrbpq_1 \u_ack_sync/sync_stage2_reg  (.Q(stage2), .CLK(hclk), .D(stage1), .RESET_B(hrst_n));
  sg13g2_buf_1 r_out (.A(stage2), .X(scan_out[2]));
endmodule
