# ============================================================================
# netlist.tcl : Verilog netlist of the placed cci
# ============================================================================
source flow/read_design.tcl
read_db $::env(BUILD_DIR)/place.odb

write_verilog $::env(BUILD_DIR)/place.v
