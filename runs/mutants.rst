Mutation runs
=============

``signoff run --only mutants`` was run at both levels on commit ``ad31b00``
with the twelve bench runs. The bars are 26 of 30 mutants caught over all
modules and 14 of 20 in control logic.

===== ======= ============ ============== ==========
Level Draw    Caught       Survived       Bar
===== ======= ============ ============== ==========
top   all     21           9              26 of 30
top   control 14           6              14 of 20
slice all     23           7              26 of 30
slice control 12           8              14 of 20
===== ======= ============ ============== ==========

The top's run took 10 minutes on 8 threads and the slice's 6 minutes on 6.
Each survivor below is answered by a better test, never by a change of the
design.

Survivors, top
--------------

- 2 (all): ``rtl/htr_lane_alloc.sv:171``, ``'since_instant[CLK_W-1] ^ ((low_sum > 6'd31) & since_upper_ones)' inverted``
- 5 (all): ``rtl/htr_search_sched.sv:68``, ``'slice_searching[entry_slice[j]]' stuck at 0 in '!slice_searching[entry_slice[j]]'``
- 14 (all): ``rtl/htr_slice_bist.sv:113``, ``u_slice2.u_bist.ram_bist_data stuck at 0``
- 17 (all): ``rtl/htr_top.sv:302``, ``'!track_en[s]' inverted in 'track_last[s] && !track_en[s]'``
- 18 (all): ``rtl/htr_slice.sv:253``, ``bit 18 of the value after 'if (srch_start) begin' stuck at 0``
- 19 (all): ``rtl/htr_sram_hit.sv:30``, ``u_slice1.u_hit_ram.we stuck at 0 in '~we'``
- 21 (all): ``rtl/htr_det_queue.sv:78``, ``'fill_after_pop == 3'(e)' stuck at 1 in 'push && (fill_after_pop == 3'(e))'``
- 26 (all): ``rtl/htr_clock_gate.sv:10``, ``u_slice0.u_ctrl.g_lane_gate[0].u_gate.test_enable inverted at pin SCE of u_slice1.u_ctrl.u_alloc_gate.u_cell``
- 28 (all): ``rtl/htr_lane_alloc.sv:340``, ``bit 0 of a constant inverted in 'ALLOC_PASS: begin'``
- 92 (control): ``rtl/htr_matcher.sv:284``, ``u_slice3.u_matcher.stream_grant stuck at 1 in 'stream_want && stream_grant'``
- 93 (control): ``rtl/htr_search_sched.sv:68``, ``'slice_searching[entry_slice[j]]' stuck at 0``
- 94 (control): ``rtl/htr_slice_ctrl.sv:332``, ``u_slice3.u_ctrl.pop stuck at 0 as the condition of 'end else if (pop) begin'``
- 95 (control): ``rtl/htr_lane_alloc.sv:252``, ``u_slice0.track_en stuck at 1 as the condition of 'end else if (!track_en) begin'``
- 103 (control): ``rtl/htr_lane_alloc.sv:309``, ``'!search_phase && ctx_state == PICO_TRACK && preempt' stuck at 0 as the condition of 'if (!search_phase && ctx_state == PICO_TRACK && preempt) begin'``
- 104 (control): ``rtl/htr_lane_alloc.sv:252``, ``u_slice2.track_en inverted as the condition of 'end else if (!track_en) begin'``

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
