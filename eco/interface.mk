# ============================================================================
# interface.mk : directed interface cases of the release 1.2 sources
# ============================================================================

# ---- interface cases ----------------------------------------------------------
# Late counts at a frame start, STATUS clears against a count and step writes
# around a burst start, on the patched RTL. The one-lane run takes every case,
# the two-lane run the late counts again with both lanes at one frame start.
INTERFACE_DIR   ?= build/eco_interface
INTERFACE_BENCH := eco/interface_cases.sv
INTERFACE_FILES := $(INTERFACE_DIR)/files.f

.PHONY: eco-interface eco-interface-bad

$(INTERFACE_FILES): $(ECO_SRC)/patched tb/files.f
	@mkdir -p $(@D)
	grep -v '^tb/cci_tb' tb/files.f \
	    | sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tb/#$(ECO_SRC)/tb/#' > $@

eco-interface: $(INTERFACE_FILES) $(INTERFACE_BENCH)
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

eco-interface-bad: $(INTERFACE_FILES) $(INTERFACE_BENCH)
	rm -rf $(INTERFACE_BAD)
	mkdir -p $(INTERFACE_BAD)
	sed '$(INTERFACE_PLANT)' $(ECO_SRC)/rtl/cci_regs_file.sv > $(INTERFACE_BAD)/cci_regs_file.sv
	! cmp -s $(ECO_SRC)/rtl/cci_regs_file.sv $(INTERFACE_BAD)/cci_regs_file.sv
	sed 's#^$(ECO_SRC)/rtl/cci_regs_file.sv$$#$(INTERFACE_BAD)/cci_regs_file.sv#' $(INTERFACE_FILES) \
	    > $(INTERFACE_BAD)/files.f
	grep -q '^$(INTERFACE_BAD)/cci_regs_file.sv$$' $(INTERFACE_BAD)/files.f
	! $(SIM_RUN) cci_interface_tb -f $(INTERFACE_BAD)/files.f $(INTERFACE_BENCH) > $(INTERFACE_BAD)/run.log 2>&1
	grep -q 'INTERFACE FAIL STATUS, count 0 edges from the clear reads 0x0000, expected 0x0001' \
	    $(INTERFACE_BAD)/run.log
	tail -n 1 $(INTERFACE_BAD)/run.log | grep -q '^INTERFACE FAIL all'
