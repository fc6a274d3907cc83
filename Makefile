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
$(call stamp,place,$(PLACE_INPUTS),$(LAYOUT_DONT_USE) $(PLACE_DENSITY) $(TIMING_DRIVEN) $(REMOVE_SYNTH_BUFFERS) $(ROUTABILITY_DRIVEN) $(TIE_HIGH) $(TIE_LOW) \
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

# Files that a stage writes beside its layout, for parallel make. The order
# keeps an older side file from remaking its stage's dependents.
$(BUILD_DIR)/stitch_chains.rpt: | $(BUILD_DIR)/stitch.def ;
$(BUILD_DIR)/scan_order.txt: | $(BUILD_DIR)/stitch.def ;
$(BUILD_DIR)/final.odb: | $(BUILD_DIR)/final.def ;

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
PICTURE_NAME = $(if $(filter strip,$(OUTLINE)),cci_strip,cci)

picture: $(BUILD_DIR)/final.png congestion scripts/make_picture.py
	$(PYTHON) scripts/make_picture.py $< doc/images/$(PICTURE_NAME)_final.png
	$(PYTHON) scripts/make_picture.py $(BUILD_DIR)/grt_congestion.png doc/images/$(PICTURE_NAME)_congestion.png

# ---- checks ----------------------------------------------------------------
check-floorplan: $(BUILD_DIR)/place.def
	$(PYTHON) scripts/check_floorplan.py --stage place --def $< --pending signoff/pending

check-stitch: $(BUILD_DIR)/stitch.def
	$(PYTHON) scripts/check_floorplan.py --stage stitched --def $<

# The routed layout must be free of router, antenna, wiring and supply
# faults, and have no negative slack that signoff/pending does not list.
check-route: $(BUILD_DIR)/final.def
	$(PYTHON) scripts/check_route.py $(BUILD_DIR)/final_summary.rpt

check-route-bad:
	@mkdir -p $(BUILD_DIR)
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

# ---- review bench ----------------------------------------------------------
# Aggressor phase tracking over the longest burst and the decision windows at
# burst changes, on the vectors of model/make_review.py, and each reset placed
# around the perform cycle of a register access, with the outcome printed.
REVIEW_DIR  := $(BUILD_DIR)/review
REVIEW_RUNS := phase_drift burst_change reset_perform

.PHONY: review

review:
	@mkdir -p $(REVIEW_DIR)
	for run in $(REVIEW_RUNS); do \
	  $(SIM_RUN) cci_review_tb -f tb/files.f tb/cci_review_tb.sv +test=$$run > $(REVIEW_DIR)/$$run.log 2>&1 \
	      || { tail -30 $(REVIEW_DIR)/$$run.log; exit 1; }; \
	  grep -qx "REVIEW PASS $$run" $(REVIEW_DIR)/$$run.log; \
	done
	@grep -h '^reset:' $(REVIEW_DIR)/reset_perform.log

# The review bench must reject a register block whose read-data hold is not
# loaded again after a core reset that caught the read.
REVIEW_BAD   := $(REVIEW_DIR)/bad
REVIEW_PLANT := s/if (perform || reload) begin/if (perform) begin/

.PHONY: review-bad

review-bad:
	rm -rf $(REVIEW_BAD)
	mkdir -p $(REVIEW_BAD)
	sed '$(REVIEW_PLANT)' rtl/cci_regs.sv > $(REVIEW_BAD)/cci_regs.sv
	! cmp -s rtl/cci_regs.sv $(REVIEW_BAD)/cci_regs.sv
	sed 's#^rtl/cci_regs.sv$$#$(REVIEW_BAD)/cci_regs.sv#' tb/files.f > $(REVIEW_BAD)/files.f
	grep -q '^$(REVIEW_BAD)/cci_regs.sv$$' $(REVIEW_BAD)/files.f
	! $(SIM_RUN) cci_review_tb -f $(REVIEW_BAD)/files.f tb/cci_review_tb.sv +test=reset_perform \
	    > $(REVIEW_BAD)/run.log 2>&1
	grep -q 'reload: read data 0xdead after a caught read' $(REVIEW_BAD)/run.log

# ---- interface cases -------------------------------------------------------
# Late counts at a frame start, STATUS clears against a count and step writes
# around a burst start. The one-lane run takes every case, the two-lane run
# the late counts again with both lanes at one frame start.
INTERFACE_DIR   := build/interface
INTERFACE_BENCH := tb/cci_interface_tb.sv
INTERFACE_FILES := $(INTERFACE_DIR)/files.f

.PHONY: interface interface-bad

$(INTERFACE_FILES): tb/files.f
	@mkdir -p $(@D)
	grep -v '^tb/cci_tb' tb/files.f > $@

interface: $(INTERFACE_FILES) $(INTERFACE_BENCH) $(RTL_FILES)
	$(SIM_RUN) cci_interface_tb -f $(INTERFACE_FILES) $(INTERFACE_BENCH) \
	    > $(INTERFACE_DIR)/one_lane.log 2>&1 || { tail -20 $(INTERFACE_DIR)/one_lane.log; exit 1; }
	$(SIM_RUN) cci_interface_two_lanes_tb -f $(INTERFACE_FILES) $(INTERFACE_BENCH) +case=late \
	    > $(INTERFACE_DIR)/two_lanes.log 2>&1 || { tail -20 $(INTERFACE_DIR)/two_lanes.log; exit 1; }
	@grep -hE '^(late|clear|step):' $(INTERFACE_DIR)/one_lane.log $(INTERFACE_DIR)/two_lanes.log
	grep -qx 'INTERFACE PASS all, 1 lane(s)' $(INTERFACE_DIR)/one_lane.log
	grep -qx 'INTERFACE PASS late, 2 lane(s)' $(INTERFACE_DIR)/two_lanes.log

# The bench must reject a register file in which a clear wins over a count
# in the same cycle.
INTERFACE_BAD   := $(INTERFACE_DIR)/bad
INTERFACE_PLANT := s/late_event | (status\[0\] & !(write_status & wdata\[0\]))/(late_event | status[0]) \& !(write_status \& wdata[0])/

interface-bad: $(INTERFACE_FILES) $(INTERFACE_BENCH)
	rm -rf $(INTERFACE_BAD)
	mkdir -p $(INTERFACE_BAD)
	sed '$(INTERFACE_PLANT)' rtl/cci_regs_file.sv > $(INTERFACE_BAD)/cci_regs_file.sv
	! cmp -s rtl/cci_regs_file.sv $(INTERFACE_BAD)/cci_regs_file.sv
	sed 's#^rtl/cci_regs_file.sv$$#$(INTERFACE_BAD)/cci_regs_file.sv#' $(INTERFACE_FILES) \
	    > $(INTERFACE_BAD)/files.f
	grep -q '^$(INTERFACE_BAD)/cci_regs_file.sv$$' $(INTERFACE_BAD)/files.f
	! $(SIM_RUN) cci_interface_tb -f $(INTERFACE_BAD)/files.f $(INTERFACE_BENCH) > $(INTERFACE_BAD)/run.log 2>&1
	grep -q 'INTERFACE FAIL STATUS, count 0 edges from the clear reads 0x0000, expected 0x0001' \
	    $(INTERFACE_BAD)/run.log
	tail -n 1 $(INTERFACE_BAD)/run.log | grep -q '^INTERFACE FAIL all'

# ---- divider schedule ------------------------------------------------------
# A planted schedule fault, a divisor load in every engine round, must trip
# the divider's assertion in the convergence run.
DIVIDER_BAD := build/divider_bad

.PHONY: divider-bad

divider-bad:
	rm -rf $(DIVIDER_BAD)
	mkdir -p $(DIVIDER_BAD)
	cp -r rtl $(DIVIDER_BAD)/
	patch -s -p1 -d $(DIVIDER_BAD) < tests/cases/divider_bad/schedule.patch
	sed -e 's#^rtl/#$(DIVIDER_BAD)/rtl/#' tb/files.f > $(DIVIDER_BAD)/files.f
	! $(SIM_RUN) cci_tb -f $(DIVIDER_BAD)/files.f +test=convergence +cases=tests/cases +period_ns=6.25 \
	    > $(DIVIDER_BAD)/run.log 2>&1
	grep -q 'divider: divisor loaded during a division' $(DIVIDER_BAD)/run.log

# ---- aggressor delay line at a burst start ------------------------------------
# A copy of the RTL that loads 1 into cleared entry z[4] (I) at every burst
# start must fail the aggr_start run (the other bench runs pass on it, run
# record F05).
LINE_CLEAR_BAD := build/line_clear_bad

.PHONY: line-clear-bad line-clear-probe

line-clear-bad:
	rm -rf $(LINE_CLEAR_BAD)
	mkdir -p $(LINE_CLEAR_BAD)
	cp -r rtl $(LINE_CLEAR_BAD)/
	patch -s -p1 -d $(LINE_CLEAR_BAD) < tests/cases/line_clear_bad/line_clear.patch
	sed -e 's#^rtl/#$(LINE_CLEAR_BAD)/rtl/#' tb/files.f > $(LINE_CLEAR_BAD)/files.f
	! $(SIM_RUN) cci_tb -f $(LINE_CLEAR_BAD)/files.f +test=aggr_start +cases=tests/cases +period_ns=6.25 \
	    > $(LINE_CLEAR_BAD)/run.log 2>&1
	grep -q '^BENCH FAIL aggr_start: burst [0-9]* carrier [0-3] symbol [0-9]* (word [0-9]*): soft_data ' \
	    $(LINE_CLEAR_BAD)/run.log
	tail -n 1 $(LINE_CLEAR_BAD)/run.log | grep -vqx 'BENCH PASS'

# The model with one cleared entry of the line left at +-1 or +-1j, on every
# run (figures in tests/cases/README.rst, section 4). Not in CI.
LINE_CLEAR_PROBE := build/line_clear_probe

line-clear-probe:
	rm -rf $(LINE_CLEAR_PROBE)
	mkdir -p $(LINE_CLEAR_PROBE)
	for entry in 4 5 6 7; do \
	  for value in 1,0 -1,0 0,1 0,-1; do \
	    $(PYTHON) model/line_clear_probe.py --entry $$entry --value=$$value \
	        > $(LINE_CLEAR_PROBE)/z$${entry}_$$value.txt || exit 1; \
	  done; \
	done
	cat $(LINE_CLEAR_PROBE)/*.txt

# ---- vectors ---------------------------------------------------------------
# The committed vectors must be what the model writes.
CASES_CHECK := build/cases_check

.PHONY: cases-check

cases-check:
	rm -rf $(CASES_CHECK)
	$(PYTHON) model/make_cases.py --out $(CASES_CHECK) > /dev/null
	for run in $$(ls $(CASES_CHECK)); do diff -r $(CASES_CHECK)/$$run tests/cases/$$run; done

# ---- refill cases ----------------------------------------------------------
# Starts behind late descriptors at a frame start, at the bounds of interface
# specification, section 3.4: every column that the build's lane count gives
# (one queue alone, the four queues of one lane, the eight queues of two
# lanes, the queues refilling after a burst start), for k = 1 to 4 late
# descriptors and eight carrier orders each, then the section's worked
# example and full queues. Both the one-lane and the two-lane top must keep
# every start.
REFILL_DIR   := build/refill
REFILL_BENCH := tb/cci_refill_tb.sv
REFILL_FILES := $(REFILL_DIR)/files.f

.PHONY: refill refill-bad

$(REFILL_FILES): tb/files.f
	@mkdir -p $(@D)
	grep -v '^tb/cci_tb' tb/files.f > $@

refill: $(REFILL_FILES) $(REFILL_BENCH) $(RTL_FILES)
	@mkdir -p $(REFILL_DIR)
	$(SIM_RUN) cci_refill_tb -f $(REFILL_FILES) $(REFILL_BENCH) \
	    > $(REFILL_DIR)/one_lane.log 2>&1 || { tail -20 $(REFILL_DIR)/one_lane.log; exit 1; }
	$(SIM_RUN) cci_refill_two_lanes_tb -f $(REFILL_FILES) $(REFILL_BENCH) \
	    > $(REFILL_DIR)/two_lanes.log 2>&1 || { tail -20 $(REFILL_DIR)/two_lanes.log; exit 1; }
	@grep -hE '^(alone|lane|block|burst|pair|full)( k=[0-9])?: |^REFILL' \
	    $(REFILL_DIR)/one_lane.log $(REFILL_DIR)/two_lanes.log
	grep -qx 'REFILL PASS 1 lane(s), 74 cases' $(REFILL_DIR)/one_lane.log
	grep -qx 'REFILL PASS 2 lane(s), 106 cases' $(REFILL_DIR)/two_lanes.log

# Earliest kept start of every case over 48 carrier orders, with one and two
# lanes, one simulation per top and case (about ten minutes on five cores).
REFILL_MEASURE       := $(REFILL_DIR)/measure
REFILL_MEASURE_RUNS  := cci_refill_tb:alone cci_refill_tb:lane cci_refill_tb:burst cci_refill_tb:pair \
                        cci_refill_two_lanes_tb:alone cci_refill_two_lanes_tb:lane cci_refill_two_lanes_tb:block \
                        cci_refill_two_lanes_tb:burst cci_refill_two_lanes_tb:pair

.PHONY: refill-measure

refill-measure: $(REFILL_FILES) $(REFILL_BENCH) $(RTL_FILES)
	rm -rf $(REFILL_MEASURE)
	mkdir -p $(REFILL_MEASURE)
	for run in $(REFILL_MEASURE_RUNS); do \
	  top=$${run%%:*}; kind=$${run##*:}; \
	  $(SIM_RUN_SERIAL) $$top -f $(REFILL_FILES) $(REFILL_BENCH) \
	      +measure +kind=$$kind > $(REFILL_MEASURE)/$${top}_$$kind.log 2>&1 & \
	done; wait
	for run in $(REFILL_MEASURE_RUNS); do \
	  log=$(REFILL_MEASURE)/$${run%%:*}_$${run##*:}.log; \
	  grep -q '^REFILL MEASURED' $$log || { echo "refill-measure: $$log did not end"; exit 1; }; \
	  grep -h '^measure' $$log | sed "s/^/$${run%%_tb:*} /"; \
	done

# Each bound of the list below in 500 more orders: one word before the bound,
# and where that start is lost, at the bound, which must keep it.
REFILL_PROBE  := $(REFILL_DIR)/probe
REFILL_PROBES := cci_refill_tb:lane:2 cci_refill_tb:lane:3 cci_refill_tb:lane:4 cci_refill_tb:burst:2 \
                 cci_refill_two_lanes_tb:block:2 cci_refill_two_lanes_tb:block:3 \
                 cci_refill_two_lanes_tb:block:4 cci_refill_two_lanes_tb:burst:2

.PHONY: refill-probe

refill-probe: $(REFILL_FILES) $(REFILL_BENCH) $(RTL_FILES)
	rm -rf $(REFILL_PROBE)
	mkdir -p $(REFILL_PROBE)
	for probe in $(REFILL_PROBES); do \
	  set -- $$(echo $$probe | tr ':' ' '); \
	  $(SIM_RUN_SERIAL) $$1 -f $(REFILL_FILES) $(REFILL_BENCH) +probe +kind=$$2 +k=$$3 +orders=500 +order_seed=7 \
	      > $(REFILL_PROBE)/$$1_$$2_$$3.log 2>&1 & \
	done; wait
	for probe in $(REFILL_PROBES); do \
	  log=$(REFILL_PROBE)/$$(echo $$probe | tr ':' '_').log; \
	  grep -q '^REFILL PROBED' $$log || { echo "refill-probe: $$log failed"; tail -n 5 $$log; exit 1; }; \
	  grep -h '^probe' $$log | sed "s/^/$${probe%%_tb:*} /"; \
	done

# The bench must reject two planted scheduler faults: a fetch every three
# cycles in place of every two (rate), and no priority for a queue without
# a head (order).
REFILL_BAD        := $(REFILL_DIR)/bad
REFILL_PLANT_RATE := s/assign fetch_start = pick_found \&\& (fetch_state != FETCH_WORD0);/assign fetch_start = pick_found \&\& (fetch_state == FETCH_IDLE);/
REFILL_PLANT_HEAD := s/\&\& ((head_need\[r\] \&\& !head_need\[q\]) || ((head_need\[r\] == head_need\[q\]) \&\& ahead\[r\]\[q\]))) begin/\&\& ahead[r][q]) begin/

refill-bad: $(REFILL_FILES) $(REFILL_BENCH) $(RTL_FILES)
	rm -rf $(REFILL_BAD)
	mkdir -p $(REFILL_BAD)/rate $(REFILL_BAD)/head
	sed '$(REFILL_PLANT_RATE)' rtl/cci_sched.sv > $(REFILL_BAD)/rate/cci_sched.sv
	sed '$(REFILL_PLANT_HEAD)' rtl/cci_sched.sv > $(REFILL_BAD)/head/cci_sched.sv
	for plant in rate head; do \
	  ! cmp -s rtl/cci_sched.sv $(REFILL_BAD)/$$plant/cci_sched.sv || exit 1; \
	  sed "s#^rtl/cci_sched.sv\$$#$(REFILL_BAD)/$$plant/cci_sched.sv#" $(REFILL_FILES) > $(REFILL_BAD)/$$plant/files.f; \
	  grep -q "^$(REFILL_BAD)/$$plant/cci_sched.sv\$$" $(REFILL_BAD)/$$plant/files.f || exit 1; \
	done
	! $(SIM_RUN) cci_refill_two_lanes_tb -f $(REFILL_BAD)/rate/files.f $(REFILL_BENCH) > $(REFILL_BAD)/rate/run.log 2>&1
	grep -q '^block k=3: start at w+7 kept in [0-7] of 8 orders$$' $(REFILL_BAD)/rate/run.log
	tail -n 1 $(REFILL_BAD)/rate/run.log | grep -q '^REFILL FAIL 2 lane(s)'
	! $(SIM_RUN) cci_refill_tb -f $(REFILL_BAD)/head/files.f $(REFILL_BENCH) > $(REFILL_BAD)/head/run.log 2>&1
	grep -q '^burst k=2: start at w+2 kept in [0-7] of 8 orders$$' $(REFILL_BAD)/head/run.log
	tail -n 1 $(REFILL_BAD)/head/run.log | grep -q '^REFILL FAIL 1 lane(s)'

# ---- reset paths -----------------------------------------------------------
# Flops that each asynchronous reset clears, and the flops of other reset
# domains whose data or enable they reach within a cycle, on the elaborated
# RTL. Every such path must end in a synchronizer or be listed with its reason
# in scripts/reset_paths.toml.
RESET_PATHS_DIR   := $(BUILD_DIR)/reset_paths
RESET_PATHS_FILES := $(RESET_PATHS_DIR)/files.f
RESET_PATHS        = $(PYTHON) scripts/reset_paths.py --top $(TOP) --hold-low test_mode $(SCAN_ENABLE) \
                     --blackbox $(SRAM_2P) $(SRAM_1P) sg13g2_slgcp_1 --accepted scripts/reset_paths.toml

.PHONY: reset-paths reset-paths-bad

$(RESET_PATHS_FILES): tb/files.f
	@mkdir -p $(@D)
	grep -v '^tb/cci_' tb/files.f > $@

reset-paths: $(RESET_PATHS_FILES)
	$(RESET_PATHS) --files $< --work $(RESET_PATHS_DIR)/good > $(RESET_PATHS_DIR)/good.log \
	    || { cat $(RESET_PATHS_DIR)/good.log; exit 1; }
	@grep -vE '^  accepted +macro' $(RESET_PATHS_DIR)/good.log

# The check must reject the register handshake with its two clk_core reset
# synchronizers asserted asynchronously, where each reset reaches the enables
# of the other's flops.
RESET_PATHS_BAD   := $(RESET_PATHS_DIR)/bad
RESET_PATHS_PLANT := s/\.ASYNC_ASSERT (1'b0)/.ASYNC_ASSERT (1'b1)/

reset-paths-bad: $(RESET_PATHS_FILES)
	rm -rf $(RESET_PATHS_BAD)
	mkdir -p $(RESET_PATHS_BAD)
	sed "$(RESET_PATHS_PLANT)" rtl/cci_top.sv > $(RESET_PATHS_BAD)/cci_top.sv
	! cmp -s rtl/cci_top.sv $(RESET_PATHS_BAD)/cci_top.sv
	sed 's#^rtl/cci_top.sv$$#$(RESET_PATHS_BAD)/cci_top.sv#' $(RESET_PATHS_FILES) > $(RESET_PATHS_BAD)/files.f
	grep -q '^$(RESET_PATHS_BAD)/cci_top.sv$$' $(RESET_PATHS_BAD)/files.f
	! $(RESET_PATHS) --files $(RESET_PATHS_BAD)/files.f --work $(RESET_PATHS_BAD)/work > $(RESET_PATHS_BAD)/check.log
	grep -qE '^  FAULT +EN +u_regs.core_ack +rst_reg_n via u_reg_core_reset +from u_regs.core_ready$$' \
	    $(RESET_PATHS_BAD)/check.log
	grep -qE '^  FAULT +EN +u_regs.read_hold +no reset +from u_regs.core_ack, u_regs.u_req_sync.q$$' \
	    $(RESET_PATHS_BAD)/check.log
	grep -qE '^  FAULT +EN +mu_victim +rst_core_n via u_core(_ready)?_reset +from u_regs.core_ack, u_regs.u_req_sync.q$$' \
	    $(RESET_PATHS_BAD)/check.log
	tail -n 1 $(RESET_PATHS_BAD)/check.log | grep -qx 'RESET PATHS FAIL'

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

# The regular proof leaves test_mode free. This one holds it at 1 with scan
# enable low, so the reset bypass and the clock gates' test pins of the final
# netlist are compared with the RTL in test mode alone.
EQUIV_TEST_DIR := $(BUILD_DIR)/equiv_test_mode

.PHONY: equiv-test-mode equiv-test-mode-bad

equiv-test-mode: $(EQUIV_NETLIST) $(BUILD_DIR)/synth.v
	@mkdir -p $(LOGS)
	EQUIV_CONSTANTS="$(SCAN_ENABLE)=0 test_mode=1" $(EQUIV_RUN) $< $(BUILD_DIR)/synth.v $(BUILD_DIR)/synth_stages \
	    $(EQUIV_TEST_DIR) > $(LOGS)/equiv_test_mode.log 2>&1 || { tail -20 $(LOGS)/equiv_test_mode.log; exit 1; }
	@cat $(EQUIV_TEST_DIR)/out/equiv.rpt

# The test-mode proof must find the core reset bypass tied off: exit 1 in
# the layout step.
EQUIV_TEST_BAD := $(BUILD_DIR)/equiv_test_mode_bad

equiv-test-mode-bad: $(EQUIV_NETLIST) $(BUILD_DIR)/synth.v
	@mkdir -p $(EQUIV_TEST_BAD) $(LOGS)
	$(PYTHON) scripts/plant_test_mode.py $< $(EQUIV_TEST_BAD)/netlist.v
	status=0; \
	EQUIV_CONSTANTS="$(SCAN_ENABLE)=0 test_mode=1" $(EQUIV_RUN) $(EQUIV_TEST_BAD)/netlist.v $(BUILD_DIR)/synth.v \
	    $(BUILD_DIR)/synth_stages $(EQUIV_TEST_BAD)/run > $(LOGS)/equiv_test_mode_bad.log 2>&1 || status=$$?; \
	tail -n 3 $(LOGS)/equiv_test_mode_bad.log; \
	test $$status -eq 1
	grep -qE '^layout +1 ' $(EQUIV_TEST_BAD)/run/out/equiv.rpt

# ---- hand-off views --------------------------------------------------------
# The GDS and the antenna check also run on an earlier stage, such as
# make gds GDS_DEF=build/cci/grt.def, but the views need routed wires because
# extraction refuses open nets.
VIEWS_INPUT   ?= $(BUILD_DIR)/final.odb
VIEWS_DEF     ?= $(basename $(VIEWS_INPUT)).def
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

$(GDS_FILE): $(GDS_DEF) scripts/merge_gds.py
	@mkdir -p $(LOGS)
	$(LAYOUT_PYTHON) scripts/merge_gds.py --def $< --top $(TOP) $(MERGE_TECH) $(MERGE_CELLS) $(MERGE_MACROS) \
	    --out $@ > $(LOGS)/gds.log 2>&1 \
	    || { grep -v '^Warning: No mapping' $(LOGS)/gds.log | tail -30; exit 1; }
	@grep -v '^Warning' $(LOGS)/gds.log

# Corners of the timing views, each with its extraction corner. The RC
# corners scale the capacitance of the extraction rules by 12% either way,
# the rise that sign-off applies at its slow corner, and keep the nominal
# resistance.
VIEWS_WORK        := $(BUILD_DIR)/views_work
VIEWS_CORNERS     := slow typ fast
VIEWS_MODES       := func shift
RC_CORNER_FACTORS := nom:1.00:1.00 max:1.12:1.00 min:0.88:1.00
RC_CORNERS        := $(foreach corner,$(RC_CORNER_FACTORS),$(firstword $(subst :, ,$(corner))))

TYP_LIB       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIBS := $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib

LIBS_slow := $(SLOW_LIB) $(SRAM_SLOW_LIBS)
LIBS_typ  := $(TYP_LIB) $(SRAM_TYP_LIBS)
LIBS_fast := $(FAST_LIB) $(SRAM_FAST_LIBS)
RC_slow   := max
RC_typ    := nom
RC_fast   := min
TEXT_slow := 1.08 V, 125 C, max RC
TEXT_typ  := 1.20 V, 25 C, nominal RC
TEXT_fast := 1.32 V, -40 C (SRAMs -55 C), min RC

VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
              $(foreach rc,$(RC_CORNERS),$(VIEWS_DIR)/$(TOP)_rc_$(rc).spef) \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
              $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).sdc))

views: $(VIEW_FILES)

# The hand-off GDS is the merged file that sign-off reads.
$(VIEWS_DIR)/$(TOP).gds: $(GDS_FILE)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_WORK)/rc_%.rules: $(RCX_RULES) scripts/rc_corners.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/rc_corners.py --rules $< --corner $(filter $*:%,$(RC_CORNER_FACTORS)) --out $@

.SECONDARY: $(foreach rc,$(RC_CORNERS),$(VIEWS_WORK)/rc_$(rc).rules)

# Abstract and netlist come from one session, the SPEF of each RC corner and
# each corner's timing model from a session of their own.
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(VIEWS_INPUT) flow/views.tcl flow/read_design.tcl
	@mkdir -p $(LOGS) $(VIEWS_DIR)
	VIEWS_STEP=layout VIEWS_DIR=$(VIEWS_DIR) VIEWS_INPUT=$(VIEWS_INPUT) \
	$(PNR) -log $(LOGS)/views.log flow/views.tcl > /dev/null || { tail -20 $(LOGS)/views.log; exit 1; }
	@grep '^views:' $(LOGS)/views.log

# OpenROAD extracts the parasitics from the DEF, as sign-off does. The
# router's own extraction gave 3.4% more capacitance on the same layout,
# because it also counts the router's patches and models coupling its own way.
$(VIEWS_DIR)/$(TOP)_rc_%.spef: $(VIEWS_DEF) $(VIEWS_WORK)/rc_%.rules flow/views.tcl flow/read_design.tcl
	@mkdir -p $(LOGS) $(VIEWS_DIR)
	VIEWS_STEP=parasitics VIEWS_DIR=$(VIEWS_DIR) VIEWS_INPUT=$(VIEWS_DEF) VIEWS_RC_CORNER=$* \
	VIEWS_RC_RULES=$(VIEWS_WORK)/rc_$*.rules \
	$(VIEWER) -log $(LOGS)/views_rc_$*.log flow/views.tcl > /dev/null || { tail -20 $(LOGS)/views_rc_$*.log; exit 1; }

# The timing models are written from a copy of the constraints without the
# driving cell, so that no model counts a driver into the clock port's arc
# that the chip's own driver then adds again.
$(VIEWS_WORK)/model_sdc/$(notdir $(SDC_FUNC)): $(SDC_FUNC) $(SDC_COMMON)
	@mkdir -p $(@D)
	for file in $^; do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	! grep -q set_driving_cell $(@D)/*.sdc

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_WORK)/arrivals_%.txt: $(VIEWS_INPUT) $(VIEWS_DIR)/$(TOP).v \
    $(foreach rc,$(RC_CORNERS),$(VIEWS_DIR)/$(TOP)_rc_$(rc).spef) \
    $(VIEWS_WORK)/model_sdc/$(notdir $(SDC_FUNC)) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON) flow/views_timing.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_CORNER=$* VIEWS_LIBS="$(LIBS_$*)" \
	VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_rc_$(RC_$*).spef VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_sdc/$(notdir $(SDC_FUNC)) \
	VIEWS_ARRIVALS=$(VIEWS_WORK)/arrivals_$*.txt \
	$(PNR) -log $(LOGS)/views_$*.log flow/views_timing.tcl > /dev/null || { tail -20 $(LOGS)/views_$*.log; exit 1; }

.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/arrivals_$(corner).txt)

# Stand-alone constraints of each mode and corner, with the port delays
# counted from that corner's clock arrivals
STANDALONE_SDC = $(PYTHON) scripts/standalone_sdc.py --helper-dir $(SIGNOFF_SDC_DIR)

$(VIEWS_DIR)/$(TOP)_func_%.sdc: $(VIEWS_WORK)/arrivals_%.txt $(SDC_FUNC) $(SDC_COMMON) scripts/standalone_sdc.py
	$(STANDALONE_SDC) --sdc $(SDC_FUNC) --mode func --corner $* --corner-text "$(TEXT_$*)" --arrivals $< --out $@

$(VIEWS_DIR)/$(TOP)_shift_%.sdc: $(VIEWS_WORK)/arrivals_%.txt $(SDC_SHIFT) $(SDC_COMMON) scripts/standalone_sdc.py
	$(STANDALONE_SDC) --sdc $(SDC_SHIFT) --mode shift --corner $* --corner-text "$(TEXT_$*)" --arrivals $< --out $@

# ---- check of the views ----------------------------------------------------
# Each corner's model stands in a one-instance top under the stand-alone
# functional constraints. Its port slack may exceed that of the flat netlist
# and SPEF under the project's constraints by VIEWS_OPTIMISM and fall below
# it by VIEWS_PESSIMISM (ns). Outputs come out the more pessimistic, because
# the project's constraints credit the clock path that the launching register
# shares with the reference register, which port delays given as numbers
# cannot. Against the flat block under the same stand-alone constraints the
# model must agree within VIEWS_MODEL_MARGIN either way. The resets are
# bounded by a maximum delay that ignores the clock tree, which a model
# cannot express, so they are only reported.
VIEWS_CHECK        := $(BUILD_DIR)/views_check
VIEWS_OPTIMISM     := 0.020
VIEWS_PESSIMISM    := 0.200
VIEWS_MODEL_MARGIN := 0.020
WRAPPER_TOP        := $(TOP)_views_top
CHECK_VIEWS         = $(PYTHON) scripts/check_views.py check --top $(TOP) --corners $(VIEWS_CORNERS) \
                      --rc-corners $(RC_CORNERS) --modes $(VIEWS_MODES) --clocks clk_core clk_reg \
                      --optimism $(VIEWS_OPTIMISM) --pessimism $(VIEWS_PESSIMISM) \
                      --model-margin $(VIEWS_MODEL_MARGIN) --unclocked rst_core_n rst_reg_n \
                      --keepout-box 0,0,$(KEEPOUT_SIZE),$(KEEPOUT_SIZE) \
                      --keepout-layers $(KEEPOUT_LAYERS) --blocked-layers Metal5 TopMetal1 --supply-layer TopMetal1

.PHONY: check-views check-views-bad

$(VIEWS_CHECK)/$(WRAPPER_TOP).v: $(VIEWS_DIR)/$(TOP).v scripts/check_views.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_views.py wrapper --netlist $< --top $(TOP) --wrapper-top $(WRAPPER_TOP) --out $@

$(VIEWS_CHECK)/flat_%.txt: $(VIEWS_DIR)/$(TOP).v $(foreach rc,$(RC_CORNERS),$(VIEWS_DIR)/$(TOP)_rc_$(rc).spef) \
    $(SDC_FUNC) $(SDC_COMMON) flow/views_check.tcl
	@mkdir -p $(@D) $(LOGS)
	VIEWS_CHECK_SIDE=flat VIEWS_LIBS="$(LIBS_$*)" VIEWS_NETLIST=$< VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_rc_$(RC_$*).spef \
	VIEWS_SDC=$(SDC_FUNC) VIEWS_CHECK_OUT=$@ \
	$(PNR) -log $(LOGS)/views_flat_$*.log flow/views_check.tcl > /dev/null || { tail -20 $(LOGS)/views_flat_$*.log; exit 1; }

# The flat block also under the stand-alone constraints
$(VIEWS_CHECK)/alone_%.txt: $(VIEWS_DIR)/$(TOP).v $(foreach rc,$(RC_CORNERS),$(VIEWS_DIR)/$(TOP)_rc_$(rc).spef) \
    $(VIEWS_DIR)/$(TOP)_func_%.sdc flow/views_check.tcl
	@mkdir -p $(@D) $(LOGS)
	VIEWS_CHECK_SIDE=flat VIEWS_LIBS="$(LIBS_$*)" VIEWS_NETLIST=$< VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_rc_$(RC_$*).spef \
	VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_func_$*.sdc VIEWS_CHECK_OUT=$@ \
	$(PNR) -log $(LOGS)/views_alone_$*.log flow/views_check.tcl > /dev/null || { tail -20 $(LOGS)/views_alone_$*.log; exit 1; }

$(VIEWS_CHECK)/model_%.txt: $(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_func_%.sdc $(VIEWS_CHECK)/$(WRAPPER_TOP).v \
    $(VIEWS_DIR)/$(TOP).lef flow/views_check.tcl
	@mkdir -p $(@D) $(LOGS)
	VIEWS_CHECK_SIDE=model VIEWS_LIBS="$(firstword $(LIBS_$*))" VIEWS_MODEL=$< VIEWS_ABSTRACT=$(VIEWS_DIR)/$(TOP).lef \
	VIEWS_WRAPPER=$(VIEWS_CHECK)/$(WRAPPER_TOP).v VIEWS_WRAPPER_TOP=$(WRAPPER_TOP) \
	VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_func_$*.sdc VIEWS_CHECK_OUT=$@ \
	$(PNR) -log $(LOGS)/views_model_$*.log flow/views_check.tcl > /dev/null || { tail -20 $(LOGS)/views_model_$*.log; exit 1; }

check-views: $(VIEW_FILES) \
    $(foreach corner,$(VIEWS_CORNERS),$(addprefix $(VIEWS_CHECK)/,flat_$(corner).txt alone_$(corner).txt model_$(corner).txt))
	$(CHECK_VIEWS) --views $(VIEWS_DIR) --timing $(VIEWS_CHECK) --signed-gds $(GDS_FILE) | tee $(VIEWS_CHECK)/views_check.rpt

# The check must reject a views folder with the planted faults of
# tests/cases/views_bad, among them a slow model written on the min-RC
# SPEF, which the port timing alone can find.
VIEWS_BAD := $(VIEWS_CHECK)/bad

check-views-bad: check-views
	$(PYTHON) tests/cases/views_bad/make_bad.py --good $(VIEWS_DIR) --bad $(VIEWS_BAD)/views --top $(TOP) \
	    --project-sdc $(SDC_FUNC)
	VIEWS_DIR=$(VIEWS_BAD)/views VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_CORNER=slow VIEWS_LIBS="$(LIBS_slow)" \
	VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_rc_min.spef VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_sdc/$(notdir $(SDC_FUNC)) \
	VIEWS_ARRIVALS=$(VIEWS_BAD)/arrivals_slow.txt \
	$(PNR) -log $(LOGS)/views_bad_slow.log flow/views_timing.tcl > /dev/null || { tail -20 $(LOGS)/views_bad_slow.log; exit 1; }
	rm -rf $(VIEWS_BAD)/timing
	mkdir -p $(VIEWS_BAD)/timing
	cp $(VIEWS_CHECK)/flat_*.txt $(VIEWS_CHECK)/alone_*.txt $(VIEWS_CHECK)/model_typ.txt $(VIEWS_CHECK)/model_fast.txt \
	    $(VIEWS_BAD)/timing
	VIEWS_CHECK_SIDE=model VIEWS_LIBS="$(firstword $(LIBS_slow))" VIEWS_MODEL=$(VIEWS_BAD)/views/$(TOP)_slow.lib \
	VIEWS_ABSTRACT=$(VIEWS_DIR)/$(TOP).lef \
	VIEWS_WRAPPER=$(VIEWS_CHECK)/$(WRAPPER_TOP).v VIEWS_WRAPPER_TOP=$(WRAPPER_TOP) \
	VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_func_slow.sdc VIEWS_CHECK_OUT=$(VIEWS_BAD)/timing/model_slow.txt \
	$(PNR) -log $(LOGS)/views_bad_model.log flow/views_check.tcl > /dev/null || { tail -20 $(LOGS)/views_bad_model.log; exit 1; }
	! $(CHECK_VIEWS) --views $(VIEWS_BAD)/views --timing $(VIEWS_BAD)/timing --signed-gds $(GDS_FILE) \
	    > $(VIEWS_BAD)/check.log 2>&1
	grep -v '^#' tests/cases/views_bad/faults.txt | while read -r pattern; do \
	    grep -qE "^$$pattern" $(VIEWS_BAD)/check.log || { echo "views-bad: no fault $$pattern"; exit 1; }; done
	tail -n 1 $(VIEWS_BAD)/check.log | grep -q '^VIEWS FAIL'
	@grep -c '^fault:' $(VIEWS_BAD)/check.log | sed 's/^/views-bad: faults found: /'

# ---- whole DRC deck ---------------------------------------------------------
# Release check: every rule table of the kit's deck, the extra rules among
# them, without density, which the chip's fill settles.
DRC_SCRIPT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DRC_BAD    := $(BUILD_DIR)/drc_bad

.PHONY: check-drc-extra check-drc-extra-bad check-drc-macros

check-drc-extra: $(GDS_FILE)
	$(PYTHON) scripts/check_drc.py --gds $< --top $(TOP) --kit-script $(DRC_SCRIPT) \
	    --python $(LAYOUT_PYTHON) --work $(BUILD_DIR)/drc_extra --parts $(THREADS)

# The same deck on the block's kit macros alone, as placed, to tell the
# macros' own markers from the block's.
check-drc-macros: $(GDS_DEF)
	@mkdir -p $(BUILD_DIR)/drc_macros
	$(LAYOUT_PYTHON) scripts/macro_layout.py --def $< $(addprefix --lef ,$(SRAM_LEFS)) \
	    $(addprefix --gds ,$(SRAM_GDS)) --out $(BUILD_DIR)/drc_macros/macros.gds
	$(PYTHON) scripts/check_drc.py --gds $(BUILD_DIR)/drc_macros/macros.gds --top macros_top \
	    --kit-script $(DRC_SCRIPT) --python $(LAYOUT_PYTHON) --work $(BUILD_DIR)/drc_macros/run \
	    --parts $(THREADS)

check-drc-extra-bad:
	@mkdir -p $(DRC_BAD)
	$(LAYOUT_PYTHON) tests/cases/drc_bad/make_bad.py $(DRC_BAD)/bad.gds
	! $(PYTHON) scripts/check_drc.py --gds $(DRC_BAD)/bad.gds --top drc_bad --kit-script $(DRC_SCRIPT) \
	    --python $(LAYOUT_PYTHON) --work $(DRC_BAD)/run --parts 2 > $(DRC_BAD)/check.log
	grep -qE '^M1.b +1$$' $(DRC_BAD)/check.log
	grep -qx 'DRC FAIL' $(DRC_BAD)/check.log

# Every marker of the whole deck on a layout must match one of the kit macros
# alone, as placed, by rule, cell and shape (make check-drc-macros first).
DRC_COMPARE     := $(PYTHON) scripts/drc_compare.py
DRC_COMPARE_BAD := $(BUILD_DIR)/drc_compare_bad

.PHONY: drc-compare drc-compare-bad

drc-compare:
	$(DRC_COMPARE) --reports '$(BUILD_DIR)/drc_extra/*_full.lyrdb' --top $(TOP) \
	    --reference '$(BUILD_DIR)/drc_macros/run/*_full.lyrdb' --reference-top macros_top

# The comparison must reject a marker in the block's wiring and one moved
# within a kit cell, and accept the macros' own in other orientations.
drc-compare-bad:
	$(PYTHON) tests/cases/drc_compare_bad/make_bad.py $(DRC_COMPARE_BAD)
	! $(DRC_COMPARE) --reports $(DRC_COMPARE_BAD)/layout_full.lyrdb --top cci_top \
	    --reference $(DRC_COMPARE_BAD)/reference_full.lyrdb --reference-top macros_top > $(DRC_COMPARE_BAD)/bad.log
	grep -q '^fault: M1.b in (top) ' $(DRC_COMPARE_BAD)/bad.log
	grep -q '^fault: M2.c1 in RM_IHPSG13_2P_ROWDEC6 at polygon: (12.06,' $(DRC_COMPARE_BAD)/bad.log
	grep -qx 'DRC COMPARE FAIL' $(DRC_COMPARE_BAD)/bad.log
	$(DRC_COMPARE) --reports $(DRC_COMPARE_BAD)/good_full.lyrdb --top cci_top \
	    --reference $(DRC_COMPARE_BAD)/reference_full.lyrdb --reference-top macros_top > $(DRC_COMPARE_BAD)/good.log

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
	grep -q '^fault: soft_valid moves: Metal3 .* to Metal2' $(BUILD_DIR)/pins_bad.log
	grep -q '^fault: north pins change their order' $(BUILD_DIR)/pins_bad.log

# ---- bench on a bad input --------------------------------------------------
# The bench must reject a model word with one wrong bit and a block that
# leaves ahead of its turn.
BENCH_BAD := $(BUILD_DIR)/bench_bad

.PHONY: bench-bad

bench-bad:
	@mkdir -p $(BENCH_BAD)
	$(PYTHON) tests/cases/bench_bad/make_bad.py tests/cases/modulations $(BENCH_BAD)/cases/modulations
	! $(SIM_RUN) cci_tb -f tb/files.f +test=modulations +cases=$(BENCH_BAD)/cases +period_ns=6.25 \
	    > $(BENCH_BAD)/run.log 2>&1
	grep -q 'BENCH FAIL modulations: burst 0 carrier 0 symbol 73 (word 3): ' $(BENCH_BAD)/run.log
	grep -q 'BENCH FAIL modulations: lane 0 block at word 0 of burst 1 out of order' $(BENCH_BAD)/run.log
	grep -q 'BENCH FAIL modulations: 2 errors' $(BENCH_BAD)/run.log

# ---- bench runs outside sign-off ---------------------------------------------
# Sign-off takes at most twelve bench runs, which design.json already lists,
# so the later runs of the same bench are run here: the FFE step-shift runs
# and the run that shows the delay line's clearing at a burst start.
BENCH_EXTRA       := $(BUILD_DIR)/bench_extra
BENCH_EXTRA_RUNS  := ffe_shift_1 ffe_shift_2 ffe_shift_3 aggr_start
BENCH_EXTRA_FILES ?= tb/files.f

.PHONY: bench-extra

bench-extra:
	@mkdir -p $(BENCH_EXTRA)
	for run in $(BENCH_EXTRA_RUNS); do \
	  $(SIM_RUN) cci_tb -f $(BENCH_EXTRA_FILES) +test=$$run +cases=tests/cases +period_ns=6.25 \
	      > $(BENCH_EXTRA)/$$run.log 2>&1 || { tail -20 $(BENCH_EXTRA)/$$run.log; exit 1; }; \
	  tail -n 1 $(BENCH_EXTRA)/$$run.log | grep -qx 'BENCH PASS' || exit 1; \
	done

# ---- sign-off --------------------------------------------------------------
bench:
	rm -rf build/signoff_bench
	$(SIGNOFF) run signoff/cci.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

early: $(BUILD_DIR)/place.def
	rm -rf build/signoff_early
	$(SIGNOFF) run signoff/cci.toml --early $< --out build/signoff_early

# Both outlines to GDS, the project's own checks, and a whole sign-off run of
# each outline. Run outside CI; its failures are the next work.
signoff: final gds check-floorplan check-route check-clock scan-sim equiv equiv-test-mode xcheck \
    divider-bad cases-check strip check-pins
	rm -rf build/signoff/cci build/signoff/cci_strip
	$(SIGNOFF) run signoff/cci.toml --out build/signoff/cci
	$(SIGNOFF) run signoff/cci_strip.toml --out build/signoff/cci_strip

ci: bench bench-extra bench-bad check-drc-extra-bad drc-compare-bad review xcheck xcheck-bad check-floorplan-bad check-route-bad check-clock-bad check-antenna-bad gds-bad \
    synth place check-floorplan early final check-route check-clock check-pins-bad scan-sim scan-sim-bad \
    equiv equiv-bad equiv-test-mode equiv-test-mode-bad gds check-views check-views-bad \
    divider-bad cases-check interface interface-bad refill refill-bad reset-paths reset-paths-bad review-bad \
    line-clear-bad

clean:
	rm -rf $(BUILD_DIR)

