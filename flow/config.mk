# ============================================================================
# config.mk : flow settings of the cci block by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN      = cci
export TOP         = cci_top
export BUILD_DIR   = build/cci

export RTL_FILES   = rtl/cci_pkg.sv $(sort $(filter-out rtl/cci_pkg.sv,$(wildcard rtl/*.sv)))
export SDC_FUNC    = constraints/cci_func.sdc
export SDC_SHIFT   = constraints/cci_shift.sdc
export SDC_COMMON  = constraints/cci_common.sdc

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
export PLATFORM_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_2P        = RM_IHPSG13_2P_256x32_c2_bm_bist
export SRAM_1P        = RM_IHPSG13_1P_256x32_c2_bm_bist

export TECH_LEF       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF       = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SRAM_LEFS      = $(SRAM_DIR)/lef/$(SRAM_2P).lef $(SRAM_DIR)/lef/$(SRAM_1P).lef

export SLOW_LIB       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib

export FAST_LIB       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib

export RC_TCL         = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES      = $(PLATFORM_DIR)/rcx_patterns.rules
export SITE           = CoreSite

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Scan flops are kept out so that every register maps to a plain flop with
# reset, which the scan stage swaps for its scan twin after the floorplan.
export DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                  sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* \
                  sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*

# Extra setup uncertainty on clk_core during synthesis only (ns). The
# estimate of synthesis already counts wires, the clock tree and the port
# buffers. At 0.7 ns it missed the clock by 0.2 to 0.3 ns and sized logic up
# across the lane to no gain after placement. At 0 it leaves the closing of
# the clock to the repair after placement, on real wires, which placed the
# block smaller than at 0.2 ns for the same slack.
export SYNTH_MARGIN = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline holds the measured cell area after scan swap and repair at
# 60% of the core less macros and keep-out, at 1.6:1. No ring lies between
# core and die, so the margin is only the room of the edge pins' wires. It
# was 15 um until the reconstruction change of section 6.1 added 510
# registers, and 5 um gives the rows back the area that they need.
# OUTLINE = strip gives the second outline, with the north strip of
# STRIP_SHARE of the die height removed.
export OUTLINE        ?= full
export DIE_WIDTH       = 2824
export DIE_HEIGHT      = 1765
export CORE_MARGIN     = 5
export STRIP_SHARE     = 0.06

export KEEPOUT_SIZE    = 300
export KEEPOUT_LAYERS  = Metal1 Metal2 Metal3 Metal4
export KEEPOUT_GAP     = 45

export CHANNEL_WIDTH   = 60
export BACK_GAP        = 10
export CHANNEL_DENSITY = 30
export MACRO_HALO      = 2

export NORTH_BAND      = 144

export WEST_PIN_LOW    = 320
export WEST_PIN_HIGH   = 950
export NORTH_PIN_LEFT  = 1750
export NORTH_PIN_RIGHT = 2750
export SOUTH_PIN_LEFT  = 1750
export SOUTH_PIN_RIGHT = 2090
export EAST_PIN_PITCH  = 4
export EAST_PIN_GAP    = 8
export SIDE_LAYER      = Metal3
export END_LAYER       = Metal2

export SIGNAL_LAYERS   = Metal2-Metal5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export RAIL_WIDTH      = 0.44
export TM1_WIDTH       = 2.2
export TM1_PITCH       = 75.6
export TM1_OFFSET      = 13.6
export M5_WIDTH        = 2.0
export M5_PITCH        = 20.0
export M5_OFFSET       = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_ENABLE     = scan_en
export SCAN_PAIRS      = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                         sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Layout may size scan flops and use delay cells, which synthesis may not.
export LAYOUT_DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                         sg13g2_sdfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp sg13g2_fill_* \
                         sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*
export PLACE_DENSITY   = 0.70
# Synthesis buffers go before placement and repair buffers again on placed
# wires (3,400 buffers out, 7,000 um2 smaller as placed).
export REMOVE_SYNTH_BUFFERS = 1
export TIMING_DRIVEN   = 1
# Cells in crowded bins are inflated from a trial global route. Without it
# the lane logic east of the lowest channels overflowed Metal3.
export ROUTABILITY_DRIVEN = 1
export TIE_HIGH        = sg13g2_tiehi/L_HI
export TIE_LOW         = sg13g2_tielo/L_LO
export SLEW_MARGIN     = 20
export CAP_MARGIN      = 20
export PATH_COUNT      = 20
export SETUP_MARGIN    = 0.05

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
# Clock port and chain count of each domain, chains numbered in this order
export SCAN_DOMAINS      = clk_core 15 clk_reg 1
export SYNC_FIRST_STAGE  = *.stage1*
export SCAN_BAND         = 20
export SCAN_PORT_BUFFER  = sg13g2_buf_2

# The second outline repeats the first outline's chain order.
export FIRST_DIR        ?= build/cci
export SCAN_ORDER        = $(if $(filter strip,$(OUTLINE)),$(FIRST_DIR)/scan_order.txt,)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay
# at 8 sinks.
export CTS_CLUSTER_SIZE   = 8
export CTS_MAX_SKEW       = 0.15
export MACRO_CLOCK        = clk_core
export MACRO_CLOCK_LEAF   = sg13g2_buf_8
export MACRO_CLOCK_LEAD   = 0.5
export MACRO_LEAF_DELAY   = 0.15
export MACRO_GROUP_SPAN   = 800
# One leaf buffer per SRAM. A leaf shared by four SRAMs spread its wire over
# 700 um and gave the clock pins a 1.1 ns slew, which raised their hold time.
export MACRO_GROUP_SIZE   = 1
# Leads are measured on a trial global route and trimmed with delay cells
# until each is within MACRO_LEAD_BAND of MACRO_CLOCK_LEAD, in at most
# MACRO_TAP_ROUNDS rounds. A tap further than MACRO_TAP_REACH gets a buffer
# of its own (um).
export MACRO_LEAD_BAND    = 0.05
export MACRO_TAP_ROUNDS   = 3
export MACRO_TAP_REACH    = 150
# Sign-off's fast-corner hold read up to 25 ps below the flow's own on the
# routed layout, so repairs aim 60 ps high.
export HOLD_MARGIN        = 0.06
export SRAM_HOLD_MARGIN   = 0.1

# Window of the SRAM clock lead and bound on register arrival spread that
# the clock check holds the global-route stage to (ns)
export CLOCK_LEAD_LOW     = 0.4
export CLOCK_LEAD_HIGH    = 0.6
export CLOCK_SKEW_LIMIT   = 0.35
export SRAM_COUNT         = 10

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
export GRT_ADJUSTMENTS    = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
export FILL_CELLS         = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DROUTE_END_ITER    = 64

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------
# Sign-off times the slow corner with the extraction rules' capacitance
# raised by 12%. That read 0.15 ns worse than nominal extraction on the
# worst reconstruction path, and 0.25 ns worse on a scheduler path of long
# wires in the second outline, so the last repair aims 0.3 ns higher.
export FINAL_SETUP_MARGIN = 0.30

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the check
# ----------------------------------------------------------------------------
export TARGET_UTILIZATION = 60
export STRIP_UTILIZATION  = 66
export TARGET_ASPECT      = 1.6
export SCAN_CHAINS        = 16
