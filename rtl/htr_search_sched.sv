// Search job scheduler
module htr_search_sched
  import htr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic search_en,
  input  logic [SLICES-1:0] slice_searching,

  input  logic job_push,
  input  logic [1:0] job_slice,
  input  logic [PICO_W-1:0] job_pico,
  input  logic job_mode,
  input  logic [CLK_W-1:0] job_base,
  input  logic [CLK_W-1:0] job_count,
  input  logic [COUNT_W-1:0] job_thresh,
  output logic [2:0] jobs_queued,
  output logic queue_full,
  output logic [SLICES-1:0] search_busy,
  output logic [SLICES-1:0] slice_active,

  input  logic done_valid,
  input  logic [1:0] done_slice,

  output logic [SLICES-1:0] srch_start,
  output logic [PICO_W-1:0] srch_pico,
  output logic srch_mode,
  output logic [CLK_W-1:0] srch_base,
  output logic [CLK_W-1:0] srch_count,
  output logic [COUNT_W-1:0] srch_thresh
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [1:0] slice;
    logic [PICO_W-1:0] pico;
    logic mode;
    logic [CLK_W-1:0] base;
    logic [CLK_W-1:0] count;
    logic [COUNT_W-1:0] thresh;
  } job_t;

  job_t [DEPTH-1:0] queue;
  job_t [DEPTH-1:0] queue_next;
  logic [DEPTH-1:0][1:0] entry_slice;
  job_t incoming;
  job_t picked;
  logic [2:0] fill;
  logic [2:0] fill_after_pick;
  logic [DEPTH-1:0] entry_valid;
  logic dispatch;
  logic [1:0] pick;
  logic [SLICES-1:0] running;
  logic [SLICES-1:0] slice_searching_q;

  assign incoming = {job_slice, job_pico, job_mode, job_base, job_count, job_thresh};

  for (genvar j = 0; j < DEPTH; j++) begin : gen_entry
    assign entry_valid[j] = fill > 3'(j);
    assign entry_slice[j] = queue[j].slice;
  end

  // Register the busy flags
  // A slice's flag arrives late in the cycle, so the pick reads it one cycle
  // old. It rises only after a start sent from here, while running holds the
  // slice, so a stale value can only delay a start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_searching_q <= '0;
    end else begin
      slice_searching_q <= slice_searching;
    end
  end

  // Pick the oldest startable job
  always_comb begin
    dispatch = 1'b0;
    pick = '0;
    for (int j = DEPTH - 1; j >= 0; j--) begin
      if (search_en && entry_valid[j] && !running[entry_slice[j]] && !slice_searching_q[entry_slice[j]]) begin
        dispatch = 1'b1;
        pick = 2'(j);
      end
    end
  end

  assign picked = queue[pick];
  assign fill_after_pick = fill - 3'(dispatch);

  // Close the gap and append
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      if (dispatch && (j >= int'(pick)) && (j < DEPTH - 1)) begin
        queue_next[j] = queue[j + 1];
      end else begin
        queue_next[j] = queue[j];
      end
      if (job_push && (fill_after_pick == 3'(j))) begin
        queue_next[j] = incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill_after_pick + 3'(job_push);
    end
  end

  assign jobs_queued = fill;
  assign queue_full = fill == 3'(DEPTH);

  // Track running jobs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (dispatch && (picked.slice == 2'(s))) begin
          running[s] <= 1'b1;
        end else if (done_valid && (done_slice == 2'(s))) begin
          running[s] <= 1'b0;
        end
      end
    end
  end

  assign search_busy = running;

  // Flag slices with work
  always_comb begin
    slice_active = running;
    for (int j = 0; j < DEPTH; j++) begin
      if (entry_valid[j]) begin
        slice_active[entry_slice[j]] = 1'b1;
      end
    end
  end

  // Drive the search bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srch_start <= '0;
      srch_pico <= '0;
      srch_mode <= 1'b0;
      srch_base <= '0;
      srch_count <= '0;
      srch_thresh <= '0;
    end else begin
      srch_start <= '0;
      if (dispatch) begin
        srch_start[picked.slice] <= 1'b1;
        srch_pico <= picked.pico;
        srch_mode <= picked.mode;
        srch_base <= picked.base;
        srch_count <= picked.count;
        srch_thresh <= picked.thresh;
      end
    end
  end

endmodule
