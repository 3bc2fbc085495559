// Search matcher
module htr_matcher
  import htr_pkg::*;
#(
  parameter int KERNELS = htr_pkg::HOP_KERNELS
) (
  input  logic clk,
  input  logic rst_n,
  output logic busy,

  // job, held by slice control until srch_ack
  input  logic srch_req,
  input  logic [5:0] srch_pico,
  input  logic srch_mode,
  input  logic [27:0] srch_base,
  input  logic [27:0] srch_count,
  input  logic [8:0] srch_thresh,
  output logic srch_ack,
  output logic srch_running,

  // piconet context
  output logic ctx_req,
  output logic [5:0] ctx_pico,
  input  logic ctx_valid,
  input  logic [27:0] ctx_addr,
  input  logic [27:0] ctx_offset,
  input  logic [1:0] ctx_state,
  input  logic [63:0] ctx_sync,
  input  logic [78:0] ctx_map,
  input  logic [6:0] ctx_n,
  input  logic ctx_adapted,

  // channel prediction for the allocator
  input  logic pred_req,
  input  logic [27:0] pred_addr,
  input  logic [27:0] pred_clk,
  input  logic [78:0] pred_map,
  input  logic [6:0] pred_n,
  input  logic pred_adapted,
  output logic pred_done,
  output logic [KERNELS*7-1:0] pred_chan,

  // hits from the slice hit buffer
  input  logic hit_valid,
  input  htr_pkg::hit_word_t hit_word,
  input  logic hit_urgent,
  output logic hit_ready,
  output logic hit_dropped,
  output logic [8:0] hit_fill,

  // host reads of the hit log and hypothesis store
  input  logic host_req,
  input  logic host_sel,
  input  logic [7:0] host_addr,
  output logic host_done,
  output logic [47:0] host_rdata,

  // survivor and done records
  output logic rec_valid,
  output logic [63:0] rec_data,
  input  logic rec_ready,

  input  logic bist_mode,

  // RAM wrapper ports
  output logic hit_ram_req,
  output logic hit_ram_we,
  output logic [7:0] hit_ram_addr,
  output logic [47:0] hit_ram_wdata,
  input  logic [47:0] hit_ram_rdata,
  output logic hyp_ram_req,
  output logic hyp_ram_we,
  output logic [7:0] hyp_ram_addr,
  output logic [31:0] hyp_ram_wdata,
  input  logic [31:0] hyp_ram_rdata
);

  // Two radix-4 steps of the reduction fit one stage at the slow corner.
  localparam int REDUCE_STAGES = 6;
  localparam int LINE = REDUCE_STAGES + 6;
  localparam int PAIRS = (KERNELS + 1) / 2;
  localparam int KERNEL_W = $clog2(KERNELS + 1);
  localparam logic [8:0] LOG_SIZE = 9'd256;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_CONTEXT,
    ST_PREPARE,
    ST_RUN,
    ST_DRAIN,
    ST_PREDICT,
    ST_FINISH
  } state_t;

  typedef enum logic [1:0] {
    RS_IDLE,
    RS_SCAN,
    RS_READ,
    RS_WAIT
  } result_state_t;

  // slot flags, from the port request to the last kernel stage
  typedef struct packed {
    logic check;
    logic start;
    logic report;
    logic predict;
    logic load;
    logic live;
    logic base;
  } slot_t;

  state_t state;
  result_state_t result_state;

  // Job
  logic [60:0] rec_body;
  logic job_refine;
  logic [PICO_W-1:0] job_pico;
  logic [COUNT_W-1:0] job_thresh;
  logic [CLK_W-1:0] job_total;
  logic accept;

  // Search context and the active context
  logic [ADDR_W-1:0] search_addr;
  logic [MAP_W-1:0] search_map;
  logic [CHAN_W-1:0] search_n;
  logic search_adapted;
  logic pred_active;
  logic context_start;
  logic context_ready;
  logic [ADDR_W-1:0] active_addr;
  logic [MAP_W-1:0] active_map;
  logic [CHAN_W-1:0] active_n;
  logic active_adapted;
  logic [6:0] active_e;
  logic [6:0] context_e;
  logic [4:0] active_c;
  logic [CHAN_W-1:0] context_modulus;
  logic [8:0] context_modulus_times_3;
  logic [9*CHAN_W-1:0] context_prefix;
  logic [4*CHAN_W-1:0] context_correction;

  // Hit log ring and hypothesis store
  logic [RAM_ADDR_W-1:0] log_write;
  logic [8:0] log_fill;
  logic [RAM_ADDR_W-1:0] lock_start;
  logic [8:0] lock_count;
  logic [8:0] store_count;
  logic [8:0] store_written;
  logic bist_seen;

  // Slot issue
  logic stream_active;
  logic [8:0] stream_left;
  logic [RAM_ADDR_W-1:0] stream_addr;
  logic first_token;
  logic flush_issued;
  logic report_outstanding;
  logic pred_issued;
  logic pred_hold;
  logic pred_wanted;
  logic start_ready;
  logic flush_ready;
  logic stream_want;
  logic stream_grant;
  logic issue_read;
  logic issue_start;
  logic issue_predict;
  logic issue_base;
  logic issue_load;
  slot_t issue_slot;
  slot_t issue_q [3];

  // Hypothesis loads
  logic shadow_free;
  logic shadow_full;
  logic load_active;
  logic [KERNEL_W-1:0] load_issued;
  logic [KERNEL_W-1:0] load_arrived;
  logic [CLK_W-1:0] hypotheses_left;
  logic load_live;
  logic refine_load;
  logic load_read_want;
  logic load_read_grant;
  logic load_start;
  logic base_issued;
  logic base_ready;
  logic sweep_item;
  logic sweep_loading;
  logic [CLK_W-1:0] sweep_offset;
  logic [CHAN_W-1:0] sweep_rem_79;
  logic [CHAN_W-1:0] sweep_rem_n;
  logic [RAM_ADDR_W-1:0] load_addr;
  logic fetched_valid;
  logic [CLK_W-1:0] fetched_offset;
  logic offset_shift;
  logic rem_shift;

  // Hit path
  slot_t line [LINE];
  logic [CHAN_W-1:0] chan_line [LINE];
  logic [CLK_W-1:0] clkn_line [REDUCE_STAGES];
  logic line_empty;
  logic [20:0] reduce_x;
  logic reduce_add_e;
  logic [CHAN_W-1:0] reduce_rem_79;
  logic [CHAN_W-1:0] reduce_rem_n;

  // Results
  logic report_go;
  logic [KERNEL_W-1:0] result_index;
  logic [8:0] report_left;
  logic [CLK_W-1:0] report_offset;
  logic [RAM_ADDR_W-1:0] report_addr;
  logic [COUNT_W-1:0] head_count;
  logic head_live;
  logic head_survives;
  logic result_shift;
  logic result_last;
  logic result_read_want;
  logic result_read_grant;
  logic result_q [3];
  logic record_free;
  logic survivor_emit;
  logic [CLK_W-1:0] survivor_offset;
  logic [SURVIVE_W-1:0] survivor_count;
  logic done_emit;

  // Store writes
  logic hyp_write_pending;
  logic [RAM_ADDR_W-1:0] hyp_write_addr;
  logic hyp_write_grant;

  // Host reads
  logic host_busy;
  logic host_hold;
  logic host_issue;
  logic host_sel_q;
  logic hit_host_grant;
  logic hyp_host_grant;
  logic host_q [2];

  // Hit writes
  logic hit_take;
  logic hit_drop;
  logic hit_write_want;
  logic hit_write_grant;

  // Select the prediction context or the job's
  assign active_addr = pred_active ? pred_addr : search_addr;
  assign active_map = pred_active ? pred_map : search_map;
  assign active_n = pred_active ? pred_n : search_n;
  assign active_adapted = pred_active ? pred_adapted : search_adapted;
  assign active_e = {active_addr[13], active_addr[11], active_addr[9], active_addr[7],
                     active_addr[5], active_addr[3], active_addr[1]};
  assign active_c = {active_addr[8], active_addr[6], active_addr[4], active_addr[2], active_addr[0]};

  htr_hop_context u_context (
    .clk(clk),
    .rst_n(rst_n),
    .start(context_start),
    .map(active_map),
    .n(active_n),
    .ready(context_ready),
    .modulus(context_modulus),
    .modulus_times_3(context_modulus_times_3),
    .prefix(context_prefix),
    .correction(context_correction)
  );

  // Decide the slot and the port requests of this cycle
  assign accept = state == ST_IDLE && !pred_wanted && srch_req && !bist_mode;
  assign pred_wanted = pred_req && !pred_hold && !bist_mode;
  assign refine_load = job_refine && load_active && load_issued != KERNEL_W'(KERNELS);
  assign load_read_want = state == ST_RUN && refine_load && load_live;
  assign issue_load = state == ST_RUN && refine_load && (!load_live || load_read_grant);
  assign issue_base = state == ST_RUN && !job_refine && !base_issued;
  assign load_start = state == ST_RUN && shadow_free && !load_active && !shadow_full && load_live
                      && (job_refine || base_ready);
  assign start_ready = state == ST_RUN && !stream_active && shadow_full && !report_outstanding && !pred_wanted;
  assign flush_ready = state == ST_RUN && !stream_active && !shadow_full && !load_active && !load_live
                       && (job_refine || base_ready) && !flush_issued && !report_outstanding && !pred_wanted;
  assign stream_want = (stream_active || (start_ready && lock_count != 9'd0)) && !refine_load;
  assign issue_read = stream_want && stream_grant;
  assign issue_start = (start_ready && (lock_count == 9'd0 || stream_grant)) || flush_ready;
  assign issue_predict = state == ST_PREDICT && !pred_issued;

  assign host_issue = host_req && !host_busy && !host_hold;
  assign hit_take = hit_valid && !hit_ready && !bist_mode;
  assign hit_drop = hit_take && log_fill == LOG_SIZE;
  assign hit_write_want = hit_take && log_fill != LOG_SIZE;
  assign result_read_want = result_state == RS_READ;

  // Arbitrate the hit log port: host, full buffer, matcher, then other writes
  always_comb begin
    hit_host_grant = 1'b0;
    hit_write_grant = 1'b0;
    stream_grant = 1'b0;
    if (!bist_mode) begin
      if (host_issue && !host_sel) begin
        hit_host_grant = 1'b1;
      end else if (hit_write_want && hit_urgent) begin
        hit_write_grant = 1'b1;
      end else if (stream_want) begin
        stream_grant = 1'b1;
      end else if (hit_write_want) begin
        hit_write_grant = 1'b1;
      end
    end
  end

  // Arbitrate the store port: host, loads, survivor reads, then writes
  always_comb begin
    hyp_host_grant = 1'b0;
    load_read_grant = 1'b0;
    result_read_grant = 1'b0;
    hyp_write_grant = 1'b0;
    if (!bist_mode) begin
      if (host_issue && host_sel) begin
        hyp_host_grant = 1'b1;
      end else if (load_read_want) begin
        load_read_grant = 1'b1;
      end else if (result_read_want) begin
        result_read_grant = 1'b1;
      end else if (hyp_write_pending) begin
        hyp_write_grant = 1'b1;
      end
    end
  end

  // Register the hit log port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ram_req <= 1'b0;
      hit_ram_we <= 1'b0;
    end else begin
      hit_ram_req <= hit_host_grant || hit_write_grant || issue_read;
      hit_ram_we <= hit_write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_host_grant) begin
      hit_ram_addr <= host_addr;
    end else if (hit_write_grant) begin
      hit_ram_addr <= log_write;
    end else if (issue_read) begin
      hit_ram_addr <= stream_active ? stream_addr : lock_start;
    end
    if (hit_write_grant) begin
      hit_ram_wdata <= hit_word;
    end
  end

  // Register the store port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_ram_req <= 1'b0;
      hyp_ram_we <= 1'b0;
    end else begin
      hyp_ram_req <= hyp_host_grant || load_read_grant || result_read_grant || hyp_write_grant;
      hyp_ram_we <= hyp_write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (hyp_host_grant) begin
      hyp_ram_addr <= host_addr;
    end else if (load_read_grant) begin
      hyp_ram_addr <= load_addr;
    end else if (result_read_grant) begin
      hyp_ram_addr <= report_addr;
    end else if (hyp_write_grant) begin
      hyp_ram_addr <= hyp_write_addr;
    end
  end

  // Answer a host read in the cycle its word leaves the RAM wrapper
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy <= 1'b0;
      host_hold <= 1'b0;
      host_done <= 1'b0;
      host_q[0] <= 1'b0;
      host_q[1] <= 1'b0;
    end else begin
      host_q[0] <= host_issue;
      host_q[1] <= host_q[0];
      host_done <= host_q[1];
      host_hold <= host_done;
      if (host_issue) begin
        host_busy <= 1'b1;
      end else if (host_done) begin
        host_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_issue) begin
      host_sel_q <= host_sel;
    end
  end

  assign host_rdata = host_sel_q ? {16'h0000, hyp_ram_rdata} : hit_ram_rdata;

  // Take hits into the log or drop them when it is full
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
      hit_dropped <= 1'b0;
    end else begin
      hit_ready <= hit_drop || hit_write_grant;
      hit_dropped <= hit_drop;
    end
  end

  // Main sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      srch_ack <= 1'b0;
      srch_running <= 1'b0;
      ctx_req <= 1'b0;
      pred_active <= 1'b0;
      context_start <= 1'b0;
      pred_issued <= 1'b0;
      pred_hold <= 1'b0;
      log_write <= '0;
      log_fill <= '0;
      store_count <= '0;
      bist_seen <= 1'b0;
    end else begin
      srch_ack <= 1'b0;
      context_start <= 1'b0;
      pred_hold <= pred_done;
      bist_seen <= bist_mode;

      // Count hits written and hits freed
      if (done_emit) begin
        log_fill <= log_fill - lock_count + {8'd0, hit_write_grant};
      end else if (hit_write_grant) begin
        log_fill <= log_fill + 9'd1;
      end
      if (hit_write_grant) begin
        log_write <= log_write + 8'd1;
      end

      case (state)
        ST_IDLE: begin
          if (pred_wanted) begin
            pred_active <= 1'b1;
            context_start <= 1'b1;
            state <= ST_PREPARE;
          end else if (accept) begin
            srch_ack <= 1'b1;
            srch_running <= 1'b1;
            ctx_req <= 1'b1;
            state <= ST_CONTEXT;
          end
        end

        ST_CONTEXT: begin
          if (ctx_valid) begin
            ctx_req <= 1'b0;
            pred_active <= 1'b0;
            context_start <= 1'b1;
            state <= ST_PREPARE;
          end
        end

        ST_PREPARE: begin
          if (context_ready && !context_start) begin
            pred_issued <= 1'b0;
            state <= pred_active ? ST_PREDICT : ST_RUN;
          end
        end

        ST_RUN: begin
          if (flush_issued && !report_outstanding && result_state == RS_IDLE) begin
            state <= ST_FINISH;
          end else if (pred_wanted && !stream_active) begin
            state <= ST_DRAIN;
          end
        end

        // Empty the pipeline, because a slot uses the context in several stages
        ST_DRAIN: begin
          if (!load_active && issue_q[0] == '0 && issue_q[1] == '0 && issue_q[2] == '0 && line_empty) begin
            pred_active <= 1'b1;
            context_start <= 1'b1;
            state <= ST_PREPARE;
          end
        end

        ST_PREDICT: begin
          if (issue_predict) begin
            pred_issued <= 1'b1;
          end
          if (pred_done) begin
            if (srch_running) begin
              pred_active <= 1'b0;
              context_start <= 1'b1;
              state <= ST_PREPARE;
            end else begin
              state <= ST_IDLE;
            end
          end
        end

        ST_FINISH: begin
          if (done_emit) begin
            srch_running <= 1'b0;
            store_count <= store_written;
            state <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase

      // Empty the log and the store when memory BIST ends
      if (bist_seen && !bist_mode) begin
        log_write <= '0;
        log_fill <= '0;
        store_count <= '0;
      end
    end
  end

  // Capture the job and lock the hits present at its start
  always_ff @(posedge clk) begin
    if (accept) begin
      job_refine <= srch_mode;
      job_pico <= srch_pico;
      job_thresh <= srch_thresh;
      job_total <= srch_mode ? {19'd0, store_count} : srch_count;
      lock_start <= log_write - log_fill[7:0];
      lock_count <= log_fill;
    end
    if (state == ST_CONTEXT && ctx_valid) begin
      search_addr <= ctx_addr;
      search_map <= ctx_map;
      search_n <= ctx_n;
      search_adapted <= ctx_adapted;
    end
  end

  assign ctx_pico = job_pico;

  // Issue one slot a cycle
  assign issue_slot.check = issue_read;
  assign issue_slot.start = issue_start;
  assign issue_slot.report = issue_start && !first_token;
  assign issue_slot.predict = issue_predict;
  assign issue_slot.load = issue_load;
  assign issue_slot.live = issue_load && load_live;
  assign issue_slot.base = issue_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      first_token <= 1'b1;
      flush_issued <= 1'b0;
      report_outstanding <= 1'b0;
      base_issued <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        issue_q[i] <= '0;
      end
    end else begin
      issue_q[0] <= issue_slot;
      issue_q[1] <= issue_q[0];
      issue_q[2] <= issue_q[1];

      if (state == ST_CONTEXT) begin
        first_token <= 1'b1;
        flush_issued <= 1'b0;
        report_outstanding <= 1'b0;
        base_issued <= 1'b0;
        stream_active <= 1'b0;
      end

      if (issue_base) begin
        base_issued <= 1'b1;
      end

      // Advance the hit stream of the pass
      if (start_ready && issue_start) begin
        stream_active <= lock_count > 9'd1;
      end else if (stream_active && issue_read && stream_left == 9'd1) begin
        stream_active <= 1'b0;
      end

      if (issue_start) begin
        first_token <= 1'b0;
      end
      if (flush_ready) begin
        flush_issued <= 1'b1;
      end
      if (issue_slot.report) begin
        report_outstanding <= 1'b1;
      end else if (result_shift && result_last) begin
        report_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_ready && issue_start) begin
      stream_left <= lock_count - 9'd1;
      stream_addr <= lock_start + 8'd1;
    end else if (stream_active && issue_read) begin
      stream_left <= stream_left - 9'd1;
      stream_addr <= stream_addr + 8'd1;
    end
  end

  // Select the value to reduce, two cycles after the port request. The
  // selects are kept apart from the slot flags to keep their fanout low.
  logic select_hit;
  logic select_predict;
  logic select_base;
  logic select_live;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_hit <= 1'b0;
      select_predict <= 1'b0;
      select_base <= 1'b0;
      select_live <= 1'b0;
    end else begin
      select_hit <= issue_q[1].check;
      select_predict <= issue_q[1].predict;
      select_base <= issue_q[1].base;
      select_live <= issue_q[1].live;
    end
  end

  assign reduce_x = ({21{select_hit}} & hit_ram_rdata[27:7])
                    | ({21{select_predict}} & pred_clk[27:7])
                    | ({21{select_base}} & sweep_offset[27:7])
                    | ({21{select_live}} & hyp_ram_rdata[27:7]);
  assign reduce_add_e = select_hit || select_predict;

  // Hold the address term in a register, because the prediction select fans out widely
  always_ff @(posedge clk) begin
    context_e <= active_e;
  end

  htr_clk_reduce #(
    .STAGES(REDUCE_STAGES)
  ) u_reduce (
    .clk(clk),
    .x(reduce_x),
    .add_e(reduce_add_e),
    .e(context_e),
    .modulus(context_modulus),
    .modulus_times_3(context_modulus_times_3),
    .rem_79(reduce_rem_79),
    .rem_n(reduce_rem_n)
  );

  // Delay the slot beside the reduction and on to the last kernel stage
  slot_t read_slot;
  logic [CLK_W-1:0] read_clkn;
  logic [PICO_W-1:0] read_pico;
  assign read_pico = hit_ram_rdata[CLK_W+CHAN_W+:PICO_W];
  assign read_clkn = issue_q[2].predict ? pred_clk : hit_ram_rdata[CLK_W-1:0];

  always_comb begin
    read_slot = issue_q[2];
    read_slot.check = issue_q[2].check && read_pico == job_pico;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LINE; i++) begin
        line[i] <= '0;
      end
    end else begin
      line[0] <= read_slot;
      for (int i = 1; i < LINE; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    clkn_line[0] <= read_clkn;
    for (int i = 1; i < REDUCE_STAGES; i++) begin
      clkn_line[i] <= clkn_line[i-1];
    end
    chan_line[0] <= hit_ram_rdata[CLK_W+:CHAN_W];
    for (int i = 1; i < LINE; i++) begin
      chan_line[i] <= chan_line[i-1];
    end
  end

  always_comb begin
    line_empty = 1'b1;
    for (int i = 0; i < LINE; i++) begin
      if (line[i] != '0) begin
        line_empty = 1'b0;
      end
    end
  end

  // Register the hit once per pair of kernels. The copies are kept, because
  // synthesis would otherwise merge them into one register driving every kernel.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [CLK_W-1:0] clkn;
    logic [CHAN_W-1:0] rem_79;
    logic [CHAN_W-1:0] rem_n;
    logic predict;
    logic swap;
    logic check;
    logic start;
    logic [CHAN_W-1:0] chan;
    logic [CHAN_W-1:0] modulus;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        predict <= 1'b0;
        swap <= 1'b0;
        check <= 1'b0;
        start <= 1'b0;
      end else begin
        predict <= line[REDUCE_STAGES-2].predict;
        swap <= line[REDUCE_STAGES-2].start;
        check <= line[LINE-1].check;
        start <= line[LINE-1].start;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (line[REDUCE_STAGES-1].check || line[REDUCE_STAGES-1].predict) begin
        clkn <= clkn_line[REDUCE_STAGES-1];
        rem_79 <= reduce_rem_79;
        rem_n <= reduce_rem_n;
      end
      if (line[LINE-1].check) begin
        chan <= chan_line[LINE-1];
      end
      modulus <= context_modulus;
    end
  end

  // Load the next hypotheses while a pass runs
  assign offset_shift = sweep_item || fetched_valid;
  assign rem_shift = sweep_item || line[REDUCE_STAGES-1].load;

  // Fill a sweep's load bank in KERNELS consecutive cycles, and keep a flag of
  // the hypotheses left, so the wide counter stays off the shift enables.
  // The flag stays low once it falls, so a sweep whose count is not a whole
  // number of passes fills its last pass and stops. The counter runs on below
  // zero through that pass, which the done record relies on.
  assign sweep_item = sweep_loading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_free <= 1'b1;
      shadow_full <= 1'b0;
      load_active <= 1'b0;
      load_live <= 1'b0;
      sweep_loading <= 1'b0;
      base_ready <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      fetched_valid <= issue_q[2].load;
      if (state == ST_CONTEXT) begin
        load_live <= job_total != '0;
      end else if (sweep_item || (issue_load && load_live)) begin
        load_live <= load_live && (hypotheses_left != CLK_W'(1));
      end
      if (state == ST_CONTEXT) begin
        sweep_loading <= 1'b0;
      end else if (load_start && !job_refine) begin
        sweep_loading <= 1'b1;
      end else if (load_issued == KERNEL_W'(KERNELS - 1)) begin
        sweep_loading <= 1'b0;
      end
      if (state == ST_CONTEXT) begin
        shadow_free <= 1'b1;
        shadow_full <= 1'b0;
        load_active <= 1'b0;
        base_ready <= 1'b0;
      end else begin
        if (line[REDUCE_STAGES-1].base) begin
          base_ready <= 1'b1;
        end
        if (load_start) begin
          shadow_free <= 1'b0;
          load_active <= 1'b1;
        end else if (g_pair[0].swap) begin
          shadow_free <= 1'b1;
        end
        if (start_ready && issue_start) begin
          shadow_full <= 1'b0;
        end else if (rem_shift && load_arrived == KERNEL_W'(KERNELS - 1)) begin
          load_active <= 1'b0;
          shadow_full <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_CONTEXT) begin
      hypotheses_left <= job_total;
      load_addr <= '0;
    end else begin
      if (sweep_item || (issue_load && load_live)) begin
        hypotheses_left <= hypotheses_left - CLK_W'(1);
      end
      if (load_read_grant) begin
        load_addr <= load_addr + 8'd1;
      end
    end

    if (load_start) begin
      load_issued <= '0;
      load_arrived <= '0;
    end else begin
      if (sweep_item || issue_load) begin
        load_issued <= load_issued + KERNEL_W'(1);
      end
      if (rem_shift) begin
        load_arrived <= load_arrived + KERNEL_W'(1);
      end
    end

    if (issue_q[2].load) begin
      fetched_offset <= issue_q[2].live ? hyp_ram_rdata[CLK_W-1:0] : '0;
    end
  end

  // Step the sweep offset and its remainders without a reduction
  logic [7:0] rem_79_plus;
  logic [7:0] rem_n_plus;
  assign rem_79_plus = {1'b0, sweep_rem_79} + 8'd16;
  assign rem_n_plus = {1'b0, sweep_rem_n} + 8'd16;

  always_ff @(posedge clk) begin
    if (accept) begin
      sweep_offset <= srch_base;
    end else if (sweep_item) begin
      sweep_offset <= sweep_offset + CLK_W'(1);
    end

    if (line[REDUCE_STAGES-1].base) begin
      sweep_rem_79 <= reduce_rem_79;
      sweep_rem_n <= reduce_rem_n;
    end else if (sweep_item && sweep_offset[6:0] == 7'h7F) begin
      if (&sweep_offset[CLK_W-1:7]) begin
        sweep_rem_79 <= '0;
        sweep_rem_n <= '0;
      end else begin
        sweep_rem_79 <= (rem_79_plus >= 8'd79) ? 7'(rem_79_plus - 8'd79) : rem_79_plus[6:0];
        sweep_rem_n <= (rem_n_plus >= {1'b0, context_modulus}) ? 7'(rem_n_plus - {1'b0, context_modulus}) : rem_n_plus[6:0];
      end
    end
  end

  // Kernel array
  logic [CLK_W-1:0] offset_chain [KERNELS+1];
  logic [CHAN_W-1:0] rem_79_chain [KERNELS+1];
  logic [CHAN_W-1:0] rem_n_chain [KERNELS+1];
  logic [COUNT_W-1:0] count_chain [KERNELS+1];

  assign offset_chain[0] = job_refine ? fetched_offset : sweep_offset;
  assign rem_79_chain[0] = job_refine ? reduce_rem_79 : sweep_rem_79;
  assign rem_n_chain[0] = job_refine ? reduce_rem_n : sweep_rem_n;
  assign count_chain[0] = '0;

  for (genvar k = 0; k < KERNELS; k++) begin : g_kernel
    htr_hop_kernel #(
      .INDEX(k)
    ) u_kernel (
      .clk(clk),
      .ctx_a(active_addr[27:23]),
      .ctx_b(active_addr[22:19]),
      .ctx_c(active_c),
      .ctx_d(active_addr[18:10]),
      .ctx_map(active_map),
      .ctx_n(g_pair[k/2].modulus),
      .ctx_adapted(active_adapted),
      .ctx_prefix(context_prefix),
      .ctx_correction(context_correction),
      .hit_clkn(g_pair[k/2].clkn),
      .hit_rem_79(g_pair[k/2].rem_79),
      .hit_rem_n(g_pair[k/2].rem_n),
      .bank_swap(g_pair[k/2].swap),
      .bank_predict(g_pair[k/2].predict),
      .check_valid(g_pair[k/2].check),
      .check_start(g_pair[k/2].start),
      .check_chan(g_pair[k/2].chan),
      .load_offset_shift(offset_shift),
      .load_offset_in(offset_chain[k]),
      .load_offset_out(offset_chain[k+1]),
      .load_rem_shift(rem_shift),
      .load_rem_79_in(rem_79_chain[k]),
      .load_rem_n_in(rem_n_chain[k]),
      .load_rem_79_out(rem_79_chain[k+1]),
      .load_rem_n_out(rem_n_chain[k+1]),
      .result_shift(result_shift),
      .result_in(count_chain[k]),
      .result_out(count_chain[k+1]),
      .chan(pred_chan[CHAN_W*k+:CHAN_W])
    );
  end

  // Answer a prediction when its slot leaves the last channel stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_done <= 1'b0;
      report_go <= 1'b0;
    end else begin
      pred_done <= line[LINE-1].predict;
      report_go <= line[LINE-1].start && line[LINE-1].report;
    end
  end

  // Report the counts of a finished pass, first loaded first
  assign head_count = count_chain[KERNELS];
  assign head_live = !job_refine || report_left != 9'd0;
  assign head_survives = head_live && head_count >= job_thresh;
  assign record_free = !rec_valid || rec_ready;
  assign result_last = result_index == KERNEL_W'(KERNELS - 1);
  assign survivor_emit = (result_state == RS_SCAN && head_survives && !job_refine && record_free && !hyp_write_pending)
                         || (result_state == RS_WAIT && result_q[2]);
  assign result_shift = (result_state == RS_SCAN && !head_survives) || survivor_emit;
  assign done_emit = state == ST_FINISH && record_free && !hyp_write_pending;

  // Take the offset from the sweep counter or the store, raising a refined survival count
  always_comb begin
    if (job_refine) begin
      survivor_offset = hyp_ram_rdata[CLK_W-1:0];
      if (hyp_ram_rdata[HYP_WORD_W-1:CLK_W] == 4'hF) begin
        survivor_count = 4'hF;
      end else begin
        survivor_count = hyp_ram_rdata[HYP_WORD_W-1:CLK_W] + 4'd1;
      end
    end else begin
      survivor_offset = report_offset;
      survivor_count = 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_state <= RS_IDLE;
      for (int i = 0; i < 3; i++) begin
        result_q[i] <= 1'b0;
      end
    end else begin
      result_q[0] <= result_read_grant;
      result_q[1] <= result_q[0];
      result_q[2] <= result_q[1];
      case (result_state)
        RS_IDLE: begin
          if (report_go) begin
            result_state <= RS_SCAN;
          end
        end
        RS_SCAN: begin
          if (result_shift && result_last) begin
            result_state <= RS_IDLE;
          end else if (head_survives && job_refine && record_free && !hyp_write_pending) begin
            result_state <= RS_READ;
          end
        end
        RS_READ: begin
          if (result_read_grant) begin
            result_state <= RS_WAIT;
          end
        end
        RS_WAIT: begin
          if (result_q[2]) begin
            result_state <= result_last ? RS_IDLE : RS_SCAN;
          end
        end
        default: begin
          result_state <= RS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      report_offset <= srch_base;
      report_left <= store_count;
      report_addr <= '0;
    end else if (result_shift && head_live) begin
      report_offset <= report_offset + CLK_W'(1);
      report_left <= report_left - 9'd1;
      report_addr <= report_addr + 8'd1;
    end

    if (state == ST_CONTEXT) begin
      store_written <= '0;
    end else if (survivor_emit && !store_written[8]) begin
      store_written <= store_written + 9'd1;
    end

    if (report_go) begin
      result_index <= '0;
    end else if (result_shift) begin
      result_index <= result_index + KERNEL_W'(1);
    end
  end

  // Queue survivor writes to the store, while fewer than 256 are stored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_write_pending <= 1'b0;
    end else if (survivor_emit && !store_written[8]) begin
      hyp_write_pending <= 1'b1;
    end else if (hyp_write_grant) begin
      hyp_write_pending <= 1'b0;
    end
  end

  // The write data waits in the port register, which no other access uses.
  always_ff @(posedge clk) begin
    if (survivor_emit) begin
      hyp_write_addr <= store_written[7:0];
      hyp_ram_wdata <= {survivor_count, survivor_offset};
    end
  end

  // Send survivor and done records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (survivor_emit || done_emit) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  // Register the record below the type bits that both kinds share
  // Synthesis would replace a register of the constant bits with a tie cell,
  // which leaves the equivalence check without a partner for it.
  always_ff @(posedge clk) begin
    if (survivor_emit) begin
      rec_body <= {EVT_SURVIVOR[0], 2'b00, job_pico, head_count, survivor_count, 11'd0, survivor_offset};
    end else if (done_emit) begin
      // Count the hypotheses loaded, modulo 2^28, so a sweep gives its count rounded up to whole passes
      rec_body <= {EVT_SEARCH_DONE[0], 2'b00, job_pico, store_written, 15'd0, job_total - hypotheses_left};
    end
  end

  assign rec_data = {EVT_SURVIVOR[3:1], rec_body};

  assign hit_fill = log_fill;

  // Keep the unit clock running while anything is in motion
  assign busy = state != ST_IDLE || result_state != RS_IDLE || host_busy || host_done
                || hit_ready || hit_ram_req || hyp_ram_req || hyp_write_pending || rec_valid
                || issue_q[0] != '0 || issue_q[1] != '0 || issue_q[2] != '0 || !line_empty
                || load_active || fetched_valid || report_go || pred_done || srch_ack || bist_seen;

  // Rules of the search core
  assert property (@(posedge clk) disable iff (!rst_n) log_fill <= LOG_SIZE);
  assert property (@(posedge clk) disable iff (!rst_n) !(result_shift && g_pair[0].start));
  assert property (@(posedge clk) disable iff (!rst_n) !(offset_shift && g_pair[0].swap));
  assert property (@(posedge clk) disable iff (!rst_n) !(rem_shift && g_pair[0].swap));

endmodule
