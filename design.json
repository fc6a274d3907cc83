{
  "top": "cci_top",
  "files": [
    "rtl/cci_pkg.sv",
    "rtl/cci_sync.sv",
    "rtl/cci_reset_sync.sv",
    "rtl/cci_clock_gate.sv",
    "rtl/cci_sram_1p.sv",
    "rtl/cci_sram_2p.sv",
    "rtl/cci_cmul.sv",
    "rtl/cci_sincos.sv",
    "rtl/cci_acq_cordic.sv",
    "rtl/cci_acq_divider.sv",
    "rtl/cci_acquire.sv",
    "rtl/cci_lane_input.sv",
    "rtl/cci_burst_buffer.sv",
    "rtl/cci_demod_compress.sv",
    "rtl/cci_demod_ffe.sv",
    "rtl/cci_demod_sincos.sv",
    "rtl/cci_aggr_demod.sv",
    "rtl/cci_recon.sv",
    "rtl/cci_soft_demap.sv",
    "rtl/cci_llr_packer.sv",
    "rtl/cci_victim_eq.sv",
    "rtl/cci_fifo_order.sv",
    "rtl/cci_out_fifo.sv",
    "rtl/cci_lane.sv",
    "rtl/cci_sched_link.sv",
    "rtl/cci_sched.sv",
    "rtl/cci_regs_file.sv",
    "rtl/cci_regs.sv",
    "rtl/cci_top.sv"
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
      "tb/cci_tb_pkg.sv",
      "tb/cci_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=modulations",
      "+test=convergence",
      "+test=clip",
      "+test=single",
      "+test=mac",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=long",
      "+test=full_scale"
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
