# Hand-off views of the final layout, on the place-and-route tool

VIEW_DIR ?= build/views
VIEW_STAGE ?= 12_eco
VIEW_CORNERS ?= slow typ fast
VIEW_SDC ?= constraints/swath_deskew_func.sdc
VIEW_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# One session a corner, so that each timing model has its own corner's delays
$(VIEW_DIR)/swath_deskew_slow.lib: $(PNR_DIR)/$(VIEW_STAGE).odb flow/views.tcl
	mkdir -p $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
		$(PNR_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_STAGE=$(VIEW_STAGE) VIEW_SDC=$(VIEW_SDC) \
		VIEW_RCX_RULES=$(VIEW_RCX_RULES) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash \
		-log $(VIEW_DIR)/views_$$corner.log -exit flow/views.tcl || exit 1; \
	done

$(VIEW_DIR)/swath_deskew.gds: $(PNR_FILL_DIR)/$(VIEW_STAGE)_fill.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

views: $(VIEW_DIR)/swath_deskew_slow.lib $(VIEW_DIR)/swath_deskew.gds

.PHONY: views
