// Lane allocator
module htr_lane_alloc
  import htr_pkg::*;
#(
  parameter int KERNELS = HOP_KERNELS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic track_en,
  output logic busy,

  input  logic [CLK_W-1:0] clkn,
  input  logic tick,
  input  logic [CHAN_W-1:0] listen_chan [4],

  // context reads through the table arbiter
  output logic ctx_req,
  output logic [PICO_W-1:0] ctx_pico,
  input  logic ctx_valid,
  input  logic [ADDR_W-1:0] ctx_addr,
  input  logic [CLK_W-1:0] ctx_offset,
  input  logic [1:0] ctx_state,
  input  logic [63:0] ctx_sync,
  input  logic [MAP_W-1:0] ctx_map,
  input  logic [6:0] ctx_n,
  input  logic ctx_adapted,

  // staged map updates, held while lock is set
  input  logic [1:0] staged_valid,
  input  logic [PICO_W-1:0] staged_pico [2],
  input  logic [MAP_W-1:0] staged_map [2],
  input  logic [6:0] staged_n [2],
  input  logic [CLK_W-1:0] staged_instant [2],
  input  logic staged_push,
  input  logic commit_pending,
  output logic lock,

  // channel prediction by the matcher
  output logic pred_req,
  output logic [ADDR_W-1:0] pred_addr,
  output logic [CLK_W-1:0] pred_clk,
  output logic [MAP_W-1:0] pred_map,
  output logic [6:0] pred_n,
  output logic pred_adapted,
  input  logic pred_done,
  input  logic [KERNELS*CHAN_W-1:0] pred_chan,

  // lane assignments
  output logic [3:0] lane_active,
  output logic [3:0] lane_listen,
  output logic [PICO_W-1:0] lane_pico [4],
  output logic [63:0] lane_sync [4],
  output logic [3:0] lane_clear,

  // tuning words, registered at the slice pins
  output logic [4*CHAN_W-1:0] tune_chan,
  output logic [3:0] tune_load
);

  localparam int SLOTS = 8;
  localparam int PASSES = (SLOTS + KERNELS - 1) / KERNELS;
  localparam logic [CLK_W-1:0] PASS_STEP = CLK_W'(2 * KERNELS);
  localparam logic [CLK_W-1:0] PASS_REWIND = CLK_W'(2 * KERNELS * (PASSES - 1));

  typedef enum logic [2:0] {
    ALLOC_IDLE,
    ALLOC_REQUEST,
    ALLOC_CONTEXT,
    ALLOC_PREDICT,
    ALLOC_STAGED,
    ALLOC_MASK,
    ALLOC_NEXT,
    ALLOC_DONE
  } alloc_state_t;

  alloc_state_t state;
  logic search_phase;
  logic [PICO_W-1:0] scan_pico;
  logic [2:0] found;
  logic [1:0] slot_lane;
  logic [CLK_W-1:4] window_next;
  logic restart;
  logic window_start;
  logic tick_delayed;

  // context of the piconet being predicted
  logic [ADDR_W-1:0] pico_addr;
  logic [MAP_W-1:0] pico_map;
  logic [6:0] pico_n;
  logic pico_adapted;
  logic pico_odd;
  logic [1:0] map_source;
  logic staged_index;
  logic [$clog2(SLOTS+1)-1:0] slot_base;
  logic [CLK_W-1:0] since_instant;
  logic since_upper_ones;
  logic [SLOTS-1:0] staged_slots;
  logic [SLOTS-1:0] write_slots;
  logic staged_match;

  // assignments for the next window
  logic [3:0] next_active;
  logic [3:0] next_listen;
  logic [3:0] next_odd;
  logic [PICO_W-1:0] next_pico [4];
  logic [63:0] next_sync [4];
  logic [CHAN_W-1:0] next_chan [4][SLOTS];

  // assignments in force
  logic [3:0] lane_odd;
  logic [CHAN_W-1:0] lane_chan [4][SLOTS];

  assign slot_lane = found[1:0];
  assign window_start = tick & (clkn[3:0] == 4'd0);

  // Select the map for this pass
  assign pred_addr = pico_addr;
  assign pred_map = (map_source == 2'd0) ? pico_map : staged_map[map_source[1]];
  assign pred_n = (map_source == 2'd0) ? pico_n : staged_n[map_source[1]];
  assign pred_adapted = (map_source == 2'd0) ? pico_adapted : 1'b1;

  // Mark the slots at or after a staged instant, modulo 2^28
  // Adding 2s to since_instant only carries out of the low five bits, so the
  // sign of each slot's distance needs a 5-bit add and one common AND.
  assign since_upper_ones = &since_instant[CLK_W-2:5];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [5:0] low_sum;
      low_sum = {1'b0, since_instant[4:0]} + 6'(2 * s);
      staged_slots[s] = ~(since_instant[CLK_W-1] ^ ((low_sum > 6'd31) & since_upper_ones));
    end
  end

  assign staged_match = staged_valid[staged_index] & (staged_pico[staged_index] == scan_pico);

  // Pick the slots that this pass writes
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      write_slots[s] = (s >= int'(slot_base)) && (s < int'(slot_base) + KERNELS) && ((map_source == 2'd0) || staged_slots[s]);
    end
  end

  // Scan the table, predict and fill the next window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ALLOC_IDLE;
      ctx_req <= 1'b0;
      pred_req <= 1'b0;
      lock <= 1'b0;
      restart <= 1'b0;
      found <= 3'd0;
      next_active <= 4'd0;
    end else if (!track_en) begin
      restart <= 1'b0;
      next_active <= 4'd0;
      if (ctx_req && ctx_valid) begin
        ctx_req <= 1'b0;
      end
      if (pred_req && pred_done) begin
        pred_req <= 1'b0;
      end
      if ((!ctx_req || ctx_valid) && (!pred_req || pred_done)) begin
        lock <= 1'b0;
        state <= ALLOC_IDLE;
      end
    end else begin
      // Scan again when a new staged map arrives, since it can change slots already predicted
      if ((window_start || staged_push) && state != ALLOC_IDLE && state != ALLOC_DONE) begin
        restart <= 1'b1;
      end
      case (state)
        ALLOC_IDLE, ALLOC_DONE: begin
          if (state == ALLOC_IDLE || window_start || staged_push) begin
            window_next <= clkn[CLK_W-1:4] + 24'd1;
            search_phase <= 1'b0;
            scan_pico <= '0;
            found <= 3'd0;
            next_active <= 4'd0;
            state <= ALLOC_REQUEST;
          end
        end
        ALLOC_REQUEST: begin
          if (!commit_pending) begin
            ctx_req <= 1'b1;
            ctx_pico <= scan_pico;
            lock <= ~search_phase;
            state <= ALLOC_CONTEXT;
          end
        end
        ALLOC_CONTEXT: begin
          if (ctx_valid) begin
            ctx_req <= 1'b0;
            state <= ALLOC_NEXT;
            if (!search_phase && ctx_state == PICO_TRACK) begin
              pico_addr <= ctx_addr;
              pico_map <= ctx_map;
              pico_n <= ctx_n;
              pico_adapted <= ctx_adapted;
              pico_odd <= ctx_offset[0];
              pred_clk <= {window_next, 4'd0} + ctx_offset + {27'd0, ctx_offset[0]};
              map_source <= 2'd0;
              slot_base <= '0;
              next_active[slot_lane] <= 1'b1;
              next_listen[slot_lane] <= 1'b0;
              next_odd[slot_lane] <= ctx_offset[0];
              next_pico[slot_lane] <= scan_pico;
              next_sync[slot_lane] <= ctx_sync;
              pred_req <= 1'b1;
              state <= ALLOC_PREDICT;
            end
            if (search_phase && ctx_state == PICO_SEARCH) begin
              next_active[slot_lane] <= 1'b1;
              next_listen[slot_lane] <= 1'b1;
              next_pico[slot_lane] <= scan_pico;
              next_sync[slot_lane] <= ctx_sync;
              found <= found + 3'd1;
            end
          end
        end
        ALLOC_PREDICT: begin
          if (pred_done) begin
            for (int s = 0; s < SLOTS; s++) begin
              if (write_slots[s]) begin
                next_chan[slot_lane][s] <= pred_chan[CHAN_W*(s - int'(slot_base)) +: CHAN_W];
              end
            end
            if (int'(slot_base) + KERNELS < SLOTS) begin
              slot_base <= slot_base + ($clog2(SLOTS+1))'(KERNELS);
              pred_clk <= pred_clk + PASS_STEP;
            end else begin
              pred_req <= 1'b0;
              pred_clk <= pred_clk - PASS_REWIND;
              staged_index <= (map_source == 2'd0) ? 1'b0 : 1'b1;
              state <= (map_source == 2'd2) ? ALLOC_NEXT : ALLOC_STAGED;
              if (map_source == 2'd2) begin
                found <= found + 3'd1;
                lock <= 1'b0;
              end
            end
          end
        end
        ALLOC_STAGED: begin
          since_instant <= {window_next, 3'd0, pico_odd} - staged_instant[staged_index];
          if (staged_match) begin
            state <= ALLOC_MASK;
          end else if (staged_index) begin
            found <= found + 3'd1;
            lock <= 1'b0;
            state <= ALLOC_NEXT;
          end else begin
            staged_index <= 1'b1;
          end
        end
        ALLOC_MASK: begin
          if (staged_slots != '0) begin
            map_source <= {staged_index, ~staged_index};
            slot_base <= '0;
            pred_req <= 1'b1;
            state <= ALLOC_PREDICT;
          end else if (staged_index) begin
            found <= found + 3'd1;
            lock <= 1'b0;
            state <= ALLOC_NEXT;
          end else begin
            staged_index <= 1'b1;
            state <= ALLOC_STAGED;
          end
        end
        ALLOC_NEXT: begin
          lock <= 1'b0;
          scan_pico <= scan_pico + 6'd1;
          state <= ALLOC_REQUEST;
          if (restart || window_start || staged_push) begin
            restart <= 1'b0;
            window_next <= clkn[CLK_W-1:4] + 24'd1;
            search_phase <= 1'b0;
            scan_pico <= '0;
            found <= 3'd0;
            next_active <= 4'd0;
          end else if (found == 3'd4 || scan_pico == 6'd63) begin
            scan_pico <= '0;
            if (!search_phase && found != 3'd4) begin
              search_phase <= 1'b1;
            end else begin
              state <= ALLOC_DONE;
            end
          end
        end
        default: begin
          state <= ALLOC_IDLE;
        end
      endcase
    end
  end

  // Hand the next window to the lanes at its first half slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 4'd0;
      lane_clear <= 4'd0;
    end else if (!track_en) begin
      lane_active <= 4'd0;
      lane_clear <= 4'd0;
    end else if (window_start) begin
      lane_active <= next_active;
      for (int l = 0; l < 4; l++) begin
        lane_clear[l] <= next_active[l] & (~lane_active[l] | (next_pico[l] != lane_pico[l]));
      end
    end else begin
      lane_clear <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (track_en && window_start) begin
      lane_listen <= next_listen;
      lane_odd <= next_odd;
      for (int l = 0; l < 4; l++) begin
        lane_pico[l] <= next_pico[l];
        lane_sync[l] <= next_sync[l];
        for (int s = 0; s < SLOTS; s++) begin
          lane_chan[l][s] <= next_chan[l][s];
        end
      end
    end
  end

  // Pulse the tuning of each lane one cycle after the half slot starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_delayed <= 1'b0;
      tune_load <= 4'd0;
    end else begin
      tick_delayed <= tick & track_en;
      for (int l = 0; l < 4; l++) begin
        if (lane_listen[l]) begin
          tune_load[l] <= tick_delayed & lane_active[l] & (clkn[3:0] == 4'd0);
        end else begin
          tune_load[l] <= tick_delayed & lane_active[l] & (clkn[0] == lane_odd[l]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tune_chan <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (tick_delayed && lane_active[l]) begin
          if (lane_listen[l] && clkn[3:0] == 4'd0) begin
            tune_chan[CHAN_W*l +: CHAN_W] <= listen_chan[l];
          end else if (!lane_listen[l] && clkn[0] == lane_odd[l]) begin
            tune_chan[CHAN_W*l +: CHAN_W] <= lane_chan[l][clkn[3:1]];
          end
        end
      end
    end
  end

  assign busy = (state != ALLOC_IDLE) | ctx_req | pred_req | (|lane_active) | (|tune_load) | (|lane_clear) | tick_delayed;

endmodule
