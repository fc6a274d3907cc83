# ============================================================================
# views_timing.tcl : Liberty model of cci at one corner
# ============================================================================
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

if {[file extension $::env(VIEWS_INPUT)] eq ".def"} {
  read_def $::env(VIEWS_INPUT)
} else {
  read_db $::env(VIEWS_INPUT)
}

set views  $::env(VIEWS_DIR)
set top    $::env(TOP)
set corner $::env(VIEWS_CORNER)
read_spef $views/$top.spef
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# One corner is loaded per session. With several, the fast model takes the
# slow corner's clock-to-output and hides hold misses at the chip level.
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
