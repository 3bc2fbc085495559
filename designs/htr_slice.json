{
  "top": "htr_slice",
  "files": [
    "rtl/htr_pkg.sv",
    "rtl/htr_clk_reduce.sv",
    "rtl/htr_clock_gate.sv",
    "rtl/htr_det_queue.sv",
    "rtl/htr_gfsk_lane.sv",
    "rtl/htr_hit_buffer.sv",
    "rtl/htr_hop_context.sv",
    "rtl/htr_hop_kernel.sv",
    "rtl/htr_lane_alloc.sv",
    "rtl/htr_matcher.sv",
    "rtl/htr_pico_arb.sv",
    "rtl/htr_slice.sv",
    "rtl/htr_slice_bist.sv",
    "rtl/htr_slice_ctrl.sv",
    "rtl/htr_sram_hit.sv",
    "rtl/htr_sram_hyp.sv",
    "rtl/htr_sram_pico.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.35,
      "target_ns": 7.35
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "htr_top_tb",
    "files": [
      "rtl/htr_event_fmt.sv",
      "rtl/htr_mbist.sv",
      "rtl/htr_reg_core.sv",
      "rtl/htr_reg_host.sv",
      "rtl/htr_reset_sync.sv",
      "rtl/htr_result_merge.sv",
      "rtl/htr_search_sched.sv",
      "rtl/htr_sync2.sv",
      "rtl/htr_timebase.sv",
      "rtl/htr_top.sv",
      "tb/htr_tb_pkg.sv",
      "tb/htr_tb_bench.sv",
      "tb/htr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=idle,pins_track",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_host,pins_table",
      "+test=reset_both",
      "+test=evt_stall",
      "+test=map_change +step_even +track_steps",
      "+test=bist_mid_search,pins_map_step",
      "+test=hitlog",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/htr_slice/config.mk",
    "sdc": [
      "constraints/htr_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_detect_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Bluetooth Core Specification, Volume 2 Part B, section 2.6"
    ]
  }
}
