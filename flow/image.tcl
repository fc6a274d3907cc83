# ============================================================================
# image.tcl : picture of one layout stage of cci
# ============================================================================
source flow/read_design.tcl
read_def $::env(BUILD_DIR)/$::env(IMAGE_STAGE).def

save_image -resolution 2 $::env(BUILD_DIR)/$::env(IMAGE_STAGE).png
