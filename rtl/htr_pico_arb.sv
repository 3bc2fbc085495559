// Piconet table arbiter
module htr_pico_arb
  import htr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reset_seen,
  input  logic reset_held,
  input  logic func_hold,
  output logic busy,

  // staged map commit from slice control
  input  logic commit_req,
  input  logic [PICO_W-1:0] commit_pico,
  input  logic [MAP_W-1:0] commit_map,
  input  logic [6:0] commit_n,
  output logic commit_ack,

  // context reads
  input  logic alloc_ctx_req,
  input  logic [PICO_W-1:0] alloc_ctx_pico,
  output logic alloc_ctx_valid,
  input  logic match_ctx_req,
  input  logic [PICO_W-1:0] match_ctx_pico,
  output logic match_ctx_valid,

  // sample phase write from the allocator, taken at the grant
  input  logic phase_req,
  input  logic [PICO_W-1:0] phase_pico,
  input  logic [SAMPLE_W-1:0] phase_value,
  input  logic phase_step,
  input  logic phase_back,
  output logic phase_ack,

  output logic [ADDR_W-1:0] ctx_addr,
  output logic [CLK_W-1:0] ctx_offset,
  output logic [1:0] ctx_state,
  output logic [63:0] ctx_sync,
  output logic [MAP_W-1:0] ctx_map,
  output logic [6:0] ctx_n,
  output logic ctx_adapted,
  output logic [SAMPLE_W-1:0] ctx_phase,

  // host access from slice control
  input  logic host_req,
  input  logic host_we,
  input  logic [7:0] host_addr,
  input  logic [63:0] host_wdata,
  output logic host_done,
  output logic [63:0] host_rdata,

  // piconet table wrapper
  output logic ram_req,
  output logic ram_we,
  output logic [7:0] ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
);

  // Fixed priority, decided only between sequences so that a running one
  // always completes: staged-map commit, allocator context read, matcher
  // context read, host, sample phase write. A context read is four reads that
  // nothing can split, so a commit never lands between the words that one
  // reader gets. A commit writes its map with the adapted-hopping bit set.
  // Commits and phase writes read entry 4p+3 first and keep the other's
  // field, since every macro write is a whole word. A phase write that steps
  // the clock offset also reads entry 4p and writes it back last, so the step
  // applies to whatever offset the table holds at that point.
  typedef enum logic [2:0] {
    OWNER_NONE,
    OWNER_COMMIT,
    OWNER_ALLOC,
    OWNER_MATCH,
    OWNER_HOST,
    OWNER_PHASE
  } owner_t;

  owner_t owner;
  logic [2:0] step;
  logic [PICO_W-1:0] pico;
  logic [1:0] read_word [2];
  logic [1:0] read_pending;
  logic is_context;
  logic offset_step;
  logic offset_back;
  logic [CLK_W-1:0] offset_next;
  logic commit_waiting;
  logic alloc_waiting;
  logic match_waiting;
  logic host_waiting;
  logic phase_waiting;
  logic [PICO_W-1:0] alloc_pico_held;
  logic [PICO_W-1:0] match_pico_held;
  logic [PICO_W-1:0] phase_pico_held;
  logic [SAMPLE_W-1:0] phase_value_held;
  logic phase_step_held;
  logic phase_back_held;
  logic grant_open;

  assign busy = owner != OWNER_NONE;
  assign is_context = (owner == OWNER_ALLOC) || (owner == OWNER_MATCH);

  // Report the end of each sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
      alloc_ctx_valid <= 1'b0;
      match_ctx_valid <= 1'b0;
      host_done <= 1'b0;
      phase_ack <= 1'b0;
    end else begin
      commit_ack <= (owner == OWNER_COMMIT) && (step == 3'd3);
      alloc_ctx_valid <= (owner == OWNER_ALLOC) && (step == 3'd5);
      match_ctx_valid <= (owner == OWNER_MATCH) && (step == 3'd5);
      host_done <= (owner == OWNER_HOST) && (step == 3'd1);
      phase_ack <= (owner == OWNER_PHASE) && (offset_step ? (step == 3'd4) : (step == 3'd3));
    end
  end

  // Take the requests one edge ahead of the grant
  // The requests are cleared by the asynchronous core reset, so a reset that
  // falls near an edge may reach some registers of that edge and not others.
  // Each request therefore goes through one register of its own, and the
  // grant and its fields load only from these registers, from fields that
  // their requesters hold in registers with no asynchronous reset, and from
  // reset_seen, the core reset taken on this clock. A grant is thus taken
  // whole or not at all. A request is not taken while its own sequence runs,
  // since its requester withdraws it only at that sequence's last edge.
  always_ff @(posedge clk) begin
    commit_waiting <= commit_req & ~func_hold & (owner != OWNER_COMMIT);
    alloc_waiting <= alloc_ctx_req & ~func_hold & (owner != OWNER_ALLOC);
    match_waiting <= match_ctx_req & ~func_hold & (owner != OWNER_MATCH);
    host_waiting <= host_req & ~func_hold & (owner != OWNER_HOST);
    phase_waiting <= phase_req & ~func_hold & (owner != OWNER_PHASE);
  end

  // Hold the fields that a requester may change while it waits
  always_ff @(posedge clk) begin
    alloc_pico_held <= alloc_ctx_pico;
    match_pico_held <= match_ctx_pico;
    phase_pico_held <= phase_pico;
    phase_value_held <= phase_value;
    phase_step_held <= phase_step;
    phase_back_held <= phase_back;
  end

  assign grant_open = (owner == OWNER_NONE) && !reset_seen;

  // Grant, issue and finish sequences
  // These registers have no asynchronous reset, so that a sequence that has
  // started runs to its end while rst_n is low and the table keeps whole
  // entries. No grant is made once reset_seen is set, and five edges into
  // the reset the sequencer is cleared.
  always_ff @(posedge clk) begin
    if (reset_held) begin
      owner <= OWNER_NONE;
      step <= 3'd0;
      ram_req <= 1'b0;
    end else begin
      step <= step + 3'd1;
      case (owner)
        OWNER_NONE: begin
          step <= 3'd0;
          ram_req <= 1'b0;
          if (grant_open) begin
            if (commit_waiting) begin
              owner <= OWNER_COMMIT;
              ram_req <= 1'b1;
            end else if (alloc_waiting) begin
              owner <= OWNER_ALLOC;
              ram_req <= 1'b1;
            end else if (match_waiting) begin
              owner <= OWNER_MATCH;
              ram_req <= 1'b1;
            end else if (host_waiting) begin
              owner <= OWNER_HOST;
              ram_req <= 1'b1;
            end else if (phase_waiting) begin
              owner <= OWNER_PHASE;
              ram_req <= 1'b1;
            end
          end
        end
        // Read entry 4p+3 in step 0, write 4p+2 and 4p+3 in steps 2 and 3
        OWNER_COMMIT: begin
          ram_req <= (step == 3'd1) || (step == 3'd2);
          if (step >= 3'd4) begin
            owner <= OWNER_NONE;
          end
        end
        // Read entry 4p+3 in step 0, write it back in step 3
        // With an offset step, read entry 4p in step 1 and write it back in step 4.
        OWNER_PHASE: begin
          ram_req <= (step == 3'd2) || (offset_step && ((step == 3'd0) || (step == 3'd3)));
          if ((step >= 3'd5) || (!offset_step && (step == 3'd4))) begin
            owner <= OWNER_NONE;
          end
        end
        OWNER_ALLOC, OWNER_MATCH: begin
          ram_req <= step < 3'd3;
          if (step >= 3'd6) begin
            owner <= OWNER_NONE;
          end
        end
        OWNER_HOST: begin
          ram_req <= 1'b0;
          if (step >= 3'd2) begin
            owner <= OWNER_NONE;
          end
        end
        default: begin
          ram_req <= 1'b0;
          owner <= OWNER_NONE;
        end
      endcase
    end
  end

  // Drive address and data from registers, one word a cycle
  always_ff @(posedge clk) begin
    if (grant_open) begin
      if (commit_waiting) begin
        pico <= commit_pico;
        ram_we <= 1'b0;
        ram_addr <= {commit_pico, 2'd3};
      end else if (alloc_waiting) begin
        pico <= alloc_pico_held;
        ram_we <= 1'b0;
        ram_addr <= {alloc_pico_held, 2'd0};
      end else if (match_waiting) begin
        pico <= match_pico_held;
        ram_we <= 1'b0;
        ram_addr <= {match_pico_held, 2'd0};
      end else if (host_waiting) begin
        ram_we <= host_we;
        ram_addr <= host_addr;
        ram_wdata <= host_wdata;
      end else if (phase_waiting) begin
        pico <= phase_pico_held;
        offset_step <= phase_step_held;
        offset_back <= phase_back_held;
        ram_we <= 1'b0;
        ram_addr <= {phase_pico_held, 2'd3};
        ram_wdata[33:23] <= phase_value_held;
      end
    end else if (owner == OWNER_COMMIT && step == 3'd1) begin
      ram_we <= 1'b1;
      ram_addr <= {pico, 2'd2};
      ram_wdata <= commit_map[63:0];
    end else if (owner == OWNER_COMMIT && step == 3'd2) begin
      ram_addr <= {pico, 2'd3};
      ram_wdata <= {30'd0, ram_rdata[33:23], 1'b1, commit_n, commit_map[78:64]};
    end else if (owner == OWNER_PHASE && step == 3'd0) begin
      ram_addr <= {pico, 2'd0};
    end else if (owner == OWNER_PHASE && step == 3'd2) begin
      ram_we <= 1'b1;
      ram_addr <= {pico, 2'd3};
      ram_wdata <= {30'd0, ram_wdata[33:23], ram_rdata[22:0]};
    end else if (owner == OWNER_PHASE && step == 3'd3) begin
      ram_addr <= {pico, 2'd0};
      ram_wdata <= {ram_rdata[63:56], offset_next, ram_rdata[27:0]};
    end else if (is_context && step < 3'd3) begin
      ram_addr <= {pico, step[1:0] + 2'd1};
    end
  end

  // Track which context word each read returns, two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= {read_pending[0], ram_req & ~ram_we & is_context};
    end
  end

  always_ff @(posedge clk) begin
    read_word[0] <= ram_addr[1:0];
    read_word[1] <= read_word[0];
  end

  // Collect the four context words
  always_ff @(posedge clk) begin
    if (read_pending[1]) begin
      case (read_word[1])
        2'd0: begin
          ctx_addr <= ram_rdata[27:0];
          ctx_offset <= ram_rdata[55:28];
          ctx_state <= ram_rdata[57:56];
        end
        2'd1: begin
          ctx_sync <= ram_rdata;
        end
        2'd2: begin
          ctx_map[63:0] <= ram_rdata;
        end
        default: begin
          ctx_map[78:64] <= ram_rdata[14:0];
          ctx_n <= ram_rdata[21:15];
          ctx_adapted <= ram_rdata[22];
          ctx_phase <= ram_rdata[33:23];
        end
      endcase
    end
  end

  assign host_rdata = ram_rdata;

  // Step the offset read from entry 4p
  assign offset_next = offset_back ? (ram_rdata[55:28] - 28'd1) : (ram_rdata[55:28] + 28'd1);

  // Check that sequences are never split
  // A context read issues its four reads on consecutive cycles with no write
  // among them, a commit its two writes back to back after reading entry
  // 4p+3, and a phase write its read and write of entry 4p+3 alone, with the
  // read and write of entry 4p when it steps the offset.
  assert property (@(posedge clk) disable iff (!rst_n) (is_context && step <= 3'd3) |-> (ram_req && !ram_we));
  assert property (@(posedge clk) disable iff (!rst_n) (owner == OWNER_COMMIT && step == 3'd0) |-> (ram_req && !ram_we && ram_addr[1:0] == 2'd3));
  assert property (@(posedge clk) disable iff (!rst_n) (owner == OWNER_COMMIT && step == 3'd1) |-> !ram_req);
  assert property (@(posedge clk) disable iff (!rst_n) (owner == OWNER_COMMIT && (step == 3'd2 || step == 3'd3)) |-> (ram_req && ram_we));
  assert property (@(posedge clk) disable iff (!rst_n) (owner == OWNER_PHASE && step == 3'd0) |-> (ram_req && !ram_we && ram_addr[1:0] == 2'd3));
  assert property (@(posedge clk) disable iff (!rst_n) (owner == OWNER_PHASE && step == 3'd1) |-> (offset_step ? (ram_req && !ram_we && ram_addr[1:0] == 2'd0) : !ram_req));
  assert property (@(posedge clk) disable iff (!rst_n) (owner == OWNER_PHASE && step == 3'd2) |-> !ram_req);
  assert property (@(posedge clk) disable iff (!rst_n) (owner == OWNER_PHASE && step == 3'd3) |-> (ram_req && ram_we && ram_addr[1:0] == 2'd3));
  assert property (@(posedge clk) disable iff (!rst_n) (owner == OWNER_PHASE && step == 3'd4) |-> (offset_step ? (ram_req && ram_we && ram_addr[1:0] == 2'd0) : !ram_req));

  // Check that each sequence starts with its own request's fields
  // The request and every field come from the edge before the grant, also
  // when rst_n falls after that edge, and nothing is granted once the reset
  // has been seen.
  assert property (@(posedge clk) (owner == OWNER_COMMIT && step == 3'd0 && $past(rst_n, 2)) |-> ($past(commit_req, 2) && pico == $past(commit_pico, 2) && ram_addr == {$past(commit_pico, 2), 2'd3} && !ram_we));
  assert property (@(posedge clk) (owner == OWNER_ALLOC && step == 3'd0 && $past(rst_n, 2)) |-> ($past(alloc_ctx_req, 2) && pico == $past(alloc_ctx_pico, 2) && ram_addr == {$past(alloc_ctx_pico, 2), 2'd0} && !ram_we));
  assert property (@(posedge clk) (owner == OWNER_MATCH && step == 3'd0 && $past(rst_n, 2)) |-> ($past(match_ctx_req, 2) && pico == $past(match_ctx_pico, 2) && ram_addr == {$past(match_ctx_pico, 2), 2'd0} && !ram_we));
  assert property (@(posedge clk) (owner == OWNER_HOST && step == 3'd0 && $past(rst_n, 2)) |-> ($past(host_req, 2) && ram_we == $past(host_we, 2) && ram_addr == $past(host_addr, 2) && ram_wdata == $past(host_wdata, 2)));
  assert property (@(posedge clk) (owner == OWNER_PHASE && step == 3'd0 && $past(rst_n, 2)) |-> ($past(phase_req, 2) && pico == $past(phase_pico, 2) && ram_addr == {$past(phase_pico, 2), 2'd3} && !ram_we && ram_wdata[33:23] == $past(phase_value, 2) && offset_step == $past(phase_step, 2) && offset_back == $past(phase_back, 2)));
  assert property (@(posedge clk) (owner == OWNER_NONE && reset_seen && !reset_held) |=> (owner == OWNER_NONE));

endmodule
