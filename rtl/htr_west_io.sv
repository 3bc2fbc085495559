// West edge lane and tuning registers
module htr_west_io
  import htr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic track_en,
  input  logic [8*LANES_PER_SLICE-1:0] lane_i_pin,
  input  logic [8*LANES_PER_SLICE-1:0] lane_q_pin,
  input  logic [LANES_PER_SLICE-1:0] lane_stb_pin,
  output logic [8*LANES_PER_SLICE-1:0] lane_i,
  output logic [8*LANES_PER_SLICE-1:0] lane_q,
  output logic [LANES_PER_SLICE-1:0] lane_stb,
  input  logic [CHAN_W*LANES_PER_SLICE-1:0] tune_chan_slice,
  input  logic [LANES_PER_SLICE-1:0] tune_load_slice,
  output logic [CHAN_W*LANES_PER_SLICE-1:0] tune_chan_pin,
  output logic [LANES_PER_SLICE-1:0] tune_load_pin
);

  logic gate_enable;
  logic lane_clk;

  // Follow track_en one cycle late, so the last edge before the gate closes sees it low.
  // The gate is open during reset, so the gated registers are clocked while it is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= track_en;
    end
  end

  htr_clock_gate u_lane_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_mode),
    .gclk(lane_clk)
  );

  // Register the samples
  always_ff @(posedge lane_clk) begin
    lane_i <= lane_i_pin;
    lane_q <= lane_q_pin;
  end

  // Register strobes and tuning. Pulses are masked with track_en so that none is left high.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_stb <= '0;
      tune_chan_pin <= '0;
      tune_load_pin <= '0;
    end else begin
      lane_stb <= lane_stb_pin & {LANES_PER_SLICE{track_en}};
      tune_chan_pin <= tune_chan_slice;
      tune_load_pin <= tune_load_slice & {LANES_PER_SLICE{track_en}};
    end
  end

endmodule
