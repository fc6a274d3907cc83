# ============================================================================
# eco_spef.tcl : parasitics of an ECO layout as sign-off extracts them
# ============================================================================
# Sign-off extracts the routed DEF with OpenROAD's extractor, from one model
# of the kit's rules and the technology LEF's via resistances, and times the
# slow corner on that SPEF with its capacitance times ECO_SPEF_SLOW_C (the
# max RC corner, 1.12) and the fast corner times ECO_SPEF_FAST_C (min, 0.88),
# by the SPEF's capacitance unit. The ECO's repair rounds judge on the two
# corner files written here and repair on the nominal one. The router's own extraction, at the nominal capacitance, had
# read the new cones of release 1.2 0.13 to 0.34 ns faster than sign-off
# (runs S18, S19).
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPEF_DEF)
define_process_corner -ext_model_index 0 signoff
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(ECO_SPEF_OUT).nominal
write_spef $nominal

# Each corner's copy differs from the nominal file only in its unit line.
proc scaled_copy {from to factor} {
  set in [open $from r]
  set out [open $to w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+(\S+)\s*$} $line -> unit]} {
      puts $out "*C_UNIT $factor $unit"
      set found 1
      break
    }
    puts $out $line
  }
  if {!$found} {
    error "eco_spef: no *C_UNIT 1 line in $from"
  }
  fcopy $in $out
  close $in
  close $out
}
scaled_copy $nominal $::env(ECO_SPEF_OUT).slow $::env(ECO_SPEF_SLOW_C)
scaled_copy $nominal $::env(ECO_SPEF_OUT).fast $::env(ECO_SPEF_FAST_C)
