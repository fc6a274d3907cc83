# ============================================================================
# Makefile : build, layout and checks of the cci block
# ============================================================================
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

PYTHON ?= python3

STAMPS := $(BUILD_DIR)/stamps
LOGS   := $(BUILD_DIR)/logs

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage depends on a stamp holding the hash of its own inputs, files and
# settings alike. A stamp is rewritten only when the hash changes, so a stage
# whose inputs are unchanged is skipped even if their files were touched.
define stamp
$(shell mkdir -p $(STAMPS) && \
  { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64 > $(STAMPS)/$(1).new && \
  { cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sum || mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; } ; \
  rm -f $(STAMPS)/$(1).new)
endef

SYNTH_INPUTS     := $(RTL_FILES) $(SDC_FUNC) $(SDC_COMMON) tools/synth.tcl
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/read_design.tcl
SCAN_INPUTS      := flow/scan.tcl flow/read_design.tcl
PDN_INPUTS       := flow/pdn.tcl flow/read_design.tcl
PLACE_INPUTS     := flow/place.tcl flow/read_design.tcl flow/report.tcl $(SDC_FUNC) $(SDC_COMMON)
STITCH_INPUTS    := flow/stitch.tcl flow/read_design.tcl flow/report.tcl $(SDC_FUNC) $(SDC_COMMON)
GRT_INPUTS       := flow/grt.tcl flow/read_design.tcl flow/report.tcl flow/clock_report.tcl $(SDC_FUNC) $(SDC_COMMON)
FINAL_INPUTS     := flow/final.tcl flow/report.tcl flow/clock_report.tcl $(SDC_FUNC) $(SDC_COMMON)
ROUTE_INPUTS     := flow/route.tcl flow/read_design.tcl flow/report.tcl $(SDC_FUNC) $(SDC_COMMON)
CTS_INPUTS       := flow/cts.tcl flow/read_design.tcl flow/report.tcl flow/clock_report.tcl $(SDC_FUNC) $(SDC_COMMON)

$(call stamp,synth,$(SYNTH_INPUTS),$(TOP) $(SYNTH_MARGIN) $(DONT_USE) $(SLOW_LIB) $(SRAM_SLOW_LIBS))
$(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(OUTLINE) $(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(STRIP_SHARE) \
  $(KEEPOUT_SIZE) $(KEEPOUT_LAYERS) $(KEEPOUT_GAP) $(CHANNEL_WIDTH) $(BACK_GAP) $(CHANNEL_DENSITY) \
  $(MACRO_HALO) $(NORTH_BAND) $(WEST_PIN_LOW) $(WEST_PIN_HIGH) $(NORTH_PIN_LEFT) $(NORTH_PIN_RIGHT) \
  $(SOUTH_PIN_LEFT) $(SOUTH_PIN_RIGHT) $(EAST_PIN_PITCH) $(EAST_PIN_GAP) $(SIDE_LAYER) $(END_LAYER) \
  $(SIGNAL_LAYERS))
$(call stamp,scan,$(SCAN_INPUTS),$(SCAN_ENABLE) $(SCAN_PAIRS))
$(call stamp,pdn,$(PDN_INPUTS),$(RAIL_WIDTH) $(TM1_WIDTH) $(TM1_PITCH) $(TM1_OFFSET) $(M5_WIDTH) \
  $(M5_PITCH) $(M5_OFFSET))
$(call stamp,place,$(PLACE_INPUTS),$(LAYOUT_DONT_USE) $(PLACE_DENSITY) $(TIMING_DRIVEN) $(ROUTABILITY_DRIVEN) $(TIE_HIGH) $(TIE_LOW) \
  $(SLEW_MARGIN) $(CAP_MARGIN) $(PATH_COUNT) $(SETUP_MARGIN))
$(call stamp,stitch,$(STITCH_INPUTS) $(SCAN_ORDER),$(LAYOUT_DONT_USE) $(SCAN_DOMAINS) $(SYNC_FIRST_STAGE) $(SCAN_BAND) \
  $(SCAN_PORT_BUFFER) $(SLEW_MARGIN) $(CAP_MARGIN) $(PATH_COUNT))
$(call stamp,cts,$(CTS_INPUTS),$(LAYOUT_DONT_USE) $(CTS_CLUSTER_SIZE) $(CTS_MAX_SKEW) $(MACRO_CLOCK) \
  $(MACRO_CLOCK_LEAF) $(MACRO_CLOCK_LEAD) $(MACRO_LEAF_DELAY) $(MACRO_GROUP_SIZE) $(MACRO_GROUP_SPAN) \
  $(HOLD_MARGIN) $(SRAM_HOLD_MARGIN) $(SETUP_MARGIN) $(PATH_COUNT) $(MACRO_LEAD_BAND) $(MACRO_TAP_ROUNDS) \
  $(MACRO_TAP_REACH) $(GRT_ADJUSTMENTS) $(SIGNAL_LAYERS))
$(call stamp,final,$(FINAL_INPUTS),$(SIGNAL_LAYERS) $(LAYOUT_DONT_USE) $(DROUTE_END_ITER) $(RCX_RULES) \
  $(FAST_LIB) $(SRAM_FAST_LIBS) $(FINAL_SETUP_MARGIN) $(HOLD_MARGIN) $(SRAM_HOLD_MARGIN))
$(call stamp,route,$(ROUTE_INPUTS),$(GRT_ADJUSTMENTS) $(SIGNAL_LAYERS) $(LAYOUT_DONT_USE) $(FILL_CELLS) \
  $(DROUTE_END_ITER) $(RCX_RULES))
$(call stamp,grt,$(GRT_INPUTS),$(GRT_ADJUSTMENTS) $(SIGNAL_LAYERS) $(PATH_COUNT) $(LAYOUT_DONT_USE) \
  $(SLEW_MARGIN) $(CAP_MARGIN) $(SETUP_MARGIN) $(HOLD_MARGIN) $(SRAM_HOLD_MARGIN))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: all synth floorplan scan pdn place image picture bench early check-floorplan \
        check-floorplan-bad ci clean stitch check-stitch cts grt route final check-clock \
        check-route check-route-bad congestion power-sources check-clock-bad

all: place image check-floorplan

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan:      $(BUILD_DIR)/scan.odb
pdn:       $(BUILD_DIR)/pdn.odb
place:     $(BUILD_DIR)/place.def
image:     $(BUILD_DIR)/place.png
stitch:    $(BUILD_DIR)/stitch.def
cts:       $(BUILD_DIR)/cts.def
grt:       $(BUILD_DIR)/grt.def
route:     $(BUILD_DIR)/route.def
final:     $(BUILD_DIR)/final.def

# ---- synthesis -------------------------------------------------------------
$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	SYNTH_STAGES=$(BUILD_DIR)/synth_stages \
	SYNTH_REPORT=$(BUILD_DIR)/synth.rpt \
	SYNTH_PATHS=$(BUILD_DIR)/synth_paths.rpt \
	SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD_DIR)/synth.rpt

# ---- layout stages ---------------------------------------------------------
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(STAMPS)/floorplan.sum
	$(PNR) -log $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(LOGS)/floorplan.log; exit 1; }

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb $(STAMPS)/scan.sum
	$(PNR) -log $(LOGS)/scan.log flow/scan.tcl > /dev/null || { tail -20 $(LOGS)/scan.log; exit 1; }

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/scan.odb $(STAMPS)/pdn.sum
	$(PNR) -log $(LOGS)/pdn.log flow/pdn.tcl > /dev/null || { tail -20 $(LOGS)/pdn.log; exit 1; }

$(BUILD_DIR)/place.def: $(BUILD_DIR)/pdn.odb $(STAMPS)/place.sum
	$(PNR) -log $(LOGS)/place.log flow/place.tcl > /dev/null || { tail -20 $(LOGS)/place.log; exit 1; }
	@cat $(BUILD_DIR)/place_summary.rpt

$(BUILD_DIR)/stitch.def: $(BUILD_DIR)/place.def $(STAMPS)/stitch.sum $(SCAN_ORDER)
	$(PNR) -log $(LOGS)/stitch.log flow/stitch.tcl > /dev/null || { tail -20 $(LOGS)/stitch.log; exit 1; }
	@cat $(BUILD_DIR)/stitch_chains.rpt $(BUILD_DIR)/stitch_summary.rpt

$(BUILD_DIR)/cts.def: $(BUILD_DIR)/stitch.def $(STAMPS)/cts.sum
	$(PNR) -log $(LOGS)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(LOGS)/cts.log; exit 1; }
	@cat $(BUILD_DIR)/cts_summary.rpt $(BUILD_DIR)/cts_clock.rpt

$(BUILD_DIR)/grt.def: $(BUILD_DIR)/cts.def $(STAMPS)/grt.sum
	$(PNR) -log $(LOGS)/grt.log flow/grt.tcl > /dev/null || { tail -20 $(LOGS)/grt.log; exit 1; }
	@cat $(BUILD_DIR)/grt_summary.rpt

$(BUILD_DIR)/route.def: $(BUILD_DIR)/grt.def $(STAMPS)/route.sum
	$(PNR) -log $(LOGS)/route.log flow/route.tcl > /dev/null || { tail -20 $(LOGS)/route.log; exit 1; }
	@cat $(BUILD_DIR)/route_summary.rpt

$(BUILD_DIR)/final.def: $(BUILD_DIR)/route.def $(STAMPS)/final.sum
	$(PNR) -log $(LOGS)/final.log flow/final.tcl > /dev/null || { tail -20 $(LOGS)/final.log; exit 1; }
	@cat $(BUILD_DIR)/final_summary.rpt

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.def flow/image.tcl
	IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen $(VIEWER) -log $(LOGS)/image_$*.log flow/image.tcl > /dev/null

# The README's pictures, the routed layout and the congestion at global
# route, are generated and committed.
picture: $(BUILD_DIR)/final.png congestion scripts/make_picture.py
	$(PYTHON) scripts/make_picture.py $< doc/images/cci_final.png
	$(PYTHON) scripts/make_picture.py $(BUILD_DIR)/grt_congestion.png doc/images/cci_congestion.png

# ---- checks ----------------------------------------------------------------
check-floorplan: $(BUILD_DIR)/place.def
	$(PYTHON) scripts/check_floorplan.py --stage place --def $<

check-stitch: $(BUILD_DIR)/stitch.def
	$(PYTHON) scripts/check_floorplan.py --stage stitched --def $<

# The routed layout must be free of router, antenna, wiring and supply
# faults, and have no negative slack that signoff/pending does not list.
check-route: $(BUILD_DIR)/final.def
	$(PYTHON) scripts/check_route.py $(BUILD_DIR)/final_summary.rpt

check-route-bad:
	! $(PYTHON) scripts/check_route.py tests/cases/route_bad/final_summary.rpt > $(BUILD_DIR)/route_bad.log
	grep -qE '^FAIL  router_violations +3$$' $(BUILD_DIR)/route_bad.log
	grep -qE '^FAIL  setup_slack_slow_ns +-0.042$$' $(BUILD_DIR)/route_bad.log
	grep -qE '^FAIL  hold_slack_fast_ns +-0.003$$' $(BUILD_DIR)/route_bad.log
	grep -qE '^FAIL  supply_nets_failing +missing' $(BUILD_DIR)/route_bad.log

# Supply feed points for the sign-off drop analysis, where the chip's
# TopMetal2 grid crosses the TopMetal1 straps (every 100 um along each).
# The generated file is committed and must be written again whenever the
# grid or the outline changes.
FEED_PITCH  := 100
POWER_TOML  := signoff/$(if $(filter strip,$(OUTLINE)),cci_strip,cci)_power.toml

power-sources: $(BUILD_DIR)/final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $< --pitch $(FEED_PITCH) --output $(POWER_TOML)

congestion: $(BUILD_DIR)/grt.def scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py --def $< --report $(BUILD_DIR)/grt_congestion.rpt \
	    --lef $(SRAM_LEFS) --output $(BUILD_DIR)/grt_congestion.png

check-clock: $(BUILD_DIR)/final.def
	$(PYTHON) scripts/clock_report.py $(BUILD_DIR)/final_clock.rpt --lead-low $(CLOCK_LEAD_LOW) \
	    --lead-high $(CLOCK_LEAD_HIGH) --skew-limit $(CLOCK_SKEW_LIMIT) --srams $(SRAM_COUNT)

# The clock check must reject a report with a late SRAM, an early one, too
# much register skew and a missing SRAM.
check-clock-bad:
	@mkdir -p $(BUILD_DIR)
	! $(PYTHON) scripts/clock_report.py tests/cases/clock_bad/final_clock.rpt --lead-low $(CLOCK_LEAD_LOW) \
	    --lead-high $(CLOCK_LEAD_HIGH) --skew-limit $(CLOCK_SKEW_LIMIT) --srams $(SRAM_COUNT) \
	    > $(BUILD_DIR)/clock_bad.log
	grep -q 'fault: clk_core: register skew 0.412 ns' $(BUILD_DIR)/clock_bad.log
	grep -q 'u_aggr_ram1.u_macro: lead 0.310 to 0.310 ns outside' $(BUILD_DIR)/clock_bad.log
	grep -q 'u_victim_ram2.u_macro: lead 0.655 to 0.655 ns outside' $(BUILD_DIR)/clock_bad.log
	grep -q 'fault: 9 SRAMs in the report, 10 expected' $(BUILD_DIR)/clock_bad.log

# The check must reject a floorplan with planted faults, for the right reasons.
BAD_CASE := tests/cases/floorplan_bad

check-floorplan-bad:
	@mkdir -p $(BUILD_DIR)/floorplan_bad
	$(PYTHON) $(BAD_CASE)/make_bad.py $(BUILD_DIR)/floorplan_bad/bad.def
	! $(PYTHON) scripts/check_floorplan.py --stage place --def $(BUILD_DIR)/floorplan_bad/bad.def
	$(PYTHON) scripts/check_floorplan.py --stage place --def $(BUILD_DIR)/floorplan_bad/bad.def \
	    --expect-faults $(BAD_CASE)/faults.txt

# Every control output must be known after both resets, in a four-state
# run from unknown flops and SRAM contents.
XCHECK_DIR := $(BUILD_DIR)/xcheck
XCHECK_RUN  = $(SIM_RUN) cci_xcheck_tb

.PHONY: xcheck xcheck-bad

xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(XCHECK_RUN) -f tb/files.f tb/cci_xcheck_tb.sv > $(XCHECK_DIR)/xcheck.log 2>&1 \
	    || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@sed -n '/in reset   after reset/,$$p' $(XCHECK_DIR)/xcheck.log
	@tail -n 1 $(XCHECK_DIR)/xcheck.log | grep -qx 'XCHECK PASS'

# The bench must reject a design whose mac_ready has lost its reset, and a
# run that starts from known values.
xcheck-bad:
	@mkdir -p $(XCHECK_DIR)/bad
	sed "/mac_ready <= 1'b0;/d" rtl/cci_sched_link.sv > $(XCHECK_DIR)/bad/cci_sched_link.sv
	! cmp -s rtl/cci_sched_link.sv $(XCHECK_DIR)/bad/cci_sched_link.sv
	sed 's#^rtl/cci_sched_link.sv$$#$(XCHECK_DIR)/bad/cci_sched_link.sv#' tb/files.f > $(XCHECK_DIR)/bad/files.f
	grep -q '^$(XCHECK_DIR)/bad/cci_sched_link.sv$$' $(XCHECK_DIR)/bad/files.f
	! $(XCHECK_RUN) -f $(XCHECK_DIR)/bad/files.f tb/cci_xcheck_tb.sv > $(XCHECK_DIR)/bad/reset.log 2>&1
	grep -qE 'XCHECK mac_ready is [xX] after reset' $(XCHECK_DIR)/bad/reset.log
	tail -n 1 $(XCHECK_DIR)/bad/reset.log | grep -q '^XCHECK FAIL'
	! $(XCHECK_RUN) $(SIM_KNOWN_START) -f tb/files.f tb/cci_xcheck_tb.sv > $(XCHECK_DIR)/bad/known.log 2>&1
	grep -q 'XCHECK outputs are known before the reset' $(XCHECK_DIR)/bad/known.log
	tail -n 1 $(XCHECK_DIR)/bad/known.log | grep -q '^XCHECK FAIL'

# ---- equivalence -----------------------------------------------------------
# The last layout netlist is proved equal to the RTL in two steps: the RTL
# against the synthesized netlist, guided by the stages of that run, and the
# synthesized netlist against the layout netlist, register by register, with
# scan_en held at 0.
EQUIV_DIR      := $(BUILD_DIR)/equiv
EQUIV_NETLIST  ?= $(BUILD_DIR)/final.v
NETLIST_INPUTS := flow/netlist.tcl flow/read_design.tcl
EQUIV_INPUTS   := $(RTL_FILES) tools/equiv.sh tools/equiv_setup.py tools/equiv_job.yaml

$(call stamp,netlist,$(NETLIST_INPUTS),)
$(call stamp,equiv,$(EQUIV_INPUTS),$(TOP) $(SLOW_LIB) $(SRAM_SLOW_LIBS) $(EQUIV_CLOCKS) \
  $(EQUIV_CONSTANTS) $(EQUIV_HIDDEN_PORTS) $(EQUIV_TIE_OPEN) $(EQUIV_BUDGET) $(EQUIV_NETLIST))

.PHONY: equiv equiv-bad

equiv: $(EQUIV_DIR)/out/equiv.rpt

# Netlists of the layout stages, from one script
$(BUILD_DIR)/%.v: $(BUILD_DIR)/%.def $(STAMPS)/netlist.sum
	NETLIST_STAGE=$* $(PNR) -log $(LOGS)/netlist_$*.log flow/netlist.tcl > /dev/null || { tail -20 $(LOGS)/netlist_$*.log; exit 1; }

$(EQUIV_DIR)/out/equiv.rpt: $(EQUIV_NETLIST) $(BUILD_DIR)/synth.v $(STAMPS)/equiv.sum
	@mkdir -p $(LOGS)
	$(EQUIV_RUN) $< $(BUILD_DIR)/synth.v $(BUILD_DIR)/synth_stages $(EQUIV_DIR) > $(LOGS)/equiv.log 2>&1 \
	    || { tail -20 $(LOGS)/equiv.log; exit 1; }
	@cat $@

# The check must find a copy of the netlist with one gate of the victim
# feedback sum changed not equivalent, which is exit 1, in the layout step
# after a synthesis step that passed. Any other exit fails the check.
EQUIV_BAD := $(BUILD_DIR)/equiv_bad

equiv-bad: $(EQUIV_NETLIST) $(BUILD_DIR)/synth.v
	@mkdir -p $(EQUIV_BAD) $(LOGS)
	$(EQUIV_MUTANT) $< $(EQUIV_BAD)/netlist.v
	status=0; \
	$(EQUIV_RUN) $(EQUIV_BAD)/netlist.v $(BUILD_DIR)/synth.v $(BUILD_DIR)/synth_stages $(EQUIV_BAD)/run \
	    > $(LOGS)/equiv_bad.log 2>&1 || status=$$?; \
	tail -n 3 $(LOGS)/equiv_bad.log; \
	test $$status -eq 1
	grep -qE '^synthesis +0 ' $(EQUIV_BAD)/run/out/equiv.rpt
	grep -qE '^layout +1 ' $(EQUIV_BAD)/run/out/equiv.rpt

# ---- hand-off views --------------------------------------------------------
# The GDS and the antenna check also run on an earlier stage, such as
# make gds GDS_DEF=build/cci/grt.def, but the views need routed wires because
# extraction refuses open nets.
VIEWS_INPUT   ?= $(BUILD_DIR)/final.odb
GDS_DEF       ?= $(BUILD_DIR)/final.def
VIEWS_DIR     := $(BUILD_DIR)/views
GDS_FILE      := $(BUILD_DIR)/$(DESIGN).gds
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
KLAYOUT       ?= klayout

STDCELL_GDS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS      := $(SRAM_DIR)/gds/$(SRAM_2P).gds $(SRAM_DIR)/gds/$(SRAM_1P).gds
ANTENNA_DECK  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_RATIO := 220

MERGE_TECH   = --lyt $(PLATFORM_DIR)/sg13g2.lyt --layer-map $(PLATFORM_DIR)/sg13g2.map \
               $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS))
MERGE_CELLS  = $(addprefix --gds ,$(STDCELL_GDS))
MERGE_MACROS = $(addprefix --gds ,$(SRAM_GDS))

.PHONY: gds views check-antenna check-antenna-bad gds-bad

gds:   $(GDS_FILE)
views: $(GDS_FILE) $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef \
       $(VIEWS_DIR)/$(TOP).sdc $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib

$(GDS_FILE): $(GDS_DEF) scripts/merge_gds.py
	@mkdir -p $(LOGS)
	$(LAYOUT_PYTHON) scripts/merge_gds.py --def $< --top $(TOP) $(MERGE_TECH) $(MERGE_CELLS) $(MERGE_MACROS) \
	    --out $@ > $(LOGS)/gds.log 2>&1 \
	    || { grep -v '^Warning: No mapping' $(LOGS)/gds.log | tail -30; exit 1; }
	@grep -v '^Warning' $(LOGS)/gds.log

# Abstract, netlist, SDC and SPEF come from one session, and each corner's
# timing model from a session of its own.
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).sdc $(VIEWS_DIR)/$(TOP).spef &: \
    $(VIEWS_INPUT) flow/views.tcl flow/read_design.tcl $(SDC_FUNC) $(SDC_COMMON)
	@mkdir -p $(LOGS) $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_INPUT=$(VIEWS_INPUT) \
	$(PNR) -log $(LOGS)/views.log flow/views.tcl > /dev/null || { tail -20 $(LOGS)/views.log; exit 1; }

# The timing models are written from a copy of the constraints without the
# driving cell, which would otherwise be counted into every input arc.
$(VIEWS_DIR)/sdc/$(notdir $(SDC_FUNC)): $(SDC_FUNC) $(SDC_COMMON)
	@mkdir -p $(@D)
	for file in $^; do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	! grep -q set_driving_cell $(@D)/*.sdc

$(VIEWS_DIR)/$(TOP)_slow.lib: VIEWS_LIBS = $(SLOW_LIB) $(SRAM_SLOW_LIBS)
$(VIEWS_DIR)/$(TOP)_fast.lib: VIEWS_LIBS = $(FAST_LIB) $(SRAM_FAST_LIBS)

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_INPUT) $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/sdc/$(notdir $(SDC_FUNC)) \
    flow/views_timing.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS)" \
	VIEWS_SDC=$(VIEWS_DIR)/sdc/$(notdir $(SDC_FUNC)) \
	$(PNR) -log $(LOGS)/views_$*.log flow/views_timing.tcl > /dev/null || { tail -20 $(LOGS)/views_$*.log; exit 1; }

# ---- strict antenna check --------------------------------------------------
# The kit's deck with the diode credit taken per metal level. A ratio up to
# ANTENNA_RATIO against the rule's 200 is accepted.
check-antenna: $(GDS_FILE)
	$(LAYOUT_PYTHON) scripts/check_antenna.py --gds $< --top $(TOP) --kit-deck $(ANTENNA_DECK) \
	    --work $(BUILD_DIR)/antenna --tolerated-ratio $(ANTENNA_RATIO) --klayout $(KLAYOUT) \
	    --threads $(THREADS)

# The check must reject gates on long wires, one of them with a diode that
# only Metal2 reaches, and accept one that is over 200 but under the bound.
ANTENNA_BAD := $(BUILD_DIR)/antenna_bad

check-antenna-bad:
	@mkdir -p $(ANTENNA_BAD)
	$(LAYOUT_PYTHON) tests/cases/antenna_bad/make_bad.py $(ANTENNA_BAD)/bad.gds antenna_bad
	status=0; \
	$(LAYOUT_PYTHON) scripts/check_antenna.py --gds $(ANTENNA_BAD)/bad.gds --top antenna_bad \
	    --kit-deck $(ANTENNA_DECK) --work $(ANTENNA_BAD)/run --tolerated-ratio $(ANTENNA_RATIO) \
	    --klayout $(KLAYOUT) > $(ANTENNA_BAD)/check.log 2>&1 || status=$$?; \
	cat $(ANTENNA_BAD)/check.log; \
	test $$status -eq 1
	grep -qE '^gates over $(ANTENNA_RATIO) +2$$' $(ANTENNA_BAD)/check.log
	grep -qE '^gates tolerated +1$$' $(ANTENNA_BAD)/check.log

# The merge must refuse a layout without the SRAM cells, and a DEF whose via
# the technology LEF does not define.
MERGE_BAD := $(BUILD_DIR)/merge_bad

gds-bad:
	@mkdir -p $(MERGE_BAD)
	$(LAYOUT_PYTHON) tests/cases/merge_bad/make_bad.py $(MERGE_BAD)
	$(LAYOUT_PYTHON) scripts/merge_gds.py --def $(MERGE_BAD)/good.def --top merge_case \
	    $(MERGE_TECH) $(MERGE_CELLS) $(MERGE_MACROS) --out $(MERGE_BAD)/good.gds > $(MERGE_BAD)/good.log 2>&1
	! $(LAYOUT_PYTHON) scripts/merge_gds.py --def $(MERGE_BAD)/good.def --top merge_case \
	    $(MERGE_TECH) $(MERGE_CELLS) --out $(MERGE_BAD)/no_sram.gds > $(MERGE_BAD)/no_sram.log 2>&1
	grep -q 'FAIL master $(SRAM_2P) has no layout' $(MERGE_BAD)/no_sram.log
	! $(LAYOUT_PYTHON) scripts/merge_gds.py --def $(MERGE_BAD)/bad_via.def --top merge_case \
	    $(MERGE_TECH) $(MERGE_CELLS) $(MERGE_MACROS) --out $(MERGE_BAD)/bad_via.gds > $(MERGE_BAD)/bad_via.log 2>&1
	grep -q 'FAIL via via2_3_2200_440_1_5_410_410 is defined in neither' $(MERGE_BAD)/bad_via.log

# ---- scan shift ------------------------------------------------------------
# A pattern is shifted through every chain of the final netlist, from unknown
# flops, and compared at scan_out. Any netlist with the chains can be checked
# (make scan-sim SCAN_NETLIST=FILE), against the chain report of the stitch
# stage, since later stages keep the chain order.
SCAN_DIR     := $(BUILD_DIR)/scan
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_REPORT  ?= $(BUILD_DIR)/stitch_chains.rpt
SCAN_LIBS     = $(SLOW_LIB) $(SRAM_SLOW_LIBS)
SCAN_SHIFT    = $(PYTHON) scripts/scan_shift.py --report $(SCAN_REPORT) --liberty $(SCAN_LIBS)
SCAN_CUT     := 6

.PHONY: scan-sim scan-sim-bad

scan-sim: $(SCAN_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(SCAN_DIR)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(SCAN_DIR)/good -- $(SCAN_SIM) | tee $(SCAN_DIR)/good.log

# The check must reject a copy of the netlist with one chain cut in the
# middle, both in the trace and in the simulation, and pass every other chain.
scan-sim-bad: $(SCAN_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(SCAN_DIR)/bad
	$(PYTHON) tests/cases/scan_bad/make_bad.py --netlist $(SCAN_NETLIST) --liberty $(SCAN_LIBS) \
	    --chain $(SCAN_CUT) --out $(SCAN_DIR)/bad/cut.v
	! $(SCAN_SHIFT) --netlist $(SCAN_DIR)/bad/cut.v --work $(SCAN_DIR)/bad -- $(SCAN_SIM) > $(SCAN_DIR)/bad.log 2>&1
	grep -E '^scan: chain $(SCAN_CUT) ' $(SCAN_DIR)/bad.log
	grep -qE '^scan: chain $(SCAN_CUT) ends after .* without reaching a scan output$$' $(SCAN_DIR)/bad.log
	grep -qE '^scan: chain $(SCAN_CUT) shift: .*output constant 0$$' $(SCAN_DIR)/bad.log
	test "$$(awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" {print $$1}' $(SCAN_DIR)/bad.log)" = "$(SCAN_CUT)"
	test "$$(awk '$$1 ~ /^[0-9]+$$/ && $$NF == "pass"' $(SCAN_DIR)/bad.log | wc -l)" -eq 15
	tail -n 1 $(SCAN_DIR)/bad.log | grep -qx 'SCAN FAIL'

# ---- second outline and pin comparison ------------------------------------
STRIP_DIR := build/cci_strip

.PHONY: strip check-pins check-pins-bad signoff

strip:
	$(MAKE) stitch
	$(MAKE) OUTLINE=strip BUILD_DIR=$(STRIP_DIR) final gds check-route check-clock check-floorplan

# West, east and south pins must be identical in both layouts, and the north
# pins must keep their order on the moved edge.
check-pins: $(BUILD_DIR)/final.def
	$(MAKE) strip
	$(PYTHON) scripts/compare_pins.py $(BUILD_DIR)/final.def $(STRIP_DIR)/final.def

check-pins-bad: $(BUILD_DIR)/final.def
	$(PYTHON) tests/cases/pins_bad/make_bad.py $< $(BUILD_DIR)/pins_bad.def
	! $(PYTHON) scripts/compare_pins.py $< $(BUILD_DIR)/pins_bad.def > $(BUILD_DIR)/pins_bad.log
	grep -q '^fault: smp_data\[5\] moves' $(BUILD_DIR)/pins_bad.log
	grep -q '^fault: soft_valid\[0\] moves: Metal3 .* to Metal2' $(BUILD_DIR)/pins_bad.log
	grep -q '^fault: north pins change their order' $(BUILD_DIR)/pins_bad.log

# ---- sign-off --------------------------------------------------------------
bench:
	rm -rf build/signoff_bench
	$(SIGNOFF) run signoff/cci.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

early: $(BUILD_DIR)/place.def
	rm -rf build/signoff_early
	$(SIGNOFF) run signoff/cci.toml --early $< --out build/signoff_early

# Both outlines to GDS, the project's own checks, and a whole sign-off run of
# each outline. Run outside CI; its failures are the next work.
signoff: final gds check-floorplan check-route check-clock scan-sim equiv xcheck check-pins
	rm -rf build/signoff/cci build/signoff/cci_strip
	$(SIGNOFF) run signoff/cci.toml --out build/signoff/cci
	$(SIGNOFF) run signoff/cci_strip.toml --out build/signoff/cci_strip

ci: bench xcheck xcheck-bad check-floorplan-bad check-route-bad check-clock-bad check-antenna-bad gds-bad \
    synth place check-floorplan early final check-route check-clock check-pins-bad scan-sim scan-sim-bad \
    equiv equiv-bad

clean:
	rm -rf $(BUILD_DIR)
