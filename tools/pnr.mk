# Layout stages on the place-and-route tool, through global placement

PNR_EXE ?= /usr/local/bin/laypnr
PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/swath_deskew.v
PNR_SDC ?= constraints/swath_deskew_flow.sdc
PNR_RTL ?= rtl
PNR_THREADS ?= 4
PNR_OUTLINE ?= sized
PNR_FAILING_CASE ?= tests/cases/placement_turned_macro.tcl

PNR_ENV = PDK_ROOT=$(PDK_ROOT) PNR_RESULTS=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
	PNR_RTL=$(PNR_RTL) PNR_THREADS=$(PNR_THREADS) PNR_OUTLINE=$(PNR_OUTLINE)
PNR_RUN = $(PNR_ENV) $(PNR_EXE) -threads $(PNR_THREADS) -no_splash
PNR_COMMON := flow/settings.tcl flow/load.tcl $(wildcard constraints/*.sdc)

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST)
	mkdir -p $(PNR_DIR)
	$(PNR_RUN) -log $(PNR_DIR)/1_floorplan.log -exit flow/floorplan.tcl

$(PNR_DIR)/2_scan_swap.odb: flow/scan_swap.tcl $(PNR_DIR)/1_floorplan.odb
	$(PNR_RUN) -log $(PNR_DIR)/2_scan_swap.log -exit flow/scan_swap.tcl

$(PNR_DIR)/3_rules.odb: flow/rules.tcl $(PNR_DIR)/2_scan_swap.odb
	$(PNR_RUN) -log $(PNR_DIR)/3_rules.log -exit flow/rules.tcl

$(PNR_DIR)/4_pins.odb: flow/pins.tcl $(PNR_DIR)/3_rules.odb
	$(PNR_RUN) -log $(PNR_DIR)/4_pins.log -exit flow/pins.tcl

$(PNR_DIR)/5_grid.odb: flow/grid.tcl $(PNR_DIR)/4_pins.odb
	$(PNR_RUN) -log $(PNR_DIR)/5_grid.log -exit flow/grid.tcl

$(PNR_DIR)/6_place.odb: flow/place.tcl $(PNR_DIR)/5_grid.odb
	$(PNR_RUN) -log $(PNR_DIR)/6_place.log -exit flow/place.tcl

$(PNR_DIR)/7_scan.odb: flow/scan_stitch.tcl $(PNR_DIR)/6_place.odb
	$(PNR_RUN) -log $(PNR_DIR)/7_scan.log -exit flow/scan_stitch.tcl

# Own placement check, and its failing case, which must miss
pnr-check: $(PNR_DIR)/7_scan.odb flow/check_placement.tcl
	$(PNR_RUN) -log $(PNR_DIR)/check_placement.log -exit flow/check_placement.tcl

pnr-check-failing: $(PNR_DIR)/7_scan.odb flow/check_placement.tcl $(PNR_FAILING_CASE)
	! PNR_CHECK_EDIT=$(PNR_FAILING_CASE) $(PNR_RUN) -log $(PNR_DIR)/check_failing.log -exit flow/check_placement.tcl

# Picture of the placement, drawn by OpenROAD from the DEF
$(PNR_DIR)/place.png: $(PNR_DIR)/7_scan.odb flow/picture.tcl
	mkdir -p $(PNR_DIR)/runtime
	chmod 700 $(PNR_DIR)/runtime
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(PNR_DIR))/runtime PDK_ROOT=$(PDK_ROOT) \
		PNR_RESULTS=$(PNR_DIR) PNR_RTL=$(PNR_RTL) PICTURE_DEF=$(PNR_DIR)/7_scan.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2.0 \
		openroad -no_splash -threads $(PNR_THREADS) -exit flow/picture.tcl

pnr-floorplan: $(PNR_DIR)/5_grid.odb
pnr-place: $(PNR_DIR)/7_scan.odb
pnr-picture: $(PNR_DIR)/place.png

.PHONY: pnr-floorplan pnr-place pnr-check pnr-check-failing pnr-picture
