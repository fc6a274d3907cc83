# ============================================================================
# cci_shift.sdc : scan shift mode constraints of cci_top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg  -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every scan flop takes its SI input and the clock gates are held
# open by their test enable.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed, so rst_core_n and
# rst_reg_n reach the flop clear pins straight from their ports.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Interfaces and crossings
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] cci_common.sdc]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The resets are asynchronous and, with the synchronizers bypassed, drive the
# clear pin of every flop through the reset tree. The path is bounded to half
# a shift period so that the tester can release reset one edge before the
# first shift clock. Hold is not checked because no clock runs while the
# reset is released.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 14 are clocked by clk_core and chain 15 by clk_reg.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set reg_scan_in   [get_ports {scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set reg_scan_out  [get_ports {scan_out[15]}]

set_input_delay  {*}[at_mean_arrival clk_core] -max 10.0 $core_scan_in
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0  $core_scan_in
set_input_delay  {*}[at_mean_arrival clk_reg]  -max 10.0 $reg_scan_in
set_input_delay  {*}[at_mean_arrival clk_reg]  -min 0.0  $reg_scan_in
set_output_delay {*}[at_mean_arrival clk_core] -max 10.0 $core_scan_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0  $core_scan_out
set_output_delay {*}[at_mean_arrival clk_reg]  -max 10.0 $reg_scan_out
set_output_delay {*}[at_mean_arrival clk_reg]  -min 0.0  $reg_scan_out
