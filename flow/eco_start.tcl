# ============================================================================
# eco_start.tcl : netlist of the layout that an ECO starts from
# ============================================================================
source flow/read_design.tcl
read_db $::env(ECO_START)

write_verilog $::env(BUILD_DIR)/start.v
