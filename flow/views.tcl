# ============================================================================
# views.tcl : abstract, netlist, parasitics and constraints of cci
# ============================================================================
source flow/read_design.tcl
if {[file extension $::env(VIEWS_INPUT)] eq ".def"} {
  read_def $::env(VIEWS_INPUT)
} else {
  read_db $::env(VIEWS_INPUT)
}

set views $::env(VIEWS_DIR)
set top   $::env(TOP)
file mkdir $views

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
# Every layer that the block uses is blocked over the whole die, so the chip
# routes across it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $views/$top.lef
write_verilog $views/$top.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$top.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port delays refer to a register near the mean clock arrival, which is
# found on the extracted clock tree.
read_spef $views/$top.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
write_sdc -no_timestamp $views/$top.sdc
