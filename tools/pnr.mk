# Layout stages on the place-and-route tool, through global placement

PNR_EXE ?= /usr/local/bin/laypnr
PNR_DIR ?= build/pnr
PNR_NETLIST ?= $(SYNTH_DIR)/swath_deskew_groups.v
PNR_SDC ?= constraints/swath_deskew_flow.sdc
PNR_RTL ?= rtl
PNR_THREADS ?= 4
PNR_OUTLINE ?= flow/outline.tcl
PNR_FAILING_CASE ?= tests/cases/placement_turned_macro.tcl

# A derivative names its own settings file, floorplan, pin, placement and check scripts, failing case and
# macro. Its placement takes the tool's placement settings from the hook.
PNR_SETTINGS ?=
PNR_FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PNR_PINS_SCRIPT ?= flow/pins.tcl
PNR_PLACE_SCRIPTS ?= flow/place.tcl flow/spares.tcl
PNR_CHECK_SCRIPT ?= flow/check_placement.tcl
PNR_FAILING_MISSES ?= column gap .* beside the middle rows|east strip .* and .* um wide|west strip beside the middle rows: .* cell density
PNR_MACRO ?= RM_IHPSG13_1P_512x64_c2_bm_bist
PNR_PLACE_HOOK ?= tools/place_hook.tcl

FLOW_HOME ?= /opt/orfs/flow
PNR_ENV = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) PNR_RESULTS=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
	PNR_RTL=$(PNR_RTL) PNR_THREADS=$(PNR_THREADS) PNR_OUTLINE=$(PNR_OUTLINE) PNR_SETTINGS=$(PNR_SETTINGS) \
	PNR_PLACE_HOOK=$(PNR_PLACE_HOOK)
PNR_RUN = $(PNR_ENV) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash
PNR_COMMON := flow/settings.tcl flow/load.tcl $(wildcard constraints/*.sdc) $(PNR_SDC) $(wildcard $(PNR_OUTLINE)) $(PNR_SETTINGS)

# Each stage reruns when its script or the common settings change in content
STAMP_INPUTS_pnr_floorplan = $(PNR_FLOORPLAN_SCRIPT) $(PNR_COMMON)
STAMP_INPUTS_pnr_scan_swap = flow/scan_swap.tcl $(PNR_COMMON)
STAMP_INPUTS_pnr_rules = flow/rules.tcl $(PNR_COMMON)
STAMP_INPUTS_pnr_pins = $(PNR_PINS_SCRIPT) $(PNR_COMMON)
STAMP_INPUTS_pnr_grid = flow/grid.tcl $(PNR_COMMON)
STAMP_INPUTS_pnr_place = $(PNR_PLACE_SCRIPTS) $(PNR_COMMON)
STAMP_INPUTS_pnr_scan_stitch = flow/scan_stitch.tcl $(PNR_COMMON)
STAMP_INPUTS_pnr_cts = flow/cts.tcl $(PNR_COMMON)
STAMP_INPUTS_pnr_global_route = flow/global_route.tcl $(PNR_COMMON)
STAMP_INPUTS_pnr_route = flow/route.tcl $(PNR_COMMON)
STAMP_INPUTS_pnr_final = flow/final.tcl $(PNR_COMMON)
STAMP_INPUTS_pnr_eco = flow/eco.tcl $(PNR_COMMON)

# Give every register word a clock gate of its own, with its test enable on scan_en
STAMP_INPUTS_gate_groups = flow/gate_groups.tcl flow/settings.tcl flow/load.tcl $(PNR_SETTINGS)

$(PNR_NETLIST): $(SYNTH_NETLIST) $(STAMPS)/gate_groups.sum
	mkdir -p $(PNR_DIR)
	$(PNR_ENV) PNR_NETLIST=$(SYNTH_NETLIST) GROUPS_NETLIST=$@ taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) \
		-threads $(PNR_THREADS) -no_splash -log $(SYNTH_DIR)/gate_groups.log -exit flow/gate_groups.tcl

gate-groups: $(PNR_NETLIST)

.PHONY: gate-groups

$(PNR_DIR)/1_floorplan.odb: $(STAMPS)/pnr_floorplan.sum $(PNR_NETLIST)
	mkdir -p $(PNR_DIR)
	$(PNR_RUN) -log $(PNR_DIR)/1_floorplan.log -exit $(PNR_FLOORPLAN_SCRIPT)

$(PNR_DIR)/2_scan_swap.odb: $(STAMPS)/pnr_scan_swap.sum $(PNR_DIR)/1_floorplan.odb
	$(PNR_RUN) -log $(PNR_DIR)/2_scan_swap.log -exit flow/scan_swap.tcl

$(PNR_DIR)/3_rules.odb: $(STAMPS)/pnr_rules.sum $(PNR_DIR)/2_scan_swap.odb
	$(PNR_RUN) -log $(PNR_DIR)/3_rules.log -exit flow/rules.tcl

$(PNR_DIR)/4_pins.odb: $(STAMPS)/pnr_pins.sum $(PNR_DIR)/3_rules.odb
	$(PNR_RUN) -log $(PNR_DIR)/4_pins.log -exit $(PNR_PINS_SCRIPT)

$(PNR_DIR)/5_grid.odb: $(STAMPS)/pnr_grid.sum $(PNR_DIR)/4_pins.odb
	$(PNR_RUN) -log $(PNR_DIR)/5_grid.log -exit flow/grid.tcl

$(PNR_DIR)/6_place.odb: $(STAMPS)/pnr_place.sum $(PNR_DIR)/5_grid.odb
	$(PNR_RUN) -log $(PNR_DIR)/6_place.log -exit $(firstword $(PNR_PLACE_SCRIPTS))

$(PNR_DIR)/7_scan.odb: $(STAMPS)/pnr_scan_stitch.sum $(PNR_DIR)/6_place.odb
	$(PNR_RUN) -log $(PNR_DIR)/7_scan.log -exit flow/scan_stitch.tcl

# Own placement check, and its failing case, which must miss
pnr-check: $(PNR_DIR)/7_scan.odb $(PNR_CHECK_SCRIPT)
	$(PNR_RUN) -log $(PNR_DIR)/check_placement.log -exit $(PNR_CHECK_SCRIPT)

# The failing case must miss on every line of PNR_FAILING_MISSES, a list split at |
pnr-check-failing: $(PNR_DIR)/7_scan.odb $(PNR_CHECK_SCRIPT) $(PNR_FAILING_CASE)
	! PNR_CHECK_EDIT=$(PNR_FAILING_CASE) $(PNR_RUN) -log $(PNR_DIR)/check_failing.log -exit $(PNR_CHECK_SCRIPT)
	printf '%s\n' '$(PNR_FAILING_MISSES)' | tr '|' '\n' | while read -r miss; do \
		grep -q "^MISS: $$miss" $(PNR_DIR)/check_failing.log || { echo "no MISS line: $$miss"; exit 1; }; \
	done

# Picture of the placement, drawn by OpenROAD from the DEF
$(PNR_DIR)/place.png: $(PNR_DIR)/7_scan.odb flow/picture.tcl
	mkdir -p $(PNR_DIR)/runtime
	chmod 700 $(PNR_DIR)/runtime
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PNR_DIR))/runtime PDK_ROOT=$(PDK_ROOT) PNR_SETTINGS=$(PNR_SETTINGS) \
		PNR_RESULTS=$(PNR_DIR) PNR_RTL=$(PNR_RTL) PICTURE_DEF=$(PNR_DIR)/7_scan.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2.0 \
		openroad -no_splash -threads $(PNR_THREADS) -exit flow/picture.tcl

# Picture of the floorplan with its pins and grid, before placement
$(PNR_DIR)/floorplan.png: $(PNR_DIR)/5_grid.odb flow/picture.tcl
	mkdir -p $(PNR_DIR)/runtime
	chmod 700 $(PNR_DIR)/runtime
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PNR_DIR))/runtime PDK_ROOT=$(PDK_ROOT) PNR_SETTINGS=$(PNR_SETTINGS) \
		PNR_RESULTS=$(PNR_DIR) PNR_RTL=$(PNR_RTL) PICTURE_DEF=$(PNR_DIR)/5_grid.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2.0 \
		openroad -no_splash -threads $(PNR_THREADS) -exit flow/picture.tcl

pnr-floorplan-picture: $(PNR_DIR)/floorplan.png

.PHONY: pnr-floorplan-picture

# Grid stage with the straps put back where they clip macro supply pins, which its via count must fail
PNR_GRID_CASE ?= tests/cases/grid_strap_on_pin_end.tcl

pnr-grid-failing: $(PNR_DIR)/4_pins.odb flow/grid.tcl $(PNR_GRID_CASE)
	mkdir -p $(PNR_DIR)/grid_failing
	cp $(PNR_DIR)/4_pins.odb $(PNR_DIR)/3_rules.tcl $(PNR_DIR)/grid_failing/
	! PNR_CHECK_EDIT=$(PNR_GRID_CASE) $(PNR_ENV) PNR_RESULTS=$(PNR_DIR)/grid_failing $(PNR_EXE) -threads $(PNR_THREADS) \
		-no_splash -log $(PNR_DIR)/grid_failing.log -exit flow/grid.tcl
	grep -q "^FAIL: .* macro supply pin crossings have fewer vias than a full crossing" $(PNR_DIR)/grid_failing.log

.PHONY: pnr-grid-failing

pnr-floorplan: $(PNR_DIR)/5_grid.odb
pnr-place: $(PNR_DIR)/7_scan.odb
pnr-picture: $(PNR_DIR)/place.png

.PHONY: pnr-floorplan pnr-place pnr-check pnr-check-failing pnr-picture

# Layout stages from the clock tree to the final views, pinned to cores, routing on more threads
PNR_ROUTE_THREADS ?= 8
PNR_PLACE_CORES ?= 0-$(shell echo $$(($(PNR_THREADS) - 1)))
PNR_ROUTE_CORES ?= 0-$(shell echo $$(($(PNR_ROUTE_THREADS) - 1)))
PNR_PLACE_RUN = $(PNR_ENV) taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash
PNR_ROUTE_RUN = $(PNR_ENV) taskset -c $(PNR_ROUTE_CORES) $(PNR_EXE) -threads $(PNR_ROUTE_THREADS) -no_splash

$(PNR_DIR)/8_cts.odb: $(STAMPS)/pnr_cts.sum $(PNR_DIR)/7_scan.odb
	$(PNR_PLACE_RUN) -log $(PNR_DIR)/8_cts.log -exit flow/cts.tcl

# Skew with derates on the tree stage, before routing, at the slow corner
pnr-tree-check: $(PNR_DIR)/8_cts.odb flow/check_clocks.tcl
	$(PNR_ENV) PNR_SDC=constraints/swath_deskew_func.sdc PNR_CHECK_STAGE=8_cts CLOCK_MODE=func CLOCK_CORNER=slow \
		taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash -log $(PNR_DIR)/check_clocks_8_cts.log \
		-exit flow/check_clocks.tcl

.PHONY: pnr-tree-check

$(PNR_DIR)/9_groute.odb: $(STAMPS)/pnr_global_route.sum $(PNR_DIR)/8_cts.odb
	$(PNR_ROUTE_RUN) -log $(PNR_DIR)/9_groute.log -exit flow/global_route.tcl

$(PNR_DIR)/10_route.odb: $(STAMPS)/pnr_route.sum $(PNR_DIR)/9_groute.odb
	$(PNR_ROUTE_RUN) -log $(PNR_DIR)/10_route.log -exit flow/route.tcl

$(PNR_DIR)/11_final.odb: $(STAMPS)/pnr_final.sum $(PNR_DIR)/10_route.odb
	$(PNR_PLACE_RUN) -log $(PNR_DIR)/11_final.log -exit flow/final.tcl

$(PNR_DIR)/12_eco.odb: $(STAMPS)/pnr_eco.sum $(PNR_DIR)/11_final.odb
	$(PNR_ROUTE_RUN) -log $(PNR_DIR)/12_eco.log -exit flow/eco.tcl
	ECO_ROUND=2 $(PNR_ROUTE_RUN) -log $(PNR_DIR)/12_eco_round_2.log -exit flow/eco.tcl

# Stream of a routed stage, merged with the kit's cell and macro layouts by KLayout
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PNR_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_REF)/sg13g2_sram/lef/$(PNR_MACRO).lef
PNR_LAYOUTS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(PNR_MACRO).gds
PNR_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

$(PNR_DIR)/%.gds: $(PNR_DIR)/%.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=swath_deskew -rd def_file=$(PNR_DIR)/$*.def -rd gds_file=$@ \
		-rd "lefs=$(PNR_LEFS)" -rd "libraries=$(PNR_LAYOUTS)" -rd layer_map=$(PNR_LAYER_MAP) 2>&1 | tee $(PNR_DIR)/$*_gds.log
	test -s $@

# Metal and Activ fill of the final stream, added in the top cell of the stream only
PNR_FILL_DIR ?= $(PNR_DIR)
PNR_MACROS = $(PNR_MACRO)
PNR_FILL_CASE ?= tests/cases/fill_on_track.py
PNR_FILL_OPTIONS ?=
FILL_TRACKS = -rd def_file=$(PNR_DIR)/12_eco.def -rd tech_lef=$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
FILL_CHECK = klayout -zz -r flow/check_fill.py -rd design=swath_deskew -rd gds_file=$(PNR_FILL_DIR)/12_eco_fill.gds $(FILL_TRACKS) \
	-rd "macros=$(PNR_MACROS)"

$(PNR_FILL_DIR)/12_eco_fill.gds: $(PNR_DIR)/12_eco.gds flow/fill.py flow/reserved_tracks.py
	mkdir -p $(PNR_FILL_DIR)
	rm -f $@
	klayout -zz -r flow/fill.py -rd design=swath_deskew -rd gds_in=$< -rd gds_out=$@ -rd layer_map=$(PNR_LAYER_MAP) $(FILL_TRACKS) \
		-rd "macros=$(PNR_MACROS)" -rd threads=$(PNR_THREADS) $(PNR_FILL_OPTIONS) 2>&1 | tee $(PNR_FILL_DIR)/12_eco_fill.log
	test -s $@

# Own fill keep-out check, and its failing case, which must miss
pnr-fill-check: $(PNR_FILL_DIR)/12_eco_fill.gds flow/check_fill.py
	$(FILL_CHECK)

pnr-fill-check-failing: $(PNR_FILL_DIR)/12_eco_fill.gds flow/check_fill.py $(PNR_FILL_CASE)
	! $(FILL_CHECK) -rd edit=$(PNR_FILL_CASE)

pnr-fill: $(PNR_FILL_DIR)/12_eco_fill.gds

.PHONY: pnr-fill pnr-fill-check pnr-fill-check-failing

# Picture of the routed block
$(PNR_DIR)/route.png: $(PNR_DIR)/12_eco.odb flow/picture.tcl
	mkdir -p $(PNR_DIR)/runtime
	chmod 700 $(PNR_DIR)/runtime
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PNR_DIR))/runtime PDK_ROOT=$(PDK_ROOT) PNR_SETTINGS=$(PNR_SETTINGS) \
		PNR_RESULTS=$(PNR_DIR) PNR_RTL=$(PNR_RTL) PICTURE_DEF=$(PNR_DIR)/12_eco.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2.0 \
		openroad -no_splash -threads $(PNR_THREADS) -exit flow/picture.tcl

# Own checks of the routed block, and their failing cases, which must miss
PNR_CHECK_STAGE ?= 12_eco
PNR_RULE_CASE ?= tests/cases/routed_rule_breaks.tcl
PNR_CLOCK_CASE ?= tests/cases/clock_late_branch.tcl
PNR_CLOCK_LEAF_CASE ?= tests/cases/clock_late_leaf.tcl
PNR_CLOCK_CORNERS ?= slow typical fast
PNR_CLOCK_MODES ?= func shift

pnr-rules: $(PNR_DIR)/$(PNR_CHECK_STAGE).odb flow/check_rules.tcl
	PNR_CHECK_STAGE=$(PNR_CHECK_STAGE) $(PNR_PLACE_RUN) -log $(PNR_DIR)/check_rules.log -exit flow/check_rules.tcl

pnr-rules-failing: $(PNR_DIR)/$(PNR_CHECK_STAGE).odb flow/check_rules.tcl $(PNR_RULE_CASE)
	! PNR_CHECK_STAGE=$(PNR_CHECK_STAGE) PNR_CHECK_EDIT=$(PNR_RULE_CASE) $(PNR_PLACE_RUN) \
		-log $(PNR_DIR)/check_rules_failing.log -exit flow/check_rules.tcl

pnr-clocks: $(PNR_DIR)/$(PNR_CHECK_STAGE).odb flow/check_clocks.tcl
	status=0; for corner in $(PNR_CLOCK_CORNERS); do for mode in $(PNR_CLOCK_MODES); do \
		PNR_CHECK_STAGE=$(PNR_CHECK_STAGE) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
		$(PNR_ENV) PNR_SDC=constraints/swath_deskew_$$mode.sdc taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) -threads $(PNR_THREADS) \
		-no_splash -log $(PNR_DIR)/check_clocks_$${mode}_$$corner.log -exit flow/check_clocks.tcl || status=1; \
	done; done; exit $$status

# The late branch's new cells sit on routed metal, which the extraction of a routed stage refuses, so that
# case runs on the tree stage, and a late leaf by an assigned delay on the routed one. Each must miss on skew.
pnr-clocks-failing: $(PNR_DIR)/8_cts.odb $(PNR_DIR)/$(PNR_CHECK_STAGE).odb flow/check_clocks.tcl $(PNR_CLOCK_CASE) $(PNR_CLOCK_LEAF_CASE)
	! PNR_CHECK_STAGE=8_cts PNR_CHECK_EDIT=$(PNR_CLOCK_CASE) CLOCK_CORNER=fast CLOCK_MODE=func \
		$(PNR_ENV) PNR_SDC=constraints/swath_deskew_func.sdc taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) -threads $(PNR_THREADS) \
		-no_splash -log $(PNR_DIR)/check_clocks_failing_8_cts.log -exit flow/check_clocks.tcl
	grep -q "^MISS: core_clk func fast: .* skew" $(PNR_DIR)/check_clocks_failing_8_cts.log
	! PNR_CHECK_STAGE=$(PNR_CHECK_STAGE) PNR_CHECK_EDIT=$(PNR_CLOCK_LEAF_CASE) CLOCK_CORNER=fast CLOCK_MODE=func \
		$(PNR_ENV) PNR_SDC=constraints/swath_deskew_func.sdc taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) -threads $(PNR_THREADS) \
		-no_splash -log $(PNR_DIR)/check_clocks_failing.log -exit flow/check_clocks.tcl
	grep -q "^MISS: core_clk func fast: .* skew" $(PNR_DIR)/check_clocks_failing.log

# Hold between the clocks in shift mode at both corners, and the shift constraints with that hold dropped,
# which must miss at every first stage fed from the other clock
PNR_CROSSING_CASE ?= tests/cases/crossing_hold_dropped.tcl
PNR_CROSSING_RUN = PNR_CHECK_STAGE=$(PNR_CHECK_STAGE) $(PNR_ENV) PNR_SDC=constraints/swath_deskew_shift.sdc \
	taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash

pnr-crossing-hold: $(PNR_DIR)/$(PNR_CHECK_STAGE).odb flow/check_crossing_hold.tcl
	status=0; for corner in slow fast; do \
		CROSSING_CORNER=$$corner $(PNR_CROSSING_RUN) -log $(PNR_DIR)/check_crossing_hold_$$corner.log \
		-exit flow/check_crossing_hold.tcl || status=1; \
	done; exit $$status

pnr-crossing-hold-failing: $(PNR_DIR)/$(PNR_CHECK_STAGE).odb flow/check_crossing_hold.tcl $(PNR_CROSSING_CASE)
	! CROSSING_CORNER=fast PNR_CHECK_EDIT=$(PNR_CROSSING_CASE) $(PNR_CROSSING_RUN) \
		-log $(PNR_DIR)/check_crossing_hold_failing.log -exit flow/check_crossing_hold.tcl
	test $$(grep -c "^MISS: .*: no hold check from" $(PNR_DIR)/check_crossing_hold_failing.log) -ge 4

.PHONY: pnr-crossing-hold pnr-crossing-hold-failing

# Own spare cell check, and its failing cases, which must miss on the reach and on a spare flop off its
# chain, and on spare flops behind a clock gate and at a chain's end
PNR_SPARE_CASE ?= tests/cases/spare_cluster_lost.tcl
PNR_SPARE_MOVED_CASE ?= tests/cases/spare_flops_moved.tcl

pnr-spares: $(PNR_DIR)/$(PNR_CHECK_STAGE).odb flow/check_spares.tcl
	PNR_CHECK_STAGE=$(PNR_CHECK_STAGE) $(PNR_PLACE_RUN) -log $(PNR_DIR)/check_spares_$(PNR_CHECK_STAGE).log \
		-exit flow/check_spares.tcl

pnr-spares-failing: $(PNR_DIR)/$(PNR_CHECK_STAGE).odb flow/check_spares.tcl $(PNR_SPARE_CASE) $(PNR_SPARE_MOVED_CASE)
	! PNR_CHECK_STAGE=$(PNR_CHECK_STAGE) PNR_CHECK_EDIT=$(PNR_SPARE_CASE) $(PNR_PLACE_RUN) \
		-log $(PNR_DIR)/check_spares_failing_$(PNR_CHECK_STAGE).log -exit flow/check_spares.tcl
	grep -q "^MISS: largest wire distance" $(PNR_DIR)/check_spares_failing_$(PNR_CHECK_STAGE).log
	grep -q "^  spare fault: .* is on no chain from scan_in" $(PNR_DIR)/check_spares_failing_$(PNR_CHECK_STAGE).log
	! PNR_CHECK_STAGE=$(PNR_CHECK_STAGE) PNR_CHECK_EDIT=$(PNR_SPARE_MOVED_CASE) $(PNR_PLACE_RUN) \
		-log $(PNR_DIR)/check_spares_moved_$(PNR_CHECK_STAGE).log -exit flow/check_spares.tcl
	grep -q "^  spare fault: spare_00_flop0 is clocked from .* behind clock gate" $(PNR_DIR)/check_spares_moved_$(PNR_CHECK_STAGE).log
	grep -q "^MISS: 1 of [0-9]* spare flops behind a clock gate, 1 of [0-9]* chains ending on a spare flop: 0 (spare_01_flop0)" \
		$(PNR_DIR)/check_spares_moved_$(PNR_CHECK_STAGE).log

.PHONY: pnr-spares pnr-spares-failing

# Timing of the routed block at each corner in the functional mode, and its worst endpoints; the 125 MHz
# grade's with PNR_REPORT_SDC=constraints/swath_deskew_func_125.sdc
PNR_REPORT_CORNERS ?= slow typical fast
PNR_REPORT_SDC ?= constraints/swath_deskew_func.sdc

pnr-corners: $(PNR_DIR)/$(PNR_CHECK_STAGE).odb flow/report_corners.tcl
	for corner in $(PNR_REPORT_CORNERS); do \
		PNR_CHECK_STAGE=$(PNR_CHECK_STAGE) REPORT_CORNER=$$corner $(PNR_ENV) PNR_SDC=$(PNR_REPORT_SDC) \
		$(PNR_EXE) -threads $(PNR_THREADS) -no_splash -log $(PNR_DIR)/corner_$$corner.log -exit flow/report_corners.tcl || exit 1; \
	done
	grep -h "^corner " $(foreach corner,$(PNR_REPORT_CORNERS),$(PNR_DIR)/corner_$(corner).log)

pnr-paths: $(PNR_DIR)/$(PNR_CHECK_STAGE).odb flow/report_paths.tcl
	PNR_CHECK_STAGE=$(PNR_CHECK_STAGE) REPORT_CORNER=slow REPORT_CHECK=setup $(PNR_ENV) PNR_SDC=$(PNR_REPORT_SDC) \
		$(PNR_EXE) -threads $(PNR_THREADS) -no_splash -log $(PNR_DIR)/paths_setup.log -exit flow/report_paths.tcl
	PNR_CHECK_STAGE=$(PNR_CHECK_STAGE) REPORT_CORNER=fast REPORT_CHECK=hold $(PNR_ENV) PNR_SDC=$(PNR_REPORT_SDC) \
		$(PNR_EXE) -threads $(PNR_THREADS) -no_splash -log $(PNR_DIR)/paths_hold.log -exit flow/report_paths.tcl
	grep -h "^path \|^gate path " $(PNR_DIR)/paths_setup.log $(PNR_DIR)/paths_hold.log

.PHONY: pnr-corners pnr-paths

# A report script of the layout on one stage: make pnr-report PNR_REPORT_SCRIPT=SCRIPT PNR_CHECK_STAGE=STAGE
PNR_REPORT_SCRIPT ?= flow/report_corners.tcl

pnr-report: $(PNR_DIR)/$(PNR_CHECK_STAGE).odb $(PNR_REPORT_SCRIPT)
	PNR_CHECK_STAGE=$(PNR_CHECK_STAGE) $(PNR_PLACE_RUN) \
		-log $(PNR_DIR)/$(basename $(notdir $(PNR_REPORT_SCRIPT)))_$(PNR_CHECK_STAGE).log -exit $(PNR_REPORT_SCRIPT)

.PHONY: pnr-report

# Overflow of the first global route, before its repair: the router's first count of edges over capacity
pnr-groute-overflow: $(PNR_DIR)/9_groute.odb
	@line=$$(sed -n '/GRT-0096/q; /GRT-9010/p' $(PNR_DIR)/9_groute.log | head -1); \
	total=$$(sed -n '/GRT-0096/,$$p' $(PNR_DIR)/9_groute.log | awk '$$1 == "Total" {print $$NF; exit}'); \
	if [ -n "$$line" ]; then echo "$(PNR_DIR) first global route: $$line"; \
	elif [ "$$total" = "0" ]; then echo "$(PNR_DIR) first global route: no GRT-9010 line, and its first congestion report totals 0, so 0 gcell edges exceed the adjusted capacity"; \
	else echo "$(PNR_DIR) first global route: no count of edges over capacity before its first congestion report"; exit 1; fi

.PHONY: pnr-groute-overflow

pnr-route: $(PNR_DIR)/12_eco.odb
pnr-gds: $(PNR_DIR)/11_final.gds $(PNR_DIR)/12_eco.gds
pnr-route-picture: $(PNR_DIR)/route.png

.PHONY: pnr-rules pnr-rules-failing pnr-clocks pnr-clocks-failing pnr-route pnr-gds pnr-route-picture
