// GFSK lane
module htr_gfsk_lane
  import htr_pkg::*;
(
  input  logic clk,
  input  logic gclk,
  input  logic rst_n,

  // samples from the slice input registers
  input  logic sample_valid,
  input  logic [7:0] sample_i,
  input  logic [7:0] sample_q,

  // assignment from the allocator
  input  logic assign_active,
  input  logic assign_listen,
  input  logic [PICO_W-1:0] assign_pico,
  input  logic [CHAN_W-1:0] assign_chan,
  input  logic [63:0] assign_sync,
  input  logic assign_clear,

  input  logic [6:0] threshold,
  input  timestamp_t stamp,

  output logic gate_enable,
  output logic busy,

  // detect record, held until each consumer has taken it
  output logic det_pending,
  output logic hit_pending,
  input  logic det_take,
  input  logic hit_take,
  output logic [PICO_W-1:0] rec_pico,
  output logic [CHAN_W-1:0] rec_chan,
  output logic [MARGIN_W-1:0] rec_margin,
  output timestamp_t rec_stamp
);

  logic [9:3] stage_valid;
  logic [7:0] prev_i;
  logic [7:0] prev_q;
  logic signed [15:0] product_iq;
  logic signed [15:0] product_qi;
  logic slice_bit;
  logic [3:0] clear_now;
  logic [251:0] history;
  logic [252:0] history_next;
  logic [63:0] tap_match;
  logic [63:0] tap_match_next;
  logic sample_listen;
  logic sample_fresh;
  logic [3:0] group_count [8];
  logic [5:0] half_count [2];
  logic [6:0] total_count;
  logic [6:0] excess;
  logic above;
  logic [1:0] holdoff;
  logic [1:0] holdoff_now;
  logic declare;

  // Count the set bits of one byte
  function automatic logic [3:0] count8(input logic [7:0] bits);
    logic [3:0] sum;
    sum = 4'd0;
    for (int b = 0; b < 8; b++) begin
      sum = sum + {3'd0, bits[b]};
    end
    return sum;
  endfunction

  // Advance stage-valid bits on the parent clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[3] <= sample_valid & assign_active;
      stage_valid[4] <= stage_valid[3];
      stage_valid[5] <= stage_valid[4] & assign_active;
      stage_valid[6] <= stage_valid[5];
      stage_valid[7] <= stage_valid[6];
      stage_valid[8] <= stage_valid[7];
      stage_valid[9] <= stage_valid[8];
    end
  end

  // Open the lane gate one cycle ahead of every stage that loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= (sample_valid & assign_active) | (|stage_valid[8:3]);
    end
  end

  // Keep the previous sample, also while idle, so d(n) always uses consecutive samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_i <= '0;
      prev_q <= '0;
    end else if (sample_valid) begin
      prev_i <= sample_i;
      prev_q <= sample_q;
    end
  end

  // Form discriminator products
  always_ff @(posedge clk) begin
    if (sample_valid && assign_active) begin
      product_iq <= $signed(sample_i) * $signed(prev_q);
      product_qi <= $signed(sample_q) * $signed(prev_i);
    end
  end

  // Slice the difference to its sign bit, 1 for a positive frequency step
  always_ff @(posedge gclk) begin
    if (stage_valid[3]) begin
      slice_bit <= product_iq < product_qi;
    end
  end

  // Hold a piconet change until the next sample reaches the history
  // The flag is kept once for each quarter of the history, because one
  // register driving all 316 history and tap inputs missed setup by 1.9 ns
  // at the slow corner. The keep attribute stops synthesis merging the copies.
  for (genvar q = 0; q < 4; q++) begin : g_clear
    (* keep *) logic pending;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= 1'b1;
      end else if (stage_valid[4]) begin
        pending <= 1'b0;
      end else if (assign_clear) begin
        pending <= 1'b1;
      end
    end

    assign clear_now[q] = pending | assign_clear;
  end

  // Shift the history and compare every fourth bit with the sync word
  // The taps read the shifted value, so 252 stored bits reach the oldest tap.
  always_comb begin
    history_next[0] = slice_bit;
    for (int b = 1; b < 253; b++) begin
      history_next[b] = clear_now[b / 64] ? 1'b0 : history[b-1];
    end
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      tap_match_next[j] = history_next[4*j] ~^ assign_sync[63-j];
    end
  end

  // Take the assignment in force for this sample
  always_ff @(posedge gclk) begin
    if (stage_valid[4]) begin
      history <= history_next[251:0];
      tap_match <= tap_match_next;
      sample_listen <= assign_listen;
      rec_pico <= assign_pico;
      rec_chan <= assign_chan;
      sample_fresh <= clear_now[0];
    end
  end

  // Count matches per byte
  always_ff @(posedge gclk) begin
    if (stage_valid[5]) begin
      for (int g = 0; g < 8; g++) begin
        group_count[g] <= count8(tap_match[8*g +: 8]);
      end
    end
  end

  // Add byte counts in two halves
  always_ff @(posedge gclk) begin
    if (stage_valid[6]) begin
      half_count[0] <= ({2'd0, group_count[0]} + {2'd0, group_count[1]}) + ({2'd0, group_count[2]} + {2'd0, group_count[3]});
      half_count[1] <= ({2'd0, group_count[4]} + {2'd0, group_count[5]}) + ({2'd0, group_count[6]} + {2'd0, group_count[7]});
    end
  end

  // Add the halves
  always_ff @(posedge gclk) begin
    if (stage_valid[7]) begin
      total_count <= {1'b0, half_count[0]} + {1'b0, half_count[1]};
    end
  end

  // Compare with the threshold and form the margin
  assign excess = total_count - threshold;

  always_ff @(posedge gclk) begin
    if (stage_valid[8]) begin
      above <= total_count >= threshold;
      rec_margin <= (excess[6:5] != 2'd0) ? 5'd31 : excess[4:0];
    end
  end

  // Suppress detects for three samples after one
  assign holdoff_now = sample_fresh ? 2'd0 : holdoff;
  assign declare = stage_valid[9] & above & (holdoff_now == 2'd0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 2'd0;
    end else if (stage_valid[9]) begin
      if (declare) begin
        holdoff <= 2'd3;
      end else if (holdoff_now != 2'd0) begin
        holdoff <= holdoff_now - 2'd1;
      end else begin
        holdoff <= 2'd0;
      end
    end
  end

  // Stamp the detect record
  // Piconet, channel and margin stay in their stage registers until the next
  // sample reaches them, at least 11 cycles later. Both consumers settle a
  // pending record within four cycles, so only the stamp is copied.
  always_ff @(posedge gclk) begin
    if (declare) begin
      rec_stamp <= stamp;
    end
  end

  // Hold the record for the detect queue and, on a listening lane, the hit buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_pending <= 1'b0;
      hit_pending <= 1'b0;
    end else begin
      det_pending <= declare | (det_pending & ~det_take);
      hit_pending <= (declare & sample_listen) | (hit_pending & ~hit_take);
    end
  end

  assign busy = (|stage_valid) | det_pending | hit_pending;

endmodule
