# ============================================================================
# synth.tcl : gate-level synthesis of the cci block
# ============================================================================
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first because the first library sets the units.
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
  read_liberty $lib
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}

set_dont_use $::env(DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Bits of unpacked arrays are counted over the whole array, as the sign-off
# reading of the RTL names them, so that its rtl check pairs every flop by name.
read_rtl -top $::env(TOP) -arrays registers {*}$::env(RTL_FILES)

# Registers keep their names and are never merged or inverted, so the
# register-level comparison with the RTL can pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

# Synthesis margin on the core clock, on top of the constraints' own
# uncertainty. Reports below still time against it.
set_clock_uncertainty -setup [expr {0.20 + $::env(SYNTH_MARGIN)}] [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# High effort builds the block twice and keeps the better netlist. It takes
# four times as long and gave 3% less cell area at the same estimated slack.
# The area goal also builds a balanced netlist and keeps the smaller one: it
# placed 8,000 um2 smaller, which the outline's utilization target needs,
# for no loss of slack after placement repair. Maximum effort placed larger.
synthesize -effort high -goal area -stages $::env(SYNTH_STAGES)

report_results
report_results            > $::env(SYNTH_REPORT)
report_cell_usage -flat  >> $::env(SYNTH_REPORT)
report_checks -path_count 20 > $::env(SYNTH_PATHS)

write_netlist $::env(SYNTH_NETLIST)

# Each flop is named after its register bit with a cell tag behind it
# ($_DFF_PP0_), which gatesyn always adds. The record pairs every bit of the
# RTL with its flop, or tells why it has none.
write_register_record -flat [file rootname $::env(SYNTH_NETLIST)]_registers.tsv
