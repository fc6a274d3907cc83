# ============================================================================
# report.tcl : area, utilization and timing of a stage
# ============================================================================
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set summary $::env(BUILD_DIR)/${report_stage}_summary.rpt
set paths   $::env(BUILD_DIR)/${report_stage}_paths.rpt

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
proc area_of {box} {
  global dbu
  expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

set cells      0
set cell_area  0.0
set macros     0
set macro_area 0.0
set flops      0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential] && [string match sg13g2_*df* [$master getName]]} {
    incr flops
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr scan_flops
    }
  }
}

set core_area    [area_of [$block getCoreArea]]
set keepout      $::env(KEEPOUT_SIZE)
set core_box     [$block getCoreArea]
set keepout_core [expr {max(0.0, $keepout - double([$core_box xMin]) / $dbu) * max(0.0, $keepout - double([$core_box yMin]) / $dbu)}]
set free_area    [expr {$core_area - $macro_area - $keepout_core}]
set utilization  [expr {100.0 * $cell_area / $free_area}]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set worst_setup [sta::worst_slack -max]
set total_setup [sta::total_negative_slack -max]

report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $paths

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set file [open $summary w]
puts $file [format "%-26s %s"       stage $report_stage]
puts $file [format "%-26s %d"       placed_cells $cells]
puts $file [format "%-26s %d"       flops $flops]
puts $file [format "%-26s %d"       scan_flops $scan_flops]
puts $file [format "%-26s %d"       macros $macros]
puts $file [format "%-26s %.0f"     cell_area_um2 $cell_area]
puts $file [format "%-26s %.0f"     macro_area_um2 $macro_area]
puts $file [format "%-26s %.0f"     core_area_um2 $core_area]
puts $file [format "%-26s %.0f"     free_core_area_um2 $free_area]
puts $file [format "%-26s %.2f"     utilization_pct $utilization]
puts $file [format "%-26s %.3f"     worst_setup_slack_ns $worst_setup]
puts $file [format "%-26s %.3f"     total_negative_setup_ns $total_setup]
close $file
