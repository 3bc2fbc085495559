// Hit buffer
module htr_hit_buffer
  import htr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // detects on listening lanes
  input  logic [3:0] lane_pending,
  output logic [3:0] lane_take,
  input  logic [PICO_W-1:0] lane_pico [4],
  input  logic [CHAN_W-1:0] lane_chan [4],
  input  logic [MARGIN_W-1:0] lane_margin [4],
  input  logic [CLK_W-1:0] lane_clkn [4],

  // head of the buffer to the matcher
  output logic hit_valid,
  output hit_word_t hit_word,
  output logic hit_urgent,
  input  logic hit_ready,

  output logic drop,
  output logic busy
);

  localparam int DEPTH = 4;

  hit_word_t entry [DEPTH];
  logic [2:0] fill;
  logic [2:0] fill_after_pop;
  logic push;
  logic pop;
  logic full_after_pop;
  logic [1:0] select;
  logic any_pending;
  hit_word_t incoming;

  // Take the lowest pending lane, one a cycle
  always_comb begin
    select = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (lane_pending[l]) begin
        select = 2'(l);
      end
    end
  end

  assign any_pending = |lane_pending;
  assign incoming.margin = lane_margin[select];
  assign incoming.lane = select;
  assign incoming.pico = lane_pico[select];
  assign incoming.chan = lane_chan[select];
  assign incoming.clkn = lane_clkn[select];

  // Drop a hit that finds the buffer full after this cycle's pop
  assign pop = hit_ready & hit_valid;
  assign fill_after_pop = fill - {2'd0, pop};
  assign full_after_pop = fill_after_pop == 3'(DEPTH);
  assign push = any_pending & ~full_after_pop;

  always_comb begin
    lane_take = 4'd0;
    lane_take[select] = any_pending;
  end

  // Shift toward the head on a pop and write behind the last entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && (fill_after_pop == 3'(e))) begin
        entry[e] <= incoming;
      end else if (pop && (e < DEPTH - 1)) begin
        entry[e] <= entry[e+1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 3'd0;
      drop <= 1'b0;
    end else begin
      fill <= fill_after_pop + {2'd0, push};
      drop <= any_pending & full_after_pop;
    end
  end

  assign hit_valid = fill != 3'd0;
  assign hit_word = entry[0];
  assign hit_urgent = fill == 3'(DEPTH);
  assign busy = hit_valid;

endmodule
