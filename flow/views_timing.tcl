# ============================================================================
# views_timing.tcl : Liberty model and clock arrivals of cci at one corner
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
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# One corner is loaded per session. With several, the fast model takes the
# slow corner's clock-to-output and hides hold misses at the chip level.
# The constraints have no driving cell here, so that no driver is counted
# into the clock port's arc that the chip's own driver then adds again.
read_sdc $::env(VIEWS_MODEL_SDC)
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The project's constraints count the port budgets from a reference register
# near the mean clock arrival. Its early and late arrivals are written for
# each mode, with the project's driving cell on every input as sign-off
# times the block. Reading the shift constraints over the functional ones
# changes the clocks, the case analysis and the port delays, and leaves the
# functional exceptions, which no arrival depends on.
set file [open $::env(VIEWS_ARRIVALS) w]
puts $file [format "%-6s %-9s %9s %9s %9s  %s" mode clock mean_ns early_ns late_ns reference]
foreach {mode sdc} [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] {
  read_sdc $sdc
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set edge [at_mean_arrival $name]
    if {![dict exists $edge -reference_pin]} {
      error "views: no reference register for $name in $mode"
    }
    set pin [dict get $edge -reference_pin]
    puts $file [format "%-6s %-9s %9.4f %9.4f %9.4f  %s" $mode $name [mean_clock_arrival $name] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
close $file
