# ============================================================================
# eco_checks.mk : bench checks of the release 1.2 sources
# ============================================================================

ECO_FILES := build/eco/files.f

.PHONY: eco-files eco-divider-bad

eco-files: $(ECO_FILES)

$(ECO_FILES): $(ECO_SRC)/patched tb/files.f
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tb/#$(ECO_SRC)/tb/#' tb/files.f > $@

# ---- divider schedule ---------------------------------------------------------
# A planted schedule fault, a divisor load in every engine round, must trip
# the divider's assertion in the convergence run.
DIVIDER_BAD := build/eco/divider_bad

eco-divider-bad: $(ECO_SRC)/patched
	rm -rf $(DIVIDER_BAD)
	mkdir -p $(DIVIDER_BAD)
	cp -r $(ECO_SRC)/rtl $(DIVIDER_BAD)/
	patch -s -p1 -d $(DIVIDER_BAD) < eco/bad/divider_schedule.patch
	sed -e 's#^rtl/#$(DIVIDER_BAD)/rtl/#' -e 's#^tb/#$(ECO_SRC)/tb/#' tb/files.f > $(DIVIDER_BAD)/files.f
	! $(SIM_RUN) cci_tb -f $(DIVIDER_BAD)/files.f +test=convergence +cases=eco/cases +period_ns=6.25 \
	    > $(DIVIDER_BAD)/run.log 2>&1
	grep -q 'divider: divisor loaded during a division' $(DIVIDER_BAD)/run.log

# ---- vectors ------------------------------------------------------------------
# The committed vectors must be what the patched model writes.
.PHONY: eco-cases-check

eco-cases-check: $(ECO_SRC)/patched
	rm -rf build/eco/cases_check
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py --out $(abspath build/eco/cases_check) > /dev/null
	diff -r -x README.rst build/eco/cases_check eco/cases

# ---- test-mode equivalence ------------------------------------------------------
# The regular proof leaves test_mode free. This one holds it at 1 with scan
# enable low, so the reset bypass and the clock gates' test pins of the final
# netlist are compared with the RTL in test mode alone.
EQUIV_TEST_DIR := $(BUILD_DIR)/equiv_test_mode

.PHONY: equiv-test-mode

equiv-test-mode: $(EQUIV_NETLIST) $(BUILD_DIR)/synth.v
	@mkdir -p $(LOGS)
	EQUIV_CONSTANTS="$(SCAN_ENABLE)=0 test_mode=1" $(EQUIV_RUN) $< $(BUILD_DIR)/synth.v $(BUILD_DIR)/synth_stages \
	    $(EQUIV_TEST_DIR) > $(LOGS)/equiv_test_mode.log 2>&1 || { tail -20 $(LOGS)/equiv_test_mode.log; exit 1; }
	@cat $(EQUIV_TEST_DIR)/out/equiv.rpt

# ---- four-state reset ------------------------------------------------------------
ECO_XCHECK := build/eco/xcheck

.PHONY: eco-xcheck

eco-xcheck: $(ECO_FILES)
	@mkdir -p $(ECO_XCHECK)
	$(XCHECK_RUN) -f $(ECO_FILES) $(ECO_SRC)/tb/cci_xcheck_tb.sv > $(ECO_XCHECK)/xcheck.log 2>&1 \
	    || { tail -20 $(ECO_XCHECK)/xcheck.log; exit 1; }
	@sed -n '/in reset   after reset/,$$p' $(ECO_XCHECK)/xcheck.log
	@tail -n 1 $(ECO_XCHECK)/xcheck.log | grep -qx 'XCHECK PASS'

# The test-mode proof must find the core reset bypass tied off: exit 1 in
# the layout step.
EQUIV_TEST_BAD := $(BUILD_DIR)/equiv_test_mode_bad

.PHONY: equiv-test-mode-bad

equiv-test-mode-bad: $(EQUIV_NETLIST) $(BUILD_DIR)/synth.v
	@mkdir -p $(EQUIV_TEST_BAD) $(LOGS)
	$(PYTHON) scripts/plant_test_mode.py $< $(EQUIV_TEST_BAD)/netlist.v
	status=0; \
	EQUIV_CONSTANTS="$(SCAN_ENABLE)=0 test_mode=1" $(EQUIV_RUN) $(EQUIV_TEST_BAD)/netlist.v $(BUILD_DIR)/synth.v \
	    $(BUILD_DIR)/synth_stages $(EQUIV_TEST_BAD)/run > $(LOGS)/equiv_test_mode_bad.log 2>&1 || status=$$?; \
	tail -n 3 $(LOGS)/equiv_test_mode_bad.log; \
	test $$status -eq 1
	grep -qE '^layout +1 ' $(EQUIV_TEST_BAD)/run/out/equiv.rpt

# ---- sign-off of the first ECO level in CI ------------------------------------
.PHONY: eco-bench eco-early

eco-bench: $(ECO_SRC)/patched
	rm -rf build/signoff_eco_bench
	$(SIGNOFF) run signoff/cci_eco1.toml --only lock,design,bench --out build/signoff_eco_bench

eco-early: $(ECO_DIR)/final.def $(ECO_SRC)/patched
	rm -rf build/signoff_eco_early
	$(SIGNOFF) run signoff/cci_eco1.toml --early $< --out build/signoff_eco_early

# ---- picture --------------------------------------------------------------------
# Added cells in red, the places of removed cells in blue.
.PHONY: eco-picture

eco-picture: $(ECO_DIR)/final.def $(ECO_STRIP)/final.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --start build/cci/final.def --eco $(ECO_DIR)/final.def \
	    $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEFS)) --changes $(ECO_DIR)/eco_changes.rpt \
	    --out doc/images/cci_eco1_final.png
	$(PYTHON) scripts/eco_picture.py --start build/cci_strip/final.def --eco $(ECO_STRIP)/final.def \
	    $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEFS)) --changes $(ECO_STRIP)/eco_changes.rpt \
	    --out doc/images/cci_strip_eco1_final.png

# ---- frozen table --------------------------------------------------------------
# The except list of each ECO level's [frozen] table is written from the
# removed cells of its eco_changes.rpt (make eco1-except, strip-eco1-except)
# and checked against it; the bad case drops one name from a copy.
.PHONY: eco1-except strip-eco1-except eco1-except-check strip-eco1-except-check eco-except-bad

eco1-except: $(ECO_DIR)/final.def
	$(PYTHON) scripts/eco_except.py --report $(ECO_DIR)/eco_changes.rpt --config signoff/cci_eco1.toml

strip-eco1-except: $(ECO_STRIP)/final.def
	$(PYTHON) scripts/eco_except.py --report $(ECO_STRIP)/eco_changes.rpt --config signoff/cci_strip_eco1.toml

eco1-except-check: $(ECO_DIR)/final.def
	$(PYTHON) scripts/eco_except.py --check --report $(ECO_DIR)/eco_changes.rpt --config signoff/cci_eco1.toml

strip-eco1-except-check: $(ECO_STRIP)/final.def
	$(PYTHON) scripts/eco_except.py --check --report $(ECO_STRIP)/eco_changes.rpt --config signoff/cci_strip_eco1.toml

eco-except-bad: $(ECO_DIR)/final.def
	@mkdir -p build/eco/except_bad
	awk '/^except = \[/{print; getline; sub(/'"'"'[^'"'"']*'"'"', /, ""); print; next} {print}' \
	    signoff/cci_eco1.toml > build/eco/except_bad/cci_eco1.toml
	! $(PYTHON) scripts/eco_except.py --check --report $(ECO_DIR)/eco_changes.rpt \
	    --config build/eco/except_bad/cci_eco1.toml > build/eco/except_bad/check.log 2>&1
	grep -q 'except list differs' build/eco/except_bad/check.log

# ---- test-mode proof of the ECO netlists --------------------------------------
# The two-step proof of an ECO level's final netlist against the patched RTL
# with test_mode held at 1 and scan enable low, as equiv-test-mode does for
# release 1.1's levels.
.PHONY: eco1-equiv-test-mode strip-eco1-equiv-test-mode

define eco_test_mode
$(1)-equiv-test-mode: $(2)/final.v $(ECO_DIR)/synth.v
	RTL_FILES="$$(ECO_RTL)" EQUIV_BUDGET=$$(ECO_EQUIV_BUDGET) EQUIV_CONSTANTS="$$(SCAN_ENABLE)=0 test_mode=1" \
	$$(EQUIV_RUN) $(2)/final.v $(ECO_DIR)/synth.v $(ECO_DIR)/synth_stages $(2)/equiv_test_mode \
	    > $(2)/logs/equiv_test_mode.log 2>&1 || { tail -20 $(2)/logs/equiv_test_mode.log; exit 1; }
	@cat $(2)/equiv_test_mode/out/equiv.rpt
endef

$(eval $(call eco_test_mode,eco1,$(ECO_DIR)))
$(eval $(call eco_test_mode,strip-eco1,$(ECO_STRIP)))

# ---- clock arrival shift ---------------------------------------------------------
# Clock arrivals of each register and SRAM pin, and their shift from the start
# layout by unit. The ECO's added flops load the leaves of the changed unit, so
# its frozen registers move with them.
.PHONY: eco1-clock-shift strip-eco1-clock-shift

build/%/clock_arrivals.txt: build/%/final.odb flow/clock_arrivals.tcl
	@mkdir -p build/$*/logs
	CLOCK_DB=$< CLOCK_OUT=$@ $(PNR) -log build/$*/logs/clock_arrivals.log flow/clock_arrivals.tcl > /dev/null \
	    || { tail -20 build/$*/logs/clock_arrivals.log; exit 1; }

eco1-clock-shift: build/cci/clock_arrivals.txt build/cci_eco1/clock_arrivals.txt
	$(PYTHON) scripts/clock_shift.py --start $< --eco $(word 2,$^) --def build/cci_eco1/final.def > build/cci_eco1/clock_shift.rpt \
	    || { cat build/cci_eco1/clock_shift.rpt; exit 1; }
	@cat build/cci_eco1/clock_shift.rpt

strip-eco1-clock-shift: build/cci_strip/clock_arrivals.txt build/cci_strip_eco1/clock_arrivals.txt
	$(PYTHON) scripts/clock_shift.py --start $< --eco $(word 2,$^) --def build/cci_strip_eco1/final.def > build/cci_strip_eco1/clock_shift.rpt \
	    || { cat build/cci_strip_eco1/clock_shift.rpt; exit 1; }
	@cat build/cci_strip_eco1/clock_shift.rpt

# ---- added area by slack ----------------------------------------------------------
# Area of the ECO's added cells by origin and by their worst setup slack on
# sign-off's slow-corner parasitics, which the level's sign-off run wrote.
.PHONY: eco1-area strip-eco1-area

build/%/cell_slack.txt: build/%/final.odb build/signoff/%/parasitics/slow_1p08V_125C.spef flow/cell_slack.tcl
	@mkdir -p build/$*/logs
	SLACK_DB=$< SLACK_SPEF=$(word 2,$^) SLACK_OUT=$@ $(PNR) -log build/$*/logs/cell_slack.log flow/cell_slack.tcl \
	    > /dev/null || { tail -20 build/$*/logs/cell_slack.log; exit 1; }

ECO_AREA = $(PYTHON) scripts/eco_area.py --changes $(1)/eco_changes.rpt --slack $(1)/cell_slack.txt --prefix eco1_ \
    > $(1)/eco_area.rpt || { cat $(1)/eco_area.rpt; exit 1; }; cat $(1)/eco_area.rpt

eco1-area: build/cci_eco1/cell_slack.txt
	$(call ECO_AREA,build/cci_eco1)

strip-eco1-area: build/cci_strip_eco1/cell_slack.txt
	$(call ECO_AREA,build/cci_strip_eco1)

# ---- whole DRC deck against the kit macros ------------------------------------------
# The ECO keeps every macro in place, so the start layout's macros-alone run
# (make check-drc-macros on it) is the reference.
.PHONY: eco1-drc-compare strip-eco1-drc-compare

eco1-drc-compare:
	$(DRC_COMPARE) --reports 'build/cci_eco1/drc_extra/*_full.lyrdb' --top $(TOP) \
	    --reference 'build/cci/drc_macros/run/*_full.lyrdb' --reference-top macros_top

strip-eco1-drc-compare:
	$(DRC_COMPARE) --reports 'build/cci_strip_eco1/drc_extra/*_full.lyrdb' --top $(TOP) \
	    --reference 'build/cci_strip/drc_macros/run/*_full.lyrdb' --reference-top macros_top
