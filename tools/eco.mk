# Metal-only ECO stage on the place-and-route tool

ECO_BASE ?= build/pnr
ECO_NAME ?= revision
ECO_DIR ?= build/eco_$(ECO_NAME)
ECO_PNR = $(ECO_DIR)/pnr
ECO_PATCHES ?= eco/$(ECO_NAME)
ECO_PATCH = $(ECO_PATCHES)/patch.tcl

# Copy the released layout, which the stage starts from and sign-off's frozen check compares with
$(ECO_PNR)/12_base.odb: $(ECO_BASE)/12_eco.odb $(ECO_BASE)/12_eco_fill.gds
	test $(ECO_BASE)/12_eco_fill.gds -nt $(ECO_BASE)/12_eco.odb || \
		{ echo "eco: $(ECO_BASE)/12_eco_fill.gds is older than the routed database; fill the base first"; exit 1; }
	mkdir -p $(ECO_PNR)
	cp $(ECO_BASE)/12_eco.def $(ECO_PNR)/12_base.def
	cp $(ECO_BASE)/12_eco.v $(ECO_PNR)/12_base.v
	cp $(ECO_BASE)/12_eco_fill.gds $(ECO_PNR)/12_base_fill.gds
	cp $(ECO_BASE)/3_rules.tcl $(ECO_PNR)/3_rules.tcl
	cp $(ECO_BASE)/12_eco.odb $@

# Patch and route the copy, and drop what an earlier patch left downstream
$(ECO_PNR)/eco.done: $(ECO_PNR)/12_base.odb $(ECO_PATCH) flow/eco_metal.tcl $(PNR_COMMON)
	rm -f $@ $(ECO_PNR)/12_eco.* $(ECO_PNR)/12_eco_*
	$(PNR_ENV) PNR_RESULTS=$(ECO_PNR) ECO_PATCH=$(ECO_PATCH) taskset -c $(PNR_ROUTE_CORES) $(PNR_EXE) \
		-threads $(PNR_ROUTE_THREADS) -no_splash -log $(ECO_PNR)/12_eco.log -exit flow/eco_metal.tcl
	touch $@

eco-stage: $(ECO_PNR)/eco.done

# Stage with a patch that leaves the ECO's new path without its delay cells, which it must refuse on hold,
# for an ECO that has such a case. A derivative's case may miss on another check (ECO_TIMING_MISS).
ECO_TIMING_CASE = tests/cases/eco_$(ECO_NAME)_timing.tcl
ECO_TIMING_FAILING = $(ECO_DIR)/timing_failing
ECO_TIMING_MISS ?= hold missed at the fast corner

eco-timing-failing: $(ECO_PNR)/12_base.odb flow/eco_metal.tcl $(ECO_TIMING_CASE)
	rm -rf $(ECO_TIMING_FAILING)
	mkdir -p $(ECO_TIMING_FAILING)
	ln -s $(abspath $(ECO_PNR))/12_base.odb $(abspath $(ECO_PNR))/12_base.def $(abspath $(ECO_PNR))/3_rules.tcl \
		$(ECO_TIMING_FAILING)/
	! $(PNR_ENV) PNR_RESULTS=$(ECO_TIMING_FAILING) ECO_PATCH=$(ECO_TIMING_CASE) taskset -c $(PNR_ROUTE_CORES) $(PNR_EXE) \
		-threads $(PNR_ROUTE_THREADS) -no_splash -log $(ECO_TIMING_FAILING)/12_eco.log -exit flow/eco_metal.tcl
	grep "^eco: $(ECO_TIMING_MISS)" $(ECO_TIMING_FAILING)/12_eco.log
	grep "^FAIL: the change misses setup or hold" $(ECO_TIMING_FAILING)/12_eco.log

# Stage with a patch that adds a cell, which it must refuse
ECO_STAGE_CASE ?= tests/cases/eco_patch_adds_cell.tcl
ECO_FAILING = $(ECO_DIR)/stage_failing

eco-stage-failing: $(ECO_PNR)/12_base.odb flow/eco_metal.tcl $(ECO_STAGE_CASE)
	rm -rf $(ECO_FAILING)
	mkdir -p $(ECO_FAILING)
	ln -s $(abspath $(ECO_PNR))/12_base.odb $(abspath $(ECO_PNR))/12_base.def $(abspath $(ECO_PNR))/3_rules.tcl $(ECO_FAILING)/
	! $(PNR_ENV) PNR_RESULTS=$(ECO_FAILING) ECO_PATCH=$(ECO_STAGE_CASE) taskset -c $(PNR_ROUTE_CORES) $(PNR_EXE) \
		-threads $(PNR_ROUTE_THREADS) -no_splash -log $(ECO_FAILING)/12_eco.log -exit flow/eco_metal.tcl
	grep "^FAIL: patch changed cells" $(ECO_FAILING)/12_eco.log

# Equivalence of the routed variant with the synthesis of the patched RTL, which make equiv proves equal to
# that RTL. The routed netlist against the RTL alone leaves the multipliers undecided after half an hour.
eco-equiv-layout:
	$(call logged,SYNTH_SRAM=$(SYNTH_SRAM) tclsh tools/equiv_netlists.tcl swath_deskew $(ECO_DIR)/synth/swath_deskew.v \
		$(ECO_PNR)/12_eco.v $(ECO_DIR)/equiv_layout $(ECO_DIR)/synth/hints,$(ECO_DIR)/equiv_layout.log)

# Stage with a patch whose query finds no register, which it must refuse
ECO_QUERY_CASE ?= tests/cases/eco_query_unmatched.tcl
ECO_QUERY_FAILING = $(ECO_DIR)/query_failing

eco-query-failing: $(ECO_PNR)/12_base.odb flow/eco_metal.tcl $(ECO_QUERY_CASE)
	rm -rf $(ECO_QUERY_FAILING)
	mkdir -p $(ECO_QUERY_FAILING)
	ln -s $(abspath $(ECO_PNR))/12_base.odb $(abspath $(ECO_PNR))/12_base.def $(abspath $(ECO_PNR))/3_rules.tcl \
		$(ECO_QUERY_FAILING)/
	! $(PNR_ENV) PNR_RESULTS=$(ECO_QUERY_FAILING) ECO_PATCH=$(ECO_QUERY_CASE) taskset -c $(PNR_ROUTE_CORES) $(PNR_EXE) \
		-threads $(PNR_ROUTE_THREADS) -no_splash -log $(ECO_QUERY_FAILING)/12_eco.log -exit flow/eco_metal.tcl
	grep "^FAIL: query: no register named u_config.commit_taken" $(ECO_QUERY_FAILING)/12_eco.log

.PHONY: eco-stage eco-stage-failing eco-timing-failing eco-query-failing eco-equiv-layout
