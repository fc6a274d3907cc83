# ============================================================================
# eco.mk : patched sources and layouts of release 1.2
# ============================================================================

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The frozen RTL, testbench and model stay as they are. The patches in eco/
# apply to copies, which the ECO levels simulate, synthesize and sign off.
ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE    := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tb/files.f $(wildcard tb/models/*) $(wildcard model/*.py)

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_BASE)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

# ----------------------------------------------------------------------------
# ECO levels
# ----------------------------------------------------------------------------
# make eco1             first outline, from build/cci/final.odb to build/cci_eco1
# make strip-eco1       second outline, from build/cci_strip/final.odb to
#                       build/cci_strip_eco1
# make eco1-equiv       two-step proof of the ECO netlist (strip-eco1-equiv alike)
# make eco1-scan        shift through every chain of the ECO netlist (strip-eco1-scan)
#
# The patched RTL is synthesized whole, with the release's script and
# settings, into build/cci_eco1. Each level then compares that netlist with
# the netlist of its routed start, by random simulation of both on the same
# register, macro and port values, and rebuilds only the cones of the
# registers whose next state differs. A whole synthesis renames most gates
# even where the logic is unchanged, so the cones are matched by function and
# not by gate names. Cone nets that the layout already carries are taken from
# it, and the rest of the cone is added under ECO_PREFIX. The old cone cells
# that then drive nothing are removed. Routing, repair and the checks follow
# in flow/eco.tcl, with every start cell locked in place.
ECO_DIR      := build/cci_eco1
ECO_STRIP    := build/cci_strip_eco1
ECO_PREFIX   := eco1_
ECO_RTL       = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_PATTERNS := 8192

# Registers whose cones are rebuilt from the patched synthesis although a
# layout net carries their next state on every pattern
# (scripts/eco_cones.py --rebuild); a rebuilt cone takes from the layout only
# nets whose gate inputs are registers, ports or such nets. None at present:
# the cones that need it are rebuilt whole (below).
ECO_REBUILD :=
ECO_REBUILD_ANCHORS := 1

# Registers whose cones are rebuilt whole from the patched synthesis, with no
# layout net inside them (--bare), in each outline; their new gates start on
# the sites of the start gates whose work they do (eco_hints.txt).
# - The phase-0 and phase-1 reference sums of stage P1 (ref_i, ref_q): taken
#   from the layout, they shared release 1.1's carrier decode with the new
#   gain select, and the buffers that isolated and repaired the shared nets
#   put an unchanged reference path 0.3 ns short in the first outline; their
#   own cones closed it (+0.235 ns on sign-off's parasitics). Bit 14 of
#   these sums is the top bit of a 15-bit sum, which a net taken by value had
#   joined to release 1.1's bit 13 of the 14-bit sum: they agree on every
#   pattern and differ where all four acquisition gains are -2048 (found by
#   sign-off's equiv before run S18).
# - The sixteen-product estimate sums (estimate_x1): their RTL is unchanged,
#   but the patched synthesis builds them with other gates than release 1.1,
#   and sign-off's equiv cannot pair the two structures (80 registers
#   undecided in runs S16 to S19). Rebuilt, they are the new synthesis's own
#   gates.
ECO_REF_CONES      := g_lane[0].u_lane.u_recon.ref_i[*] g_lane[0].u_lane.u_recon.ref_q[*]
ECO_ESTIMATE_CONES := g_lane[0].u_lane.u_recon.estimate_x1_*
ECO_BARE       := $(ECO_REF_CONES) $(ECO_ESTIMATE_CONES)
ECO_STRIP_BARE := $(ECO_REF_CONES) $(ECO_ESTIMATE_CONES)

# Wall budget of each equivalence job (s). The layout job pairs the start
# layout's unchanged cones with those of a new synthesis, which are built
# otherwise, and left 80 points of the reconstruction multipliers undecided
# after the release budget of 480 s.
ECO_EQUIV_BUDGET := 1800

# The kit's Liberty fanout limit, which loads that the patch adds to a
# layout net must keep
export ECO_MAX_FANOUT := 8

# Setup margin of the repair of the new cones before routing (ns), for the
# first and the second outline. The second outline has less room around the
# lane logic, and 0.8 placed its new cones 0.4 ns better than 0.4.
ECO_PLACE_MARGIN       := 0.4
ECO_STRIP_PLACE_MARGIN := 0.8

# Distance from a new flop within which it joins a leaf of its siblings'
# clock, reset or scan enable tree (um)
export ECO_LEAF_REACH := 40

# Start nets whose worst path has less slack than this give their new loads
# a buffer of their own (ns)
export ECO_ISOLATE_SLACK  := 0.6
export ECO_ISOLATE_BUFFER := sg13g2_buf_2
# 1: a start driver of one output is copied for the new loads where its
# input nets have room below the fanout limit; 0: always a buffer. On the
# first outline buffers left the routed layout 0.09 ns better (-0.045
# against -0.133 ns in the flow), on the second copies (-0.278 against
# -0.715 ns).
ECO_ISOLATE_CLONE       := 0
ECO_STRIP_ISOLATE_CLONE := 1
# 1: the repairs leave a start net with an isolated branch as it is. Held,
# the first outline came out within 0.01 ns and the second 0.44 ns worse.
export ECO_HOLD_ISOLATED  := 0

# Most flops by which a chain that takes new flops may outgrow the shortest
# chain of its clock
export ECO_CHAIN_SPREAD := 16

# Span of the sinks of a copied clock leaf (half perimeter, um) above which
# it is at least an sg13g2_buf_8, or an sg13g2_buf_16; below, at least an
# sg13g2_buf_4
export ECO_LEAF_SPAN_8  := 60
export ECO_LEAF_SPAN_16 := 150

# Clock slew at the slow corner above which a copied leaf is sized up after
# the repairs (ns). Sign-off's limit is 150 ps at the typical corner, which
# the slow corner's slews exceed by about a third.
export ECO_LEAF_SLEW := 0.19

# Lead over the clk_core register mean from which a new clock leaf gets a
# delay cell (ns)
export ECO_SKEW_BAND := 0.08

# Hold margin of the last hold repair at the fast corner (ns)
export ECO_HOLD_MARGIN := 0.1

# Setup margin of the repair of the new cones on global routes (ns)
export ECO_ROUTE_MARGIN := 0.3

# Rounds of the repair on sign-off's parasitics: each extracts the layout as
# sign-off does and repairs where setup or hold falls short of its aim; the
# last only measures, and a round that left either worse is taken back.
# Aims on sign-off's corner factors, the setup aim of the useful skew (judged
# on the nominal file in the rounds and on the corner files in the step
# after them) and that of the repairs, which work on the nominal capacitance
# (ns).
# Five rounds were run up to the third pass: on the first outline rounds 3
# to 5 all read -0.192 ns, and the second outline ended in round 3.
export ECO_SPEF_ROUNDS    := 3
export ECO_SPEF_SKEW_AIM   := 0.05
export ECO_SPEF_REPAIR_AIM := 0.25
export ECO_SPEF_SETUP_AIM := 0.02
export ECO_SPEF_HOLD_AIM  := 0.035
# Setup margin of the repair after the useful skew, on the corner files (ns)
export ECO_SKEW_REPAIR_AIM := 0.03
# Capacitance factors of sign-off's slow and fast corners (its max and min RC)
export ECO_SPEF_SLOW_C := 1.12
export ECO_SPEF_FAST_C := 0.88
# Largest clock delay given to a late register (ns), and the lack up to
# which one sg13g2_buf_1 serves (about 0.14 ns at the slow corner) before an
# sg13g2_dlygate4sd1_1 (about 0.25 ns)
export ECO_SKEW_MAX  := 0.30
export ECO_SKEW_STEP := 0.10

# Target density of the placer that spreads the new cells among the locked
# start cells. At 0.95 the new cones of the release 1.2 patch routed with
# detours that cost 0.3 ns more than at 0.8, and a patch of 16,000 cells lost
# 0.84 ns between placement and routing at 0.8 against 0.35 ns at 0.6.
export ECO_PLACE_DENSITY := 0.6

.PHONY: eco-synth eco1 strip-eco1 eco1-equiv strip-eco1-equiv eco1-scan strip-eco1-scan eco1-clock strip-eco1-clock

eco-synth: $(ECO_DIR)/synth.v

# The frozen RTL is synthesized again with the release's script, which
# gives release 1.1's netlist byte for byte (make eco-frozen-check compares
# it with build/cci/synth.v), and its operator choices are written beside it.
# The patched RTL is then synthesized whole with the same script, following
# those choices, so that the operators that the patch leaves alone come out
# as release 1.1 built them and the layout's cones of them stay provably
# equal to the new netlist. Without the choices, the estimate sums of the
# reconstruction came out otherwise, and sign-off's equiv left all 80
# estimate_x1 registers undecided against the layout (run S16).
ECO_FROZEN := build/eco/frozen

$(ECO_FROZEN)/synth_choices.txt: $(RTL_FILES) $(ECO_SYNTH_FILES) $(SDC_FUNC) $(SDC_COMMON)
	@mkdir -p $(ECO_FROZEN)/logs
	SYNTH_STAGES=$(ECO_FROZEN)/synth_stages \
	SYNTH_REPORT=$(ECO_FROZEN)/synth.rpt \
	SYNTH_PATHS=$(ECO_FROZEN)/synth_paths.rpt \
	SYNTH_NETLIST=$(ECO_FROZEN)/synth.v \
	SYNTH_CHOICES=$@.part \
	$(ECO_SYNTH_RUN) > $(ECO_FROZEN)/logs/synth.log 2>&1 || { tail -20 $(ECO_FROZEN)/logs/synth.log; exit 1; }
	mv $@.part $@

$(ECO_DIR)/synth.v: $(ECO_SRC)/patched $(ECO_FROZEN)/synth_choices.txt $(ECO_SYNTH_FILES) $(SDC_FUNC) $(SDC_COMMON)
	@mkdir -p $(ECO_DIR)/logs
	RTL_FILES="$(ECO_RTL)" \
	SYNTH_STAGES=$(ECO_DIR)/synth_stages \
	SYNTH_REPORT=$(ECO_DIR)/synth.rpt \
	SYNTH_PATHS=$(ECO_DIR)/synth_paths.rpt \
	SYNTH_NETLIST=$@ \
	SYNTH_LIKE=$(ECO_FROZEN)/synth_choices.txt \
	$(ECO_SYNTH_RUN) > $(ECO_DIR)/logs/synth.log 2>&1 || { tail -20 $(ECO_DIR)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_DIR)/synth.rpt
	@grep -E 'FLOW-063' $(ECO_DIR)/logs/synth.log || { echo "eco-synth: no FLOW-063 count of followed choices in the log"; exit 1; }

# The frozen re-synthesis gives the netlist that R16 was built from.
.PHONY: eco-frozen-check
eco-frozen-check: $(ECO_FROZEN)/synth_choices.txt build/cci/synth.v
	cmp $(ECO_FROZEN)/synth.v build/cci/synth.v
	sha256sum $(ECO_FROZEN)/synth.v build/cci/synth.v

# One level: target name, start folder, output folder, GDS name, placement
# margin, copies of start drivers for isolation, variable of the cones rebuilt
# whole
define eco_level
$(3)/start.v: $(2)/final.odb flow/eco_start.tcl flow/read_design.tcl
	@mkdir -p $(3)/logs
	BUILD_DIR=$(3) ECO_START=$(2)/final.odb \
	$$(PNR) -log $(3)/logs/start.log flow/eco_start.tcl > /dev/null || { tail -20 $(3)/logs/start.log; exit 1; }

$(3)/eco_patch.tcl: $(3)/start.v $(ECO_DIR)/synth.v scripts/eco_cones.py flow/eco.mk
	$$(PYTHON) scripts/eco_cones.py --layout $(3)/start.v --new $(ECO_DIR)/synth.v --top $$(TOP) \
	    $$(addprefix --lef ,$$(CELL_LEF) $$(SRAM_LEFS)) --liberty $$(SLOW_LIB) \
	    $$(addprefix --hide-port ,$$(EQUIV_HIDDEN_PORTS)) --patterns $$(ECO_PATTERNS) --max-fanout $$(ECO_MAX_FANOUT) \
	    $$(foreach pattern,$$(ECO_REBUILD),--rebuild '$$(pattern)') --rebuild-anchors $$(ECO_REBUILD_ANCHORS) \
	    $$(foreach pattern,$$($(7)),--bare '$$(pattern)') \
	    --prefix $$(ECO_PREFIX) --patch $$@ --report $(3)/eco_cones.rpt --hints $(3)/eco_hints.txt

$(3)/final.def: $(3)/eco_patch.tcl $(2)/final.odb $(2)/scan_order.txt flow/eco.tcl flow/report.tcl \
    flow/clock_report.tcl $$(ECO_REPAIR_HOOK) $$(SDC_FUNC) $$(SDC_SHIFT) $$(SDC_COMMON)
	BUILD_DIR=$(3) ECO_START=$(2)/final.odb ECO_PATCH=$(3)/eco_patch.tcl ECO_HINTS=$(3)/eco_hints.txt \
	ECO_SCAN_ORDER=$(2)/scan_order.txt ECO_PREFIX=$$(ECO_PREFIX) ECO_PLACE_MARGIN=$(5) ECO_ISOLATE_CLONE=$(6) \
	$$(PNR) -log $(3)/logs/eco.log flow/eco.tcl > /dev/null || { tail -20 $(3)/logs/eco.log; exit 1; }
	@head -6 $(3)/eco_changes.rpt
	@cat $(3)/final_summary.rpt

$(3)/final.v: $(3)/final.def flow/netlist.tcl flow/read_design.tcl
	BUILD_DIR=$(3) NETLIST_STAGE=final \
	$$(PNR) -log $(3)/logs/netlist_final.log flow/netlist.tcl > /dev/null || { tail -20 $(3)/logs/netlist_final.log; exit 1; }

$(3)/$(4).gds: $(3)/final.def scripts/merge_gds.py
	$$(LAYOUT_PYTHON) scripts/merge_gds.py --def $$< --top $$(TOP) $$(MERGE_TECH) $$(MERGE_CELLS) $$(MERGE_MACROS) \
	    --out $$@ > $(3)/logs/gds.log 2>&1 \
	    || { grep -v '^Warning: No mapping' $(3)/logs/gds.log | tail -30; exit 1; }
	@grep -v '^Warning' $(3)/logs/gds.log

$(1): $(3)/final.v $(3)/$(4).gds
	$$(PYTHON) scripts/check_route.py --level $(notdir $(3)) $(3)/final_summary.rpt

# The ECO moves SRAM clock leads, which the window of the frozen tree may no
# longer hold, so the clock check stands apart from the build.
$(1)-clock: $(3)/final.def
	$$(PYTHON) scripts/clock_report.py $(3)/final_clock.rpt --lead-low $$(CLOCK_LEAD_LOW) \
	    --lead-high $$(CLOCK_LEAD_HIGH) --skew-limit $$(CLOCK_SKEW_LIMIT) --srams $$(SRAM_COUNT)

# The proof runs against the patched sources, which the reference is read from.
$(1)-equiv: $(3)/final.v $(ECO_DIR)/synth.v
	RTL_FILES="$$(ECO_RTL)" EQUIV_BUDGET=$$(ECO_EQUIV_BUDGET) \
	$$(EQUIV_RUN) $(3)/final.v $(ECO_DIR)/synth.v $(ECO_DIR)/synth_stages $(3)/equiv \
	    > $(3)/logs/equiv.log 2>&1 || { tail -20 $(3)/logs/equiv.log; exit 1; }
	@cat $(3)/equiv/out/equiv.rpt

$(1)-scan: $(3)/final.v
	@mkdir -p $(3)/scan
	$$(PYTHON) scripts/scan_shift.py --report $(3)/stitch_chains.rpt --liberty $$(SCAN_LIBS) \
	    --netlist $(3)/final.v --work $(3)/scan/good -- $$(SCAN_SIM) | tee $(3)/scan/good.log
endef

$(eval $(call eco_level,eco1,build/cci,$(ECO_DIR),cci_eco1,$(ECO_PLACE_MARGIN),$(ECO_ISOLATE_CLONE),ECO_BARE))
$(eval $(call eco_level,strip-eco1,build/cci_strip,$(ECO_STRIP),cci_strip_eco1,$(ECO_STRIP_PLACE_MARGIN),$(ECO_STRIP_ISOLATE_CLONE),ECO_STRIP_BARE))

$(ECO_STRIP)/final.def: | $(ECO_STRIP)/synth.v

# The second outline signs off against the same synthesized netlist.
$(ECO_STRIP)/synth.v: $(ECO_DIR)/synth.v
	@mkdir -p $(@D)
	cp $< $@
