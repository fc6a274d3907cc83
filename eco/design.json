{
  "top": "cci_top",
  "files": [
    "build/eco/src/rtl/cci_pkg.sv",
    "build/eco/src/rtl/cci_sync.sv",
    "build/eco/src/rtl/cci_reset_sync.sv",
    "build/eco/src/rtl/cci_clock_gate.sv",
    "build/eco/src/rtl/cci_sram_1p.sv",
    "build/eco/src/rtl/cci_sram_2p.sv",
    "build/eco/src/rtl/cci_cmul.sv",
    "build/eco/src/rtl/cci_sincos.sv",
    "build/eco/src/rtl/cci_acq_cordic.sv",
    "build/eco/src/rtl/cci_acq_divider.sv",
    "build/eco/src/rtl/cci_acquire.sv",
    "build/eco/src/rtl/cci_lane_input.sv",
    "build/eco/src/rtl/cci_burst_buffer.sv",
    "build/eco/src/rtl/cci_demod_compress.sv",
    "build/eco/src/rtl/cci_demod_ffe.sv",
    "build/eco/src/rtl/cci_demod_sincos.sv",
    "build/eco/src/rtl/cci_aggr_demod.sv",
    "build/eco/src/rtl/cci_recon.sv",
    "build/eco/src/rtl/cci_soft_demap.sv",
    "build/eco/src/rtl/cci_llr_packer.sv",
    "build/eco/src/rtl/cci_victim_eq.sv",
    "build/eco/src/rtl/cci_fifo_order.sv",
    "build/eco/src/rtl/cci_out_fifo.sv",
    "build/eco/src/rtl/cci_lane.sv",
    "build/eco/src/rtl/cci_sched_link.sv",
    "build/eco/src/rtl/cci_sched.sv",
    "build/eco/src/rtl/cci_regs_file.sv",
    "build/eco/src/rtl/cci_regs.sv",
    "build/eco/src/rtl/cci_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "clk_reg",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "cci_tb",
    "files": [
      "build/eco/src/tb/cci_tb_pkg.sv",
      "build/eco/src/tb/cci_tb.sv"
    ],
    "inc": [],
    "data": [
      "eco/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=eco/cases",
      "+test=modulations +cases=eco/cases",
      "+test=convergence +cases=eco/cases",
      "+test=clip +cases=eco/cases",
      "+test=single +cases=eco/cases",
      "+test=mac +cases=eco/cases",
      "+test=regs +cases=eco/cases",
      "+test=reset_core +cases=eco/cases",
      "+test=reset_reg +cases=eco/cases",
      "+test=reset_both +cases=eco/cases",
      "+test=long +cases=eco/cases",
      "+test=full_scale +cases=eco/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cci_exact.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cci_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
