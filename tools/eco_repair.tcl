# ============================================================================
# eco_repair.tcl : laypnr options of the ECO repairs
# ============================================================================
# The repairs of an ECO may change the new cones alone, because every start
# cell and net is held. Cell area of the patch is priced low, so that
# laypnr's repair goes on sizing and buffering where its default price stops
# it short of the clock (RSZ-9933), and it may rebuild the new cones. With
# keep_logic as in the release flow it buffered the cones of the second
# outline with inverter pairs at every gate and placed them 2.4 ns short.
set_opt_config -area_per_period 20 -keep_logic 0 -effort high
