// Reset synchronizer
module htr_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic release_stage1;
  logic release_stage2;

  // Release after two edges
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // Bypass the flops in scan test. A 0 shifted into them would otherwise reset the chains.
  assign rst_n_sync = test_mode ? rst_n_pin : release_stage2;

endmodule
