// Event buffer and output stage
module htr_event_fmt
  import htr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [63:0] in_data,
  output logic space,
  input  logic drops_clear,
  output logic [15:0] drops,
  output logic [31:0] sent_count,
  output logic [63:0] evt_data,
  output logic evt_valid,
  input  logic evt_ready
);

  // The FIFO and the two output registers hold 32 words together.
  localparam int WORDS = 32;
  localparam int DEPTH = WORDS - 2;
  localparam int DROP_LEVEL = 28;

  logic [63:0] store [DEPTH];
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [4:0] fill;
  logic [5:0] waiting;
  logic [5:0] waiting_with_input;
  logic is_detect;
  logic drop;
  logic write;
  logic pop;
  logic [63:0] head;
  logic skid_valid;
  logic [63:0] skid_data;
  logic out_load;
  logic [63:0] out_candidate;
  logic out_candidate_valid;
  logic sent;

  // Count words held
  assign waiting = 6'(fill) + 6'(evt_valid) + 6'(skid_valid);
  assign waiting_with_input = waiting + 6'(in_valid);

  // Reserve room for the merge word
  // The flag is registered to keep it off the merge's grant path. A grant
  // reaches the buffer two cycles later, so the flag counts the two words
  // that the merge may still have on their way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space <= 1'b0;
    end else begin
      space <= (waiting_with_input + 6'd2) < 6'(WORDS);
    end
  end

  // Drop detects at the high-water mark
  assign is_detect = in_data[63:60] == EVT_DETECT;
  assign drop = in_valid && is_detect && (waiting >= 6'(DROP_LEVEL));
  assign write = in_valid && !drop;

  // Refill the output stage
  assign pop = (fill != 5'd0) && !skid_valid;

  // Read through a one-hot pointer
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (store[i] & {64{read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_select[i]) begin
        store[i] <= in_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      fill <= '0;
    end else begin
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fill <= fill + 5'(write) - 5'(pop);
    end
  end

  // Prepare the next pin word
  assign out_candidate_valid = skid_valid || pop;
  assign out_candidate = skid_valid ? skid_data : (pop ? head : evt_data);

  // Load the pin registers. evt_ready only chooses between holding and loading, to keep its path short.
  assign out_load = evt_ready || !evt_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_data <= '0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      evt_valid <= out_candidate_valid;
      evt_data <= out_candidate;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= out_candidate_valid;
    end
  end

  // Copy every word popped behind a full pin register, and let skid_valid say whether it
  // counts. This keeps evt_ready off these 64 flops.
  always_ff @(posedge clk) begin
    if (pop && evt_valid) begin
      skid_data <= head;
    end
  end

  // Count words sent. The count runs one cycle behind the transfer to keep evt_ready off the counter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= 1'b0;
      sent_count <= '0;
    end else begin
      sent <= evt_valid && evt_ready;
      if (sent) begin
        sent_count <= sent_count + 1'b1;
      end
    end
  end

  // Count dropped detects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (drops_clear) begin
      drops <= '0;
    end else if (drop && (drops != 16'hFFFF)) begin
      drops <= drops + 1'b1;
    end
  end

endmodule
