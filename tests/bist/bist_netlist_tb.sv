// Memory BIST on the final netlist
`timescale 1ns/1ps
module bist_netlist_tb;

  localparam realtime CLK_PERIOD = 7.35;
  localparam realtime HCLK_PERIOD = 40.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int HOST_RESET_CYCLES = 20;
  localparam int ACCESS_LIMIT = 400;
  localparam int BIST_LIMIT = 20000;

  localparam logic [15:0] R_ID = 16'h0000;
  localparam logic [15:0] R_CTRL = 16'h0002;
  localparam logic [15:0] R_STATUS = 16'h0003;
  localparam logic [15:0] R_BIST_CTRL = 16'h0020;
  localparam logic [15:0] R_BIST_FAIL = 16'h0021;
  localparam logic [31:0] ID_VALUE = 32'h4854_5201;
  localparam int ST_BIST_BUSY = 8;
  localparam int ST_BIST_DONE = 9;
  localparam int ST_BIST_REFUSED = 10;
  localparam int ST_BIST_PASS = 11;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic host_req = 1'b0;
  logic host_we = 1'b0;
  logic [15:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  wire host_ack;
  wire [31:0] host_rdata;
  wire [111:0] tune_chan;
  wire [15:0] tune_load;
  wire [63:0] evt_data;
  wire evt_valid;
  wire [14:0] scan_out;

  int errors = 0;
  longint core_cycles = 0;
  string memory [3] = '{"piconet_table", "hit_log", "hypothesis_store"};

  // Run both clocks, the host clock out of phase with the core clock
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  always @(posedge clk) begin
    core_cycles <= core_cycles + 1;
  end

  htr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .lane_i(128'h0),
    .lane_q(128'h0),
    .lane_stb(16'h0000),
    .tune_chan(tune_chan),
    .tune_load(tune_load),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_ready(1'b1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(15'h0000),
    .scan_out(scan_out)
  );

  // Fault of the SRAM model and the read-back of every SRAM, written by the runner
  `include "bist_fault.svh"
  `include "bist_memories.svh"

  task automatic error(input string text);
    errors++;
    $display("ERROR %0.2f ns: %s", $realtime, text);
  endtask

  // Drive one four-phase access on hclk
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited = 0;
    @(posedge hclk);
    #1;
    host_we = write;
    host_addr = address;
    host_wdata = wdata;
    host_req = 1'b1;
    while (host_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(posedge hclk);
      waited++;
    end
    if (host_ack !== 1'b1) begin
      error($sformatf("no acknowledge for address %h within %0d host cycles", address, ACCESS_LIMIT));
      $display("BENCH ABORT");
      $finish;
    end
    rdata = host_rdata;
    #1;
    host_req = 1'b0;
    waited = 0;
    while (host_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(posedge hclk);
      waited++;
    end
    if (host_ack !== 1'b0) begin
      error($sformatf("acknowledge for address %h stayed high", address));
      $display("BENCH ABORT");
      $finish;
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] rdata);
    access(1'b0, address, 32'h0, rdata);
    if ($isunknown(rdata)) begin
      error($sformatf("read of %h returned %h", address, rdata));
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] ignored;
    access(1'b1, address, wdata, ignored);
  endtask

  // Reset, start BIST by a register write and poll it to its end
  initial begin
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] seen;
    logic [11:0] fails;
    longint start_cycle;
    longint polls;

    $display("Resetting the core for %0d cycles and the host side for %0d cycles",
             CORE_RESET_CYCLES, HOST_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (HOST_RESET_CYCLES) @(posedge hclk);
        #1 hrst_n = 1'b1;
      end
    join
    repeat (8) @(posedge hclk);

    read(R_ID, data);
    $display("Register port answers, ID %h", data);
    if (data !== ID_VALUE) begin
      error($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    end
    write(R_CTRL, 32'h0);

    // Clear the sticky bits before the start
    read(R_STATUS, data);

    $display("Starting memory BIST by a write of 1 to BIST_CTRL at core cycle %0d", core_cycles);
    $fflush();
    start_cycle = core_cycles;
    write(R_BIST_CTRL, 32'h1);
    seen = '0;
    polls = 0;
    do begin
      read(R_STATUS, status);
      seen |= status;
      polls++;
      if (polls % 10 == 0) begin
        $display("BIST running, %0d core cycles since the start, STATUS %h", core_cycles - start_cycle, status);
        $fflush();
      end
    end while (!seen[ST_BIST_DONE] && core_cycles - start_cycle < BIST_LIMIT);
    $display("BIST_CYCLES %0d", core_cycles - start_cycle);

    if (!seen[ST_BIST_DONE]) begin
      error($sformatf("BIST did not finish within %0d core cycles", BIST_LIMIT));
    end
    if (seen[ST_BIST_REFUSED]) begin
      error("BIST was refused with CTRL 0 and nothing queued");
    end
    if (!seen[ST_BIST_BUSY]) begin
      error("STATUS.bist_busy was never seen");
    end
    read(R_STATUS, status);
    if (status[ST_BIST_BUSY] !== 1'b0) begin
      error("STATUS.bist_busy is still 1 after BIST_DONE");
    end
    read(R_BIST_FAIL, data);
    fails = data[11:0];
    $display("BIST_FAIL %03h", fails);
    $display("BIST_PASS %0d", status[ST_BIST_PASS]);
    if (status[ST_BIST_PASS] !== (fails == '0)) begin
      error($sformatf("STATUS.bist_pass is %b with BIST_FAIL %03h", status[ST_BIST_PASS], fails));
    end
    if (data[31:12] !== '0) begin
      error($sformatf("BIST_FAIL reads %h, with bits above 11 set", data));
    end
    for (int sram = 0; sram < 12; sram++) begin
      $display("SRAM %0d slice=%0d memory=%s result=%s", sram, sram / 3, memory[sram % 3],
               fails[sram] ? "FAIL" : "PASS");
    end
    check_memories();
    $display("BENCH DONE errors=%0d end_ns=%0.2f", errors, $realtime);
    $finish;
  end

endmodule
