# Hand-off views of the final layout, on the place-and-route tool

# A derivative's views carry its design name and lie in folders of their own, so that both products' views
# can stand side by side. Only the eight-macro block has the 125 MHz grade.
VIEW_NAME := $(DESIGN)
VIEW_PRODUCT := $(patsubst $(TOP)%,%,$(DESIGN))
VIEW_GRADES ?= $(if $(VIEW_PRODUCT),115,115 125)
VIEW_DIR ?= build/views$(VIEW_PRODUCT)
VIEW_WORK ?= $(PNR_DIR)/views
VIEW_STAGE ?= 12_eco
VIEW_SIGNOFF ?= build/signoff$(VIEW_PRODUCT)
VIEW_SIGNOFF_125 ?= build/signoff_125
VIEW_SESSIONS ?= func:slow:slow_1p08V_125C func:typical:typ_1p20V_25C func:fast:fast_1p32V_m40C \
	$(if $(filter 125,$(VIEW_GRADES)),func_125:slow:slow_1p08V_125C func_125:typical:typ_1p20V_25C \
	func_125:fast:fast_1p32V_m40C) shift:slow:slow_1p08V_125C shift:fast:fast_1p32V_m40C
VIEW_MODES = $(sort $(foreach session,$(VIEW_SESSIONS),$(firstword $(subst :, ,$(session)))))
VIEW_HOOK ?= tools/views_hook.tcl
VIEW_REPORTS = $(VIEW_SIGNOFF)/report.json $(if $(filter 125,$(VIEW_GRADES)),$(VIEW_SIGNOFF_125)/report.json)
VIEW_INPUTS = $(PNR_DIR)/$(VIEW_STAGE).odb $(VIEW_REPORTS) flow/views.tcl flow/settings.tcl flow/load.tcl $(VIEW_HOOK) \
	$(wildcard constraints/*.sdc) $(PNR_SETTINGS)

# The views take the parasitics of sign-off's run on the same layout, so sign-off runs first
$(VIEW_REPORTS):
	@echo "FAIL: no sign-off run in $(dir $@), whose parasitics the views take: run sign-off on the layout first"
	@exit 1

# One session a mode and corner, so that each timing model has its own corner's delays. The 125 MHz
# functional sessions follow the 115 MHz ones, whose models they must equal, and take the 125 MHz
# sign-off's parasitics.
$(VIEW_DIR)/$(VIEW_NAME)_slow.lib: $(VIEW_INPUTS)
	mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	for session in $(VIEW_SESSIONS); do \
		mode=$$(echo $$session | cut -d: -f1); corner=$$(echo $$session | cut -d: -f2); \
		signoff_corner=$$(echo $$session | cut -d: -f3); \
		signoff=$(VIEW_SIGNOFF); [ $$mode != func_125 ] || signoff=$(VIEW_SIGNOFF_125); \
		$(PNR_ENV) PNR_SDC=constraints/swath_deskew_$$mode.sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner \
		VIEW_SIGNOFF=$$signoff VIEW_SIGNOFF_CORNER=$$signoff_corner VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) \
		VIEW_NAME=$(VIEW_NAME) VIEW_STAGE=$(VIEW_STAGE) VIEW_HOOK=$(VIEW_HOOK) \
		taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) -threads $(PNR_THREADS) \
		-no_splash -log $(VIEW_DIR)/views_$${mode}_$$corner.log -exit flow/views.tcl || exit 1; \
	done

$(VIEW_DIR)/$(VIEW_NAME).gds: $(PNR_FILL_DIR)/$(VIEW_STAGE)_fill.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

views: $(VIEW_DIR)/$(VIEW_NAME)_slow.lib $(VIEW_DIR)/$(VIEW_NAME).gds

.PHONY: views

# Own check of the hand-off constraints on the hand-off netlist, and its failing case, which must miss
VIEW_CHECK_CASE ?= tests/cases/views_stale_reference.sdc
VIEW_CHECK_RUN = $(PNR_ENV) VIEW_DIR=$(VIEW_DIR) VIEW_NAME=$(VIEW_NAME) VIEW_MODES="$(VIEW_MODES)" \
	taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash

views-check: $(VIEW_DIR)/$(VIEW_NAME)_slow.lib flow/check_views.tcl
	$(VIEW_CHECK_RUN) -log $(VIEW_DIR)/check_views.log -exit flow/check_views.tcl

views-check-failing: $(VIEW_DIR)/$(VIEW_NAME)_slow.lib flow/check_views.tcl $(VIEW_CHECK_CASE)
	! VIEW_CHECK_EDIT=$(VIEW_CHECK_CASE) $(VIEW_CHECK_RUN) -log $(VIEW_DIR)/check_views_failing.log -exit flow/check_views.tcl
	grep -q "STA-0130" $(VIEW_DIR)/check_views_failing.log

# One chip wire routed along a reserved track over the abstract
views-route: $(VIEW_DIR)/$(VIEW_NAME)_slow.lib flow/route_abstract.tcl
	$(VIEW_CHECK_RUN) -log $(VIEW_DIR)/route_abstract.log -exit flow/route_abstract.tcl

.PHONY: views-check views-check-failing views-route

# Timing models of a 125 MHz grade whose constraints change them, which the views must refuse. The session
# writes into a folder of its own, beside a copy of the slow model, so that the delivered views stay.
VIEW_GRADE_CASE ?= tests/cases/views_grade_uncertainty.sdc
VIEW_GRADE_DIR = $(VIEW_WORK)/grade_failing

views-grade-failing: $(VIEW_DIR)/$(VIEW_NAME)_slow.lib flow/views.tcl $(VIEW_GRADE_CASE)
	$(if $(filter 125,$(VIEW_GRADES)),,$(error $(DESIGN) has no 125 MHz grade, so it has no 125 MHz models to refuse))
	rm -rf $(VIEW_GRADE_DIR) && mkdir -p $(VIEW_GRADE_DIR)
	cp $(VIEW_DIR)/$(VIEW_NAME)_slow.lib $(VIEW_GRADE_DIR)
	! $(PNR_ENV) PNR_SDC=$(VIEW_GRADE_CASE) VIEW_MODE=func_125 VIEW_CORNER=slow VIEW_SIGNOFF=$(VIEW_SIGNOFF_125) \
		VIEW_SIGNOFF_CORNER=slow_1p08V_125C VIEW_DIR=$(VIEW_GRADE_DIR) VIEW_WORK=$(VIEW_GRADE_DIR) VIEW_STAGE=$(VIEW_STAGE) \
		VIEW_NAME=$(VIEW_NAME) VIEW_HOOK=$(VIEW_HOOK) taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash \
		-log $(VIEW_DIR)/views_grade_failing.log -exit flow/views.tcl > /dev/null
	grep "^FAIL: the 125 MHz model at slow differs" $(VIEW_DIR)/views_grade_failing.log

.PHONY: views-grade-failing

# Each timing model against the port timing of every grade's sign-off of the same layout, and the failing
# case of a model compared at another corner, which must miss at each grade. Sign-off's port slacks are timed
# again on its own layout, parasitics and resolved constraints by OpenROAD, which sign-off runs, because
# the place-and-route tool counts an output budget's reference register from the other edge.
COMPARE_VIEWS ?= $(VIEW_DIR)
COMPARE_GRADES ?= 115:$(VIEW_SIGNOFF) $(if $(filter 125,$(VIEW_GRADES)),125:$(VIEW_SIGNOFF_125))
COMPARE_DIR ?= build/views_compare$(VIEW_PRODUCT)
COMPARE_SESSIONS ?= $(filter-out func_125:%,$(VIEW_SESSIONS))
COMPARE_BOUND ?= 0.010
COMPARE_FAILING_SESSIONS ?= func:fast:slow_1p08V_125C
COMPARE_SCRIPTS = flow/signoff_ports.tcl flow/compare_models.tcl flow/compare_models.py

views-compare: $(COMPARE_SCRIPTS)
	mkdir -p $(COMPARE_DIR)
	status=0; for entry in $(COMPARE_GRADES); do \
		grade=$${entry%%:*}; signoff=$${entry#*:}; \
		for session in $(COMPARE_SESSIONS); do \
			mode=$$(echo $$session | cut -d: -f1); corner=$$(echo $$session | cut -d: -f2); signoff_corner=$$(echo $$session | cut -d: -f3); \
			model=$(COMPARE_VIEWS)/$(VIEW_NAME)_$$corner.lib; [ $$mode = func ] || model=$(COMPARE_VIEWS)/$(VIEW_NAME)_$${mode}_$$corner.lib; \
			work=$(COMPARE_DIR)/$$grade/$${mode}_$$corner; rm -rf $$work; mkdir -p $$work; \
			echo "views compare: $$grade MHz $$mode $$corner, sign-off ports at $$signoff_corner in $$signoff"; \
			COMPARE_SIGNOFF=$$signoff COMPARE_MODE=$$mode COMPARE_CORNER=$$signoff_corner COMPARE_WORK=$$work \
			taskset -c $(PNR_PLACE_CORES) openroad -threads $(PNR_THREADS) -no_splash -exit flow/signoff_ports.tcl \
			> $$work/signoff_ports.log 2>&1 || { grep "^FAIL\|^Error" $$work/signoff_ports.log; status=1; continue; }; \
			echo "views compare: $$grade MHz $$mode $$corner, $$model in a small top"; \
			COMPARE_MODEL=$$model COMPARE_WORK=$$work taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash \
			-log $$work/model_ports.log -exit flow/compare_models.tcl > /dev/null 2>&1 || { grep "^FAIL\|^Error" $$work/model_ports.log; status=1; }; \
		done; \
		python3 flow/compare_models.py --views $(COMPARE_VIEWS) --name $(VIEW_NAME) --signoff $$signoff --grade $$grade \
			--work $(COMPARE_DIR)/$$grade \
			--sessions "$(COMPARE_SESSIONS)" --bound $(COMPARE_BOUND) > $(COMPARE_DIR)/$$grade/compare.log 2>&1 || status=1; \
		cat $(COMPARE_DIR)/$$grade/compare.log; \
	done; exit $$status

views-compare-failing: $(COMPARE_SCRIPTS)
	mkdir -p $(COMPARE_DIR)/failing
	! $(call logged,$(MAKE) --no-print-directory views-compare COMPARE_DIR=$(COMPARE_DIR)/failing \
		COMPARE_SESSIONS=$(COMPARE_FAILING_SESSIONS),$(COMPARE_DIR)/failing.log)
	for grade in $(foreach entry,$(COMPARE_GRADES),$(firstword $(subst :, ,$(entry)))); do \
		grep "^FAIL: $$grade MHz func fast: the model is characterized at 1.32 V" $(COMPARE_DIR)/failing.log && \
		grep -m 1 "^FAIL: $$grade MHz func fast: .* ps$$" $(COMPARE_DIR)/failing.log || exit 1; \
	done

.PHONY: views-compare views-compare-failing
