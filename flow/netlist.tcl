# ============================================================================
# netlist.tcl : Verilog netlist of one layout stage of cci
# ============================================================================
source flow/read_design.tcl
read_db $::env(BUILD_DIR)/$::env(NETLIST_STAGE).odb

write_verilog $::env(BUILD_DIR)/$::env(NETLIST_STAGE).v
