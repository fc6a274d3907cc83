# ============================================================================
# grt.tcl : global routing and congestion of cci
# ============================================================================
source flow/read_design.tcl
read_db $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)

set_routing_layers -signal $::env(SIGNAL_LAYERS)

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------
# Metal2 carries the pin access of every row and crowds first, so it keeps
# the least capacity for the global router.
foreach {layer share} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -guide_file $::env(BUILD_DIR)/grt.guide \
  -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(BUILD_DIR)/grt.odb
write_def $::env(BUILD_DIR)/grt.def

set report_stage grt
source flow/report.tcl
source flow/clock_report.tcl

set file [open $::env(BUILD_DIR)/grt_summary.rpt a]
puts $file [format "%-26s %.3f" worst_hold_slack_ns [sta::worst_slack -min]]
close $file
