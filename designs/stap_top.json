{
  "top": "stap_top",
  "files": [
    "rtl/stap_pkg.sv",
    "rtl/stap_solver_pkg.sv",
    "rtl/stap_async_fifo.sv",
    "rtl/stap_clock_gate.sv",
    "rtl/stap_cov_updater.sv",
    "rtl/stap_despread_port.sv",
    "rtl/stap_epoch_seq.sv",
    "rtl/stap_event_counter.sv",
    "rtl/stap_frame_seq.sv",
    "rtl/stap_gated_reg.sv",
    "rtl/stap_mac_lane.sv",
    "rtl/stap_mbist.sv",
    "rtl/stap_mbist_seq.sv",
    "rtl/stap_mul_pipe.sv",
    "rtl/stap_output_bank.sv",
    "rtl/stap_part.sv",
    "rtl/stap_reg_block.sv",
    "rtl/stap_reset_control.sv",
    "rtl/stap_reset_request.sv",
    "rtl/stap_reset_sync.sv",
    "rtl/stap_ring_node.sv",
    "rtl/stap_rsqrt.sv",
    "rtl/stap_sample_port.sv",
    "rtl/stap_serializer.sv",
    "rtl/stap_setting_reg.sv",
    "rtl/stap_solver.sv",
    "rtl/stap_solver_adder.sv",
    "rtl/stap_solver_cov.sv",
    "rtl/stap_solver_lane.sv",
    "rtl/stap_solver_mac.sv",
    "rtl/stap_spine.sv",
    "rtl/stap_sram_256x32.sv",
    "rtl/stap_sram_256x48.sv",
    "rtl/stap_sram_64x64.sv",
    "rtl/stap_steer_store.sv",
    "rtl/stap_sync2.sv",
    "rtl/stap_tap_line.sv",
    "rtl/stap_top.sv",
    "rtl/stap_weight_banks.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stap_tb",
    "files": [
      "tb/stap_ring_master.sv",
      "tb/stap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=ring",
      "+test=errors",
      "+test=steer",
      "+test=mbist",
      "+test=schedule",
      "+test=commit_reset",
      "+test=poll"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/stap_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "stap_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/stap_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}