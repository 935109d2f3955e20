# Four-macro derivative flow

# Sources of the design description, package first, and a flat copy of them for the layout scripts, which
# read the package and the synchronizer instances from one folder
FOUR_MACRO_DESIGN := designs/swath_deskew_1024x64.json
FOUR_MACRO_BUILD ?= build
RTL_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(FOUR_MACRO_DESIGN)'))['files']))")

# Build folders of its own, so that the eight-macro block's stay as they are
STAMPS := $(FOUR_MACRO_BUILD)/stamps_1024x64
SYNTH_DIR := $(FOUR_MACRO_BUILD)/synth_1024x64
DFT_DIR := $(FOUR_MACRO_BUILD)/dft_1024x64
PNR_DIR := $(FOUR_MACRO_BUILD)/pnr_1024x64
PNR_RTL = $(PNR_DIR)/rtl

# Layout settings, scripts and constraints at 115 MHz, with the outline frozen at the derivative's RTL freeze
SYNTH_SDC := constraints/four_macro/swath_deskew_1024x64_flow.sdc
PNR_SDC := $(SYNTH_SDC)
PNR_SETTINGS := flow/four_macro/settings.tcl
PNR_OUTLINE := flow/four_macro/outline.tcl
PNR_FLOORPLAN_SCRIPT := flow/four_macro/floorplan.tcl
PNR_PINS_SCRIPT := flow/four_macro/pins.tcl
PNR_PLACE_SCRIPTS = flow/four_macro/place.tcl flow/spares.tcl flow/four_macro/spare_areas.tcl $(PNR_PLACE_HOOK)
PNR_CHECK_SCRIPT := flow/four_macro/check_placement.tcl
PNR_FAILING_CASE := tests/cases/placement_1024x64_turned_macro.tcl
PNR_FAILING_MISSES := bank 1 lane 0: row 2 column 1 R0, pins face south|column gap .* beside the north row and .* beside \
	the south row|east strip .* and .* um wide|west strip: .* cell density|.* signal pins on their edges, 1 elsewhere \
	sample_data\[0\]|chain 3: .* breaks
PNR_MACRO := RM_IHPSG13_1P_1024x64_c2_bm_bist

# Grid failing case: the eight-macro block's strap slot crosses every 1024x64 pin whole, so the derivative's
# case takes a slot whose straps end over its pins
PNR_GRID_CASE := tests/cases/grid_strap_on_pin_end_1024x64.tcl

# Synthesis of the derivative's macros, with the reader's one-bit lane select left ungated
SYNTH_SRAM := $(PNR_MACRO)
SYNTH_GATING := flow/four_macro/ungated_registers.txt

# Enable duty counters of the four-macro buffer on the derivative's sources, with the eight-macro block's
# counters, which name its macro pairs, as the failing case
DUTY_DIR := $(FOUR_MACRO_BUILD)/power_1024x64
DUTY_COUNTERS := tests/four_macro/enable_duty.sv
DUTY_SIMULATE_BENCH = $(SIMULATE) -f designs/swath_deskew_1024x64.f model/swath_deskew_model.sv tb/swath_deskew_tb.sv \
	--top swath_deskew_tb
DUTY_RUN := +run=sustained +revision=40
DUTY_OTHER_COUNTERS := tb/enable_duty.sv
DUTY_OTHER_LEVEL := g_pair

# Power breakdown of the derivative's sign-off, with the failing case's log beside the duty log
POWER_DIR := $(FOUR_MACRO_BUILD)/power_1024x64

$(PNR_RTL)/sources.txt: $(FOUR_MACRO_DESIGN) $(RTL_SOURCES)
	@test -z "$$(printf '%s\n' $(notdir $(RTL_SOURCES)) | sort | uniq -d)" || { echo "sources share a file name"; exit 1; }
	rm -rf $(PNR_RTL)
	mkdir -p $(PNR_RTL)
	cp $(RTL_SOURCES) $(PNR_RTL)/
	printf '%s\n' $(RTL_SOURCES) > $@

$(SYNTH_DIR)/swath_deskew_groups.v $(PNR_DIR)/1_floorplan.odb: | $(PNR_RTL)/sources.txt

# Floorplan, pins and grid, the placement check's floorplan items, the rule report and a picture, without
# placement. Before placement and the tree the rule report must miss on the clock wires and the padding,
# which only a placed and routed block has, so its verdict does not stop the target; read its log.
floorplan: $(PNR_RTL)/sources.txt
	$(MAKE) pnr-floorplan
	$(MAKE) pnr-report PNR_REPORT_SCRIPT=$(PNR_CHECK_SCRIPT) PNR_CHECK_STAGE=5_grid
	-$(MAKE) pnr-rules PNR_CHECK_STAGE=5_grid
	$(MAKE) pnr-floorplan-picture

# Trial of the layout at five placer seeds, each in a folder and on a slot of cores of its own: placement
# with scan and its checks, timing before the tree, the tree with no skew at the macros and its skew check,
# the read path after the tree, and the first global route. Synthesis and the gate groups come first, once.
# Run the seeds side by side with make DESIGN=swath_deskew_1024x64 -j5 trial. A placement, spare or tree
# check that misses, or a first global route without a count of edges over capacity, does not stop its
# seed; the summary gives each verdict.
TRIAL_SEEDS ?= 1 2 3 4 5
TRIAL_SLOTS ?= 0-2 3-5 6-8 9-11 12-14
TRIAL_THREADS ?= 3
TRIAL_PLAN = $(join $(addsuffix :,$(TRIAL_SEEDS)),$(TRIAL_SLOTS))
trial_cores = $(patsubst $(1):%,%,$(filter $(1):%,$(TRIAL_PLAN)))
TRIAL_DIR = $(PNR_DIR)_seed_$*
TRIAL_MAKE = taskset -c $(call trial_cores,$*) $(MAKE) --no-print-directory -o $(SYNTH_NETLIST) -o $(PNR_NETLIST) \
	PNR_DIR=$(TRIAL_DIR) STAMPS=$(STAMPS)_seed_$* PNR_PLACER_SEED=$* PNR_THREADS=$(TRIAL_THREADS) \
	PNR_ROUTE_THREADS=$(TRIAL_THREADS) PNR_PLACE_CORES=$(call trial_cores,$*) PNR_ROUTE_CORES=$(call trial_cores,$*) \
	TOOL_THREADS=$(TRIAL_THREADS)

trial: $(addprefix trial-seed-,$(TRIAL_SEEDS))
	@for seed in $(TRIAL_SEEDS); do cat $(PNR_DIR)_seed_$$seed/trial_summary.txt; done

$(addprefix trial-seed-,$(TRIAL_SEEDS)): trial-seed-%: $(SYNTH_DIR)/swath_deskew_groups.v
	@test -n "$(call trial_cores,$*)" || { echo "trial: no slot of TRIAL_SLOTS for seed $*"; exit 1; }
	@echo "trial: seed $* on cores $(call trial_cores,$*) in $(TRIAL_DIR)"
	$(TRIAL_MAKE) pnr-place
	-$(TRIAL_MAKE) pnr-check
	-$(TRIAL_MAKE) pnr-spares PNR_CHECK_STAGE=7_scan
	$(TRIAL_MAKE) pnr-report PNR_REPORT_SCRIPT=flow/four_macro/report_trial.tcl PNR_CHECK_STAGE=7_scan
	$(TRIAL_MAKE) $(TRIAL_DIR)/8_cts.odb
	-$(TRIAL_MAKE) pnr-tree-check
	$(TRIAL_MAKE) pnr-report PNR_REPORT_SCRIPT=flow/four_macro/report_trial.tcl PNR_CHECK_STAGE=8_cts
	-$(TRIAL_MAKE) pnr-groute-overflow > $(TRIAL_DIR)/trial_overflow.txt
	{ echo "seed $*"; cat $(TRIAL_DIR)/trial_overflow.txt; \
		grep -h "^trial: " $(TRIAL_DIR)/report_trial_7_scan.log $(TRIAL_DIR)/report_trial_8_cts.log; \
		grep -h "^placement check: " $(TRIAL_DIR)/check_placement.log; \
		grep -h "^spare check: \|^FAIL: spare check" $(TRIAL_DIR)/check_spares_7_scan.log; \
		grep -h "^pass: \|^MISS\|^clock check" $(TRIAL_DIR)/check_clocks_8_cts.log; } > $(TRIAL_DIR)/trial_summary.txt

.PHONY: floorplan trial $(addprefix trial-seed-,$(TRIAL_SEEDS))

# Front-end layers against the derivative's own record, which make DESIGN=swath_deskew_1024x64 front-end-record
# writes from its released filled stream, and a stream with one shape added on a front-end layer, which the
# check must fail
FRONT_END_RECORD := runs/front_end_1024x64.sha256
FRONT_END_CASE := tests/cases/front_end_layer_shape.py
FRONT_END_MISS := ^MISS: GatPoly.drawing 5/0: .* checksums differ

# Metal-only ECOs of the derivative on its routed and filled layout, each with a name, patches and build folder
# of its own: make DESIGN=swath_deskew_1024x64 eco-variant ECO_NAME=revision_1024x64
FOUR_MACRO_ECO_NAMES := revision_1024x64
ECO_NAME ?= revision_1024x64
ECO_BASE ?= $(FOUR_MACRO_BUILD)/pnr_1024x64
ECO_DIR ?= $(FOUR_MACRO_BUILD)/eco_$(ECO_NAME)
ECO_PATCHES ?= eco/$(ECO_NAME)
ECO_SOURCES = $(ECO_DIR)/sources.txt

# Copy the sources with the derivative's simulator list, apply the ECO's patches, and describe the patched
# design with the ECO's bench plusargs for its sign-off
$(ECO_SOURCES): $(FOUR_MACRO_DESIGN) designs/swath_deskew_1024x64.f $(RTL_SOURCES) model/swath_deskew_model.sv \
	tb/swath_deskew_tb.sv scripts/design_grade.py \
	$(wildcard $(ECO_PATCHES)/rtl.patch $(ECO_PATCHES)/bench.patch $(ECO_PATCHES)/bench.args)
	@test -n "$(filter $(ECO_NAME),$(FOUR_MACRO_ECO_NAMES))" || { echo "eco: $(ECO_NAME) is no ECO of $(DESIGN)"; exit 1; }
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/model $(ECO_DIR)/tb $(ECO_DIR)/designs
	mkdir -p $(ECO_DIR)
	cp -r rtl model tb designs $(ECO_DIR)/
	$(foreach patch,$(ECO_SOURCE_PATCHES),patch -p1 -d $(ECO_DIR) -i $(abspath $(patch)) &&) true
	python3 scripts/design_grade.py --design $(FOUR_MACRO_DESIGN) --period 8.695 --sources $(ECO_DIR) \
		--bench-args "$(ECO_BENCH_ARGS)" --out $(ECO_DIR)/design.json
	printf '%s\n' $(addprefix $(ECO_DIR)/,$(RTL_SOURCES)) > $@

# Run every bench run of the derivative at its one period, with the ECO's plusargs (bench.args) in place of
# the run's own of the same name, so that the revision ECO expects 0x41
empty :=
space := $(empty) $(empty)
comma := ,
FOUR_MACRO_BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(FOUR_MACRO_DESIGN)'))['bench']['plusargs']))")
ECO_BENCH_ARGS = $(strip $(file < $(ECO_PATCHES)/bench.args))
ECO_BENCH_KEYS = $(foreach arg,$(ECO_BENCH_ARGS),$(firstword $(subst =, ,$(arg)))=%)
ECO_BENCH_RUNS = $(foreach run,$(FOUR_MACRO_BENCH_RUNS),$(subst $(space),$(comma),$(strip \
	$(filter-out $(ECO_BENCH_KEYS),$(subst $(comma),$(space),$(run))) $(ECO_BENCH_ARGS))))
ECO_BENCH_PERIODS := 8.695
ECO_SIMULATE_BENCH = $(SIMULATE) -f designs/swath_deskew_1024x64.f model/swath_deskew_model.sv tb/swath_deskew_tb.sv \
	--top swath_deskew_tb

# The ECO's ring run on the derivative's own RTL, which must fail on the REVISION that the ECO expects, and
# the stage's refusal of a change that misses setup, shown on the derivative's layout
ECO_BENCH_FAILING := eco-bench-failing
ECO_EXPECTED_REVISION = $(patsubst +revision=%,%,$(filter +revision=%,$(ECO_BENCH_ARGS)))
ECO_TIMING_MISS := setup missed at the slow corner

eco-bench-failing:
	@test -n "$(ECO_EXPECTED_REVISION)" || { echo "eco bench failing: $(ECO_NAME) expects no REVISION of its own"; exit 1; }
	mkdir -p $(ECO_DIR)
	! $(ECO_SIMULATE_BENCH) +run=ring $(ECO_BENCH_ARGS) +period_ns=8.695 > $(ECO_DIR)/bench_failing_ring.log 2>&1
	grep "^MISMATCH ring cycle [0-9]*: REVISION 40 after reset, expected $(ECO_EXPECTED_REVISION)$$" \
		$(ECO_DIR)/bench_failing_ring.log

.PHONY: eco-bench-failing
