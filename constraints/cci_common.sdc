# ============================================================================
# cci_common.sdc : interfaces and crossings shared by all modes
# ============================================================================

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------
set sample_in [get_ports {smp_data[*] smp_carrier[*] smp_valid* smp_frame* smp_clip[*]}]
set soft_out  [get_ports {soft_data[*] soft_carrier[*] soft_last* soft_valid*}]
set mac_in    [get_ports {mac_data[*] mac_valid}]
set mac_out   [get_ports {mac_ready}]

set core_edge [at_mean_arrival clk_core]

set_input_delay  {*}$core_edge -max 2.5 $sample_in
set_input_delay  {*}$core_edge -min 0.0 $sample_in
set_output_delay {*}$core_edge -max 3.1 $soft_out
set_output_delay {*}$core_edge -min 0.0 $soft_out
set_input_delay  {*}$core_edge -max 3.4 $mac_in
set_input_delay  {*}$core_edge -min 0.0 $mac_in
set_output_delay {*}$core_edge -max 3.4 $mac_out
set_output_delay {*}$core_edge -min 0.0 $mac_out

# ----------------------------------------------------------------------------
# clk_reg interfaces
# ----------------------------------------------------------------------------
set reg_in  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_rdata[*] reg_ack}]

set reg_edge [at_mean_arrival clk_reg]

set_input_delay  {*}$reg_edge -max 11.0 $reg_in
set_input_delay  {*}$reg_edge -min 0.0  $reg_in
set_output_delay {*}$reg_edge -max 11.0 $reg_out
set_output_delay {*}$reg_edge -min 0.0  $reg_out

# ----------------------------------------------------------------------------
# Register handshake crossing
# ----------------------------------------------------------------------------
# clk_reg and clk_core are asynchronous. Request and acknowledge cross through
# two-flop synchronizers, and address, write data and read data sit in held
# flops that load only when a transfer starts and stay stable until the far
# side has sampled them. Each crossing path is bounded to one core period so
# that held data settle before the synchronized flag can be seen, and hold is
# not checked because the far side never samples data while they change.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
