# ============================================================================
# clock_arrivals.tcl : clock arrival of every register and SRAM pin
# ============================================================================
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

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
set file [open $::env(CLOCK_OUT) w]
puts $file "# kind clock pin arrival_ns"
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    set kind register
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set kind sram
    }
    puts $file [format "%s %s %s %.4f" $kind $name [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
close $file
