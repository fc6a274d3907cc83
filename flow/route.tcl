# ============================================================================
# route.tcl : fill, detailed routing and antenna repair of cci
# ============================================================================
source flow/read_design.tcl
read_db $::env(BUILD_DIR)/grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_extraction_rules_file $::env(RCX_RULES)

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

foreach {layer share} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: the kit's decap cells can break Metal1 spacing next to
# routed pins.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_route -guide_file $::env(BUILD_DIR)/route.guide \
  -congestion_report_file $::env(BUILD_DIR)/route_congestion.rpt

detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set antenna_count [check_antennas -report_file $::env(BUILD_DIR)/route_antenna.rpt]
check_wiring

write_db  $::env(BUILD_DIR)/route.odb
write_def $::env(BUILD_DIR)/route.def

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
extract_parasitics -for_timing
set report_stage route
source flow/report.tcl

set violations 0
if {[file exists $::env(BUILD_DIR)/route_drc.rpt]} {
  set file [open $::env(BUILD_DIR)/route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}

set file [open $::env(BUILD_DIR)/route_summary.rpt a]
puts $file [format "%-26s %.3f" worst_hold_slack_ns [sta::worst_slack -min]]
puts $file [format "%-26s %d"   router_violations $violations]
puts $file [format "%-26s %d"   antenna_violations $antenna_count]
close $file
