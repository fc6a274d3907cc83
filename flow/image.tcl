# ============================================================================
# image.tcl : picture of the placed cci block
# ============================================================================
source flow/read_design.tcl
read_def $::env(BUILD_DIR)/place.def

save_image -resolution 2 $::env(BUILD_DIR)/place.png
