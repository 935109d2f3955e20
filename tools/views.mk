# Hand-off views of the final layout, on the place-and-route tool

VIEW_DIR ?= build/views
VIEW_STAGE ?= 12_eco
VIEW_SESSIONS ?= func:slow func:typical func:fast shift:slow shift:fast
VIEW_INPUTS = $(PNR_DIR)/$(VIEW_STAGE).odb flow/views.tcl flow/settings.tcl flow/load.tcl $(wildcard constraints/*.sdc)

# One session a mode and corner, so that each timing model has its own corner's delays
$(VIEW_DIR)/swath_deskew_slow.lib: $(VIEW_INPUTS)
	mkdir -p $(VIEW_DIR)
	for session in $(VIEW_SESSIONS); do \
		mode=$${session%%:*}; corner=$${session##*:}; \
		$(PNR_ENV) PNR_SDC=constraints/swath_deskew_$$mode.sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner \
		VIEW_DIR=$(VIEW_DIR) VIEW_STAGE=$(VIEW_STAGE) taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) -threads $(PNR_THREADS) \
		-no_splash -log $(VIEW_DIR)/views_$${mode}_$$corner.log -exit flow/views.tcl || exit 1; \
	done

$(VIEW_DIR)/swath_deskew.gds: $(PNR_FILL_DIR)/$(VIEW_STAGE)_fill.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

views: $(VIEW_DIR)/swath_deskew_slow.lib $(VIEW_DIR)/swath_deskew.gds

.PHONY: views

# Own check of the hand-off constraints on the hand-off netlist, and its failing case, which must miss
VIEW_CHECK_CASE ?= tests/cases/views_stale_reference.sdc
VIEW_CHECK_RUN = $(PNR_ENV) VIEW_DIR=$(VIEW_DIR) taskset -c $(PNR_PLACE_CORES) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash

views-check: $(VIEW_DIR)/swath_deskew_slow.lib flow/check_views.tcl
	$(VIEW_CHECK_RUN) -log $(VIEW_DIR)/check_views.log -exit flow/check_views.tcl

views-check-failing: $(VIEW_DIR)/swath_deskew_slow.lib flow/check_views.tcl $(VIEW_CHECK_CASE)
	! VIEW_CHECK_EDIT=$(VIEW_CHECK_CASE) $(VIEW_CHECK_RUN) -log $(VIEW_DIR)/check_views_failing.log -exit flow/check_views.tcl
	grep -q "STA-0130" $(VIEW_DIR)/check_views_failing.log

# One chip wire routed along a reserved track over the abstract
views-route: $(VIEW_DIR)/swath_deskew_slow.lib flow/route_abstract.tcl
	$(VIEW_CHECK_RUN) -log $(VIEW_DIR)/route_abstract.log -exit flow/route_abstract.tcl

.PHONY: views-check views-check-failing views-route
