// Hop kernel
module htr_hop_kernel
  import htr_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,

  // piconet context, constant through a pass
  input  logic [4:0] ctx_a,
  input  logic [3:0] ctx_b,
  input  logic [4:0] ctx_c,
  input  logic [8:0] ctx_d,
  input  logic [MAP_W-1:0] ctx_map,
  input  logic [CHAN_W-1:0] ctx_n,
  input  logic ctx_adapted,
  input  logic [9*CHAN_W-1:0] ctx_prefix,
  input  logic [4*CHAN_W-1:0] ctx_correction,

  // hit, first stage
  input  logic [CLK_W-1:0] hit_clkn,
  input  logic [CHAN_W-1:0] hit_rem_79,
  input  logic [CHAN_W-1:0] hit_rem_n,
  input  logic bank_swap,
  input  logic bank_predict,

  // check, last stage
  input  logic check_valid,
  input  logic check_start,
  input  logic [CHAN_W-1:0] check_chan,

  // hypothesis load chain
  input  logic load_offset_shift,
  input  logic [CLK_W-1:0] load_offset_in,
  output logic [CLK_W-1:0] load_offset_out,
  input  logic load_rem_shift,
  input  logic [CHAN_W-1:0] load_rem_79_in,
  input  logic [CHAN_W-1:0] load_rem_n_in,
  output logic [CHAN_W-1:0] load_rem_79_out,
  output logic [CHAN_W-1:0] load_rem_n_out,

  // match count chain
  input  logic result_shift,
  input  logic [COUNT_W-1:0] result_in,
  output logic [COUNT_W-1:0] result_out,

  output logic [CHAN_W-1:0] chan
);

  // butterfly pairs of the 5-bit permutation, control bit i swaps these bits
  localparam int PAIR_LOW [14] = '{0, 2, 1, 3, 0, 1, 0, 3, 1, 0, 2, 1, 0, 1};
  localparam int PAIR_HIGH [14] = '{1, 3, 2, 4, 4, 3, 2, 4, 4, 3, 4, 3, 3, 2};

  // swap two bits when the control bit is set
  function automatic logic [4:0] butterfly(
    input logic [4:0] z,
    input logic control,
    input logic [2:0] low,
    input logic [2:0] high
  );
    logic [4:0] swapped;
    swapped = z;
    swapped[low] = z[high];
    swapped[high] = z[low];
    return control ? swapped : z;
  endfunction

  // reduce a value below 3 m
  function automatic logic [6:0] mod_triple(
    input logic [8:0] value,
    input logic [6:0] m
  );
    if (value >= {1'b0, m, 1'b0}) begin
      return 7'(value - {1'b0, m, 1'b0});
    end
    if (value >= {2'b00, m}) begin
      return 7'(value - {2'b00, m});
    end
    return value[6:0];
  endfunction

  // position of the set bit of a byte that has rank set bits below it
  function automatic logic [2:0] kth_set(
    input logic [7:0] bits,
    input logic [2:0] rank
  );
    logic [3:0] below;
    logic [2:0] position;
    below = 4'd0;
    position = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (bits[i] && below == {1'b0, rank}) begin
        position = 3'(i);
      end
      below = below + {3'b000, bits[i]};
    end
    return position;
  endfunction

  // Hypothesis banks. A prediction loads the active bank with the offset of
  // slot INDEX after the hit clock, which is free between passes.
  logic [CLK_W-1:0] shadow_offset;
  logic [CHAN_W-1:0] shadow_rem_79;
  logic [CHAN_W-1:0] shadow_rem_n;
  logic [CLK_W-1:0] active_offset;
  logic [CHAN_W-1:0] active_rem_79;
  logic [CHAN_W-1:0] active_rem_n;

  always_ff @(posedge clk) begin
    if (load_offset_shift) begin
      shadow_offset <= load_offset_in;
    end
    if (load_rem_shift) begin
      shadow_rem_79 <= load_rem_79_in;
      shadow_rem_n <= load_rem_n_in;
    end
    if (bank_swap) begin
      active_offset <= shadow_offset;
      active_rem_79 <= shadow_rem_79;
      active_rem_n <= shadow_rem_n;
    end else if (bank_predict) begin
      active_offset <= CLK_W'(2 * INDEX);
      active_rem_79 <= '0;
      active_rem_n <= '0;
    end
  end

  assign load_offset_out = shadow_offset;
  assign load_rem_79_out = shadow_rem_79;
  assign load_rem_n_out = shadow_rem_n;

  // Stage 1: piconet clock and remainder sums
  logic [25:1] clock;
  logic carry_7;
  logic y1;

  // Add in sections, each upper one for both carries in, and select them by
  // the carries. CLK bit 0 is not used, and bits 27 and 26 only for the wrap.
  logic [9:0] clock_low;
  logic [9:0] clock_mid_0;
  logic [9:0] clock_mid_1;
  logic [7:0] clock_high_0;
  logic [7:0] clock_high_1;
  logic [2:0] clock_top;
  logic carry_19;
  logic wrap_0;
  logic wrap_1;
  assign clock_low = {1'b0, hit_clkn[9:1]} + {1'b0, active_offset[9:1]}
                     + {9'd0, hit_clkn[0] & active_offset[0]};
  assign clock_mid_0 = {1'b0, hit_clkn[18:10]} + {1'b0, active_offset[18:10]};
  assign clock_mid_1 = {1'b0, hit_clkn[18:10]} + {1'b0, active_offset[18:10]} + 10'd1;
  assign clock_high_0 = {1'b0, hit_clkn[25:19]} + {1'b0, active_offset[25:19]};
  assign clock_high_1 = {1'b0, hit_clkn[25:19]} + {1'b0, active_offset[25:19]} + 8'd1;
  assign clock_top = {1'b0, hit_clkn[27:26]} + {1'b0, active_offset[27:26]};
  assign carry_19 = clock_low[9] ? clock_mid_1[9] : clock_mid_0[9];
  assign wrap_0 = clock_top[2] || (&clock_top[1:0] && clock_high_0[7]);
  assign wrap_1 = clock_top[2] || (&clock_top[1:0] && clock_high_1[7]);
  assign clock = {carry_19 ? clock_high_1[6:0] : clock_high_0[6:0],
                  clock_low[9] ? clock_mid_1[8:0] : clock_mid_0[8:0],
                  clock_low[8:0]};
  assign carry_7 = clock[7] ^ hit_clkn[7] ^ active_offset[7];

  // Take CLK bit 1 as 0 under adapted hopping, so a slave slot reuses the master slot's channel
  assign y1 = clock[1] && !ctx_adapted;

  logic [4:0] s1_x;
  logic [4:0] s1_a;
  logic [13:0] s1_control;
  logic [1:0] s1_correction_select;
  logic s1_carry_19;
  logic [1:0] s1_wrap;
  logic [7:0] s1_sum_79;
  logic [7:0] s1_sum_n;

  always_ff @(posedge clk) begin
    s1_x <= clock[6:2];
    s1_a <= ctx_a ^ clock[25:21];
    s1_control[13:9] <= ctx_c ^ clock[20:16] ^ {5{y1}};
    s1_control[8:0] <= ctx_d ^ clock[15:7];
    s1_correction_select <= {carry_7, y1};
    s1_carry_19 <= carry_19;
    s1_wrap <= {wrap_1, wrap_0};
    s1_sum_79 <= {1'b0, hit_rem_79} + {1'b0, active_rem_79};
    s1_sum_n <= {1'b0, hit_rem_n} + {1'b0, active_rem_n};
  end

  // Stage 2: permutation input, first butterflies, clock correction
  logic [4:0] z_in;
  logic [4:0] z_mid;
  logic [6:0] correction_79;
  logic [6:0] correction_n;

  assign z_in = (s1_x + s1_a) ^ {1'b0, ctx_b};

  always_comb begin
    z_mid = z_in;
    for (int i = 13; i >= 7; i--) begin
      z_mid = butterfly(z_mid, s1_control[i], 3'(PAIR_LOW[i]), 3'(PAIR_HIGH[i]));
    end
  end

  // Correct for the carry into bit 7, Y2 and the wrap at 2^28 (2^25 mod 79 is 51).
  // The wrap is selected here from both carries of the top section, which keeps
  // the last carry select out of the clock sum stage.
  logic [2:0] correction_select;
  assign correction_select = {s1_carry_19 ? s1_wrap[1] : s1_wrap[0], s1_correction_select};

  always_comb begin
    case (correction_select)
      3'b000: correction_79 = 7'd0;
      3'b001: correction_79 = 7'd32;
      3'b010: correction_79 = 7'd16;
      3'b011: correction_79 = 7'd48;
      3'b100: correction_79 = 7'd28;
      3'b101: correction_79 = 7'd60;
      3'b110: correction_79 = 7'd44;
      default: correction_79 = 7'd76;
    endcase
  end

  // Select the modulus-N correction by wrap and carry alone. Only adapted
  // hopping uses the remap index, and it takes Y1 as 0.
  assign correction_n = ctx_correction[CHAN_W*correction_select[2:1]+:CHAN_W];

  logic [4:0] s2_z;
  logic [6:0] s2_control;
  logic [8:0] s2_total_79;
  logic [8:0] s2_total_n;

  always_ff @(posedge clk) begin
    s2_z <= z_mid;
    s2_control <= s1_control[6:0];
    s2_total_79 <= {1'b0, s1_sum_79} + {2'b00, correction_79};
    s2_total_n <= {1'b0, s1_sum_n} + {2'b00, correction_n};
  end

  // Stage 3: last butterflies, F and F' reduced
  logic [4:0] z_out;

  always_comb begin
    z_out = s2_z;
    for (int i = 6; i >= 0; i--) begin
      z_out = butterfly(z_out, s2_control[i], 3'(PAIR_LOW[i]), 3'(PAIR_HIGH[i]));
    end
  end

  logic [4:0] s3_perm;
  logic [6:0] s3_f_79;
  logic [6:0] s3_f_n;

  always_ff @(posedge clk) begin
    s3_perm <= z_out;
    s3_f_79 <= mod_triple(s2_total_79, 7'd79);
    s3_f_n <= mod_triple(s2_total_n, ctx_n);
  end

  // Stage 4: register bank index and remap index
  logic [6:0] s4_index_79;
  logic [6:0] s4_index_n;

  always_ff @(posedge clk) begin
    s4_index_79 <= mod_triple({4'b0000, s3_perm} + {2'b00, s3_f_79}, 7'd79);
    s4_index_n <= mod_triple({4'b0000, s3_perm} + {2'b00, s3_f_n}, ctx_n);
  end

  // Stage 5: basic channel, its map bit and the remap group
  logic [79:0] bank_used;
  for (genvar g = 0; g < 10; g++) begin : g_group
    for (genvar j = 0; j < 8; j++) begin : g_bit
      localparam int CHANNEL = (g < 5) ? 16 * g + 2 * j : 16 * (g - 5) + 2 * j + 1;
      if (CHANNEL < MAP_W) begin : g_used
        assign bank_used[8*g+j] = ctx_map[CHANNEL];
      end else begin : g_none
        assign bank_used[8*g+j] = 1'b0;
      end
    end
  end

  logic [6:0] basic_chan;
  logic [5:0] odd_index;
  assign odd_index = s4_index_79[5:0] - 6'd40;
  assign basic_chan = (s4_index_79 < 7'd40) ? {s4_index_79[5:0], 1'b0} : {odd_index, 1'b1};

  // Find the group that holds used channel s4_index_n
  logic [9:0] at_or_above;
  logic [9:0] group_hit;
  logic [7:0] group_bits;
  logic [2:0] group_base;
  logic [2:0] group_mod_5;

  always_comb begin
    at_or_above[0] = 1'b1;
    for (int g = 1; g < 10; g++) begin
      at_or_above[g] = s4_index_n >= ctx_prefix[CHAN_W*(g-1)+:CHAN_W];
    end
    for (int g = 0; g < 9; g++) begin
      group_hit[g] = at_or_above[g] & ~at_or_above[g+1];
    end
    group_hit[9] = at_or_above[9];
    group_bits = 8'd0;
    group_base = 3'd0;
    group_mod_5 = 3'd0;
    for (int g = 0; g < 10; g++) begin
      if (group_hit[g]) begin
        group_bits = group_bits | bank_used[8*g+:8];
        group_mod_5 = group_mod_5 | 3'(g % 5);
      end
    end
    for (int g = 1; g < 10; g++) begin
      if (group_hit[g]) begin
        group_base = group_base | ctx_prefix[CHAN_W*(g-1)+:3];
      end
    end
  end

  logic [6:0] s5_basic;
  logic s5_used;
  logic [7:0] s5_bits;
  logic [2:0] s5_rank;
  logic [2:0] s5_mod_5;
  logic s5_odd;

  always_ff @(posedge clk) begin
    s5_basic <= basic_chan;
    s5_used <= !ctx_adapted || bank_used[s4_index_79];
    s5_bits <= group_bits;
    s5_rank <= s4_index_n[2:0] - group_base;
    s5_mod_5 <= group_mod_5;
    s5_odd <= at_or_above[5];
  end

  // Stage 6: remapped channel and the final choice
  logic [6:0] remap_chan;
  assign remap_chan = {s5_mod_5, kth_set(s5_bits, s5_rank), s5_odd};

  always_ff @(posedge clk) begin
    chan <= s5_used ? s5_basic : remap_chan;
  end

  // Stage 7: match count
  logic match;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] result;

  assign match = check_valid && chan == check_chan;

  always_ff @(posedge clk) begin
    if (check_start) begin
      count <= {{(COUNT_W-1){1'b0}}, match};
      result <= count;
    end else begin
      count <= count + {{(COUNT_W-1){1'b0}}, match};
      if (result_shift) begin
        result <= result_in;
      end
    end
  end

  assign result_out = result;

  // A pass holds at most 256 hits, so the count never wraps
  assert property (@(posedge clk) check_start || !match || count != {COUNT_W{1'b1}});

endmodule
