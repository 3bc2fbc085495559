Mutation runs
=============

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic, and needs 26 and 14 of them caught by the twelve bench runs.
It was run on the top's draw before and after the bench gained checks aimed
at the survivors, and on the slice's draw after them (the slice's first run,
on commit ``ad31b00``, gave the same 23 and 12).

===== ====================== ============ ================ ========
Level Bench                  All, caught  Control, caught  Time
===== ====================== ============ ================ ========
top   ad31b00                21 of 30     14 of 20         10 min
top   strengthened bench     24 of 30     16 of 20         12 min
slice strengthened bench     23 of 30     12 of 20         5 min
===== ====================== ============ ================ ========

The new checks caught five of the top's survivors: staged maps at several
instants in slice 2 (2 and 104), two queued map updates with different N in
slice 3 (94), a sweep of 2^18 + 4 offsets whose done event must count every
offset (18), and 256 survivor events under a full event stall on slice 0
(21). The control draw of the top now meets its bar. Both levels miss the
bar over all modules, and the slice misses the control bar, so both stand
in ``signoff/pending``.

Survivors that no test at the pins can show, as far as was found:

- a BIST background bit stuck at 0 (top 14), because the same bit is
  written and expected, so fault-free SRAM models pass and the tables are
  still cleared
- ``A_REN`` high on writes (top 19, slice 13), because no read data is used
  in the cycle after a write
- a clock gate's test enable inverted (top 26), which only keeps the gate
  open in function
- power-only enables that keep a unit clocked longer (slice 103 and 104)

Survivors that need a test not yet written:

- job dispatch to a slice whose previous job has not left the merge (top 5
  and 93), where the specification does not yet say when a slice counts as
  idle
- a map commit landing in the one cycle that the allocator spends resuming
  its scan (top 28), and the preemption branch of the allocator (top 103)
- clearing ``CTRL.track_en`` within a cycle of a detect (top 17)
- host reads of the hit log while a sweep streams (top 92), which a first
  attempt did not catch
- kernel clock bits 19 to 25 and the wrap correction (slice 0 and 26), which
  need hits with large CLKN, while the timebase starts at 0 after reset and
  CLKN cannot be written
- the slice's BIST guard counter (slice 10, 95, 12) and the context unit's
  step control (slice 91, 97), the matcher's context wait (slice 94), a
  lane's record channel and stage valid (slice 8, 99), the allocator's scan
  start (slice 29) and the refusal flag of slice control (slice 106)

A probe while writing the event-stall checks found one mismatch that is
still open: with slice 0 listening through a full stall, ``SL_HIT_DROPS``
read 358 against the bench's 348. It may be hits dropped because the
four-entry hit buffer was full, which the specification allows and the
bench does not model, or a fault in the design. That check was taken out of
the run and the case is not resolved.

Survivors, top
--------------

- 5 (all): ``rtl/htr_search_sched.sv:68``, ``'slice_searching[entry_slice[j]]' stuck at 0 in '!slice_searching[entry_slice[j]]'``
- 14 (all): ``rtl/htr_slice_bist.sv:113``, ``u_slice2.u_bist.ram_bist_data stuck at 0``
- 17 (all): ``rtl/htr_top.sv:302``, ``'!track_en[s]' inverted in 'track_last[s] && !track_en[s]'``
- 19 (all): ``rtl/htr_sram_hit.sv:30``, ``u_slice1.u_hit_ram.we stuck at 0 in '~we'``
- 26 (all): ``rtl/htr_clock_gate.sv:10``, ``u_slice0.u_ctrl.g_lane_gate[0].u_gate.test_enable inverted at pin SCE of u_slice1.u_ctrl.u_alloc_gate.u_cell``
- 28 (all): ``rtl/htr_lane_alloc.sv:340``, ``bit 0 of a constant inverted in 'ALLOC_PASS: begin'``
- 92 (control): ``rtl/htr_matcher.sv:284``, ``u_slice3.u_matcher.stream_grant stuck at 1 in 'stream_want && stream_grant'``
- 93 (control): ``rtl/htr_search_sched.sv:68``, ``'slice_searching[entry_slice[j]]' stuck at 0``
- 95 (control): ``rtl/htr_lane_alloc.sv:252``, ``u_slice0.track_en stuck at 1 as the condition of 'end else if (!track_en) begin'``
- 103 (control): ``rtl/htr_lane_alloc.sv:309``, ``'!search_phase && ctx_state == PICO_TRACK && preempt' stuck at 0 as the condition of 'if (!search_phase && ctx_state == PICO_TRACK && preempt) begin'``

Survivors, slice
----------------

- 0 (all): ``rtl/htr_hop_kernel.sv:153``, ``u_matcher.g_kernel[0].u_kernel.hit_clkn[25] stuck at 1 in '{1'b0, hit_clkn[25:19]} + {1'b0, active_offset[25:19]}'``
- 8 (all): ``rtl/htr_gfsk_lane.sv:147``, ``bit 2 of the value after 'if (stage_valid[4]) begin' inverted``
- 10 (all): ``rtl/htr_slice_bist.sv:108``, ``'guard_count == 2'd0' stuck at 1 in 'op_valid & mode & (state == BIST_ON) & (guard_count == 2'd0)'``
- 12 (all): ``rtl/htr_sram_hit.sv:31``, ``u_hit_ram.macro_bist_men stuck at 1``
- 13 (all): ``rtl/htr_sram_hyp.sv:30``, ``u_hyp_ram.we stuck at 0 in '~we'``
- 26 (all): ``rtl/htr_hop_kernel.sv:157``, ``'&clock_top[1:0] && clock_high_1[7]' stuck at 1``
- 29 (all): ``rtl/htr_lane_alloc.sv:459``, ``bit 3 of a constant inverted in 'if (scan_start) begin'``
- 91 (control): ``rtl/htr_hop_context.sv:128``, ``'step == 5'(27 + i)' stuck at 0 in 'end else if (running) begin'``
- 94 (control): ``rtl/htr_matcher.sv:543``, ``'state == ST_CONTEXT && ctx_valid' stuck at 1 as the condition of 'if (state == ST_CONTEXT && ctx_valid) begin'``
- 95 (control): ``rtl/htr_slice_bist.sv:86``, ``'guard_count != 2'd0' inverted``
- 97 (control): ``rtl/htr_hop_context.sv:115``, ``the value after 'end else if (running) begin' stuck at 1``
- 99 (control): ``rtl/htr_gfsk_lane.sv:147``, ``g_lane[3].u_lane.stage_valid[4] stuck at 1 as the condition of 'if (stage_valid[4]) begin'``
- 103 (control): ``rtl/htr_matcher.sv:1056``, ``u_matcher.pred_done inverted in 'assign busy = state != ST_IDLE || result_state != RS_IDLE || host_busy || host_done'``
- 104 (control): ``rtl/htr_slice.sv:535``, ``'|staged_valid' stuck at 1``
- 106 (control): ``rtl/htr_slice_ctrl.sv:167``, ``cfg_valid_q stuck at 1 as the condition of 'if (func_hold) begin'``
