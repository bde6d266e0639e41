{
  "top": "ulrx_slice",
  "files": [
    "rtl/ulrx_pkg.sv",
    "rtl/chest_corr.sv",
    "rtl/chest_rotate.sv",
    "rtl/chest_solve.sv",
    "rtl/chest_top.sv",
    "rtl/clock_gate.sv",
    "rtl/comb_top.sv",
    "rtl/ctrl_top.sv",
    "rtl/dec_acs.sv",
    "rtl/dec_bits.sv",
    "rtl/dec_branch.sv",
    "rtl/dec_butterfly.sv",
    "rtl/dec_crc.sv",
    "rtl/dec_known_store.sv",
    "rtl/dec_output.sv",
    "rtl/dec_puncture.sv",
    "rtl/dec_reader.sv",
    "rtl/dec_reencode.sv",
    "rtl/dec_survivor.sv",
    "rtl/dec_top.sv",
    "rtl/eq_angle.sv",
    "rtl/eq_channel.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_pass_counter.sv",
    "rtl/eq_reader.sv",
    "rtl/eq_rotator.sv",
    "rtl/eq_sample_queue.sv",
    "rtl/eq_soft.sv",
    "rtl/eq_top.sv",
    "rtl/eq_trellis.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/smp_ingress.sv",
    "rtl/smp_bank_read.sv",
    "rtl/smp_store.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_cell.sv",
    "rtl/ulrx_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulrx_tb",
    "files": [
      "tb/ulrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=formats,reps16",
      "+test=overlap",
      "+test=cases +cases=faults,idleclose,tagclose",
      "+test=backpressure",
      "+test=idlewait",
      "+test=snapshot",
      "+test=registers",
      "+test=core_reset",
      "+test=register_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ulrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ulrx_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}