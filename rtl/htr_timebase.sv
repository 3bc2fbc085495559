// Core timebase
module htr_timebase
  import htr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SAMPLE_W-1:0] write_data,
  input  logic cycles_write,
  input  logic samples_write,
  output logic [CYCLE_W-1:0] cycles_per_sample,
  output logic [SAMPLE_W-1:0] samples_per_half_slot,
  output logic [CLK_W-1:0] time_clkn,
  output logic [SAMPLE_W-1:0] time_sample,
  output logic [CYCLE_W-1:0] time_cycle,
  output logic time_tick,
  output logic time_tick_next
);

  localparam logic [CYCLE_W-1:0] CYCLES_RESET = CYCLE_W'(34);
  localparam logic [SAMPLE_W-1:0] SAMPLES_RESET = SAMPLE_W'(1250);

  logic [CYCLE_W-1:0] cycle_last;
  logic [SAMPLE_W-1:0] sample_last;
  logic cycle_wrap;
  logic sample_wrap;

  // Hold the programmed lengths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_per_sample <= CYCLES_RESET;
      samples_per_half_slot <= SAMPLES_RESET;
    end else begin
      if (cycles_write) begin
        cycles_per_sample <= write_data[CYCLE_W-1:0];
      end
      if (samples_write) begin
        samples_per_half_slot <= write_data[SAMPLE_W-1:0];
      end
    end
  end

  assign cycle_wrap = time_cycle == cycle_last;
  assign sample_wrap = cycle_wrap && (time_sample == sample_last);

  // Count cycles in a sample. A new length is taken only when the field returns to 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_cycle <= '0;
      cycle_last <= CYCLES_RESET - 1'b1;
    end else if (cycle_wrap) begin
      time_cycle <= '0;
      cycle_last <= cycles_per_sample - 1'b1;
    end else begin
      time_cycle <= time_cycle + 1'b1;
    end
  end

  // Count samples in a half slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_sample <= '0;
      sample_last <= SAMPLES_RESET - 1'b1;
    end else if (sample_wrap) begin
      time_sample <= '0;
      sample_last <= samples_per_half_slot - 1'b1;
    end else if (cycle_wrap) begin
      time_sample <= time_sample + 1'b1;
    end
  end

  // Mark the last cycle of each half slot, one cycle ahead
  // A sample has at least 16 cycles, so the cycle before a wrap is never a
  // wrap of the cycle field and both limits hold their values across it.
  assign time_tick_next = (time_sample == sample_last) && (time_cycle == cycle_last - 1'b1);

  // Count half slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_clkn <= '0;
      time_tick <= 1'b0;
    end else begin
      time_tick <= time_tick_next;
      if (sample_wrap) begin
        time_clkn <= time_clkn + 1'b1;
      end
    end
  end

  // Check that the mark falls on the wrap
  assert property (@(posedge clk) disable iff (!rst_n) time_tick == sample_wrap);

endmodule
