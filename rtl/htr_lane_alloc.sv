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
  input  logic [SAMPLE_W-1:0] sample,
  input  logic [SAMPLE_W-1:0] samples_last,
  input  logic [SAMPLE_W-1:0] samples_next,
  input  logic tick,
  // tick in a cycle whose clkn ends in four zero bits, and that while
  // track_en is set, both registered by the slice
  input  logic window_start,
  input  logic window_load,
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
  input  logic [SAMPLE_W-1:0] ctx_phase,

  // detect records of the lanes, for the sample phase
  input  logic [3:0] det_take,
  input  logic [3:0] hit_pending,
  input  logic [PICO_W-1:0] det_pico [4],
  input  logic [SAMPLE_W-1:0] det_sample [4],
  input  logic [CLK_W-1:0] det_clkn [4],

  // sample phase writes through the table arbiter, taken at the grant
  output logic phase_req,
  output logic [PICO_W-1:0] phase_pico,
  output logic [SAMPLE_W-1:0] phase_value,
  output logic phase_step,
  output logic phase_back,
  input  logic phase_ack,

  // staged map updates, held while lock is set
  input  logic [1:0] staged_valid,
  input  logic [PICO_W-1:0] staged_pico [2],
  input  logic [MAP_W-1:0] staged_map [2],
  input  logic [6:0] staged_n [2],
  input  logic [CLK_W-1:0] staged_instant [2],
  input  logic staged_push,
  input  logic [PICO_W-1:0] staged_push_pico,
  input  logic commit_pending,
  input  logic commit_active,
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

  // A window of even slot parity also predicts the next window's first slot,
  // which its last slot takes after an increment of the offset.
  localparam int SLOTS = 9;
  localparam int PASSES = (SLOTS + KERNELS - 1) / KERNELS;
  localparam logic [CLK_W-1:0] PASS_STEP = CLK_W'(2 * KERNELS);
  localparam logic [CLK_W-1:0] PASS_REWIND = CLK_W'(2 * KERNELS * (PASSES - 1));

  typedef enum logic [3:0] {
    ALLOC_IDLE,
    ALLOC_REQUEST,
    ALLOC_CONTEXT,
    ALLOC_PASS,
    ALLOC_PREDICT,
    ALLOC_STAGED,
    ALLOC_MASK,
    ALLOC_NEXT,
    ALLOC_DONE,
    ALLOC_REFRESH,
    ALLOC_LOAD,
    ALLOC_TABLE
  } alloc_state_t;

  alloc_state_t state;
  logic search_phase;
  logic [PICO_W-1:0] scan_pico;
  logic [2:0] found;
  logic [1:0] slot_lane;
  logic [CLK_W-1:4] window_next;
  logic restart;
  logic scan_start;
  logic ctx_issue;
  logic scan_lock;
  logic tick_delayed;

  // piconet and window being predicted
  logic [PICO_W-1:0] pico_id;
  logic [ADDR_W-1:0] pico_addr;
  logic [MAP_W-1:0] pico_map;
  logic [6:0] pico_n;
  logic pico_adapted;
  logic pico_odd;
  logic slot_up;
  logic slot_down;
  logic [CLK_W-1:4] slot_window;
  logic [1:0] map_source;
  logic staged_index;
  logic [$clog2(SLOTS+1)-1:0] slot_base;
  logic [CLK_W-1:0] since_instant;
  logic since_upper_ones;
  logic [SLOTS:0] staged_places;
  logic [SLOTS:0] place_ahead;
  logic [SLOTS-1:0] staged_slots;
  logic [SLOTS-1:0] slot_mask;
  logic [SLOTS-1:0] slot_ahead;
  logic [SLOTS-1:0] write_slots;
  logic [SLOTS-1:0] pass_slots;
  logic pass_last;
  logic staged_match;

  // re-prediction of lanes whose piconet has a newly queued map
  logic [3:0] refresh_running;
  logic [3:0] refresh_next;
  logic [3:0] mark_running;
  logic [3:0] mark_next;
  logic [3:0] rebuild_running;
  logic [3:0] rebuild_next;
  logic [3:0] step_running;
  logic [3:0] step_next;
  logic [3:0] pico_staged;
  logic refresh_wanted;
  logic pick_running;
  logic [1:0] pick_lane;
  logic [3:0] pick_clear;
  logic refresh;
  logic refresh_ahead;
  logic refresh_stale;
  logic [1:0] refresh_lane;
  logic refresh_bank;
  logic refresh_from_next;
  logic refresh_full;
  logic refresh_write;
  logic resume_done;
  logic preempt;
  logic source_end;
  logic chain_end;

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

  // sample phase of each lane, in force and for the next window
  // Lanes keep the detect sample (phase plus 272, modulo the half-slot
  // length), from which the tune point needs no modulo.
  logic [SAMPLE_W-1:0] lane_mark [4];
  logic [SAMPLE_W-1:0] next_mark [4];
  logic [SAMPLE_W:0] ctx_mark_sum;
  logic [SAMPLE_W:0] next_sum [4];
  logic [SAMPLE_W+1:0] next_excess [4];
  logic [SAMPLE_W-1:0] next_wrapped [4];
  logic [3:0] lane_table;
  logic ctx_take;
  logic [1:0] ticks_tracked;
  logic length_settled;
  logic [SAMPLE_W-1:0] write_mark;
  logic [SAMPLE_W-1:0] late_limit;
  logic [3:0] run_track;
  logic [3:0] next_track;
  logic [3:0] same_pico;

  // phase updates from detects
  logic [3:0] det_track;
  logic [3:0] phase_wait;
  logic [1:0] phase_lane;
  logic [1:0] write_lane;

  // clock offset steps from detects across the tick
  logic [SAMPLE_W-1:0] tick_edge;
  logic [1:0] last_low [4];
  logic [1:0] last_age [4];
  logic [3:0] last_none;
  logic [3:0] last_apart;
  logic [3:0] step_ahead;
  logic [3:0] step_behind;
  logic [3:0] step_cross;
  logic [3:0] step_take;
  logic [3:0] step_hold;
  logic [3:0] mark_update;
  logic [3:0] step_pending;
  logic [3:0] step_back;
  logic [3:0] unseen_up;
  logic [3:0] unseen_down;
  logic [3:0] unseen_up_next;
  logic [3:0] unseen_down_next;
  logic [3:0] shift;
  logic [3:0] shift_start;
  logic [3:0] cross_running;
  logic [3:0] next_parity;
  logic step_busy;
  logic write_step;
  logic write_back;

  // load schedule of each tracking lane
  logic last_half_slot;
  logic [SAMPLE_W:0] reach_late;
  logic [SAMPLE_W+1:0] reach_early;
  logic [SAMPLE_W+1:0] reach [4];
  logic [3:0] cross_start;
  logic [3:0] crossing;
  logic [3:0] sched_next;
  logic [SAMPLE_W-1:0] sched_mark [4];
  logic [3:0] early;
  logic [3:0] armed;
  logic [3:0] first_half;
  logic [3:0] due;
  logic [3:0] due_base [4];
  logic [3:0] due_index [4];
  logic [3:0] listen_load;

  // address and first slot clock of each lane, one bank per window
  logic running_bank;
  logic pick_bank;
  logic [ADDR_W-1:0] context_addr [2][4];
  logic [CLK_W-1:0] context_clock [2][4];

  assign slot_lane = found[1:0];
  // The slice registers both window signals from the pins that load tick,
  // clkn and track_en, so they equal these functions in every cycle.
  assert property (@(posedge clk) disable iff (!rst_n) window_start == (tick & (clkn[3:0] == 4'd0)));
  assert property (@(posedge clk) disable iff (!rst_n) window_load == (window_start & track_en));

  // Select the map for this pass
  assign pred_addr = pico_addr;
  assign pred_map = (map_source == 2'd0) ? pico_map : staged_map[map_source[1]];
  assign pred_n = (map_source == 2'd0) ? pico_n : staged_n[map_source[1]];
  assign pred_adapted = (map_source == 2'd0) ? pico_adapted : 1'b1;

  // Mark the slots at or after a staged instant, modulo 2^28
  // Adding 2s to since_instant only carries out of the low five bits, so the
  // sign of each slot's distance needs a 5-bit add and one common AND.
  // Place s is the half slot 2s + pico_odd of the window. A lane whose
  // channel index is shifted after a step loads prediction s in place s - 1
  // (slot_up) or s + 1 (slot_down), so each slot is judged at its own place.
  assign since_upper_ones = &since_instant[CLK_W-2:5];

  always_comb begin
    for (int s = 0; s <= SLOTS; s++) begin
      logic [5:0] low_sum;
      low_sum = {1'b0, since_instant[4:0]} + 6'(2 * s);
      staged_places[s] = ~(since_instant[CLK_W-1] ^ ((low_sum > 6'd31) & since_upper_ones));
      place_ahead[s] = (5'(2 * s) + {4'd0, pico_odd}) > {1'b0, clkn[3:0]};
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_up) begin
        staged_slots[s] = (s > 0) && staged_places[(s > 0) ? s - 1 : 0];
        slot_ahead[s] = (s > 0) && place_ahead[(s > 0) ? s - 1 : 0];
      end else if (slot_down) begin
        staged_slots[s] = staged_places[s + 1];
        slot_ahead[s] = place_ahead[s + 1];
      end else begin
        staged_slots[s] = staged_places[s];
        slot_ahead[s] = place_ahead[s];
      end
    end
  end

  assign staged_match = staged_valid[staged_index] & (staged_pico[staged_index] == pico_id);

  // Pick the slots that this pass writes
  // A re-prediction of the running window skips passes whose slots have all
  // started, so that the first pass it makes covers the next slot due.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      write_slots[s] = (s >= int'(slot_base)) && (s < int'(slot_base) + KERNELS) && slot_mask[s];
      pass_slots[s] = write_slots[s] && (!refresh || refresh_ahead || (!refresh_stale && slot_ahead[s]));
    end
  end

  assign pass_last = int'(slot_base) + KERNELS >= SLOTS;

  // Mark the lanes that follow the piconet of a map being queued
  // A MAP_COMMIT acknowledged at least 512 cycles before its instant reaches
  // every slot at or after the instant. That covers a prediction pass already
  // in flight (up to about 350 cycles while a search streams 256 hits) and the
  // lane's own pass. Each further commit of the slice inside that time adds
  // 512 cycles, and a later commit takes effect from the first slot still ahead.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      mark_running[l] = staged_push && lane_active[l] && !lane_listen[l] && (lane_pico[l] == staged_push_pico);
      mark_next[l] = staged_push && next_active[l] && !next_listen[l] && (next_pico[l] == staged_push_pico);
    end
  end

  // Mark the lanes that step while their piconet has a queued map
  // A step moves every slot of the lane by one half slot, so the slot next to
  // a queued instant may change sides. Those lanes are predicted again from
  // the table's map, the queued maps and the parity after the step, since the
  // predictions in force may have judged that slot at its old half slot. A
  // step while the scan reads the lane's piconet for the next window makes
  // the scan read it again.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      pico_staged[l] = (staged_valid[0] && staged_pico[0] == lane_pico[l]) || (staged_valid[1] && staged_pico[1] == lane_pico[l]);
      step_running[l] = step_take[l] & pico_staged[l];
      step_next[l] = step_running[l] & (same_pico[l] | (state == ALLOC_CONTEXT && !search_phase && slot_lane == 2'(l) && scan_pico == lane_pico[l]));
    end
  end

  // Pick a lane to re-predict, the running window first
  assign refresh_wanted = (refresh_running != 4'd0) || (refresh_next != 4'd0);
  assign pick_running = refresh_running != 4'd0;
  assign pick_bank = pick_running ? running_bank : ~running_bank;

  always_comb begin
    logic [3:0] waiting;
    waiting = pick_running ? refresh_running : refresh_next;
    pick_lane = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (waiting[l]) begin
        pick_lane = 2'(l);
      end
    end
    pick_clear = 4'd0;
    pick_clear[pick_lane] = (state == ALLOC_REFRESH) && !commit_active;
  end

  // Hold commits while a piconet is read or a marked lane waits, so its staged entry stays queued
  assign lock = scan_lock | refresh | refresh_wanted;

  // Find where the predictions of a piconet or a re-predicted lane end
  assign preempt = !refresh && refresh_wanted;
  assign source_end = pass_last && !preempt && ((state == ALLOC_PASS && pass_slots == '0) || (state == ALLOC_PREDICT && pred_done));
  assign chain_end = (source_end && map_source == 2'd2) || (state == ALLOC_STAGED && !staged_match && staged_index);

  // Start a scan of the table for the next window
  assign ctx_issue = (state == ALLOC_REQUEST) && !refresh_wanted && !commit_pending && !step_busy;

  // The scan that follows the first one waits for the settled length.
  always_comb begin
    case (state)
      ALLOC_IDLE: scan_start = 1'b1;
      ALLOC_DONE: scan_start = (window_start || restart) && length_settled;
      ALLOC_NEXT: scan_start = (window_start || restart) && length_settled;
      default: scan_start = 1'b0;
    endcase
  end

  // Scan the table, predict the next window and re-predict marked lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ALLOC_IDLE;
      ctx_req <= 1'b0;
      pred_req <= 1'b0;
      scan_lock <= 1'b0;
      restart <= 1'b0;
      found <= 3'd0;
      next_active <= 4'd0;
      refresh <= 1'b0;
      refresh_running <= 4'd0;
      refresh_next <= 4'd0;
      rebuild_running <= 4'd0;
      rebuild_next <= 4'd0;
    end else if (!track_en) begin
      restart <= 1'b0;
      next_active <= 4'd0;
      refresh_running <= 4'd0;
      refresh_next <= 4'd0;
      rebuild_running <= 4'd0;
      rebuild_next <= 4'd0;
      if (ctx_req && ctx_valid) begin
        ctx_req <= 1'b0;
      end
      if (pred_req && pred_done) begin
        pred_req <= 1'b0;
      end
      if ((!ctx_req || ctx_valid) && (!pred_req || pred_done)) begin
        scan_lock <= 1'b0;
        refresh <= 1'b0;
        state <= ALLOC_IDLE;
      end
    end else begin
      // Queue marked lanes, and hand those of the next window on at its start
      // A step never comes in the cycle of a window start.
      refresh_running <= (refresh_running & ~(pick_running ? pick_clear : 4'd0)) | mark_running | step_running;
      refresh_next <= (refresh_next & ~(pick_running ? 4'd0 : pick_clear)) | mark_next | step_next;
      rebuild_running <= (rebuild_running & ~(pick_running ? pick_clear : 4'd0)) | step_running;
      rebuild_next <= (rebuild_next & ~(pick_running ? 4'd0 : pick_clear)) | step_next;
      if (window_start) begin
        refresh_running <= (refresh_next & ~(pick_running ? 4'd0 : pick_clear)) | mark_next;
        refresh_next <= 4'd0;
        rebuild_running <= rebuild_next & ~(pick_running ? 4'd0 : pick_clear);
        rebuild_next <= 4'd0;
      end

      // Retarget a re-prediction that a window start overtakes
      if (window_start && refresh) begin
        refresh_ahead <= 1'b0;
        refresh_stale <= refresh_stale | ~refresh_ahead;
      end

      if (window_start && (!length_settled || (state != ALLOC_IDLE && state != ALLOC_DONE))) begin
        restart <= 1'b1;
      end

      case (state)
        ALLOC_DONE: begin
          if (refresh_wanted) begin
            resume_done <= 1'b1;
            state <= ALLOC_REFRESH;
          end
        end
        ALLOC_REQUEST: begin
          if (refresh_wanted) begin
            resume_done <= 1'b0;
            state <= ALLOC_REFRESH;
          end else if (ctx_issue) begin
            ctx_req <= 1'b1;
            ctx_pico <= scan_pico;
            scan_lock <= ~search_phase;
            state <= ALLOC_CONTEXT;
          end
        end
        ALLOC_CONTEXT: begin
          if (ctx_valid) begin
            ctx_req <= 1'b0;
            state <= ALLOC_NEXT;
            if (!search_phase && ctx_state == PICO_TRACK && preempt) begin
              resume_done <= 1'b0;
              state <= ALLOC_REFRESH;
            end else if (!search_phase && ctx_state == PICO_TRACK) begin
              pico_id <= scan_pico;
              pico_addr <= ctx_addr;
              pico_map <= ctx_map;
              pico_n <= ctx_n;
              pico_adapted <= ctx_adapted;
              pico_odd <= ctx_offset[0];
              slot_up <= 1'b0;
              slot_down <= 1'b0;
              slot_window <= window_next;
              pred_clk <= {window_next, 4'd0} + ctx_offset + {27'd0, ctx_offset[0]};
              map_source <= 2'd0;
              slot_base <= '0;
              slot_mask <= {~ctx_offset[0], {(SLOTS-1){1'b1}}};
              next_active[slot_lane] <= 1'b1;
              next_listen[slot_lane] <= 1'b0;
              next_odd[slot_lane] <= ctx_offset[0];
              next_pico[slot_lane] <= scan_pico;
              next_sync[slot_lane] <= ctx_sync;
              next_sum[slot_lane] <= ctx_mark_sum;
              state <= ALLOC_PASS;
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
        ALLOC_PASS: begin
          // Keep the lane's address and first slot clock for a later re-prediction
          if (!refresh && map_source == 2'd0 && slot_base == '0 && !window_start) begin
            context_addr[~running_bank][slot_lane] <= pico_addr;
            context_clock[~running_bank][slot_lane] <= pred_clk;
          end
          if (preempt) begin
            resume_done <= 1'b0;
            state <= ALLOC_REFRESH;
          end else if (pass_slots != '0) begin
            pred_req <= 1'b1;
            state <= ALLOC_PREDICT;
          end else if (!pass_last) begin
            slot_base <= slot_base + ($clog2(SLOTS+1))'(KERNELS);
            pred_clk <= pred_clk + PASS_STEP;
          end else begin
            pred_clk <= pred_clk - PASS_REWIND;
            staged_index <= map_source[0];
            state <= ALLOC_STAGED;
          end
        end
        ALLOC_PREDICT: begin
          if (pred_done) begin
            pred_req <= 1'b0;
            if (!refresh || (refresh_ahead && !window_start)) begin
              for (int s = 0; s < SLOTS; s++) begin
                if (write_slots[s]) begin
                  next_chan[refresh ? refresh_lane : slot_lane][s] <= pred_chan[CHAN_W*(s - int'(slot_base)) +: CHAN_W];
                end
              end
            end
            if (preempt) begin
              resume_done <= 1'b0;
              state <= ALLOC_REFRESH;
            end else if (!pass_last) begin
              slot_base <= slot_base + ($clog2(SLOTS+1))'(KERNELS);
              pred_clk <= pred_clk + PASS_STEP;
              state <= ALLOC_PASS;
            end else begin
              pred_clk <= pred_clk - PASS_REWIND;
              staged_index <= map_source[0];
              state <= ALLOC_STAGED;
            end
          end
        end
        ALLOC_STAGED: begin
          since_instant <= {slot_window, 3'd0, pico_odd} - staged_instant[staged_index];
          if (staged_match) begin
            state <= ALLOC_MASK;
          end else if (!staged_index) begin
            staged_index <= 1'b1;
          end
        end
        ALLOC_MASK: begin
          map_source <= {staged_index, ~staged_index};
          slot_base <= '0;
          slot_mask <= staged_slots;
          state <= ALLOC_PASS;
        end
        ALLOC_NEXT: begin
          scan_lock <= 1'b0;
          scan_pico <= scan_pico + 6'd1;
          state <= ALLOC_REQUEST;
          if (found == 3'd4 || scan_pico == 6'd63) begin
            scan_pico <= '0;
            if (!search_phase && found != 3'd4) begin
              search_phase <= 1'b1;
            end else begin
              state <= ALLOC_DONE;
            end
          end
        end
        // Pick a marked lane, and let an interrupted scan read its piconet again afterwards
        ALLOC_REFRESH: begin
          if (!refresh_wanted) begin
            state <= resume_done ? ALLOC_DONE : ALLOC_REQUEST;
          end else if (!commit_active) begin
            refresh <= 1'b1;
            refresh_lane <= pick_lane;
            refresh_bank <= pick_bank;
            refresh_from_next <= ~pick_running;
            refresh_full <= pick_running ? rebuild_running[pick_lane] : rebuild_next[pick_lane];
            refresh_ahead <= ~pick_running & ~window_start;
            refresh_stale <= pick_running & window_start;
            state <= ALLOC_LOAD;
          end
        end
        // Load its stored context, selected by registers to keep the wide multiplexer off the pick
        // The stored clock predates any step that the lane made since, so
        // the slots are placed by the parity and index shift that the lane
        // has, or takes at the window start, after those steps.
        ALLOC_LOAD: begin
          pico_addr <= context_addr[refresh_bank][refresh_lane];
          pred_clk <= context_clock[refresh_bank][refresh_lane];
          if (refresh_from_next) begin
            pico_id <= next_pico[refresh_lane];
            pico_odd <= next_parity[refresh_lane];
            slot_up <= shift_start[refresh_lane] & next_parity[refresh_lane];
            slot_down <= shift_start[refresh_lane] & ~next_parity[refresh_lane];
            slot_window <= window_next;
          end else begin
            pico_id <= lane_pico[refresh_lane];
            pico_odd <= lane_odd[refresh_lane];
            slot_up <= shift[refresh_lane] & lane_odd[refresh_lane];
            slot_down <= shift[refresh_lane] & ~lane_odd[refresh_lane];
            slot_window <= clkn[CLK_W-1:4];
          end
          staged_index <= 1'b0;
          ctx_pico <= refresh_from_next ? next_pico[refresh_lane] : lane_pico[refresh_lane];
          ctx_req <= refresh_full;
          state <= refresh_full ? ALLOC_TABLE : ALLOC_STAGED;
        end
        // Read the table's map for a lane that stepped, and predict every slot with it first
        // The lock has held commits since the lane was marked, so the table's
        // map and the queue agree.
        ALLOC_TABLE: begin
          if (ctx_valid) begin
            ctx_req <= 1'b0;
            pico_map <= ctx_map;
            pico_n <= ctx_n;
            pico_adapted <= ctx_adapted;
            map_source <= 2'd0;
            slot_base <= '0;
            slot_mask <= '1;
            state <= ALLOC_PASS;
          end
        end
        default: begin
          state <= ALLOC_IDLE;
        end
      endcase

      // Close the piconet or the re-prediction
      if (chain_end) begin
        scan_lock <= 1'b0;
        refresh <= 1'b0;
        if (refresh) begin
          state <= resume_done ? ALLOC_DONE : ALLOC_REQUEST;
        end else begin
          found <= found + 3'd1;
          state <= ALLOC_NEXT;
        end
      end

      if (scan_start) begin
        restart <= 1'b0;
        window_next <= clkn[CLK_W-1:4] + 24'd1;
        search_phase <= 1'b0;
        scan_pico <= '0;
        found <= 3'd0;
        next_active <= 4'd0;
        refresh_next <= 4'd0;
        state <= ALLOC_REQUEST;
      end
    end
  end

  // Hand the next window to the lanes at its first half slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 4'd0;
      lane_clear <= 4'd0;
      running_bank <= 1'b0;
    end else if (!track_en) begin
      lane_active <= 4'd0;
      lane_clear <= 4'd0;
    end else if (window_start) begin
      lane_active <= next_active;
      running_bank <= ~running_bank;
      for (int l = 0; l < 4; l++) begin
        lane_clear[l] <= next_active[l] & (~lane_active[l] | (next_pico[l] != lane_pico[l]));
      end
    end else begin
      lane_clear <= 4'd0;
    end
  end

  // Write a re-prediction into the running window, including one made for the window that starts now
  assign refresh_write = track_en && state == ALLOC_PREDICT && pred_done && refresh && !refresh_stale && (refresh_ahead == window_start);

  always_ff @(posedge clk) begin
    if (window_load) begin
      lane_listen <= next_listen;
      for (int l = 0; l < 4; l++) begin
        lane_pico[l] <= next_pico[l];
        lane_sync[l] <= next_sync[l];
        for (int s = 0; s < SLOTS; s++) begin
          lane_chan[l][s] <= next_chan[l][s];
        end
      end
    end
    if (refresh_write) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_slots[s]) begin
          lane_chan[refresh_lane][s] <= pred_chan[CHAN_W*(s - int'(slot_base)) +: CHAN_W];
        end
      end
    end
  end

  // Step the slot parity with the piconet's clock offset
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (window_load) begin
        lane_odd[l] <= next_parity[l];
      end else if (track_en && step_take[l]) begin
        lane_odd[l] <= ~lane_odd[l];
      end
    end
  end

  // Convert the table's phase to a detect sample
  // The context keeps the phase plus 272, and its mark is reduced again in
  // every cycle by the length that samples_last holds in the next one. A
  // TB_SAMPLES written just before CTRL.track_en reaches samples_last only
  // at the second tick, after the first scan has read its contexts.
  assign ctx_mark_sum = {1'b0, ctx_phase} + (SAMPLE_W+1)'(ACCESS_SAMPLES);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      next_excess[l] = {1'b0, next_sum[l]} - {2'b00, samples_next} - 1'b1;
      next_wrapped[l] = next_excess[l][SAMPLE_W+1] ? next_sum[l][SAMPLE_W-1:0] : next_excess[l][SAMPLE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      next_mark[l] <= next_wrapped[l];
    end
  end

  // Count two ticks after tracking starts, when the length is settled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ticks_tracked <= 2'd0;
    end else if (!track_en) begin
      ticks_tracked <= 2'd0;
    end else if (tick && !ticks_tracked[1]) begin
      ticks_tracked <= ticks_tracked + 2'd1;
    end
  end

  assign length_settled = ticks_tracked[1];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      run_track[l] = lane_active[l] & ~lane_listen[l];
      next_track[l] = next_active[l] & ~next_listen[l];
      same_pico[l] = run_track[l] & next_track[l] & (next_pico[l] == lane_pico[l]);
      det_track[l] = det_take[l] & ~hit_pending[l] & run_track[l] & (det_pico[l] == lane_pico[l]);
    end
  end

  // Find detects whose access code ended across the tick from the last one
  // A detect in the other half slot of the pair is a step only when it and
  // the lane's last detect sample lie within TUNE_ADVANCE samples of the tick,
  // on opposite sides. Any other is taken as a wrong detect and steps nothing.
  // A decrement also needs the last detect more than one half slot back, so
  // that a burst of detects running through the tick steps nothing. A lane
  // with no detect since a reset or since it took its piconet passes that
  // test, because its history was cleared then.
  // A crossing detect that cannot step in its cycle (a window start, or the
  // lane's last step not yet written) leaves the lane's phase as it was, so
  // that the next detect across the tick makes the step.
  // The tick edge is registered to keep the compare short. The half-slot
  // length changes only while the lanes are not tracking.
  always_ff @(posedge clk) begin
    tick_edge <= samples_last - SAMPLE_W'(TUNE_ADVANCE);
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      last_apart[l] = last_none[l] | (last_age[l] == 2'd3) | ((det_clkn[l][1:0] - last_low[l]) != 2'd1);
      step_ahead[l] = (det_sample[l] > tick_edge) & (lane_mark[l] < SAMPLE_W'(TUNE_ADVANCE));
      step_behind[l] = (det_sample[l] < SAMPLE_W'(TUNE_ADVANCE)) & (lane_mark[l] > tick_edge) & last_apart[l];
      step_cross[l] = det_track[l] & (det_clkn[l][0] != lane_odd[l]) & (step_ahead[l] | step_behind[l]);
      step_take[l] = step_cross[l] & ~window_start & ~step_pending[l];
      step_hold[l] = step_cross[l] & (window_start | step_pending[l]);
      mark_update[l] = det_track[l] & ~step_hold[l];
    end
  end

  assign step_busy = (step_pending != 4'd0) | (phase_req & write_step);

  // Keep CLKN bits 1 and 0 of the lane's last detect, and the ticks since
  // A record is taken less than a half slot after its stamp. With fewer
  // than three ticks since the last take, two stamps are at most three half
  // slots apart, so their low bits tell a difference of one. With three or
  // more, the stamps are at least two apart.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (track_en && det_track[l]) begin
        last_low[l] <= det_clkn[l][1:0];
        last_age[l] <= 2'd0;
      end else if (tick && last_age[l] != 2'd3) begin
        last_age[l] <= last_age[l] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_none <= 4'hF;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (window_load && !same_pico[l]) begin
          last_none[l] <= 1'b1;
        end else if (track_en && det_track[l]) begin
          last_none[l] <= 1'b0;
        end
      end
    end
  end

  // Keep a lane's phase while it keeps its piconet, else take the table's
  // A lane on the table's phase follows the conversion of its context until
  // a detect sets its phase or a scan started on the settled length reads a
  // context for the lane. The scans wait for that length, so a lane that
  // starts in the first window after CTRL.track_en sees a change of length
  // that comes inside that window.
  assign ctx_take = track_en && state == ALLOC_CONTEXT && ctx_valid && !search_phase && ctx_state == PICO_TRACK && !preempt;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (window_load && !same_pico[l]) begin
        lane_mark[l] <= next_mark[l];
        lane_table[l] <= 1'b1;
      end else if (track_en && mark_update[l]) begin
        lane_mark[l] <= det_sample[l];
        lane_table[l] <= 1'b0;
      end else if (lane_table[l]) begin
        lane_mark[l] <= next_wrapped[l];
        lane_table[l] <= ~(ctx_take && slot_lane == 2'(l) && length_settled);
      end
    end
  end

  // Count the steps that the next window's context has not seen
  // The allocator requests a context only while no step waits for its table
  // write, so the context holds every step taken before the request and none
  // taken from the request's cycle on. Steps alternate in direction, so the
  // count is -1, 0 or +1.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic seen_up;
      logic seen_down;
      logic step_up;
      logic step_down;
      seen_up = unseen_up[l] & ~(ctx_issue & (slot_lane == 2'(l)));
      seen_down = unseen_down[l] & ~(ctx_issue & (slot_lane == 2'(l)));
      step_up = step_take[l] & step_ahead[l];
      step_down = step_take[l] & ~step_ahead[l];
      unseen_up_next[l] = (seen_up & ~step_down) | (step_up & ~seen_down);
      unseen_down_next[l] = (seen_down & ~step_up) | (step_down & ~seen_up);
      next_parity[l] = (same_pico[l] & (unseen_up[l] | unseen_down[l])) ? lane_odd[l] : next_odd[l];
      shift_start[l] = same_pico[l] & ((unseen_up[l] & lane_odd[l]) | (unseen_down[l] & ~lane_odd[l]));
      cross_running[l] = same_pico[l] & unseen_down[l];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unseen_up <= 4'd0;
      unseen_down <= 4'd0;
    end else if (!track_en || window_start) begin
      unseen_up <= 4'd0;
      unseen_down <= 4'd0;
    end else begin
      unseen_up <= unseen_up_next;
      unseen_down <= unseen_down_next;
    end
  end

  // Write new phases to the table, lowest lane first
  // A waiting write is dropped when its lane changes piconet. The arbiter
  // takes the piconet, phase and offset step at its grant, so a requested
  // step is withdrawn when its lane changes piconet before the grant.
  always_comb begin
    phase_lane = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (phase_wait[l]) begin
        phase_lane = 2'(l);
      end
    end
  end

  assign write_mark = lane_mark[write_lane];
  assign phase_pico = lane_pico[write_lane];
  assign late_limit = samples_last - SAMPLE_W'(ACCESS_SAMPLES - 1);
  assign phase_value = (write_mark >= SAMPLE_W'(ACCESS_SAMPLES)) ? (write_mark - SAMPLE_W'(ACCESS_SAMPLES)) : (write_mark + late_limit);
  assign phase_step = write_step;
  assign phase_back = write_back;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_wait <= 4'd0;
      step_pending <= 4'd0;
      phase_req <= 1'b0;
    end else begin
      if (phase_req && phase_ack) begin
        phase_req <= 1'b0;
      end
      if (!track_en) begin
        phase_wait <= 4'd0;
        step_pending <= 4'd0;
      end else if (window_start) begin
        phase_wait <= (phase_wait | det_track) & same_pico;
        step_pending <= step_pending & same_pico;
      end else if (!phase_req && phase_wait != 4'd0) begin
        phase_req <= 1'b1;
        phase_wait <= (phase_wait & ~(4'd1 << phase_lane)) | det_track;
        step_pending <= (step_pending & ~(4'd1 << phase_lane)) | step_take;
      end else begin
        phase_wait <= phase_wait | det_track;
        step_pending <= step_pending | step_take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (track_en && !window_start && !phase_req && phase_wait != 4'd0) begin
      write_lane <= phase_lane;
      write_step <= step_pending[phase_lane];
      write_back <= step_back[phase_lane];
    end else if (window_start && !same_pico[write_lane]) begin
      write_step <= 1'b0;
    end
    for (int l = 0; l < 4; l++) begin
      if (step_take[l]) begin
        step_back[l] <= ~step_ahead[l];
      end
    end
  end

  // Schedule the tracking loads
  // A lane is armed once for each pair of half slots (s-1, s) and loads once
  // in it, so a drifting phase never skips or repeats a slot. The load is
  // early (in s-1) when the detect sample is below 272 + TUNE_ADVANCE. The
  // pair that spans a window start belongs to the next window's assignment.
  assign last_half_slot = clkn[3:0] == 4'd15;
  assign reach_late = {1'b0, sample} + (SAMPLE_W+1)'(ACCESS_SAMPLES + TUNE_ADVANCE);
  assign reach_early = {2'b00, sample} + (SAMPLE_W+2)'(ACCESS_SAMPLES + TUNE_ADVANCE - 1) - {2'b00, samples_last};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      cross_start[l] = tick & last_half_slot & next_track[l] & ~next_parity[l] & ~(lane_active[l] & lane_listen[l]);
      sched_next[l] = crossing[l] | cross_start[l] | window_start;
      sched_mark[l] = (sched_next[l] & ~same_pico[l]) ? next_mark[l] : lane_mark[l];
      early[l] = sched_mark[l] < SAMPLE_W'(ACCESS_SAMPLES + TUNE_ADVANCE);
      first_half[l] = crossing[l] | (clkn[0] != lane_odd[l]);
      reach[l] = first_half[l] ? reach_early : {1'b0, reach_late};
      due[l] = armed[l] & ~window_start & ((first_half[l] | ~early[l]) ? (early[l] == first_half[l]) & ~reach[l][SAMPLE_W+1] & (reach[l][SAMPLE_W:0] >= {1'b0, sched_mark[l]}) : 1'b1);
      due_base[l] = {1'b0, clkn[3:1]} + {3'd0, clkn[0] & ~lane_odd[l]};
      due_index[l] = due_base[l] + (shift[l] ? (lane_odd[l] ? 4'd1 : 4'd15) : 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 4'd0;
      crossing <= 4'd0;
      shift <= 4'd0;
    end else if (!track_en) begin
      armed <= 4'd0;
      crossing <= 4'd0;
      shift <= 4'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (tick) begin
          crossing[l] <= cross_start[l];
        end

        // Shift the channel index after a step that moves the window's slots
        // An increment from even or a decrement from odd moves each slot to
        // the next or the one before among the predictions in force. At a
        // window start the shift follows the steps that the next context has
        // not seen: +1 on an odd lane, or -1 on an even lane.
        if (window_start) begin
          shift[l] <= shift_start[l];
        end else if (step_take[l]) begin
          shift[l] <= shift[l] ^ (step_ahead[l] ^ lane_odd[l]);
        end

        // Arm the new pair at once when a step lands in its first half slot
        if (window_start) begin
          armed[l] <= next_track[l] & (next_parity[l] | ~crossing[l] | armed[l]);
        end else if (step_take[l]) begin
          armed[l] <= clkn[0] == lane_odd[l];
        end else if (cross_start[l]) begin
          armed[l] <= 1'b1;
        end else if (tick && run_track[l] && clkn[0] != lane_odd[l] && !last_half_slot) begin
          armed[l] <= 1'b1;
        end else if (due[l]) begin
          armed[l] <= 1'b0;
        end
      end
    end
  end

  // Load the tuning words
  assign listen_load = {4{tick_delayed & (clkn[3:0] == 4'd0)}} & lane_active & lane_listen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_delayed <= 1'b0;
      tune_load <= 4'd0;
    end else begin
      tick_delayed <= tick & track_en;
      for (int l = 0; l < 4; l++) begin
        tune_load[l] <= listen_load[l] | (due[l] & track_en);
      end
    end
  end

  // A crossing slot comes from the running window's predictions when the
  // next window's context predates a decrement, since that context starts
  // one slot later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tune_chan <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (listen_load[l]) begin
          tune_chan[CHAN_W*l +: CHAN_W] <= listen_chan[l];
        end else if (due[l] && track_en && crossing[l] && !cross_running[l]) begin
          tune_chan[CHAN_W*l +: CHAN_W] <= next_chan[l][0];
        end else if (due[l] && track_en) begin
          tune_chan[CHAN_W*l +: CHAN_W] <= lane_chan[l][(due_index[l] < 4'(SLOTS)) ? due_index[l] : 4'd0];
        end
      end
    end
  end

  assign busy = (state != ALLOC_IDLE) | ctx_req | pred_req | phase_req | (|lane_active) | (|tune_load) | (|lane_clear) | tick_delayed;

endmodule
