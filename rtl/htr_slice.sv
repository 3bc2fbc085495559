// Ongara-HTR slice
module htr_slice
  import htr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out,

  input  logic [31:0] lane_i,
  input  logic [31:0] lane_q,
  input  logic [3:0] lane_stb,
  output logic [27:0] tune_chan,
  output logic [3:0] tune_load,

  input  logic [27:0] time_clkn,
  input  logic [10:0] time_sample,
  input  logic [5:0] time_cycle,
  input  logic time_tick,

  input  logic cfg_valid,
  input  logic cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic cfg_track_en,
  output logic cfg_done,
  output logic cfg_err,
  output logic [31:0] cfg_rdata,

  input  logic srch_start,
  input  logic [5:0] srch_pico,
  input  logic srch_mode,
  input  logic [27:0] srch_base,
  input  logic [27:0] srch_count,
  input  logic [8:0] srch_thresh,
  output logic srch_busy,

  output logic det_valid,
  output logic [63:0] det_data,
  input  logic det_credit,
  output logic det_busy,

  input  logic bist_mode,
  input  logic bist_valid,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  input  logic bist_clear,
  output logic [2:0] bist_fail
);

  // input registers
  logic [7:0] sample_i [4];
  logic [7:0] sample_q [4];
  logic [3:0] sample_valid;
  timestamp_t now;
  logic tick_ahead;
  logic [4:0] reset_age;
  logic reset_held;
  logic tick;
  logic window_start;
  logic window_load;
  logic cfg_valid_q;
  logic cfg_start;
  logic cfg_we_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic track_en;
  logic [3:0] alloc_tune_load;
  logic srch_start_q;
  logic srch_open;
  logic [5:0] srch_pico_q;
  logic srch_mode_q;
  logic [27:0] srch_base_q;
  logic [27:0] srch_count_q;
  logic [8:0] srch_thresh_q;
  logic det_credit_q;
  logic bist_mode_q;
  logic bist_valid_q;
  logic bist_we_q;
  logic [7:0] bist_addr_q;
  logic bist_data_q;
  logic bist_check_q;
  logic bist_clear_q;

  // unit clocks
  logic [3:0] lane_gclk;
  logic match_gclk;
  logic table_gclk;
  logic alloc_gclk;

  // lanes
  logic [3:0] lane_gate_enable;
  logic [3:0] lane_busy;
  logic [3:0] lane_det_pending;
  logic [3:0] lane_hit_pending;
  logic [3:0] lane_det_take;
  logic [3:0] lane_hit_take;
  logic [PICO_W-1:0] lane_rec_pico [4];
  logic [CHAN_W-1:0] lane_rec_chan [4];
  logic [MARGIN_W-1:0] lane_rec_margin [4];
  timestamp_t lane_rec_stamp [4];
  logic [CLK_W-1:0] lane_rec_clkn [4];
  logic [SAMPLE_W-1:0] lane_rec_sample [4];

  // allocator
  logic [3:0] assign_active;
  logic [3:0] assign_listen;
  logic [PICO_W-1:0] assign_pico [4];
  logic [63:0] assign_sync [4];
  logic [3:0] assign_clear;
  logic alloc_busy;
  logic alloc_lock;
  logic alloc_ctx_req;
  logic [PICO_W-1:0] alloc_ctx_pico;
  logic alloc_ctx_valid;
  logic pred_req;
  logic [ADDR_W-1:0] pred_addr;
  logic [CLK_W-1:0] pred_clk;
  logic [MAP_W-1:0] pred_map;
  logic [6:0] pred_n;
  logic pred_adapted;
  logic pred_done;
  logic [HOP_KERNELS*CHAN_W-1:0] pred_chan;
  logic [SAMPLE_W-1:0] samples_last;
  logic [SAMPLE_W-1:0] samples_next;
  logic phase_req;
  logic [PICO_W-1:0] phase_pico;
  logic [SAMPLE_W-1:0] phase_value;
  logic phase_step;
  logic phase_back;
  logic phase_ack;

  // slice control
  logic func_hold;
  logic [6:0] threshold;
  logic [CHAN_W-1:0] listen_chan [4];
  logic [1:0] staged_valid;
  logic [PICO_W-1:0] staged_pico [2];
  logic [MAP_W-1:0] staged_map [2];
  logic [6:0] staged_n [2];
  logic [CLK_W-1:0] staged_instant [2];
  logic staged_push;
  logic [PICO_W-1:0] staged_push_pico;
  logic commit_pending;
  logic commit_req;
  logic [PICO_W-1:0] commit_pico;
  logic [MAP_W-1:0] commit_map;
  logic [6:0] commit_n;
  logic commit_ack;
  logic table_req;
  logic table_we;
  logic [7:0] table_addr;
  logic [63:0] table_wdata;
  logic table_done;
  logic [63:0] table_rdata;
  logic table_busy;

  // table contexts
  logic match_ctx_req;
  logic [PICO_W-1:0] match_ctx_pico;
  logic match_ctx_valid;
  logic [ADDR_W-1:0] ctx_addr;
  logic [CLK_W-1:0] ctx_offset;
  logic [1:0] ctx_state;
  logic [63:0] ctx_sync;
  logic [MAP_W-1:0] ctx_map;
  logic [6:0] ctx_n;
  logic ctx_adapted;
  logic [SAMPLE_W-1:0] ctx_phase;

  // matcher
  logic match_busy;
  logic match_srch_req;
  logic match_srch_ack;
  logic match_srch_running;
  logic hit_valid;
  hit_word_t hit_word;
  logic hit_urgent;
  logic hit_ready;
  logic hit_dropped;
  logic [8:0] hit_fill;
  logic hit_buffer_drop;
  logic hit_buffer_busy;
  logic match_host_req;
  logic match_host_sel;
  logic [7:0] match_host_addr;
  logic match_host_done;
  logic [47:0] match_host_rdata;
  logic rec_valid;
  logic [63:0] rec_data;
  logic rec_ready;
  logic det_drop;

  // memories
  logic pico_ram_req;
  logic pico_ram_we;
  logic [7:0] pico_ram_addr;
  logic [63:0] pico_ram_wdata;
  logic [63:0] pico_ram_rdata;
  logic hit_ram_req;
  logic hit_ram_we;
  logic [7:0] hit_ram_addr;
  logic [47:0] hit_ram_wdata;
  logic [47:0] hit_ram_rdata;
  logic hyp_ram_req;
  logic hyp_ram_we;
  logic [7:0] hyp_ram_addr;
  logic [31:0] hyp_ram_wdata;
  logic [31:0] hyp_ram_rdata;
  logic ram_hold;
  logic ram_bist_en;
  logic ram_bist_men;
  logic ram_bist_we;
  logic [7:0] ram_bist_addr;
  logic ram_bist_data;

  // Leave the chains open, scan insertion connects them
  assign scan_out = 3'b000;

  // Register every input next to its pin
  // time_tick marks the last cycle of a half slot, so tick marks the first
  // cycle of the next one as seen in now.
  // window_start is tick in a cycle whose now.clkn ends in four zero bits,
  // and window_load is window_start while track_en is set. Both are taken
  // from the pins that load tick_ahead, now and track_en, so each equals
  // that function of the registers in every cycle; the allocator's group
  // clock gates then take their enables from a register (the twelfth-pass
  // run record: the same enable built from track_en ran through seven
  // logic levels into those gates).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 4'd0;
      now <= '0;
      tick_ahead <= 1'b0;
      tick <= 1'b0;
      window_start <= 1'b0;
      window_load <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_start <= 1'b0;
      track_en <= 1'b0;
      srch_start_q <= 1'b0;
      det_credit_q <= 1'b0;
      bist_mode_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_addr_q <= 8'd0;
      bist_data_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      sample_valid <= lane_stb & {4{track_en}};
      now <= {time_clkn, time_sample, time_cycle};
      tick_ahead <= time_tick;
      tick <= tick_ahead;
      window_start <= tick_ahead & (time_clkn[3:0] == 4'd0);
      window_load <= tick_ahead & (time_clkn[3:0] == 4'd0) & cfg_track_en;
      cfg_valid_q <= cfg_valid;
      cfg_start <= cfg_valid_q;
      track_en <= cfg_track_en;
      srch_start_q <= srch_start;
      det_credit_q <= det_credit;
      bist_mode_q <= bist_mode;
      bist_valid_q <= bist_valid;
      bist_we_q <= bist_we;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
    end
  end

  // Count the edges of the core reset
  // The table's sequencer keeps no reset, so that a sequence that has
  // started runs to its end. After five edges in reset every write sequence
  // has ended, and the sequencer and the commit select are cleared, so that
  // they leave reset known from any power-up state.
  always_ff @(posedge clk) begin
    reset_age <= {reset_age[3:0], ~rst_n};
  end

  assign reset_held = &reset_age;

  // Hold the search fields from srch_start until the matcher takes the job
  // The bus may carry another slice's job in the next cycle, so the fields
  // follow it while no job is pending and stop on the pin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srch_open <= 1'b1;
    end else if (srch_start) begin
      srch_open <= 1'b0;
    end else if (match_srch_ack) begin
      srch_open <= 1'b1;
    end
  end

  // Load the data fields under registered enables
  // The top holds the register bus through an access, so its fields load a
  // cycle after cfg_valid and slice control starts a cycle later.
  always_ff @(posedge clk) begin
    if (track_en) begin
      for (int l = 0; l < 4; l++) begin
        sample_i[l] <= lane_i[8*l +: 8];
        sample_q[l] <= lane_q[8*l +: 8];
      end
    end
    if (cfg_valid_q) begin
      cfg_we_q <= cfg_we;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
    if (srch_open) begin
      srch_pico_q <= srch_pico;
      srch_mode_q <= srch_mode;
      srch_base_q <= srch_base;
      srch_count_q <= srch_count;
      srch_thresh_q <= srch_thresh;
    end
  end

  // Take the half-slot length at every tick
  // The top opens the slice clock for three cycles at every tick, so the
  // length is taken also while the slice is otherwise stopped. The length
  // is reset with the table sequencer rather than by rst_n, because the
  // table arbiter takes a phase write's value, which is built from it, in
  // the edge at which the reset may fall.
  always_ff @(posedge clk) begin
    if (reset_held) begin
      samples_last <= SAMPLE_W'(1249);
    end else if (tick_ahead) begin
      samples_last <= now.sample;
    end
  end

  // Show the length that samples_last holds in the next cycle
  assign samples_next = tick_ahead ? now.sample : samples_last;

  // Control, registers and unit clock gates
  htr_slice_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .reset_held(reset_held),
    .test_mode(test_mode),
    .cfg_valid(cfg_start),
    .cfg_we(cfg_we_q),
    .cfg_addr(cfg_addr_q),
    .cfg_wdata(cfg_wdata_q),
    .cfg_done(cfg_done),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .srch_start(srch_start_q),
    .srch_busy(srch_busy),
    .clkn(now.clkn),
    .func_hold(func_hold),
    .threshold(threshold),
    .listen_chan(listen_chan),
    .staged_valid(staged_valid),
    .staged_pico(staged_pico),
    .staged_map(staged_map),
    .staged_n(staged_n),
    .staged_instant(staged_instant),
    .staged_push(staged_push),
    .staged_push_pico(staged_push_pico),
    .commit_pending(commit_pending),
    .alloc_lock(alloc_lock),
    .commit_req(commit_req),
    .commit_pico(commit_pico),
    .commit_map(commit_map),
    .commit_n(commit_n),
    .commit_ack(commit_ack),
    .table_req(table_req),
    .table_we(table_we),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata),
    .match_srch_req(match_srch_req),
    .match_srch_ack(match_srch_ack),
    .match_srch_running(match_srch_running),
    .match_host_req(match_host_req),
    .match_host_sel(match_host_sel),
    .match_host_addr(match_host_addr),
    .match_host_done(match_host_done),
    .match_host_rdata(match_host_rdata),
    .hit_fill(hit_fill),
    .hit_drop_buffer(hit_buffer_drop),
    .hit_drop_log(hit_ready & hit_dropped),
    .det_drop(det_drop),
    .lane_gate_enable(lane_gate_enable),
    .match_busy(match_busy),
    .match_pred_req(pred_req),
    .match_hit_valid(hit_valid),
    .match_ctx_req(match_ctx_req),
    .alloc_ctx_req(alloc_ctx_req),
    .alloc_phase_req(phase_req),
    .table_busy(table_busy),
    .track_en(track_en),
    .alloc_busy(alloc_busy),
    .lane_gclk(lane_gclk),
    .match_gclk(match_gclk),
    .table_gclk(table_gclk),
    .alloc_gclk(alloc_gclk)
  );

  // GFSK lanes
  for (genvar l = 0; l < 4; l++) begin : g_lane
    htr_gfsk_lane u_lane (
      .clk(clk),
      .gclk(lane_gclk[l]),
      .rst_n(rst_n),
      .sample_valid(sample_valid[l]),
      .sample_i(sample_i[l]),
      .sample_q(sample_q[l]),
      .assign_active(assign_active[l]),
      .assign_listen(assign_listen[l]),
      .assign_pico(assign_pico[l]),
      .assign_chan(tune_chan[CHAN_W*l +: CHAN_W]),
      .assign_sync(assign_sync[l]),
      .assign_clear(assign_clear[l]),
      .threshold(threshold),
      .stamp(now),
      .gate_enable(lane_gate_enable[l]),
      .busy(lane_busy[l]),
      .det_pending(lane_det_pending[l]),
      .hit_pending(lane_hit_pending[l]),
      .det_take(lane_det_take[l]),
      .hit_take(lane_hit_take[l]),
      .rec_pico(lane_rec_pico[l]),
      .rec_chan(lane_rec_chan[l]),
      .rec_margin(lane_rec_margin[l]),
      .rec_stamp(lane_rec_stamp[l])
    );

    assign lane_rec_clkn[l] = lane_rec_stamp[l].clkn;
    assign lane_rec_sample[l] = lane_rec_stamp[l].sample;
  end

  // Lane allocator
  htr_lane_alloc u_alloc (
    .clk(alloc_gclk),
    .rst_n(rst_n),
    .track_en(track_en),
    .busy(alloc_busy),
    .clkn(now.clkn),
    .sample(now.sample),
    .samples_last(samples_last),
    .samples_next(samples_next),
    .tick(tick),
    .window_start(window_start),
    .window_load(window_load),
    .listen_chan(listen_chan),
    .ctx_req(alloc_ctx_req),
    .ctx_pico(alloc_ctx_pico),
    .ctx_valid(alloc_ctx_valid),
    .ctx_addr(ctx_addr),
    .ctx_offset(ctx_offset),
    .ctx_state(ctx_state),
    .ctx_sync(ctx_sync),
    .ctx_map(ctx_map),
    .ctx_n(ctx_n),
    .ctx_adapted(ctx_adapted),
    .ctx_phase(ctx_phase),
    .det_take(lane_det_take),
    .hit_pending(lane_hit_pending),
    .det_pico(lane_rec_pico),
    .det_sample(lane_rec_sample),
    .det_clkn(lane_rec_clkn),
    .phase_req(phase_req),
    .phase_pico(phase_pico),
    .phase_value(phase_value),
    .phase_step(phase_step),
    .phase_back(phase_back),
    .phase_ack(phase_ack),
    .staged_valid(staged_valid),
    .staged_pico(staged_pico),
    .staged_map(staged_map),
    .staged_n(staged_n),
    .staged_instant(staged_instant),
    .staged_push(staged_push),
    .staged_push_pico(staged_push_pico),
    .commit_pending(commit_pending),
    .commit_active(commit_req),
    .lock(alloc_lock),
    .pred_req(pred_req),
    .pred_addr(pred_addr),
    .pred_clk(pred_clk),
    .pred_map(pred_map),
    .pred_n(pred_n),
    .pred_adapted(pred_adapted),
    .pred_done(pred_done),
    .pred_chan(pred_chan),
    .lane_active(assign_active),
    .lane_listen(assign_listen),
    .lane_pico(assign_pico),
    .lane_sync(assign_sync),
    .lane_clear(assign_clear),
    .tune_chan(tune_chan),
    .tune_load(alloc_tune_load)
  );

  // Mask the load pulses as tracking stops
  // The allocator can still pulse once in the cycle after track_en falls.
  assign tune_load = alloc_tune_load & {4{track_en}};

  // Piconet table arbiter
  htr_pico_arb u_arb (
    .clk(table_gclk),
    .rst_n(rst_n),
    .reset_seen(reset_age[0]),
    .reset_held(reset_held),
    .func_hold(func_hold),
    .busy(table_busy),
    .commit_req(commit_req),
    .commit_pico(commit_pico),
    .commit_map(commit_map),
    .commit_n(commit_n),
    .commit_ack(commit_ack),
    .alloc_ctx_req(alloc_ctx_req),
    .alloc_ctx_pico(alloc_ctx_pico),
    .alloc_ctx_valid(alloc_ctx_valid),
    .match_ctx_req(match_ctx_req),
    .match_ctx_pico(match_ctx_pico),
    .match_ctx_valid(match_ctx_valid),
    .phase_req(phase_req),
    .phase_pico(phase_pico),
    .phase_value(phase_value),
    .phase_step(phase_step),
    .phase_back(phase_back),
    .phase_ack(phase_ack),
    .ctx_addr(ctx_addr),
    .ctx_offset(ctx_offset),
    .ctx_state(ctx_state),
    .ctx_sync(ctx_sync),
    .ctx_map(ctx_map),
    .ctx_n(ctx_n),
    .ctx_adapted(ctx_adapted),
    .ctx_phase(ctx_phase),
    .host_req(table_req),
    .host_we(table_we),
    .host_addr(table_addr),
    .host_wdata(table_wdata),
    .host_done(table_done),
    .host_rdata(table_rdata),
    .ram_req(pico_ram_req),
    .ram_we(pico_ram_we),
    .ram_addr(pico_ram_addr),
    .ram_wdata(pico_ram_wdata),
    .ram_rdata(pico_ram_rdata)
  );

  // Hit buffer in front of the matcher
  htr_hit_buffer u_hit_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .lane_pending(lane_hit_pending),
    .lane_take(lane_hit_take),
    .lane_pico(lane_rec_pico),
    .lane_chan(lane_rec_chan),
    .lane_margin(lane_rec_margin),
    .lane_clkn(lane_rec_clkn),
    .hit_valid(hit_valid),
    .hit_word(hit_word),
    .hit_urgent(hit_urgent),
    .hit_ready(hit_ready),
    .drop(hit_buffer_drop),
    .busy(hit_buffer_busy)
  );

  // Search core
  htr_matcher u_matcher (
    .clk(match_gclk),
    .rst_n(rst_n),
    .busy(match_busy),
    .srch_req(match_srch_req),
    .srch_pico(srch_pico_q),
    .srch_mode(srch_mode_q),
    .srch_base(srch_base_q),
    .srch_count(srch_count_q),
    .srch_thresh(srch_thresh_q),
    .srch_ack(match_srch_ack),
    .srch_running(match_srch_running),
    .ctx_req(match_ctx_req),
    .ctx_pico(match_ctx_pico),
    .ctx_valid(match_ctx_valid),
    .ctx_addr(ctx_addr),
    .ctx_offset(ctx_offset),
    .ctx_state(ctx_state),
    .ctx_sync(ctx_sync),
    .ctx_map(ctx_map),
    .ctx_n(ctx_n),
    .ctx_adapted(ctx_adapted),
    .pred_req(pred_req),
    .pred_addr(pred_addr),
    .pred_clk(pred_clk),
    .pred_map(pred_map),
    .pred_n(pred_n),
    .pred_adapted(pred_adapted),
    .pred_done(pred_done),
    .pred_chan(pred_chan),
    .hit_valid(hit_valid),
    .hit_word(hit_word),
    .hit_urgent(hit_urgent),
    .hit_ready(hit_ready),
    .hit_dropped(hit_dropped),
    .hit_fill(hit_fill),
    .host_req(match_host_req),
    .host_sel(match_host_sel),
    .host_addr(match_host_addr),
    .host_done(match_host_done),
    .host_rdata(match_host_rdata),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .bist_mode(func_hold),
    .hit_ram_req(hit_ram_req),
    .hit_ram_we(hit_ram_we),
    .hit_ram_addr(hit_ram_addr),
    .hit_ram_wdata(hit_ram_wdata),
    .hit_ram_rdata(hit_ram_rdata),
    .hyp_ram_req(hyp_ram_req),
    .hyp_ram_we(hyp_ram_we),
    .hyp_ram_addr(hyp_ram_addr),
    .hyp_ram_wdata(hyp_ram_wdata),
    .hyp_ram_rdata(hyp_ram_rdata)
  );

  // Record queue to the merge
  // A queued map update counts as busy, so the top keeps the slice clock
  // running until the update is committed at its instant.
  htr_det_queue u_det_queue (
    .clk(clk),
    .rst_n(rst_n),
    .lane_pending(lane_det_pending),
    .lane_take(lane_det_take),
    .lane_pico(lane_rec_pico),
    .lane_margin(lane_rec_margin),
    .lane_stamp(lane_rec_stamp),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .credit_return(det_credit_q),
    .det_valid(det_valid),
    .det_data(det_data),
    .units_busy((|lane_busy) | match_busy | hit_buffer_busy | (|staged_valid)),
    .det_busy(det_busy),
    .drop(det_drop)
  );

  // Memory BIST collar
  htr_slice_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .mode(bist_mode_q),
    .op_valid(bist_valid_q),
    .op_we(bist_we_q),
    .op_addr(bist_addr_q),
    .op_data(bist_data_q),
    .op_check(bist_check_q),
    .clear(bist_clear_q),
    .func_hold(func_hold),
    .ram_hold(ram_hold),
    .ram_bist_en(ram_bist_en),
    .ram_bist_men(ram_bist_men),
    .ram_bist_we(ram_bist_we),
    .ram_bist_addr(ram_bist_addr),
    .ram_bist_data(ram_bist_data),
    .pico_rdata(pico_ram_rdata),
    .hit_rdata(hit_ram_rdata),
    .hyp_rdata(hyp_ram_rdata),
    .fail(bist_fail)
  );

  // Memories
  htr_sram_pico u_pico_ram (
    .clk(table_gclk),
    .rst_n(rst_n),
    .req(pico_ram_req),
    .we(pico_ram_we),
    .addr(pico_ram_addr),
    .wdata(pico_ram_wdata),
    .rdata(pico_ram_rdata),
    .test_mode(test_mode),
    .bist_mode(ram_hold),
    .bist_en(ram_bist_en),
    .bist_men(ram_bist_men),
    .bist_we(ram_bist_we),
    .bist_addr(ram_bist_addr),
    .bist_data(ram_bist_data)
  );

  htr_sram_hit u_hit_ram (
    .clk(match_gclk),
    .rst_n(rst_n),
    .req(hit_ram_req),
    .we(hit_ram_we),
    .addr(hit_ram_addr),
    .wdata(hit_ram_wdata),
    .rdata(hit_ram_rdata),
    .test_mode(test_mode),
    .bist_mode(ram_hold),
    .bist_en(ram_bist_en),
    .bist_men(ram_bist_men),
    .bist_we(ram_bist_we),
    .bist_addr(ram_bist_addr),
    .bist_data(ram_bist_data)
  );

  htr_sram_hyp u_hyp_ram (
    .clk(match_gclk),
    .rst_n(rst_n),
    .req(hyp_ram_req),
    .we(hyp_ram_we),
    .addr(hyp_ram_addr),
    .wdata(hyp_ram_wdata),
    .rdata(hyp_ram_rdata),
    .test_mode(test_mode),
    .bist_mode(ram_hold),
    .bist_en(ram_bist_en),
    .bist_men(ram_bist_men),
    .bist_we(ram_bist_we),
    .bist_addr(ram_bist_addr),
    .bist_data(ram_bist_data)
  );

endmodule
