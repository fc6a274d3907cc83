# ============================================================================
# grt.tcl : global routing, repair and congestion of cci
# ============================================================================
source flow/read_design.tcl
read_db $::env(BUILD_DIR)/cts.odb
set_opt_config -keep_logic 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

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
  -congestion_report_file $::env(BUILD_DIR)/grt_congestion_first.rpt -allow_congestion
estimate_parasitics -global_routing
puts [format "grt: before repair, setup %.3f (total %.3f), hold %.3f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
# The routes of every net that the repairs and the legalizer touch are
# redone at the end of the incremental session.
global_route -start_incremental

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# SRAM hold margin, as in the clock-tree stage
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend sram_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN) - $::env(HOLD_MARGIN)}] [get_pins $sram_clock_pins]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
read_sdc $::env(SDC_FUNC)

detailed_placement
check_placement

file delete -force $::env(BUILD_DIR)/grt_congestion.rpt
global_route -end_incremental -guide_file $::env(BUILD_DIR)/grt.guide \
  -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(BUILD_DIR)/grt.odb
write_def $::env(BUILD_DIR)/grt.def

set report_stage grt
source flow/report.tcl
source flow/clock_report.tcl

# Each entry of the congestion report is one gcell edge over its capacity.
set congested 0
if {[file exists $::env(BUILD_DIR)/grt_congestion.rpt]} {
  set file [open $::env(BUILD_DIR)/grt_congestion.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr congested
    }
  }
  close $file
}

set file [open $::env(BUILD_DIR)/grt_summary.rpt a]
puts $file [format "%-26s %.3f" worst_hold_slack_ns [sta::worst_slack -min]]
puts $file [format "%-26s %d"   congested_gcell_edges $congested]
close $file
