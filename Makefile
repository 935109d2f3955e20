# Swath deskew block

TOP := swath_deskew
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_125_CONFIG := signoff/$(TOP)_125.toml
SIGNOFF_125_OUT ?= build/signoff_125
VIEW_SIGNOFF_125 ?= $(SIGNOFF_125_OUT)

all: place

# A derivative's own flow variables and targets: make DESIGN=swath_deskew_1024x64 TARGET
DESIGN ?= $(TOP)
ifneq ($(DESIGN),$(TOP))
DESIGN_MAKE := $(wildcard flow/*/$(DESIGN).mk)
ifeq ($(DESIGN_MAKE),)
$(error no flow/*/$(DESIGN).mk for DESIGN=$(DESIGN))
endif
include $(DESIGN_MAKE)
endif

# Content stamps
# A stage reruns when the checksum of its inputs changes, not when a file is only touched.
STAMPS ?= build/stamps

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(sort $(STAMP_INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* inputs changed"; fi

FORCE:

include tools/tools.mk
include tools/pnr.mk
include tools/eco.mk
include tools/sim.mk
include tools/views.mk
include tests/proofs/proofs.mk

# Testbench
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")

bench:
	@mkdir -p build
	@for run in $(BENCH_RUNS); do \
		echo "bench: $$run"; \
		$(SIMULATE_BENCH) $$(echo $$run | tr ',' ' ') +period_ns=8.695 > build/bench_$$run.log 2>&1 || { tail -20 build/bench_$$run.log; exit 1; }; \
		tail -1 build/bench_$$run.log; \
	done

# REVISION at 0x21 in a copy of the RTL, which the ring run must find
bench-failing: bench-revision-failing

bench-revision-failing:
	$(call bench_failing,revision,tests/cases/revision_metal_one.patch,+run=ring,REVISION 31 after reset)

.PHONY: bench-revision-failing

# Layout through global placement, its own checks and their failing cases
place: pnr-place pnr-check pnr-check-failing pnr-picture
	$(MAKE) pnr-spares pnr-spares-failing PNR_CHECK_STAGE=7_scan

# README picture, drawn from the final layout
doc/images/layout.png: $(PNR_DIR)/12_eco.odb flow/picture.tcl
	mkdir -p $(PNR_DIR)/runtime doc/images
	chmod 700 $(PNR_DIR)/runtime
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PNR_DIR))/runtime PDK_ROOT=$(PDK_ROOT) \
		PNR_RESULTS=$(PNR_DIR) PNR_RTL=$(PNR_RTL) PICTURE_DEF=$(PNR_DIR)/12_eco.def PICTURE_PNG=$@ PICTURE_RESOLUTION=3.5 \
		openroad -no_splash -threads $(PNR_THREADS) -exit flow/picture.tcl

readme-picture: doc/images/layout.png

# Kit cell and SRAM models for simulation
KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
	sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v sg13g2_sram/verilog/$(PNR_MACRO).v)
DFT_DIR ?= build/dft
SCAN_NETLIST ?= $(PNR_DIR)/7_scan.v

# Scan shift through every chain: make scan-shift SCAN_NETLIST=NETLIST
scan-shift: pnr-place
	tclsh scripts/scan_shift.tcl -netlist $(SCAN_NETLIST) -models "$(KIT_MODELS)" -out $(DFT_DIR)/scan_shift -- $(SIMULATE_UNTIMED)

# Cut one chain, which the shift check must find
scan-shift-failing: pnr-place
	! tclsh scripts/scan_shift.tcl -netlist $(SCAN_NETLIST) -models "$(KIT_MODELS)" -out $(DFT_DIR)/scan_shift_failing -edit tests/cases/scan_cut_chain.tcl -- $(SIMULATE_UNTIMED)
	grep -q "^scan shift: chain 5: the pattern never leaves" $(DFT_DIR)/scan_shift_failing/scan_shift.log

# Control outputs after both resets, from all X, on the RTL and the stitched netlist
reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	tclsh scripts/reset_x.tcl -design "$(RTL_SOURCES)" -models "$(KIT_MODELS)" -out $(DFT_DIR)/reset_x_rtl -- $(SIMULATE_UNTIMED)

reset-x-netlist: pnr-place
	tclsh scripts/reset_x.tcl -design $(SCAN_NETLIST) -models "$(KIT_MODELS)" -out $(DFT_DIR)/reset_x_netlist -- $(SIMULATE_UNTIMED)

# Remove one control flop's reset, which the X check must find
reset-x-failing:
	! tclsh scripts/reset_x.tcl -design "$(RTL_SOURCES)" -models "$(KIT_MODELS)" -out $(DFT_DIR)/reset_x_failing -patch tests/cases/reset_x_queue_count.patch -- $(SIMULATE_UNTIMED)
	grep -q "^reset x: pixel_valid unknown" $(DFT_DIR)/reset_x_failing/reset_x.log

# Sign-off groups that need only the sources
check-sources: design-grades-check design-grades-check-failing
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_sources
	signoff run $(SIGNOFF_125_CONFIG) --only lock,design,bench --out build/signoff_sources_125

# The 125 MHz grade's design description, design.json with core_clk at 8.000 ns
DESIGN_125 := designs/$(TOP)_125.json

design-grades:
	python3 scripts/design_grade.py --period 8.0 --out $(DESIGN_125)

design-grades-check:
	python3 scripts/design_grade.py --period 8.0 --out $(DESIGN_125) --check

# A description written at 115 MHz, which the check must refuse
design-grades-check-failing:
	@mkdir -p build/design_grades
	python3 scripts/design_grade.py --period 8.695 --out build/design_grades/stale.json
	! python3 scripts/design_grade.py --period 8.0 --out build/design_grades/stale.json --check 2> build/design_grades/failing.log
	grep -q "^design grade: FAIL: build/design_grades/stale.json differs" build/design_grades/failing.log

.PHONY: design-grades design-grades-check design-grades-check-failing

# Constraints and taps of the placed block
early: pnr-place
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/7_scan.def --out build/signoff_early

# Equivalence of the placed, scan-stitched netlist with the RTL
# Prove the placed netlist in two steps, synthesis against the RTL and the placed netlist against synthesis,
# since the placement's repairs restructure the lanes' multipliers and a proof against the RTL alone ran out
# of its half hour on 290 of their compare points (r37)
equiv-placed: pnr-place
	$(MAKE) equiv
	$(MAKE) equiv-netlists EQUIV_NETLIST=$(PNR_DIR)/7_scan.v EQUIV_DIR=build/equiv_placed

equiv-placed-failing: pnr-place
	$(MAKE) equiv-netlists-failing EQUIV_NETLIST=$(PNR_DIR)/7_scan.v EQUIV_FAILING_DIR=build/equiv_placed_failing

# Own checks of the final layout: placement, routed rules, clocks, scan shift and reset X
FINAL_NETLIST := $(PNR_DIR)/12_eco.v

signoff-own: pnr-route pnr-check pnr-check-failing pnr-grid-failing pnr-rules pnr-rules-failing pnr-clocks pnr-clocks-failing \
	pnr-crossing-hold pnr-crossing-hold-failing pnr-spares pnr-spares-failing
	$(MAKE) scan-shift scan-shift-failing reset-x reset-x-failing SCAN_NETLIST=$(FINAL_NETLIST)

# Own check of the hand-off abstract, and its failing case, which must miss
ABSTRACT_CASE ?= tests/cases/abstract_metal5_closed.py
ABSTRACT_CHECK = python3 flow/check_abstract.py --lef $(VIEW_DIR)/$(VIEW_NAME).lef --def $(PNR_DIR)/$(VIEW_STAGE).def \
	--tech-lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef

abstract-check: $(VIEW_DIR)/$(VIEW_NAME)_slow.lib flow/check_abstract.py flow/reserved_tracks.py
	$(ABSTRACT_CHECK)

abstract-check-failing: $(VIEW_DIR)/$(VIEW_NAME)_slow.lib flow/check_abstract.py $(ABSTRACT_CASE)
	! $(ABSTRACT_CHECK) --edit $(ABSTRACT_CASE)

# Hand-off views, their own checks and the rule report, written into the views' folders alone. A product
# with one grade has no 125 MHz models for the grade check to refuse.
handoff: views views-check views-check-failing $(if $(filter 125,$(VIEW_GRADES)),views-grade-failing) views-route \
	abstract-check abstract-check-failing flow/check_rules.tcl
	mkdir -p $(VIEW_WORK)
	PNR_CHECK_STAGE=$(VIEW_STAGE) $(PNR_PLACE_RUN) -log $(VIEW_WORK)/check_rules.log -exit flow/check_rules.tcl
	cp $(VIEW_WORK)/check_rules.log $(VIEW_DIR)/$(VIEW_NAME)_rules.txt

# Integration tables of a named run: make integration-tables RUN=r16, and the derivative's with
# make DESIGN=swath_deskew_1024x64 integration-tables RUN=r45
INTEGRATION_REPORT ?= $(VIEW_SIGNOFF)/report.json
INTEGRATION_REPORT_125 ?= $(SIGNOFF_125_OUT)/report.json
INTEGRATION_TABLES = python3 scripts/integration_tables.py --def $(PNR_DIR)/12_eco.def --design $(DESIGN) \
	--sdc constraints/swath_deskew_common.sdc --scan-log $(PNR_DIR)/7_scan.log
INTEGRATION_PINS ?= doc/integration_pins$(VIEW_PRODUCT).rst
INTEGRATION_CLOCKS ?= doc/integration_clocks$(VIEW_PRODUCT).rst

integration-tables:
	$(if $(RUN),,$(error name the run that made the layout and the sign-off reports, as in RUN=r16))
	$(INTEGRATION_TABLES) --run $(RUN) --report 115=$(INTEGRATION_REPORT) \
		$(if $(filter 125,$(VIEW_GRADES)),--report 125=$(INTEGRATION_REPORT_125)) \
		--pins $(INTEGRATION_PINS) --clocks $(INTEGRATION_CLOCKS)

# A 125 MHz report whose clock skew differs from the 115 MHz one, which the tables must refuse. A product
# with one grade takes instead a report whose layout checksum is another's, which they must refuse too.
INTEGRATION_FAILING_DIR ?= build/integration_failing$(VIEW_PRODUCT)
ifneq ($(filter 125,$(VIEW_GRADES)),)
INTEGRATION_CASE ?= tests/cases/views_grade_report_skew.py
INTEGRATION_CASE_INPUT = $(INTEGRATION_REPORT_125)
INTEGRATION_CASE_OUTPUT = $(INTEGRATION_FAILING_DIR)/report_125.json
INTEGRATION_CASE_REPORTS = --report 115=$(INTEGRATION_REPORT) --report 125=$(INTEGRATION_CASE_OUTPUT)
INTEGRATION_CASE_MISS = the grades are not timed on one clock tree
else
INTEGRATION_CASE ?= tests/cases/integration_report_other_layout.py
INTEGRATION_CASE_INPUT = $(INTEGRATION_REPORT)
INTEGRATION_CASE_OUTPUT = $(INTEGRATION_FAILING_DIR)/report_115.json
INTEGRATION_CASE_REPORTS = --report 115=$(INTEGRATION_CASE_OUTPUT)
INTEGRATION_CASE_MISS = was made on another layout
endif

integration-tables-failing: $(INTEGRATION_CASE)
	mkdir -p $(INTEGRATION_FAILING_DIR)
	python3 $(INTEGRATION_CASE) $(INTEGRATION_CASE_INPUT) $(INTEGRATION_CASE_OUTPUT)
	! $(INTEGRATION_TABLES) --run r00 $(INTEGRATION_CASE_REPORTS) \
		--pins $(INTEGRATION_FAILING_DIR)/pins.rst --clocks $(INTEGRATION_FAILING_DIR)/clocks.rst \
		2> $(INTEGRATION_FAILING_DIR)/tables.log
	grep "$(INTEGRATION_CASE_MISS)" $(INTEGRATION_FAILING_DIR)/tables.log

.PHONY: integration-tables integration-tables-failing

# Full sign-off of both products, after their own checks: the eight-macro block's final layout with its
# fill at both speed grades and every ECO rebuilt from it at both grades, and the four-macro derivative's
# layout at 115 MHz with its revision ECO's build and checks. Then the hand-off views of both, which take
# each layout's parasitics. The views are written whatever the verdicts, and the target fails unless all
# eleven are SIGNOFF PASS.
# The runs go side by side on slots of SIGNOFF_SLOT cores: the base's two and the derivative's build first,
# then each ECO's build and own checks, and its sign-offs once those pass. Each log lies beside its run's
# folder, and the summary gives every verdict with each run's time and peak memory, and SIGNOFF_SAMPLES each job's
# memory every 20 seconds. A job starts only if the planned memory of the running jobs and its own stays
# within free memory, what they hold and SIGNOFF_MARGIN_GIB at every minute of its run. SIGNOFF_PROFILE_GIB
# plans each kind as {length minute GiB minute GiB ...}: its length in minutes and the memory it holds from
# each minute on. On five cores the derivative's sign-off took 32 min and held 11 to 13.4 GiB from its 10th
# to its 26th minute (r52), and the eight-macro block's, two side by side, 30 and 31 min, rising to 10 GiB by
# their 5th minute, 12 to 14.7 GiB from their 8th to their 15th and 10 to 12 GiB to their 27th (r53). The
# plan keeps those shapes, the eight-macro peak of 16.6 GiB and the 50 min that the release 1.3.1 run's
# sign-offs took beside builds (r39), so three sign-offs run at once while at most two hold their peak.
# make signoff-plan prints the plan, from the free memory now or SIGNOFF_PLAN_FREE_GIB.
# Give SIGNOFF_OPTIONS=--record on a new base, since the record check compares the figures with
# runs/signoff.csv. Every run then writes its rows into that one file, so the runner checks at the end
# that each run's figures stand there, and a lost row fails the target.
SIGNOFF_CORES ?= 0-14
SIGNOFF_SLOT ?= 5
SIGNOFF_SLOTS ?= 3
SIGNOFF_PROFILE_GIB ?= signoff {50 0 6 3 10 8 17 16 13 28 8} signoff_1024x64 {36 0 7 7 10 9 14 27 9} step {20 0 3}
SIGNOFF_MARGIN_GIB ?= 3
SIGNOFF_SAMPLES ?= build/signoff_memory.txt
SIGNOFF_RECORD := runs/signoff.csv
SIGNOFF_OPTIONS ?=
SIGNOFF_JOBS := build/signoff_jobs.txt
SLOT_MAKE = $(MAKE) --no-print-directory PNR_PLACE_CORES=$$SLOT_CORES PNR_ROUTE_CORES=$$SLOT_CORES \
	PNR_THREADS=$$SLOT_THREADS PNR_ROUTE_THREADS=$$SLOT_THREADS TOOL_THREADS=$$SLOT_THREADS
SLOT_SIGNOFF = signoff run -j $$SLOT_THREADS $(SIGNOFF_OPTIONS)

# The derivative's layout is built at the flow's own thread counts, as the eight-macro block's is ahead of
# the runs, so that it repeats the layout that was closed
DERIVATIVE := swath_deskew_1024x64
DERIVATIVE_MAKE = $(MAKE) --no-print-directory DESIGN=$(DERIVATIVE) PNR_PLACE_CORES=$$SLOT_CORES PNR_ROUTE_CORES=$$SLOT_CORES
DERIVATIVE_SIGNOFF := build/signoff_1024x64
DERIVATIVE_SIGNOFF_RUN = $(SLOT_SIGNOFF) signoff/$(DERIVATIVE).toml --out $(DERIVATIVE_SIGNOFF)
DERIVATIVE_ECO = $(SLOT_MAKE) DESIGN=$(DERIVATIVE) eco-variant ECO_NAME=revision_1024x64

signoff: signoff-build signoff-jobs
	status=0; \
	tclsh scripts/side_by_side.tcl -cores $(SIGNOFF_CORES) -slot $(SIGNOFF_SLOT) -slots "$(SIGNOFF_SLOTS)" \
		-profile-gib "$(SIGNOFF_PROFILE_GIB)" -margin-gib $(SIGNOFF_MARGIN_GIB) -jobs $(SIGNOFF_JOBS) \
		-samples $(SIGNOFF_SAMPLES) -record $(SIGNOFF_RECORD) || status=$$?; \
	$(if $(filter --record,$(SIGNOFF_OPTIONS)),$(MAKE) --no-print-directory signoff-record-failing || status=1, \
		echo "signoff: the runs do not record, so no rows of $(SIGNOFF_RECORD) were checked"); \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory DESIGN=$(DERIVATIVE) handoff || status=1; \
	exit $$status

# One product's layout, its own checks with their failing cases, its filled stream and the front-end
# check against its record: make signoff-build, or make DESIGN=swath_deskew_1024x64 signoff-build
signoff-build: signoff-own pnr-gds pnr-fill pnr-fill-check pnr-fill-check-failing front-end-check front-end-check-failing

# The record table with one run's rows lost, which the check of the recorded figures must miss
SIGNOFF_RECORD_CASE ?= tests/cases/record_row_lost.tcl

signoff-record-failing:
	! tclsh scripts/side_by_side.tcl -jobs $(SIGNOFF_JOBS) -record $(SIGNOFF_RECORD) -record-only 1 \
		-record-edit $(SIGNOFF_RECORD_CASE) > build/signoff_record_failing.log 2>&1
	grep "MISS: .* has no row for " build/signoff_record_failing.log

# List the runs, one a line: name, the runs it waits for, kind, log and command
signoff-jobs:
	@mkdir -p $(dir $(VIEW_SIGNOFF)) $(dir $(SIGNOFF_125_OUT)) $(dir $(SIGNOFF_JOBS))
	@{ \
	echo 'base {} signoff $(VIEW_SIGNOFF).log {$(SLOT_SIGNOFF) $(SIGNOFF_CONFIG) --out $(VIEW_SIGNOFF)}'; \
	echo 'base_125 {} signoff $(SIGNOFF_125_OUT).log {$(SLOT_SIGNOFF) $(SIGNOFF_125_CONFIG) --out $(SIGNOFF_125_OUT)}'; \
	echo 'derivative_build {} step $(DERIVATIVE_SIGNOFF)_build.log {$(DERIVATIVE_MAKE) signoff-build}'; \
	echo 'derivative derivative_build signoff_1024x64 $(DERIVATIVE_SIGNOFF).log {$(DERIVATIVE_SIGNOFF_RUN)}'; \
	echo 'variant_revision_1024x64 derivative_build step build/eco_revision_1024x64/variant.log {$(DERIVATIVE_ECO)}'; \
	$(foreach name,$(ECO_NAMES),echo 'variant_$(name) {} step build/eco_$(name)/variant.log \
		{$(SLOT_MAKE) eco-variant ECO_NAME=$(name) ECO_DIR=build/eco_$(name)}';) \
	$(foreach name,$(ECO_NAMES),$(foreach grade,_ _125,echo 'eco_$(name)$(grade:_=) variant_$(name) signoff \
		build/eco_$(name)/signoff$(grade:_=).log {$(SLOT_SIGNOFF) signoff/$(TOP)_eco_$(name)$(grade:_=).toml \
		-D eco=build/eco_$(name) --out build/eco_$(name)/signoff$(grade:_=)}';)) \
	} > $(SIGNOFF_JOBS)
	@echo "signoff: $$(wc -l < $(SIGNOFF_JOBS)) runs listed in $(SIGNOFF_JOBS)"

# The runner's plan on paper, from each kind's planned length and memory and the free memory now
signoff-plan: signoff-jobs
	tclsh scripts/side_by_side.tcl -cores $(SIGNOFF_CORES) -slot $(SIGNOFF_SLOT) -slots "$(SIGNOFF_SLOTS)" \
		-profile-gib "$(SIGNOFF_PROFILE_GIB)" -margin-gib $(SIGNOFF_MARGIN_GIB) -jobs $(SIGNOFF_JOBS) -plan-only 1 \
		$(if $(SIGNOFF_PLAN_FREE_GIB),-plan-free-gib $(SIGNOFF_PLAN_FREE_GIB))

.PHONY: signoff-jobs signoff-record-failing signoff-plan signoff-build

# Front-end layers of the filled stream against the recorded base, and a stream with one cell moved,
# which the check must fail. Record the base's stream once for each base-layer release, with make
# front-end-record. A derivative names a record and a failing case of its own in its make include.
FRONT_END_RECORD ?= runs/front_end.sha256
FRONT_END_STREAM ?= $(PNR_FILL_DIR)/12_eco_fill.gds
FRONT_END_CASE ?= tests/cases/front_end_moved_cell.py
FRONT_END_MISS ?= ^MISS:
FRONT_END_CHECK = klayout -zz -r flow/check_front_end.py -rd design=$(TOP) -rd record=$(FRONT_END_RECORD) \
	-rd layer_table=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd gds_file=$(FRONT_END_STREAM) \
	-rd "command=make $(if $(filter-out $(TOP),$(DESIGN)),DESIGN=$(DESIGN) )front-end-record"

front-end-record:
	$(FRONT_END_CHECK) -rd write=1

front-end-check:
	$(FRONT_END_CHECK)

front-end-check-failing:
	! $(FRONT_END_CHECK) -rd edit=$(FRONT_END_CASE) > $(PNR_FILL_DIR)/check_front_end_failing.log 2>&1
	grep "$(FRONT_END_MISS)" $(PNR_FILL_DIR)/check_front_end_failing.log

.PHONY: front-end-record front-end-check front-end-check-failing

# Metal-only ECOs of the released layout, each in a build folder of its own: make eco-revision, eco-logic,
# eco-enable or eco-hold. A derivative's ECOs are built with make DESIGN=NAME eco-variant ECO_NAME=ECO, and
# its make include names their sources, bench runs and base.
# Every step runs on the ECO's patched copy of the sources and its own folders, never on the base's.
ECO_RTL = $(addprefix $(ECO_DIR)/,$(RTL_SOURCES))
ECO_MAKE = $(MAKE) ECO_NAME=$(ECO_NAME) ECO_BASE=$(ECO_BASE) STAMPS=$(ECO_DIR)/stamps RTL_SOURCES="$(ECO_RTL)" \
	SYNTH_DIR=$(ECO_DIR)/synth DFT_DIR=$(ECO_DIR)/dft PNR_DIR=$(ECO_PNR) -o $(ECO_PNR)/12_eco.odb -o $(ECO_PNR)/7_scan.odb

ECO_NAMES := revision logic enable hold

$(addprefix eco-,$(ECO_NAMES)): eco-%:
	$(MAKE) eco ECO_NAME=$*

# Copy the sources, apply the ECO's RTL and testbench patches, and describe the patched design at each
# grade's period. An ECO that leaves the function as it is has no RTL patch, and one that the testbench
# cannot see has no testbench patch. ECO_RTL_FROM names the base's RTL where it is not the checkout's.
ECO_SOURCE_PATCHES = $(wildcard $(ECO_PATCHES)/rtl.patch $(ECO_PATCHES)/bench.patch)
ECO_RTL_FROM ?= rtl

$(ECO_DIR)/design.json: design.json scripts/design_grade.py $(ECO_SOURCE_PATCHES) $(wildcard $(ECO_RTL_FROM)/*.sv model/*.sv tb/*)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/model $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r $(ECO_RTL_FROM)/. $(ECO_DIR)/rtl
	cp -r model tb $(ECO_DIR)/
	$(foreach patch,$(ECO_SOURCE_PATCHES),patch -p1 -d $(ECO_DIR) -i $(abspath $(patch)) &&) true
	python3 scripts/design_grade.py --period 8.695 --sources $(ECO_DIR) --out $@
	python3 scripts/design_grade.py --period 8.0 --sources $(ECO_DIR) --out $(ECO_DIR)/design_125.json

# Every testbench run on the patched copy, at both grades' periods
ECO_BENCH_PERIODS ?= 8.695 8.000
ECO_BENCH_RUNS ?= $(BENCH_RUNS)
ECO_SIMULATE_BENCH ?= $(SIMULATE_BENCH)

eco-bench:
	@cd $(ECO_DIR) && for period in $(ECO_BENCH_PERIODS); do for run in $(ECO_BENCH_RUNS); do \
		log=bench_$${run}_$$period.log; \
		echo "eco bench: $$run at $$period ns"; \
		$(ECO_SIMULATE_BENCH) $$(echo $$run | tr ',' ' ') +period_ns=$$period > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		tail -1 $$log; \
	done; done

# Synthesize the patched RTL, group its gates one a word and run every testbench run on it, with a
# derivative's failing bench case
ECO_SOURCES ?= $(ECO_DIR)/design.json
ECO_BENCH_FAILING ?=

eco-front: $(ECO_SOURCES)
	$(ECO_MAKE) synth gate-groups eco-bench $(ECO_BENCH_FAILING)

# Build the variant and run its own checks, then sign it off
eco-variant: eco-front
	$(ECO_MAKE) eco-stage eco-stage-failing eco-query-failing $(if $(wildcard tests/cases/eco_$(ECO_NAME)_timing.tcl),eco-timing-failing)
	$(ECO_MAKE) $(ECO_PNR)/12_eco.gds pnr-fill PNR_FILL_OPTIONS="-rd front_end_from=$(ECO_PNR)/12_base_fill.gds"
	$(ECO_MAKE) pnr-rules pnr-clocks pnr-spares pnr-fill-check front-end-check front-end-check-failing
	$(ECO_MAKE) scan-shift reset-x SCAN_NETLIST=$(ECO_PNR)/12_eco.v
	$(ECO_MAKE) equiv EQUIV_NETLIST=$(ECO_DIR)/synth/swath_deskew.v EQUIV_DIR=$(ECO_DIR)/equiv
	$(ECO_MAKE) eco-equiv-layout

eco: eco-variant
	signoff run signoff/$(TOP)_eco_$(ECO_NAME).toml -D eco=$(ECO_DIR) $(SIGNOFF_OPTIONS) --out $(ECO_DIR)/signoff
	signoff run signoff/$(TOP)_eco_$(ECO_NAME)_125.toml -D eco=$(ECO_DIR) $(SIGNOFF_OPTIONS) --out $(ECO_DIR)/signoff_125

.PHONY: eco eco-front eco-variant eco-bench $(addprefix eco-,$(ECO_NAMES))

# Continuous integration: sources, placement, equivalence, early sign-off
ci: check-sources place equiv-placed equiv-placed-failing early scan-shift scan-shift-failing reset-x reset-x-failing \
	reset-random reset-random-failing reset-random-1024x64 reset-random-1024x64-failing bench-failing bench-clock-start \
	bench-loop-gates bench-loop-gates-125 bench-deep-starts bench-organizations proofs proofs-failing proofs-1024x64 \
	proofs-1024x64-failing

.PHONY: scan-shift scan-shift-failing reset-x reset-x-rtl reset-x-netlist reset-x-failing
.PHONY: signoff-own handoff signoff abstract-check abstract-check-failing
.PHONY: all bench readme-picture place check-sources equiv-placed equiv-placed-failing early ci FORCE

# Power of a sign-off run by unit and class, from its instance table and the routed layout:
# make power-breakdown POWER_SIGNOFF=DIR PNR_DIR=DIR, with the failing case's log in POWER_DIR
POWER_SIGNOFF ?= $(VIEW_SIGNOFF)
POWER_DIR ?= build/power
POWER_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(PNR_MACRO)_typ_1p20V_25C.lib
POWER_CASE ?= tests/cases/power_unplaced_instance.py
POWER_BREAKDOWN = python3 flow/power_breakdown.py --instances $(POWER_SIGNOFF)/power/instances.tsv \
	--report $(POWER_SIGNOFF)/report.json --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	--def $(PNR_DIR)/12_eco.def --liberty $(POWER_LIBERTY)

power-breakdown:
	$(POWER_BREAKDOWN)

# A table row that the layout lacks, which the breakdown must refuse
power-breakdown-failing:
	@mkdir -p $(POWER_DIR)
	! $(POWER_BREAKDOWN) --edit $(POWER_CASE) > $(POWER_DIR)/breakdown_failing.log 2>&1
	grep "^power breakdown: FAIL: spare_99_nand0 (sg13g2_nand2_1) of the table is not in the layout" $(POWER_DIR)/breakdown_failing.log

# Macro clock energy weighed by the enable states that occur, against the grade's power goal in the
# limits: make macro-state-power POWER_SIGNOFF=DIR POWER_GRADE=125
POWER_GRADE ?= 115
POWER_LIMITS = signoff/$(DESIGN)$(if $(filter 125,$(POWER_GRADE)),_125).limits.toml
POWER_GOAL = $(shell python3 -c "import tomllib; print(*[goal['max'] for goal in \
	tomllib.load(open('$(POWER_LIMITS)', 'rb'))['goal'] if goal['figure'] == 'power_mw'])")
MACRO_STATE_CASE ?= tests/cases/macro_state_read_with_write.py
MACRO_STATE_POWER = python3 flow/macro_state_power.py --signoff $(POWER_SIGNOFF) --liberty $(filter %/$(PNR_MACRO)_typ_1p20V_25C.lib,$(POWER_LIBERTY)) \
	--goal $(POWER_GOAL)

macro-state-power: flow/macro_state_power.py
	$(if $(POWER_GOAL),,$(error no power goal in $(POWER_LIMITS)))
	$(MACRO_STATE_POWER)

# A macro that reads in some of its write cycles, which the check must refuse
macro-state-power-failing: flow/macro_state_power.py $(MACRO_STATE_CASE)
	$(if $(POWER_GOAL),,$(error no power goal in $(POWER_LIMITS)))
	@mkdir -p $(POWER_DIR)
	! $(MACRO_STATE_POWER) --edit $(MACRO_STATE_CASE) > $(POWER_DIR)/macro_state_failing.log 2>&1
	grep "^macro state power: FAIL: .*u_macro: P(MEN) .* is below P(WEN) + P(REN) .*, so it reads and writes in one cycle" \
		$(POWER_DIR)/macro_state_failing.log

.PHONY: power-breakdown power-breakdown-failing macro-state-power macro-state-power-failing

# Liberty table lookup of a cell arc, and its failing case, a pin and an arc that the cell lacks
LIBERTY_ARC_DIR ?= build/liberty_arc
LIBERTY_ARC_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIBERTY_ARC_CASE ?= tests/cases/liberty_arc_missing.txt

liberty-arc-failing: flow/liberty_arc.py $(LIBERTY_ARC_CASE)
	mkdir -p $(LIBERTY_ARC_DIR)
	! python3 flow/liberty_arc.py $(LIBERTY_ARC_LIB) --lookups $(LIBERTY_ARC_CASE) > $(LIBERTY_ARC_DIR)/failing.log 2>&1
	grep -q "^liberty arc: FAIL: sg13g2_a221oi_1 D1 rise to Y .*: sg13g2_a221oi_1 has no pin D1" $(LIBERTY_ARC_DIR)/failing.log
	grep -q "^liberty arc: FAIL: sg13g2_a221oi_1 B1 rise to A1 .*: sg13g2_a221oi_1 has no arc from B1 to A1" $(LIBERTY_ARC_DIR)/failing.log
	grep -q "^liberty arc: 2 of 3 lookups failed" $(LIBERTY_ARC_DIR)/failing.log

.PHONY: liberty-arc-failing
