rtl/cci_pkg.sv
rtl/cci_sync.sv
rtl/cci_reset_sync.sv
rtl/cci_clock_gate.sv
rtl/cci_sram_1p.sv
rtl/cci_sram_2p.sv
rtl/cci_cmul.sv
rtl/cci_sincos.sv
rtl/cci_acq_cordic.sv
rtl/cci_acq_divider.sv
rtl/cci_acquire.sv
rtl/cci_lane_input.sv
rtl/cci_burst_buffer.sv
rtl/cci_demod_compress.sv
rtl/cci_demod_ffe.sv
rtl/cci_demod_sincos.sv
rtl/cci_aggr_demod.sv
rtl/cci_recon.sv
rtl/cci_soft_demap.sv
rtl/cci_llr_packer.sv
rtl/cci_victim_eq.sv
rtl/cci_fifo_order.sv
rtl/cci_out_fifo.sv
rtl/cci_lane.sv
rtl/cci_sched_link.sv
rtl/cci_sched.sv
rtl/cci_regs_file.sv
rtl/cci_regs.sv
rtl/cci_top.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/models/sg13g2_slgcp_1.sv
tb/cci_tb_pkg.sv
tb/cci_tb.sv
