// Slice reset simulation
`timescale 1ns/1ps
module htr_slice_reset_tb;

  localparam realtime CLK_PERIOD = 7.35;
  // The slice's reset comes from the top's synchronizer, which holds it low
  // for six edges at least: the four of the pin's minimum and two stages.
  localparam int RESET_CYCLES = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic judge = 1'b0;
  int run_cycles = 300;

  wire [2:0] scan_out;
  wire [27:0] tune_chan;
  wire [3:0] tune_load;
  wire cfg_done;
  wire cfg_err;
  wire [31:0] cfg_rdata;
  wire srch_busy;
  wire det_valid;
  wire [63:0] det_data;
  wire det_busy;
  wire [2:0] bist_fail;

  always #(CLK_PERIOD / 2) clk = ~clk;

  htr_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(3'b000),
    .scan_out(scan_out),
    .lane_i(32'h0),
    .lane_q(32'h0),
    .lane_stb(4'h0),
    .tune_chan(tune_chan),
    .tune_load(tune_load),
    .time_clkn(28'h0),
    .time_sample(11'h0),
    .time_cycle(6'h0),
    .time_tick(1'b0),
    .cfg_valid(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(12'h0),
    .cfg_wdata(32'h0),
    .cfg_track_en(1'b0),
    .cfg_done(cfg_done),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .srch_start(1'b0),
    .srch_pico(6'h0),
    .srch_mode(1'b0),
    .srch_base(28'h0),
    .srch_count(28'h0),
    .srch_thresh(9'h0),
    .srch_busy(srch_busy),
    .det_valid(det_valid),
    .det_data(det_data),
    .det_credit(1'b0),
    .det_busy(det_busy),
    .bist_mode(1'b0),
    .bist_valid(1'b0),
    .bist_we(1'b0),
    .bist_addr(8'h0),
    .bist_data(1'b0),
    .bist_check(1'b0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail)
  );

  // Probe every output
  reset_probe #(.NAME("tune_load"), .WIDTH(4)) probe_tune_load (
    .clock_a(clk), .clock_b(clk), .judge(judge), .value(tune_load), .valid(1'b1));
  reset_probe #(.NAME("tune_chan"), .WIDTH(28), .GROUPS(4), .RULE("valid")) probe_tune_chan (
    .clock_a(clk), .clock_b(clk), .judge(judge), .value(tune_chan), .valid(tune_load));
  reset_probe #(.NAME("cfg_done"), .WIDTH(1)) probe_cfg_done (
    .clock_a(clk), .clock_b(clk), .judge(judge), .value(cfg_done), .valid(1'b1));
  reset_probe #(.NAME("cfg_err"), .WIDTH(1), .RULE("valid")) probe_cfg_err (
    .clock_a(clk), .clock_b(clk), .judge(judge), .value(cfg_err), .valid(cfg_done));
  reset_probe #(.NAME("cfg_rdata"), .WIDTH(32), .RULE("valid")) probe_cfg_rdata (
    .clock_a(clk), .clock_b(clk), .judge(judge), .value(cfg_rdata), .valid(cfg_done));
  reset_probe #(.NAME("srch_busy"), .WIDTH(1)) probe_srch_busy (
    .clock_a(clk), .clock_b(clk), .judge(judge), .value(srch_busy), .valid(1'b1));
  reset_probe #(.NAME("det_valid"), .WIDTH(1)) probe_det_valid (
    .clock_a(clk), .clock_b(clk), .judge(judge), .value(det_valid), .valid(1'b1));
  reset_probe #(.NAME("det_data"), .WIDTH(64), .RULE("valid")) probe_det_data (
    .clock_a(clk), .clock_b(clk), .judge(judge), .value(det_data), .valid(det_valid));
  reset_probe #(.NAME("det_busy"), .WIDTH(1)) probe_det_busy (
    .clock_a(clk), .clock_b(clk), .judge(judge), .value(det_busy), .valid(1'b1));
  reset_probe #(.NAME("bist_fail"), .WIDTH(3)) probe_bist_fail (
    .clock_a(clk), .clock_b(clk), .judge(judge), .value(bist_fail), .valid(1'b1));
  reset_probe #(.NAME("scan_out"), .WIDTH(3), .RULE("report")) probe_scan_out (
    .clock_a(clk), .clock_b(clk), .judge(judge), .value(scan_out), .valid(1'b1));

  // Let the flops run unknown, then reset for the minimum length
  initial begin
    if ($value$plusargs("run_cycles=%d", run_cycles)) begin
      $display("Running %0d cycles after reset", run_cycles);
    end
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b0;
    $display("RESET assert_ns=%0.2f", $realtime);
    repeat (RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
    judge = 1'b1;
    $display("RESET rst_n release_ns=%0.2f cycles=%0d", $realtime, RESET_CYCLES);
    for (int cycle = 1; cycle <= run_cycles; cycle++) begin
      @(posedge clk);
      if (cycle % 100 == 0) begin
        $display("Cycle %0d after reset at %0.2f ns", cycle, $realtime);
      end
    end
    @(negedge clk);
    probe_tune_load.report();
    probe_tune_chan.report();
    probe_cfg_done.report();
    probe_cfg_err.report();
    probe_cfg_rdata.report();
    probe_srch_busy.report();
    probe_det_valid.report();
    probe_det_data.report();
    probe_det_busy.report();
    probe_bist_fail.report();
    probe_scan_out.report();
    $display("BENCH DONE end_ns=%0.2f", $realtime);
    $finish;
  end

endmodule
