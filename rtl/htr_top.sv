// Ongara-HTR top
module htr_top
  import htr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hrst_n,
  input  logic host_req,
  input  logic host_we,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic host_ack,
  output logic [31:0] host_rdata,
  input  logic [127:0] lane_i,
  input  logic [127:0] lane_q,
  input  logic [15:0] lane_stb,
  output logic [111:0] tune_chan,
  output logic [15:0] tune_load,
  output logic [63:0] evt_data,
  output logic evt_valid,
  input  logic evt_ready,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [14:0] scan_in,
  output logic [14:0] scan_out
);

  logic core_rst_n;
  logic host_rst_n;

  logic request;
  logic hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic core_ack;
  logic [31:0] core_rdata;

  logic [SLICES-1:0] track_en;
  logic search_en;
  logic [SAMPLE_W-1:0] write_data;
  logic tb_cycles_write;
  logic tb_samples_write;
  logic [CYCLE_W-1:0] tb_cycles;
  logic [SAMPLE_W-1:0] tb_samples;
  logic evt_drops_clear;
  logic [15:0] evt_drops;
  logic [31:0] evt_count;

  logic [CLK_W-1:0] time_clkn;
  logic [SAMPLE_W-1:0] time_sample;
  logic [CYCLE_W-1:0] time_cycle;
  logic time_tick;
  logic time_tick_next;
  logic time_tick_last;

  logic job_push;
  logic [1:0] job_slice;
  logic [PICO_W-1:0] job_pico;
  logic job_mode;
  logic [CLK_W-1:0] job_base;
  logic [CLK_W-1:0] job_count;
  logic [COUNT_W-1:0] job_thresh;
  logic [2:0] jobs_queued;
  logic queue_full;
  logic [SLICES-1:0] search_busy;
  logic [SLICES-1:0] slice_active;
  logic [SLICES-1:0] slice_searching;
  logic done_valid;

  logic [SLICES-1:0] srch_start;
  logic [PICO_W-1:0] srch_pico;
  logic srch_mode;
  logic [CLK_W-1:0] srch_base;
  logic [CLK_W-1:0] srch_count;
  logic [COUNT_W-1:0] srch_thresh;

  logic [SLICES-1:0] cfg_valid;
  logic cfg_we;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [SLICES-1:0] cfg_done;
  logic [SLICES-1:0] cfg_err;
  logic [SLICES-1:0][31:0] cfg_rdata;
  logic [SLICES-1:0] cfg_pending;

  logic [SLICES-1:0] det_valid;
  logic [SLICES-1:0][63:0] det_data;
  logic [SLICES-1:0] det_credit;
  logic [SLICES-1:0] det_busy;
  logic [SLICES-1:0] fifo_busy;
  logic merge_valid;
  logic [63:0] merge_data;
  logic event_space;

  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic bist_pass;
  logic [3*SLICES-1:0] bist_result;
  logic bist_mode;
  logic bist_valid;
  logic bist_we;
  logic [RAM_ADDR_W-1:0] bist_addr;
  logic bist_data;
  logic bist_check;
  logic bist_clear;
  logic [3*SLICES-1:0] bist_fail;

  logic [SLICES-1:0][2:0] slice_scan_out;

  logic [SLICES-1:0] track_last;
  logic [SLICES-1:0][1:0] linger;
  logic [SLICES-1:0] slice_enable;
  logic [SLICES-1:0] slice_enable_last;
  logic [SLICES-1:0] slice_clk;
  logic [SLICES-1:0] slice_rst_n;

  // Synchronize the resets
  htr_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  htr_reset_sync u_host_reset_sync (
    .clk(hclk),
    .rst_n_pin(hrst_n),
    .test_mode(test_mode),
    .rst_n_sync(host_rst_n)
  );

  // Release each slice from a register of its own
  // A slice's reset tree takes most of a period, too little is left for the
  // core reset to cross the die, so the release gets two cycles of its own
  // from a stage placed beside the slice.
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice_reset
    htr_reset_sync u_slice_reset_sync (
      .clk(clk),
      .rst_n_pin(core_rst_n),
      .test_mode(test_mode),
      .rst_n_sync(slice_rst_n[s])
    );
  end

  // Register port
  htr_reg_host u_reg_host (
    .hclk(hclk),
    .hrst_n(host_rst_n),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .request(request),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  htr_reg_core u_reg_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(request),
    .hold_we(hold_we),
    .hold_addr(hold_addr),
    .hold_wdata(hold_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .track_en(track_en),
    .search_en(search_en),
    .write_data(write_data),
    .tb_cycles_write(tb_cycles_write),
    .tb_samples_write(tb_samples_write),
    .tb_cycles(tb_cycles),
    .tb_samples(tb_samples),
    .tb_clkn(time_clkn),
    .evt_drops_clear(evt_drops_clear),
    .evt_drops(evt_drops),
    .evt_count(evt_count),
    .job_push(job_push),
    .job_slice(job_slice),
    .job_pico(job_pico),
    .job_mode(job_mode),
    .job_base(job_base),
    .job_count(job_count),
    .job_thresh(job_thresh),
    .search_busy(search_busy),
    .jobs_queued(jobs_queued),
    .queue_full(queue_full),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_result),
    .cfg_valid(cfg_valid),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .cfg_pending(cfg_pending)
  );

  // Timebase
  htr_timebase u_timebase (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_data(write_data),
    .cycles_write(tb_cycles_write),
    .samples_write(tb_samples_write),
    .cycles_per_sample(tb_cycles),
    .samples_per_half_slot(tb_samples),
    .time_clkn(time_clkn),
    .time_sample(time_sample),
    .time_cycle(time_cycle),
    .time_tick(time_tick),
    .time_tick_next(time_tick_next)
  );

  // Search scheduler
  htr_search_sched u_search_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .search_en(search_en),
    .slice_searching(slice_searching),
    .job_push(job_push),
    .job_slice(job_slice),
    .job_pico(job_pico),
    .job_mode(job_mode),
    .job_base(job_base),
    .job_count(job_count),
    .job_thresh(job_thresh),
    .jobs_queued(jobs_queued),
    .queue_full(queue_full),
    .search_busy(search_busy),
    .slice_active(slice_active),
    .done_valid(done_valid),
    .done_slice(merge_data[59:58]),
    .srch_start(srch_start),
    .srch_pico(srch_pico),
    .srch_mode(srch_mode),
    .srch_base(srch_base),
    .srch_count(srch_count),
    .srch_thresh(srch_thresh)
  );

  // Detect finished jobs
  assign done_valid = merge_valid && (merge_data[63:60] == EVT_SEARCH_DONE);

  // Result merge and events
  htr_result_merge u_result_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .det_valid(det_valid),
    .det_data(det_data),
    .det_credit(det_credit),
    .slice_clocked(slice_enable_last),
    .fifo_busy(fifo_busy),
    .space(event_space),
    .out_valid(merge_valid),
    .out_data(merge_data)
  );

  htr_event_fmt u_event_fmt (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(merge_valid),
    .in_data(merge_data),
    .space(event_space),
    .drops_clear(evt_drops_clear),
    .drops(evt_drops),
    .sent_count(evt_count),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready)
  );

  // Memory BIST
  htr_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .pass(bist_pass),
    .fail(bist_result),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // Enable each slice clock one cycle ahead while the slice has work or owes a reply
  // The gates are also open during reset, so slice registers are clocked
  // while it is low. Each gate also opens for three cycles from the last
  // cycle of every half slot, so that a stopped slice still takes the
  // half-slot length and clears its tick.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      time_tick_last <= 1'b0;
    end else begin
      time_tick_last <= time_tick;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice_enable
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        track_last[s] <= 1'b0;
        linger[s] <= '0;
        slice_enable[s] <= 1'b1;
        slice_enable_last[s] <= 1'b1;
      end else begin
        track_last[s] <= track_en[s];
        if (det_credit[s] || (track_last[s] && !track_en[s])) begin
          linger[s] <= 2'd3;
        end else if (linger[s] != 2'd0) begin
          linger[s] <= linger[s] - 1'b1;
        end
        slice_enable[s] <= track_en[s] || track_last[s] || (linger[s] != 2'd0) || det_credit[s]
                           || slice_active[s] || cfg_pending[s] || fifo_busy[s] || det_busy[s] || bist_busy
                           || time_tick_next || time_tick || time_tick_last;
        slice_enable_last[s] <= slice_enable[s];
      end
    end
  end

  htr_clock_gate u_slice_gate0 (
    .clk(clk),
    .enable(slice_enable[0]),
    .test_enable(test_mode),
    .gclk(slice_clk[0])
  );

  htr_clock_gate u_slice_gate1 (
    .clk(clk),
    .enable(slice_enable[1]),
    .test_enable(test_mode),
    .gclk(slice_clk[1])
  );

  htr_clock_gate u_slice_gate2 (
    .clk(clk),
    .enable(slice_enable[2]),
    .test_enable(test_mode),
    .gclk(slice_clk[2])
  );

  htr_clock_gate u_slice_gate3 (
    .clk(clk),
    .enable(slice_enable[3]),
    .test_enable(test_mode),
    .gclk(slice_clk[3])
  );

  // Slices
  htr_slice u_slice0 (
    .clk(slice_clk[0]),
    .rst_n(slice_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2:0]),
    .scan_out(slice_scan_out[0]),
    .lane_i(lane_i[31:0]),
    .lane_q(lane_q[31:0]),
    .lane_stb(lane_stb[3:0]),
    .tune_chan(tune_chan[27:0]),
    .tune_load(tune_load[3:0]),
    .time_clkn(time_clkn),
    .time_sample(time_sample),
    .time_cycle(time_cycle),
    .time_tick(time_tick),
    .cfg_valid(cfg_valid[0]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_track_en(track_en[0]),
    .cfg_done(cfg_done[0]),
    .cfg_err(cfg_err[0]),
    .cfg_rdata(cfg_rdata[0]),
    .srch_start(srch_start[0]),
    .srch_pico(srch_pico),
    .srch_mode(srch_mode),
    .srch_base(srch_base),
    .srch_count(srch_count),
    .srch_thresh(srch_thresh),
    .srch_busy(slice_searching[0]),
    .det_valid(det_valid[0]),
    .det_data(det_data[0]),
    .det_credit(det_credit[0]),
    .det_busy(det_busy[0]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2:0])
  );

  htr_slice u_slice1 (
    .clk(slice_clk[1]),
    .rst_n(slice_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:3]),
    .scan_out(slice_scan_out[1]),
    .lane_i(lane_i[63:32]),
    .lane_q(lane_q[63:32]),
    .lane_stb(lane_stb[7:4]),
    .tune_chan(tune_chan[55:28]),
    .tune_load(tune_load[7:4]),
    .time_clkn(time_clkn),
    .time_sample(time_sample),
    .time_cycle(time_cycle),
    .time_tick(time_tick),
    .cfg_valid(cfg_valid[1]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_track_en(track_en[1]),
    .cfg_done(cfg_done[1]),
    .cfg_err(cfg_err[1]),
    .cfg_rdata(cfg_rdata[1]),
    .srch_start(srch_start[1]),
    .srch_pico(srch_pico),
    .srch_mode(srch_mode),
    .srch_base(srch_base),
    .srch_count(srch_count),
    .srch_thresh(srch_thresh),
    .srch_busy(slice_searching[1]),
    .det_valid(det_valid[1]),
    .det_data(det_data[1]),
    .det_credit(det_credit[1]),
    .det_busy(det_busy[1]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5:3])
  );

  htr_slice u_slice2 (
    .clk(slice_clk[2]),
    .rst_n(slice_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[8:6]),
    .scan_out(slice_scan_out[2]),
    .lane_i(lane_i[95:64]),
    .lane_q(lane_q[95:64]),
    .lane_stb(lane_stb[11:8]),
    .tune_chan(tune_chan[83:56]),
    .tune_load(tune_load[11:8]),
    .time_clkn(time_clkn),
    .time_sample(time_sample),
    .time_cycle(time_cycle),
    .time_tick(time_tick),
    .cfg_valid(cfg_valid[2]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_track_en(track_en[2]),
    .cfg_done(cfg_done[2]),
    .cfg_err(cfg_err[2]),
    .cfg_rdata(cfg_rdata[2]),
    .srch_start(srch_start[2]),
    .srch_pico(srch_pico),
    .srch_mode(srch_mode),
    .srch_base(srch_base),
    .srch_count(srch_count),
    .srch_thresh(srch_thresh),
    .srch_busy(slice_searching[2]),
    .det_valid(det_valid[2]),
    .det_data(det_data[2]),
    .det_credit(det_credit[2]),
    .det_busy(det_busy[2]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[8:6])
  );

  htr_slice u_slice3 (
    .clk(slice_clk[3]),
    .rst_n(slice_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:9]),
    .scan_out(slice_scan_out[3]),
    .lane_i(lane_i[127:96]),
    .lane_q(lane_q[127:96]),
    .lane_stb(lane_stb[15:12]),
    .tune_chan(tune_chan[111:84]),
    .tune_load(tune_load[15:12]),
    .time_clkn(time_clkn),
    .time_sample(time_sample),
    .time_cycle(time_cycle),
    .time_tick(time_tick),
    .cfg_valid(cfg_valid[3]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_track_en(track_en[3]),
    .cfg_done(cfg_done[3]),
    .cfg_err(cfg_err[3]),
    .cfg_rdata(cfg_rdata[3]),
    .srch_start(srch_start[3]),
    .srch_pico(srch_pico),
    .srch_mode(srch_mode),
    .srch_base(srch_base),
    .srch_count(srch_count),
    .srch_thresh(srch_thresh),
    .srch_busy(slice_searching[3]),
    .det_valid(det_valid[3]),
    .det_data(det_data[3]),
    .det_credit(det_credit[3]),
    .det_busy(det_busy[3]),
    .bist_mode(bist_mode),
    .bist_valid(bist_valid),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[11:9])
  );

  // Connect the slice scan chains
  assign scan_out = {3'b000, slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0]};

endmodule
