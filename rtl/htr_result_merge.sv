// Result merge
module htr_result_merge
  import htr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SLICES-1:0] det_valid,
  input  logic [SLICES-1:0][63:0] det_data,
  output logic [SLICES-1:0] det_credit,
  input  logic [SLICES-1:0] slice_clocked,
  output logic [SLICES-1:0] fifo_busy,
  input  logic space,
  output logic out_valid,
  output logic [63:0] out_data
);

  localparam int DEPTH = 4;

  // Per-slice record FIFOs
  logic [SLICES-1:0][DEPTH-1:0][61:0] entry;
  logic [SLICES-1:0][1:0] write_ptr;
  logic [SLICES-1:0][1:0] read_ptr;
  logic [SLICES-1:0][2:0] fill;
  logic [SLICES-1:0][61:0] next_head;
  logic [SLICES-1:0] head_detect;
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] grant;
  logic [1:0] grant_index;
  logic [1:0] last_grant;
  logic [1:0] candidate;
  logic granted;
  logic pick_valid;
  logic [1:0] pick_slice;
  logic [1:0] pick_entry;
  logic [61:0] picked;

  for (genvar s = 0; s < SLICES; s++) begin : gen_fifo
    assign next_head[s] = entry[s][2'(read_ptr[s] + 1'b1)];

    // Hold back non-detects when full
    assign eligible[s] = (fill[s] != 3'd0) && (head_detect[s] || space);

    // Register the head type
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_detect[s] <= 1'b0;
      end else if (grant[s] && (fill[s] >= 3'd2)) begin
        head_detect[s] <= next_head[s][61:58] == EVT_DETECT;
      end else if (grant[s] || (fill[s] == 3'd0)) begin
        head_detect[s] <= det_data[s][63:60] == EVT_DETECT;
      end
    end

    // Store a record
    // The free entry at the write pointer loads after every cycle in which
    // the slice was clocked, and det_valid only moves the pointer, so the
    // entry's clock gate takes its enable from top registers and not from a
    // slice pin. A full FIFO has no free entry and the slice no credit.
    for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
      always_ff @(posedge clk) begin
        if (slice_clocked[s] && (write_ptr[s] == 2'(e)) && (fill[s] != 3'(DEPTH))) begin
          entry[s][e] <= {det_data[s][63:60], det_data[s][57:0]};
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr[s] <= '0;
        read_ptr[s] <= '0;
        fill[s] <= '0;
        det_credit[s] <= 1'b0;
      end else begin
        if (det_valid[s]) begin
          write_ptr[s] <= write_ptr[s] + 1'b1;
        end
        if (grant[s]) begin
          read_ptr[s] <= read_ptr[s] + 1'b1;
        end
        fill[s] <= fill[s] + 3'(det_valid[s]) - 3'(grant[s]);
        det_credit[s] <= grant[s];
      end
    end

    assign fifo_busy[s] = fill[s] != 3'd0;
  end

  // Grant round robin
  always_comb begin
    grant = '0;
    grant_index = '0;
    granted = 1'b0;
    candidate = last_grant;
    for (int step = 0; step < SLICES; step++) begin
      candidate = candidate + 1'b1;
      if (!granted && eligible[candidate]) begin
        granted = 1'b1;
        grant_index = candidate;
      end
    end
    if (granted) begin
      grant[grant_index] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'(SLICES - 1);
    end else if (granted) begin
      last_grant <= grant_index;
    end
  end

  // Read the granted entry a cycle after the grant
  // This keeps the grant off the long wires to the formatter. The entry is
  // still intact then, because the slot that a grant frees loads again at
  // the earliest on the edge that ends the cycle in which it is read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_slice <= '0;
      pick_entry <= '0;
    end else begin
      pick_valid <= granted;
      if (granted) begin
        pick_slice <= grant_index;
        pick_entry <= read_ptr[grant_index];
      end
    end
  end

  assign picked = entry[pick_slice][pick_entry];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pick_valid;
    end
  end

  // Fill the slice field
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      out_data <= {picked[61:58], pick_slice, picked[57:0]};
    end
  end

endmodule
