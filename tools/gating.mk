# Clock gating trial on the synthesis and place-and-route tools: make TARGET GATING=trial

ifeq ($(GATING),trial)

# Copy the RTL and state the enables of the patch in the copy
$(GATING_RTL)/.copied: $(wildcard rtl/*.sv) gating/enables.patch
	rm -rf $(GATING_RTL) && mkdir -p $(GATING_DIR)
	cp -r rtl $(GATING_RTL)
	patch -p1 -d $(GATING_DIR) -i $(abspath gating/enables.patch)
	touch $@

$(STAMPS)/synth.sum: $(GATING_RTL)/.copied

# Give every register word a clock gate of its own, with its test enable on scan_en
STAMP_INPUTS_gate_groups = flow/gate_groups.tcl flow/settings.tcl flow/load.tcl

$(PNR_NETLIST): $(SYNTH_NETLIST) $(STAMPS)/gate_groups.sum
	mkdir -p $(PNR_DIR)
	$(PNR_ENV) PNR_NETLIST=$(SYNTH_NETLIST) GROUPS_NETLIST=$@ taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) \
		-threads $(PNR_THREADS) -no_splash -log $(SYNTH_DIR)/gate_groups.log -exit flow/gate_groups.tcl

gating-groups: $(PNR_NETLIST)

# Skew with derates on the tree stage, before routing, at the slow corner
gating-tree-check: $(PNR_DIR)/8_cts.odb flow/check_clocks.tcl
	$(PNR_ENV) PNR_SDC=constraints/swath_deskew_func.sdc PNR_CHECK_STAGE=8_cts CLOCK_MODE=func CLOCK_CORNER=slow \
		taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -log $(PNR_DIR)/check_clocks_8_cts.log \
		-exit flow/check_clocks.tcl

.PHONY: gating-groups gating-tree-check

endif
