{
  "top": "dmr_top",
  "files": [
    "rtl/dmr_pkg.sv",
    "rtl/rs_gf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/ctrl_axi.sv",
    "rtl/ctrl_regs.sv",
    "rtl/deint.sv",
    "rtl/dmr_top.sv",
    "rtl/eq_dfe.sv",
    "rtl/eq_dfe_lane.sv",
    "rtl/eq_div11.sv",
    "rtl/eq_ffe.sv",
    "rtl/eq_ffe_lane.sv",
    "rtl/eq_level_mult.sv",
    "rtl/eq_slice.sv",
    "rtl/eq_top.sv",
    "rtl/fe_if.sv",
    "rtl/gate_ctrl.sv",
    "rtl/intlv.sv",
    "rtl/mbist.sv",
    "rtl/reset_sync.sv",
    "rtl/rrc.sv",
    "rtl/rs_buffer_ctrl.sv",
    "rtl/rs_chien.sv",
    "rtl/rs_dec.sv",
    "rtl/rs_forney.sv",
    "rtl/rs_gf_inv.sv",
    "rtl/rs_gf_mul.sv",
    "rtl/rs_gf_scale.sv",
    "rtl/rs_keyeq.sv",
    "rtl/rs_syndrome.sv",
    "rtl/sram_512x16.sv",
    "rtl/sync_bit.sv",
    "rtl/tcm_coder.sv",
    "rtl/tcm_enc.sv",
    "rtl/tcm_staging.sv",
    "rtl/tcm_sync.sv",
    "rtl/timebase.sv",
    "rtl/trellis_acs.sv",
    "rtl/trellis_bytes.sv",
    "rtl/trellis_dec.sv",
    "rtl/trellis_position.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.4459,
      "target_ns": 8.4459
    },
    {
      "port": "aclk",
      "period_ns": 16.8918,
      "target_ns": 16.8918
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmr_tb",
    "files": [
      "tb/sram_preload_pkg.sv",
      "tb/dmr_model_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/dmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_full",
      "+test=workload_track",
      "+test=workload_idle",
      "+test=lock_odd",
      "+test=no_preload",
      "+test=uncorrectable",
      "+test=relock",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=gate_edges",
      "+test=mbist",
      "+test=mbist_fail"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dmr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
