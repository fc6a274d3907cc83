# ============================================================================
# cci_func.sdc : functional mode constraints of cci_top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 6.25 [get_ports clk_core]
create_clock -name clk_reg  -period 25.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift is off, so every scan flop captures its D input
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in the path, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Interfaces and crossings
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] cci_common.sdc]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_core_n and rst_reg_n are asserted asynchronously and released through
# two-flop reset synchronizers, so the ports carry no clock. The path from each
# port to the synchronizer clear pins is bounded to one core period. Hold is
# not checked because the synchronizer retimes the release.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 14 are clocked by clk_core and chain 15 by clk_reg. The SI pins
# keep their setup check while scan_en is low, so the chain ends are held to
# the sample input and soft output budgets here.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set reg_scan_in   [get_ports {scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set reg_scan_out  [get_ports {scan_out[15]}]

set_input_delay  {*}[at_mean_arrival clk_core] -max 2.5 $core_scan_in
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_in
set_input_delay  {*}[at_mean_arrival clk_reg]  -max 2.5 $reg_scan_in
set_input_delay  {*}[at_mean_arrival clk_reg]  -min 0.0 $reg_scan_in

set_output_delay {*}[at_mean_arrival clk_core] -max 3.1 $core_scan_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_out
set_output_delay {*}[at_mean_arrival clk_reg]  -max 3.1 $reg_scan_out
set_output_delay {*}[at_mean_arrival clk_reg]  -min 0.0 $reg_scan_out
