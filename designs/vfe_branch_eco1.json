{
  "top": "vfe_branch",
  "files": [
    "build/eco1/src/rtl/common/vfe_pkg.sv",
    "build/eco1/src/rtl/common/clock_gate.sv",
    "build/eco1/src/rtl/common/pi_filter.sv",
    "build/eco1/src/rtl/common/sincos_gen.sv",
    "build/eco1/src/rtl/common/sram_256x32.sv",
    "build/eco1/src/rtl/common/sram_512x64.sv",
    "build/eco1/src/rtl/common/vector_cordic.sv",
    "build/eco1/src/rtl/branch/branch_regs.sv",
    "build/eco1/src/rtl/branch/corr_chain.sv",
    "build/eco1/src/rtl/branch/corr_parity.sv",
    "build/eco1/src/rtl/branch/delay_buffer.sv",
    "build/eco1/src/rtl/branch/farrow_interpolator.sv",
    "build/eco1/src/rtl/branch/farrow_weights.sv",
    "build/eco1/src/rtl/branch/fs_correlator.sv",
    "build/eco1/src/rtl/branch/pilot_loop.sv",
    "build/eco1/src/rtl/branch/pilot_rotator.sv",
    "build/eco1/src/rtl/branch/symbol_counter.sv",
    "build/eco1/src/rtl/branch/ted_segment_sync.sv",
    "build/eco1/src/rtl/branch/timing_loop.sv",
    "build/eco1/src/rtl/branch/timing_multiplier.sv",
    "build/eco1/src/rtl/branch/vfe_branch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.742,
      "target_ns": 7.742
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vfe_tb",
    "files": [
      "build/eco1/src/rtl/common/reset_sync.sv",
      "build/eco1/src/rtl/common/sync_bit.sv",
      "build/eco1/src/rtl/top/cfg_handler.sv",
      "build/eco1/src/rtl/top/comb_multiply.sv",
      "build/eco1/src/rtl/top/comb_weight.sv",
      "build/eco1/src/rtl/top/combiner.sv",
      "build/eco1/src/rtl/top/phase_tracker.sv",
      "build/eco1/src/rtl/top/regbus_master.sv",
      "build/eco1/src/rtl/top/time_base.sv",
      "build/eco1/src/rtl/top/top_regs.sv",
      "build/eco1/src/rtl/top/vfe_top.sv",
      "tb/vfe_tb_pkg.sv",
      "tb/cfg_host.sv",
      "tb/eq_monitor.sv",
      "tb/vfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_branch0",
    "plusargs": [
      "+test=workload +cases=build/eco1/cases",
      "+test=reset_core +cases=build/eco1/cases",
      "+test=reset_ctrl +cases=build/eco1/cases",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7 +cases=build/eco1/cases",
      "+test=config +cases=build/eco1/cases",
      "+test=dead_antenna +cases=build/eco1/cases",
      "+test=lock_loss +cases=build/eco1/cases",
      "+test=delay_edge +cases=build/eco1/cases",
      "+test=window_edge +cases=build/eco1/cases",
      "+test=parity +cases=build/eco1/cases",
      "+test=drift +cases=build/eco1/cases",
      "+test=drop +cases=build/eco1/cases"
    ]
  },
  "spec": "doc/plan/index.rst",
  "model": "build/eco1/src/model/branch.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vfe_branch/config.mk",
    "sdc": [
      "constraints/vfe_branch_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
