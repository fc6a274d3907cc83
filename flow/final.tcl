# ============================================================================
# final.tcl : timing repair on the routed database of cci
# ============================================================================
# The routed design is timed at the slow and the fast corner together, on
# extracted parasitics, and repaired in place: cells are sized or added and
# only the touched nets are routed again.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(SRAM_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(BUILD_DIR)/route.odb
set_opt_config -keep_logic 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_extraction_rules_file $::env(RCX_RULES)

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(LAYOUT_DONT_USE)

# ----------------------------------------------------------------------------
# SRAM hold margin
# ----------------------------------------------------------------------------
# The SRAM inputs get extra hold margin through the uncertainty on their
# clock pins, as in the tree and global-route stages.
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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
extract_parasitics -for_timing
puts [format "final: before repair, setup %.3f, hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

# The last misses sit behind 5 ns of reconstruction logic that sizing alone
# cannot shorten, so the repair may also delay the clocks of late registers.
repair_routed_timing -setup_margin $::env(FINAL_SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -all_gains \
  -route_args [list -droute_end_iter $::env(DROUTE_END_ITER)]

read_sdc $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $::env(BUILD_DIR)/final_drc.rpt
set antenna_count [check_antennas -report_file $::env(BUILD_DIR)/final_antenna.rpt]
set wiring_faults [check_wiring]
check_placement

# Each supply net must reach every cell and macro pin from its block pins.
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(BUILD_DIR)/final_grid_$net.rpt} message]} {
    puts "final: $net grid check failed: $message"
    incr grid_faults
  }
}

write_db  $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing
set report_stage final
source flow/report.tcl
source flow/clock_report.tcl

report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
  > $::env(BUILD_DIR)/final_hold_paths.rpt

set violations 0
set file [open $::env(BUILD_DIR)/final_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file

set file [open $::env(BUILD_DIR)/final_summary.rpt a]
foreach corner {slow fast} {
  puts $file [format "%-26s %.3f" setup_slack_${corner}_ns [sta::worst_slack -max -corner $corner]]
  puts $file [format "%-26s %.3f" hold_slack_${corner}_ns  [sta::worst_slack -min -corner $corner]]
}
puts $file [format "%-26s %d" router_violations $violations]
puts $file [format "%-26s %d" antenna_violations $antenna_count]
puts $file [format "%-26s %d" wiring_faults $wiring_faults]
puts $file [format "%-26s %d" supply_nets_failing $grid_faults]
close $file
