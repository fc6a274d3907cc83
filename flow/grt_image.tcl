# ============================================================================
# grt_image.tcl : picture of the globally routed cci block
# ============================================================================
source flow/read_design.tcl
read_def $::env(BUILD_DIR)/grt.def
read_guides $::env(BUILD_DIR)/grt.guide

save_image -resolution 2 -display_option {{Heat Maps/Routing Congestion} true} $::env(BUILD_DIR)/grt.png
