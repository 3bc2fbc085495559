// Slice control
module htr_slice_ctrl
  import htr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset_held,
  input  logic test_mode,

  // register bus from the slice input registers
  input  logic cfg_valid,
  input  logic cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_done,
  output logic cfg_err,
  output logic [31:0] cfg_rdata,

  // job from the slice input registers
  input  logic srch_start,
  output logic srch_busy,

  input  logic [CLK_W-1:0] clkn,
  input  logic func_hold,

  // register fields used by the units
  output logic [6:0] threshold,
  output logic [CHAN_W-1:0] listen_chan [4],

  // staged map updates, head first
  output logic [1:0] staged_valid,
  output logic [PICO_W-1:0] staged_pico [2],
  output logic [MAP_W-1:0] staged_map [2],
  output logic [6:0] staged_n [2],
  output logic [CLK_W-1:0] staged_instant [2],
  output logic staged_push,
  output logic [PICO_W-1:0] staged_push_pico,
  output logic commit_pending,
  input  logic alloc_lock,

  // commit and host access to the piconet table
  output logic commit_req,
  output logic [PICO_W-1:0] commit_pico,
  output logic [MAP_W-1:0] commit_map,
  output logic [6:0] commit_n,
  input  logic commit_ack,
  output logic table_req,
  output logic table_we,
  output logic [7:0] table_addr,
  output logic [63:0] table_wdata,
  input  logic table_done,
  input  logic [63:0] table_rdata,

  // job and host reads into the matcher
  output logic match_srch_req,
  input  logic match_srch_ack,
  input  logic match_srch_running,
  output logic match_host_req,
  output logic match_host_sel,
  output logic [7:0] match_host_addr,
  input  logic match_host_done,
  input  logic [47:0] match_host_rdata,
  input  logic [8:0] hit_fill,

  // drop events
  input  logic hit_drop_buffer,
  input  logic hit_drop_log,
  input  logic det_drop,

  // unit activity for the clock gates
  input  logic [3:0] lane_gate_enable,
  input  logic match_busy,
  input  logic match_pred_req,
  input  logic match_hit_valid,
  input  logic match_ctx_req,
  input  logic alloc_ctx_req,
  input  logic alloc_phase_req,
  input  logic table_busy,
  input  logic track_en,
  input  logic alloc_busy,
  output logic [3:0] lane_gclk,
  output logic match_gclk,
  output logic table_gclk,
  output logic alloc_gclk
);

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_COUNT1,
    CFG_COUNT2,
    CFG_TABLE,
    CFG_MATCH
  } cfg_state_t;

  // slice-local word addresses
  localparam logic [11:0] ADDR_THRESH = 12'h000;
  localparam logic [11:0] ADDR_LISTEN = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_HIT_DROPS = 12'h003;
  localparam logic [11:0] ADDR_DET_DROPS = 12'h004;
  localparam logic [11:0] ADDR_MAP_LO = 12'h010;
  localparam logic [11:0] ADDR_MAP_MID = 12'h011;
  localparam logic [11:0] ADDR_MAP_HI = 12'h012;
  localparam logic [11:0] ADDR_MAP_INSTANT = 12'h013;
  localparam logic [11:0] ADDR_MAP_COMMIT = 12'h014;

  cfg_state_t state;
  logic [31:0] listen_word;
  logic [15:0] hit_drops;
  logic [15:0] det_drops;
  logic [1:0] hit_drop_count;
  logic map_refused;
  logic [MAP_W-1:0] stage_map;
  logic [CLK_W-1:0] stage_instant;
  logic [3:0] byte_count [10];
  logic [6:0] stage_n;
  logic [31:0] table_hold;
  logic [1:0] queue_fill;
  logic push;
  logic pop_head;
  logic pop_tail;
  logic write_head;
  logic write_tail;
  logic [CLK_W-1:0] since_head;
  logic [CLK_W-1:0] since_tail;
  logic due_head;
  logic due_tail;
  logic due;
  logic commit_index;
  logic in_table;
  logic in_hit_log;
  logic in_hypotheses;
  logic [31:0] register_value;
  logic match_gate_enable;
  logic table_gate_enable;
  logic alloc_gate_enable;

  // Decode the regions
  assign in_table = cfg_addr[11:9] == 3'b010;
  assign in_hit_log = cfg_addr[11:9] == 3'b100;
  assign in_hypotheses = cfg_addr[11:8] == 4'b1100;

  // Read the small registers
  always_comb begin
    case (cfg_addr)
      ADDR_THRESH: register_value = {25'd0, threshold};
      ADDR_LISTEN: register_value = listen_word;
      ADDR_STATUS: register_value = {19'd0, map_refused, queue_fill, match_srch_running | match_srch_req, hit_fill};
      ADDR_HIT_DROPS: register_value = {16'd0, hit_drops};
      ADDR_DET_DROPS: register_value = {16'd0, det_drops};
      ADDR_MAP_LO: register_value = stage_map[31:0];
      ADDR_MAP_MID: register_value = stage_map[63:32];
      ADDR_MAP_HI: register_value = {17'd0, stage_map[78:64]};
      ADDR_MAP_INSTANT: register_value = {4'd0, stage_instant};
      default: register_value = 32'd0;
    endcase
  end

  // Serve one access at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CFG_IDLE;
      cfg_done <= 1'b0;
      cfg_err <= 1'b0;
      table_req <= 1'b0;
      match_host_req <= 1'b0;
      map_refused <= 1'b0;
    end else begin
      cfg_done <= 1'b0;
      cfg_err <= 1'b0;
      case (state)
        CFG_IDLE: begin
          if (cfg_valid) begin
            if (func_hold) begin
              cfg_done <= 1'b1;
              cfg_err <= 1'b1;
            end else if (cfg_we && cfg_addr == ADDR_MAP_COMMIT) begin
              if (queue_fill == 2'd2) begin
                cfg_done <= 1'b1;
                cfg_err <= 1'b1;
                map_refused <= 1'b1;
              end else begin
                state <= CFG_COUNT1;
              end
            end else if (in_table && !(cfg_we && !cfg_addr[0])) begin
              table_req <= 1'b1;
              state <= CFG_TABLE;
            end else if (!cfg_we && (in_hit_log || in_hypotheses)) begin
              match_host_req <= 1'b1;
              state <= CFG_MATCH;
            end else begin
              cfg_done <= 1'b1;
              if (!cfg_we && cfg_addr == ADDR_STATUS) begin
                map_refused <= 1'b0;
              end
            end
          end
        end
        CFG_COUNT1: begin
          state <= CFG_COUNT2;
        end
        CFG_COUNT2: begin
          cfg_done <= 1'b1;
          state <= CFG_IDLE;
        end
        CFG_TABLE: begin
          if (table_done) begin
            table_req <= 1'b0;
            cfg_done <= 1'b1;
            state <= CFG_IDLE;
          end
        end
        CFG_MATCH: begin
          if (match_host_done) begin
            match_host_req <= 1'b0;
            cfg_done <= 1'b1;
            state <= CFG_IDLE;
          end
        end
        default: begin
          state <= CFG_IDLE;
        end
      endcase
    end
  end

  // Return read data with the done pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (state == CFG_TABLE && table_done) begin
      cfg_rdata <= cfg_addr[0] ? table_rdata[63:32] : table_rdata[31:0];
    end else if (state == CFG_MATCH && match_host_done) begin
      cfg_rdata <= (!match_host_sel && cfg_addr[0]) ? {16'd0, match_host_rdata[47:32]} : match_host_rdata[31:0];
    end else if (state == CFG_IDLE && cfg_valid) begin
      cfg_rdata <= (cfg_we || func_hold) ? 32'd0 : register_value;
    end
  end

  // Pass the held table and matcher access fields
  assign table_we = cfg_we;
  assign table_addr = cfg_addr[8:1];
  assign table_wdata = {cfg_wdata, table_hold};
  assign match_host_sel = in_hypotheses;
  assign match_host_addr = in_hypotheses ? cfg_addr[7:0] : cfg_addr[8:1];

  // Write the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 7'd56;
      listen_word <= 32'd0;
    end else if (state == CFG_IDLE && cfg_valid && cfg_we && !func_hold) begin
      if (cfg_addr == ADDR_THRESH) begin
        threshold <= cfg_wdata[6:0];
      end
      if (cfg_addr == ADDR_LISTEN) begin
        listen_word <= {1'b0, cfg_wdata[30:24], 1'b0, cfg_wdata[22:16], 1'b0, cfg_wdata[14:8], 1'b0, cfg_wdata[6:0]};
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      listen_chan[l] = listen_word[8*l +: 7];
    end
  end

  always_ff @(posedge clk) begin
    if (state == CFG_IDLE && cfg_valid && cfg_we && !func_hold) begin
      if (cfg_addr == ADDR_MAP_LO) begin
        stage_map[31:0] <= cfg_wdata;
      end
      if (cfg_addr == ADDR_MAP_MID) begin
        stage_map[63:32] <= cfg_wdata;
      end
      if (cfg_addr == ADDR_MAP_HI) begin
        stage_map[78:64] <= cfg_wdata[14:0];
      end
      if (cfg_addr == ADDR_MAP_INSTANT) begin
        stage_instant <= cfg_wdata[27:0];
      end
      if (in_table && !cfg_addr[0]) begin
        table_hold <= cfg_wdata;
      end
    end
  end

  // Count the used channels of the staged map in two registered steps
  function automatic logic [3:0] count_byte(input logic [MAP_W-1:0] map, input int g);
    logic [3:0] sum;
    sum = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (8*g + b < MAP_W) begin
        sum = sum + {3'd0, map[8*g+b]};
      end
    end
    return sum;
  endfunction

  always_ff @(posedge clk) begin
    for (int g = 0; g < 10; g++) begin
      byte_count[g] <= count_byte(stage_map, g);
    end
  end

  always_ff @(posedge clk) begin
    stage_n <= (({3'd0, byte_count[0]} + {3'd0, byte_count[1]}) + ({3'd0, byte_count[2]} + {3'd0, byte_count[3]}))
             + (({3'd0, byte_count[4]} + {3'd0, byte_count[5]}) + ({3'd0, byte_count[6]} + {3'd0, byte_count[7]}))
             + ({3'd0, byte_count[8]} + {3'd0, byte_count[9]});
  end

  // Queue a staged update once its count has settled
  // MAP_COMMIT checks for room when it arrives, and only a commit can
  // change the queue before the push, so a push never finds it full.
  assign push = state == CFG_COUNT2;
  assign staged_push = push;
  assign staged_push_pico = cfg_wdata[PICO_W-1:0];
  assign pop_head = commit_ack & ~commit_index;
  assign pop_tail = commit_ack & commit_index;
  assign queue_fill = {1'b0, staged_valid[0]} + {1'b0, staged_valid[1]};
  assign write_head = push & (~staged_valid[0] | (pop_head & ~staged_valid[1]));
  assign write_tail = push & ~write_head;

  // The queue is cleared with the table sequencer rather than by rst_n, so
  // that a push in the edge at which the reset falls never finds the head
  // free while its commit runs.
  always_ff @(posedge clk) begin
    if (reset_held) begin
      staged_valid <= 2'b00;
    end else if (pop_head) begin
      staged_valid <= {staged_valid[1] & push, staged_valid[1] | push};
    end else if (pop_tail) begin
      staged_valid <= {push, 1'b1};
    end else if (push) begin
      staged_valid <= {staged_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (write_head) begin
      staged_pico[0] <= cfg_wdata[5:0];
      staged_map[0] <= stage_map;
      staged_n[0] <= stage_n;
      staged_instant[0] <= stage_instant;
    end else if (pop_head) begin
      staged_pico[0] <= staged_pico[1];
      staged_map[0] <= staged_map[1];
      staged_n[0] <= staged_n[1];
      staged_instant[0] <= staged_instant[1];
    end
    if (write_tail) begin
      staged_pico[1] <= cfg_wdata[5:0];
      staged_map[1] <= stage_map;
      staged_n[1] <= stage_n;
      staged_instant[1] <= stage_instant;
    end
  end

  // Commit an entry at the start of the first half slot at or after its instant, the older first
  assign since_head = clkn - staged_instant[0];
  assign since_tail = clkn - staged_instant[1];
  assign due_head = staged_valid[0] & ~since_head[CLK_W-1];
  assign due_tail = staged_valid[1] & ~since_tail[CLK_W-1];
  assign due = due_head | due_tail;
  assign commit_pending = due | commit_req;
  assign commit_pico = staged_pico[commit_index];
  assign commit_map = staged_map[commit_index];
  assign commit_n = staged_n[commit_index];

  // The request is cleared with the table sequencer rather than by rst_n,
  // so the entry select below never sees it fall in the edge at which the
  // reset falls. The arbiter grants nothing once it has seen the reset.
  always_ff @(posedge clk) begin
    if (reset_held) begin
      commit_req <= 1'b0;
    end else if (commit_req) begin
      commit_req <= ~commit_ack;
    end else begin
      commit_req <= due & ~alloc_lock & ~func_hold;
    end
  end

  // Select the entry as the request rises
  // The index has no reset and holds while nothing is due, because a commit
  // that has started runs to its end through a core reset, which clears the
  // queue's valid bits, and must keep reading the same entry.
  always_ff @(posedge clk) begin
    if (reset_held) begin
      commit_index <= 1'b0;
    end else if (due && !commit_req) begin
      commit_index <= ~due_head;
    end
  end

  // Count dropped hits and detects, saturating
  assign hit_drop_count = {1'b0, hit_drop_buffer} + {1'b0, hit_drop_log};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_drops <= 16'd0;
      det_drops <= 16'd0;
    end else begin
      if (state == CFG_IDLE && cfg_valid && cfg_we && !func_hold && cfg_addr == ADDR_HIT_DROPS) begin
        hit_drops <= 16'd0;
      end else if (hit_drops > 16'hFFFF - {14'd0, hit_drop_count}) begin
        hit_drops <= 16'hFFFF;
      end else begin
        hit_drops <= hit_drops + {14'd0, hit_drop_count};
      end
      if (state == CFG_IDLE && cfg_valid && cfg_we && !func_hold && cfg_addr == ADDR_DET_DROPS) begin
        det_drops <= 16'd0;
      end else if (det_drop && det_drops != 16'hFFFF) begin
        det_drops <= det_drops + 16'd1;
      end
    end
  end

  // Hold the job request until the matcher takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_srch_req <= 1'b0;
      srch_busy <= 1'b0;
    end else begin
      if (srch_start) begin
        match_srch_req <= 1'b1;
      end else if (match_srch_ack) begin
        match_srch_req <= 1'b0;
      end
      srch_busy <= srch_start | match_srch_req | match_srch_running;
    end
  end

  // Compute unit gate enables one cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_gate_enable <= 1'b1;
      table_gate_enable <= 1'b1;
      alloc_gate_enable <= 1'b1;
    end else begin
      match_gate_enable <= match_busy | match_srch_req | match_pred_req | match_hit_valid | match_host_req | func_hold;
      table_gate_enable <= commit_req | alloc_ctx_req | match_ctx_req | table_req | alloc_phase_req | table_busy | func_hold;
      alloc_gate_enable <= track_en | alloc_busy;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane_gate
    htr_clock_gate u_gate (
      .clk(clk),
      .enable(lane_gate_enable[l]),
      .test_enable(test_mode),
      .gclk(lane_gclk[l])
    );
  end

  htr_clock_gate u_match_gate (
    .clk(clk),
    .enable(match_gate_enable),
    .test_enable(test_mode),
    .gclk(match_gclk)
  );

  htr_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_gate_enable),
    .test_enable(test_mode),
    .gclk(table_gclk)
  );

  htr_clock_gate u_alloc_gate (
    .clk(clk),
    .enable(alloc_gate_enable),
    .test_enable(test_mode),
    .gclk(alloc_gclk)
  );

endmodule
