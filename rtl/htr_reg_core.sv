// Register port, core side
module htr_reg_core
  import htr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic request,
  input  logic hold_we,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic core_ack,
  output logic [31:0] core_rdata,

  output logic [SLICES-1:0] track_en,
  output logic search_en,
  output logic [SAMPLE_W-1:0] write_data,
  output logic tb_cycles_write,
  output logic tb_samples_write,
  input  logic [CYCLE_W-1:0] tb_cycles,
  input  logic [SAMPLE_W-1:0] tb_samples,
  input  logic [CLK_W-1:0] tb_clkn,
  output logic evt_drops_clear,
  input  logic [15:0] evt_drops,
  input  logic [31:0] evt_count,

  output logic job_push,
  output logic [1:0] job_slice,
  output logic [PICO_W-1:0] job_pico,
  output logic job_mode,
  output logic [CLK_W-1:0] job_base,
  output logic [CLK_W-1:0] job_count,
  output logic [COUNT_W-1:0] job_thresh,
  input  logic [SLICES-1:0] search_busy,
  input  logic [2:0] jobs_queued,
  input  logic queue_full,

  output logic bist_start,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_pass,
  input  logic [3*SLICES-1:0] bist_fail,

  output logic [SLICES-1:0] cfg_valid,
  output logic cfg_we,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [SLICES-1:0] cfg_done,
  input  logic [SLICES-1:0] cfg_err,
  input  logic [SLICES-1:0][31:0] cfg_rdata,
  output logic [SLICES-1:0] cfg_pending
);

  localparam logic [31:0] ID_VALUE = 32'h4854_5201;
  localparam logic [31:0] FAIL_VALUE = 32'hBAD0_0001;
  localparam logic [31:0] CONFIG_VALUE = {19'd0, 5'(LANES), 4'(SLICES), 4'(HOP_KERNELS)};

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_EXECUTE,
    PORT_SLICE_WAIT
  } port_state_t;

  typedef enum logic [4:0] {
    TOP_NONE,
    TOP_ID,
    TOP_CONFIG,
    TOP_CTRL,
    TOP_STATUS,
    TOP_TB_CYCLES,
    TOP_TB_SAMPLES,
    TOP_TB_CLKN,
    TOP_EVT_DROPS,
    TOP_EVT_COUNT,
    TOP_JOB_PICO,
    TOP_JOB_BASE,
    TOP_JOB_COUNT,
    TOP_JOB_THRESH,
    TOP_JOB_PUSH,
    TOP_BIST_CTRL,
    TOP_BIST_FAIL
  } top_reg_t;

  port_state_t state;
  top_reg_t top_reg;
  top_reg_t top_reg_decoded;
  logic request_seen;
  logic start;
  logic capture_we;
  logic [15:0] capture_addr;
  logic [31:0] capture_wdata;
  logic [3:0] region;
  logic slice_region;
  logic [1:0] slice_index;
  logic complete;
  logic [31:0] rdata_next;
  logic access_done;
  logic [31:0] access_rdata;
  logic fail;
  logic top_write;
  logic top_read;
  logic status_read;
  logic [31:0] status_value;
  logic [31:0] top_rdata;
  logic bist_done_flag;
  logic bist_refused_flag;
  logic job_refused_flag;
  logic access_error_flag;
  logic bist_refuse;
  logic job_refuse;
  logic [SLICES-1:0] reply_wait;
  logic [SLICES-1:0] reply_done;
  logic [SLICES-1:0] reply_err;
  logic [SLICES-1:0][31:0] reply_rdata;

  // Synchronize the request. The synchronizer and the acknowledge have no reset, so an
  // access acknowledged before a core reset is not carried out again after it.
  htr_sync2 u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  // Start on an unanswered request
  assign start = (state == PORT_IDLE) && request_seen && !core_ack && !access_done;

  // Capture the held request fields
  always_ff @(posedge clk) begin
    if (start) begin
      capture_we <= hold_we;
      capture_addr <= hold_addr;
      capture_wdata <= hold_wdata;
    end
  end

  assign region = capture_addr[15:12];
  assign slice_region = (region >= 4'd1) && (region <= 4'(SLICES));
  assign slice_index = 2'(region - 4'd1);
  assign write_data = capture_wdata[SAMPLE_W-1:0];

  // Decode the top register
  always_comb begin
    unique case (capture_addr[11:0])
      12'h000: top_reg_decoded = TOP_ID;
      12'h001: top_reg_decoded = TOP_CONFIG;
      12'h002: top_reg_decoded = TOP_CTRL;
      12'h003: top_reg_decoded = TOP_STATUS;
      12'h004: top_reg_decoded = TOP_TB_CYCLES;
      12'h005: top_reg_decoded = TOP_TB_SAMPLES;
      12'h006: top_reg_decoded = TOP_TB_CLKN;
      12'h008: top_reg_decoded = TOP_EVT_DROPS;
      12'h009: top_reg_decoded = TOP_EVT_COUNT;
      12'h010: top_reg_decoded = TOP_JOB_PICO;
      12'h011: top_reg_decoded = TOP_JOB_BASE;
      12'h012: top_reg_decoded = TOP_JOB_COUNT;
      12'h013: top_reg_decoded = TOP_JOB_THRESH;
      12'h014: top_reg_decoded = TOP_JOB_PUSH;
      12'h020: top_reg_decoded = TOP_BIST_CTRL;
      12'h021: top_reg_decoded = TOP_BIST_FAIL;
      default: top_reg_decoded = TOP_NONE;
    endcase
    if (region != 4'd0) begin
      top_reg_decoded = TOP_NONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_reg <= TOP_NONE;
    end else if (state == PORT_DECODE) begin
      top_reg <= top_reg_decoded;
    end
  end

  // Hold the slice clock open
  for (genvar s = 0; s < SLICES; s++) begin : gen_pending
    assign cfg_pending[s] = slice_region && (slice_index == 2'(s))
                            && ((state == PORT_DECODE) || (state == PORT_EXECUTE) || (state == PORT_SLICE_WAIT));
  end

  // Assemble STATUS
  assign status_value = {18'd0, access_error_flag, job_refused_flag, bist_pass, bist_refused_flag,
                         bist_done_flag, bist_busy, queue_full, jobs_queued, search_busy};

  // Select the top register read value
  always_comb begin
    unique case (top_reg)
      TOP_ID: top_rdata = ID_VALUE;
      TOP_CONFIG: top_rdata = CONFIG_VALUE;
      TOP_CTRL: top_rdata = {27'd0, search_en, track_en};
      TOP_STATUS: top_rdata = status_value;
      TOP_TB_CYCLES: top_rdata = 32'(tb_cycles);
      TOP_TB_SAMPLES: top_rdata = 32'(tb_samples);
      TOP_TB_CLKN: top_rdata = 32'(tb_clkn);
      TOP_EVT_DROPS: top_rdata = 32'(evt_drops);
      TOP_EVT_COUNT: top_rdata = evt_count;
      TOP_JOB_PICO: top_rdata = {15'd0, job_mode, 2'd0, job_pico, 6'd0, job_slice};
      TOP_JOB_BASE: top_rdata = 32'(job_base);
      TOP_JOB_COUNT: top_rdata = 32'(job_count);
      TOP_JOB_THRESH: top_rdata = 32'(job_thresh);
      TOP_BIST_FAIL: top_rdata = 32'(bist_fail);
      default: top_rdata = '0;
    endcase
  end

  assign top_write = (state == PORT_EXECUTE) && !slice_region && capture_we;
  assign top_read = (state == PORT_EXECUTE) && !slice_region && !capture_we;
  assign status_read = top_read && (top_reg == TOP_STATUS);

  // Check pushes and BIST starts
  assign job_refuse = top_write && (top_reg == TOP_JOB_PUSH) && !bist_busy && queue_full;
  assign job_push = top_write && (top_reg == TOP_JOB_PUSH) && !bist_busy && !queue_full;
  assign bist_refuse = top_write && (top_reg == TOP_BIST_CTRL) && capture_wdata[0]
                       && (bist_busy || (track_en != '0) || search_en || (jobs_queued != '0) || (search_busy != '0));
  assign bist_start = top_write && (top_reg == TOP_BIST_CTRL) && capture_wdata[0] && !bist_refuse;

  assign tb_cycles_write = top_write && (top_reg == TOP_TB_CYCLES);
  assign tb_samples_write = top_write && (top_reg == TOP_TB_SAMPLES);
  assign evt_drops_clear = top_write && (top_reg == TOP_EVT_DROPS);

  // Stage each slice's reply
  // The data register loads while its slice's access is outstanding, and
  // not on cfg_done, so that the clock gate that synthesis puts on it takes
  // its enable from a top register and not from a slice pin.
  for (genvar s = 0; s < SLICES; s++) begin : gen_reply
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reply_wait[s] <= 1'b0;
        reply_done[s] <= 1'b0;
        reply_err[s] <= 1'b0;
      end else begin
        if ((state == PORT_EXECUTE) && slice_region && !bist_busy && (slice_index == 2'(s))) begin
          reply_wait[s] <= 1'b1;
        end else if (cfg_done[s]) begin
          reply_wait[s] <= 1'b0;
        end
        reply_done[s] <= cfg_done[s];
        reply_err[s] <= cfg_err[s];
      end
    end

    always_ff @(posedge clk) begin
      if (reply_wait[s]) begin
        reply_rdata[s] <= cfg_rdata[s];
      end
    end
  end

  // Complete the access
  always_comb begin
    complete = 1'b0;
    fail = 1'b0;
    rdata_next = '0;
    unique case (state)
      PORT_EXECUTE: begin
        if (slice_region) begin
          complete = bist_busy;
          fail = bist_busy;
        end else begin
          complete = 1'b1;
          fail = job_refuse;
        end
        if (top_read) begin
          rdata_next = top_rdata;
        end
      end
      PORT_SLICE_WAIT: begin
        complete = reply_done[slice_index];
        fail = reply_err[slice_index];
        if (!capture_we) begin
          rdata_next = reply_rdata[slice_index];
        end
      end
      default: begin
        complete = 1'b0;
      end
    endcase
    if (fail) begin
      rdata_next = FAIL_VALUE;
    end
  end

  // Step the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
    end else begin
      unique case (state)
        PORT_IDLE: begin
          if (start) begin
            state <= PORT_DECODE;
          end
        end
        PORT_DECODE: begin
          state <= PORT_EXECUTE;
        end
        PORT_EXECUTE: begin
          if (slice_region && !bist_busy) begin
            state <= PORT_SLICE_WAIT;
          end else begin
            state <= PORT_IDLE;
          end
        end
        PORT_SLICE_WAIT: begin
          if (complete) begin
            state <= PORT_IDLE;
          end
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Stage the end of the access
  // These registers have no reset, so the two below load only from registers
  // that a core reset cannot change between clock edges. A reset that falls
  // near the edge at which this stage loads can tear it, and is still low at
  // the next edge, where the acknowledge takes rst_n as a synchronous term.
  always_ff @(posedge clk) begin
    access_done <= complete;
    if (complete) begin
      access_rdata <= rdata_next;
    end
  end

  // Hold the read data, with no reset so that a core reset cannot clear it before the host samples it
  always_ff @(posedge clk) begin
    if (access_done) begin
      core_rdata <= access_rdata;
    end
  end

  // Drive the acknowledge
  always_ff @(posedge clk) begin
    core_ack <= request_seen && (core_ack || (access_done && rst_n));
  end

  // Send a slice access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_valid <= '0;
      if ((state == PORT_EXECUTE) && slice_region && !bist_busy) begin
        cfg_valid[slice_index] <= 1'b1;
        cfg_we <= capture_we;
        cfg_addr <= capture_addr[CFG_ADDR_W-1:0];
        cfg_wdata <= capture_wdata;
      end
    end
  end

  // Write the top registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_en <= '0;
      search_en <= 1'b0;
      job_slice <= '0;
      job_pico <= '0;
      job_mode <= 1'b0;
      job_base <= '0;
      job_count <= '0;
      job_thresh <= '0;
    end else if (top_write) begin
      unique case (top_reg)
        TOP_CTRL: begin
          if (!bist_busy) begin
            track_en <= capture_wdata[SLICES-1:0];
            search_en <= capture_wdata[4];
          end
        end
        TOP_JOB_PICO: begin
          job_slice <= capture_wdata[1:0];
          job_pico <= capture_wdata[13:8];
          job_mode <= capture_wdata[16];
        end
        TOP_JOB_BASE: begin
          job_base <= capture_wdata[CLK_W-1:0];
        end
        TOP_JOB_COUNT: begin
          job_count <= capture_wdata[CLK_W-1:0];
        end
        TOP_JOB_THRESH: begin
          job_thresh <= capture_wdata[COUNT_W-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Update the sticky STATUS bits. A read clears the bits it returned, and an event in the same cycle stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_flag <= 1'b0;
      bist_refused_flag <= 1'b0;
      job_refused_flag <= 1'b0;
      access_error_flag <= 1'b0;
    end else begin
      bist_done_flag <= (bist_done_flag && !status_read) || bist_done;
      bist_refused_flag <= (bist_refused_flag && !status_read) || bist_refuse;
      job_refused_flag <= (job_refused_flag && !status_read) || job_refuse;
      access_error_flag <= (access_error_flag && !status_read) || (complete && fail);
    end
  end

endmodule
