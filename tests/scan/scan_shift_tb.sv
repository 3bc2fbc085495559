// Scan shift bench
`timescale 1ns/1ps
module scan_shift_tb;

  // Chain count, traced lengths and inversions of the netlist under test
  `include "scan_chains.svh"

  localparam realtime PERIOD = 40.0;
  localparam int RANDOM_CYCLES = 2 * LONGEST + 64;
  localparam int FLUSH_RUN = LONGEST + 8;
  localparam int CYCLES = RANDOM_CYCLES + 4 * FLUSH_RUN;
  localparam int WINDOW = LONGEST + 32;

  logic shift_clock = 1'b0;
  logic core_enable = 1'b1;
  logic host_enable = 1'b1;
  logic scan_enable = 1'b1;
  logic [FUNCTIONAL_WIDTH-1:0] functional_inputs = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire core_clock = shift_clock & core_enable;
  wire host_clock = shift_clock & host_enable;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [CHAINS-1:0] load [LONGEST];
  logic [CHAINS-1:0] unload [LONGEST];
  logic [FUNCTIONAL_WIDTH-1:0] capture_inputs [1];
  int seed = 1;
  string load_file;
  string inputs_file;
  string capture_clock = "clk";

  `include "scan_dut.svh"

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Random bits first, then runs of 0s, 1s, alternating bits and 0s again
  function automatic logic [CHAINS-1:0] pattern(int cycle);
    logic [CHAINS-1:0] bits;
    int run;
    if (cycle < RANDOM_CYCLES) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = 1'($urandom());
      end
      return bits;
    end
    run = (cycle - RANDOM_CYCLES) / FLUSH_RUN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      case (run)
        1: bits[chain] = 1'b1;
        2: bits[chain] = 1'((cycle + chain) % 2);
        default: bits[chain] = 1'b0;
      endcase
    end
    return bits;
  endfunction

  // Shift every chain at once
  // The output is sampled at the falling edge, before the next bit is applied.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("Shifting %0d chains for %0d cycles, longest traced chain %0d, seed %0d",
             CHAINS, CYCLES, LONGEST, seed);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      seen[cycle] = scan_out;
      sent[cycle] = pattern(cycle);
      scan_in = sent[cycle];
      if ((cycle + 1) % 2000 == 0) begin
        $display("Cycle %0d of %0d", cycle + 1, CYCLES);
      end
    end
    judge();
    if ($value$plusargs("capture_load=%s", load_file) && $value$plusargs("capture_inputs=%s", inputs_file)) begin
      void'($value$plusargs("capture_clock=%s", capture_clock));
      capture();
    end
    $display("BENCH DONE cycles=%0d", CYCLES);
    $finish;
  end

  // Load a pattern, pulse one clock with scan_en low, and unload
  // The enables change while the shift clock is low, so neither clock glitches.
  task automatic capture();
    string bits;
    $readmemb(load_file, load);
    $readmemb(inputs_file, capture_inputs);
    $display("Loading the capture pattern from %s over %0d cycles", load_file, LONGEST);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      @(negedge shift_clock);
      scan_in = load[cycle];
    end
    @(negedge shift_clock);
    scan_enable = 1'b0;
    core_enable = capture_clock == "clk";
    host_enable = capture_clock == "hclk";
    functional_inputs = capture_inputs[0];
    $display("Capturing on %s with scan_en low and the inputs of %s", capture_clock, inputs_file);
    @(negedge shift_clock);
    scan_enable = 1'b1;
    core_enable = 1'b1;
    host_enable = 1'b1;
    functional_inputs = '0;
    $display("Unloading over %0d cycles", LONGEST);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      if (cycle > 0) begin
        @(negedge shift_clock);
      end
      unload[cycle] = scan_out;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits = "";
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        bits = {bits, unload[cycle][chain] ? "1" : "0"};
      end
      $display("UNLOAD %0d %s", chain, bits);
    end
  endtask

  task automatic judge();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int traced = LENGTH[chain];
      int random_checked = 0;
      int random_mismatches = 0;
      int flush_checked = 0;
      int flush_mismatches = 0;
      int first_mismatch = -1;
      int simulated = -1;
      int simulated_inversion = 0;
      logic expected;

      // Compare every bit with the one sent the traced length earlier
      if (traced > 0) begin
        for (int cycle = traced; cycle < CYCLES; cycle++) begin
          expected = sent[cycle - traced][chain] ^ INVERT[chain];
          if (cycle - traced < RANDOM_CYCLES) begin
            random_checked++;
          end else begin
            flush_checked++;
          end
          if (seen[cycle][chain] !== expected) begin
            if (cycle - traced < RANDOM_CYCLES) begin
              random_mismatches++;
            end else begin
              flush_mismatches++;
            end
            if (first_mismatch < 0) begin
              first_mismatch = cycle;
            end
          end
        end
      end

      // Find the delay at which the output repeats the random input, either way up
      for (int delay = 0; delay <= LONGEST + 32 && simulated < 0; delay++) begin
        for (int inversion = 0; inversion < 2 && simulated < 0; inversion++) begin
          logic match = 1'b1;
          for (int cycle = delay; cycle < delay + WINDOW && match; cycle++) begin
            if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ 1'(inversion))) begin
              match = 1'b0;
            end
          end
          if (match) begin
            simulated = delay;
            simulated_inversion = inversion;
          end
        end
      end

      $display("CHAIN %0d traced=%0d simulated=%0d inverted=%0d random_checked=%0d random_mismatches=%0d flush_checked=%0d flush_mismatches=%0d first_mismatch_cycle=%0d",
               chain, traced, simulated, simulated_inversion, random_checked, random_mismatches,
               flush_checked, flush_mismatches, first_mismatch);
    end
  endtask

endmodule
