// Detect and search record queue
module htr_det_queue
  import htr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // detect records held by the lanes
  input  logic [3:0] lane_pending,
  output logic [3:0] lane_take,
  input  logic [PICO_W-1:0] lane_pico [4],
  input  logic [MARGIN_W-1:0] lane_margin [4],
  input  timestamp_t lane_stamp [4],

  // survivor and done records from the matcher
  input  logic rec_valid,
  input  logic [63:0] rec_data,
  output logic rec_ready,

  // record port of the slice, on credit
  input  logic credit_return,
  output logic det_valid,
  output logic [63:0] det_data,

  input  logic units_busy,
  output logic det_busy,
  output logic drop
);

  localparam int DEPTH = 4;
  localparam logic [2:0] CREDITS = 3'd4;

  logic [63:0] entry [DEPTH];
  logic [2:0] fill;
  logic [2:0] fill_after_pop;
  logic [2:0] fill_next;
  logic [2:0] credit;
  logic [2:0] credit_after_return;
  logic room;
  logic any_pending;
  logic push;
  logic send_next;
  logic [1:0] select;
  logic [63:0] incoming;
  logic [63:0] detect_word;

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

  always_comb begin
    lane_take = 4'd0;
    lane_take[select] = any_pending;
  end

  // Format the detect event word
  assign detect_word = {EVT_DETECT, 2'b00, select, lane_pico[select], lane_margin[select], lane_stamp[select].cycle, lane_stamp[select].sample, lane_stamp[select].clkn};

  // Give lanes the free entry first, since a lane record is dropped when it finds no room
  assign fill_after_pop = fill - {2'd0, det_valid};
  assign room = fill_after_pop != 3'(DEPTH);
  assign rec_ready = room & ~any_pending;
  assign push = (any_pending | rec_valid) & room;
  assign incoming = any_pending ? detect_word : rec_data;
  assign fill_next = fill_after_pop + {2'd0, push};

  // Shift toward the head on a send and write behind the last entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && (fill_after_pop == 3'(e))) begin
        entry[e] <= incoming;
      end else if (det_valid && (e < DEPTH - 1)) begin
        entry[e] <= entry[e+1];
      end
    end
  end

  assign det_data = entry[0];

  // Send the head while a credit is held
  assign credit_after_return = credit + {2'd0, credit_return};
  assign send_next = (fill_next != 3'd0) & (credit_after_return != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 3'd0;
      credit <= CREDITS;
      det_valid <= 1'b0;
      det_busy <= 1'b0;
      drop <= 1'b0;
    end else begin
      fill <= fill_next;
      credit <= credit_after_return - {2'd0, send_next};
      det_valid <= send_next;
      det_busy <= (fill_next != 3'd0) | units_busy;
      drop <= any_pending & ~room;
    end
  end

endmodule
