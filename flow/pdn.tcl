# ============================================================================
# pdn.tcl : power grid of cci
# ============================================================================
source flow/read_design.tcl
read_db $::env(BUILD_DIR)/scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The block's supply pins are its TopMetal1 straps. TopMetal2 belongs to the
# chip and carries nothing here.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) \
  -pitch $::env(TM1_PITCH) -offset $::env(TM1_OFFSET)

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4, so horizontal Metal5 straps
# cross every one of them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells [list $::env(SRAM_2P) $::env(SRAM_1P)] -voltage_domains CORE \
  -halo {1 1 1 1}

add_pdn_stripe -grid sram -layer Metal5 -width $::env(M5_WIDTH) \
  -pitch $::env(M5_PITCH) -offset $::env(M5_OFFSET)

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(BUILD_DIR)/pdn.odb
