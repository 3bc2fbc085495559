// Hop context constants
module htr_hop_context
  import htr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [MAP_W-1:0] map,
  input  logic [CHAN_W-1:0] n,
  output logic ready,
  output logic [CHAN_W-1:0] modulus,
  output logic [8:0] modulus_times_3,
  output logic [9*CHAN_W-1:0] prefix,
  output logic [4*CHAN_W-1:0] correction
);

  // Steps 0 to 24 double W up to 2^25 mod N, and steps 25 and 26 subtract W
  // from the two wrap-free corrections. Steps 1 to 9 also count the used
  // channels of groups 0 to 8.
  localparam int LAST_STEP = 26;

  logic running;
  logic [4:0] step;
  logic [CHAN_W-1:0] wrap_rem;
  logic [CHAN_W-1:0] wrapped [2];
  logic [CHAN_W-1:0] group_before [1:9];

  // Order the map as the register bank, even channels then odd
  logic [71:0] bank_used;
  for (genvar g = 0; g < 9; g++) begin : g_group
    for (genvar j = 0; j < 8; j++) begin : g_bit
      localparam int CHANNEL = (g < 5) ? 16 * g + 2 * j : 16 * (g - 5) + 2 * j + 1;
      if (CHANNEL < MAP_W) begin : g_used
        assign bank_used[8*g+j] = map[CHANNEL];
      end else begin : g_none
        assign bank_used[8*g+j] = 1'b0;
      end
    end
  end

  // Select the operands of the shared modular adder
  logic [CHAN_W-1:0] term_a;
  logic [CHAN_W-1:0] term_b;
  logic [CHAN_W-1:0] minus_wrap;
  assign minus_wrap = n - wrap_rem;
  always_comb begin
    term_a = wrap_rem;
    term_b = wrap_rem;
    if (step == 5'd25) begin
      term_a = 7'd0;
      term_b = minus_wrap;
    end else if (step == 5'd26) begin
      term_a = 7'd16;
      term_b = minus_wrap;
    end
  end

  // Add modulo N, both terms at most N
  logic [CHAN_W:0] term_sum;
  logic [CHAN_W+1:0] term_diff;
  logic [CHAN_W-1:0] mod_sum;
  assign term_sum = {1'b0, term_a} + {1'b0, term_b};
  assign term_diff = {1'b0, term_sum} - {2'b00, n};
  assign mod_sum = term_diff[CHAN_W+1] ? term_sum[CHAN_W-1:0] : term_diff[CHAN_W-1:0];

  // Latch one group a step and count it in the next, so the map select and
  // the count fall in different cycles
  logic [7:0] group_bits;
  logic [7:0] group_latched;
  logic [3:0] group_count;
  logic [CHAN_W-1:0] count_before;
  always_comb begin
    group_bits = bank_used[7:0];
    for (int g = 1; g < 9; g++) begin
      if (step == 5'(g)) begin
        group_bits = bank_used[8*g+:8];
      end
    end
    group_count = 4'd0;
    for (int j = 0; j < 8; j++) begin
      group_count = group_count + {3'b000, group_latched[j]};
    end
    count_before = 7'd0;
    for (int g = 2; g < 10; g++) begin
      if (step == 5'(g)) begin
        count_before = group_before[g-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    group_latched <= group_bits;
  end

  // Step through the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      ready <= 1'b0;
      step <= 5'd0;
    end else if (start) begin
      running <= 1'b1;
      ready <= 1'b0;
      step <= 5'd0;
    end else if (running) begin
      step <= step + 5'd1;
      if (step == 5'(LAST_STEP)) begin
        running <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // Update the constants
  always_ff @(posedge clk) begin
    if (start) begin
      wrap_rem <= 7'd1;
    end else if (running) begin
      modulus <= n;
      modulus_times_3 <= {2'b00, n} + {1'b0, n, 1'b0};
      if (step < 5'd25) begin
        wrap_rem <= mod_sum;
      end
      for (int i = 0; i < 2; i++) begin
        if (step == 5'(25 + i)) begin
          wrapped[i] <= mod_sum;
        end
      end
      for (int g = 1; g < 10; g++) begin
        if (step == 5'(g)) begin
          group_before[g] <= count_before + {3'b000, group_count};
        end
      end
    end
  end

  // Pack the outputs, corrections indexed by {wrap, carry}
  for (genvar g = 1; g < 10; g++) begin : g_prefix
    assign prefix[CHAN_W*(g-1)+:CHAN_W] = group_before[g];
  end
  assign correction[0*CHAN_W+:CHAN_W] = 7'd0;
  assign correction[1*CHAN_W+:CHAN_W] = 7'd16;
  for (genvar i = 0; i < 2; i++) begin : g_wrapped
    assign correction[CHAN_W*(2+i)+:CHAN_W] = wrapped[i];
  end

endmodule
