# ============================================================================
# eco_spef.tcl : parasitics of an ECO layout as sign-off extracts them
# ============================================================================
# Sign-off extracts the routed DEF with OpenROAD's extractor, one model of
# the kit's rules and the technology LEF's via resistances, and times every
# corner on that one SPEF. The ECO's repair rounds on sign-off's parasitics
# read this file: the router's own extraction read the new cones of release
# 1.2 0.13 to 0.34 ns faster than sign-off (runs S18, S19).
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPEF_DEF)
define_process_corner -ext_model_index 0 signoff
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF_OUT)
