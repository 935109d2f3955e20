# Tool commands

PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# Sources, package first
RTL_PACKAGE := rtl/swath_deskew_pkg.sv
RTL_SOURCES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

# Simulator: $(SIMULATE) -f FILES --top TOP --seed N, and the testbench, which takes its run's plusargs
SIMULATE := poppy sim --threads 4
VERILATE := poppy verilate
SIMULATE_BENCH = $(SIMULATE) -f tb/swath_deskew.f model/swath_deskew_model.sv tb/swath_deskew_tb.sv --top swath_deskew_tb

# Place and route, which takes OpenROAD's command line and Tcl (OPENROAD_EXE for the stock flow)
PNR_EXE ?= /usr/local/bin/laypnr

# Keep a log beside each result and fail with the tool, not with tee
logged = bash -o pipefail -c '$(1) 2>&1 | tee $(2)'

# Synthesis of the block from the layout constraints, with clock gates inferred from the enables of every
# register but those listed
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/swath_deskew.v
SYNTH_SDC ?= constraints/swath_deskew_flow.sdc
SYNTH_GATING ?= flow/ungated_registers.txt
SYNTH_SRAM ?= RM_IHPSG13_1P_512x64_c2_bm_bist

synth: $(SYNTH_NETLIST)

STAMP_INPUTS_synth = tools/synth.tcl tools/unit_area.tcl $(RTL_SOURCES) $(wildcard constraints/*.sdc) $(SYNTH_SDC) $(SYNTH_GATING)

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(SYNTH_DIR)
	$(call logged,SYNTH_CLOCK_GATING=$(SYNTH_GATING) SYNTH_SRAM=$(SYNTH_SRAM) gatesyn tools/synth.tcl swath_deskew $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_SOURCES),$(SYNTH_DIR)/synth.log)
	$(call logged,tclsh tools/unit_area.tcl $(SYNTH_DIR)/swath_deskew.cells.txt swath_deskew,$(SYNTH_DIR)/swath_deskew.units.txt)

# Synthesis of one unit alone at the layout's period: make synth-unit UNIT=deskew_front [UNIT_PERIOD=8.695]
UNIT ?= deskew_front
UNIT_DIR = $(SYNTH_DIR)/units/$(UNIT)
UNIT_PERIOD ?= 8.000

synth-unit:
	mkdir -p $(UNIT_DIR)
	$(call logged,SYNTH_SRAM=$(SYNTH_SRAM) gatesyn tools/synth.tcl $(UNIT) $(UNIT_DIR) $(UNIT_PERIOD) $(RTL_SOURCES),$(UNIT_DIR)/synth.log)
	$(call logged,tclsh tools/unit_area.tcl $(UNIT_DIR)/$(UNIT).cells.txt $(UNIT),$(UNIT_DIR)/$(UNIT).units.txt)

# Equivalence with the RTL, of the synthesized netlist or of another one: make equiv EQUIV_NETLIST=NET EQUIV_DIR=DIR
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_HINTS ?= $(SYNTH_DIR)/hints

equiv: $(EQUIV_NETLIST)
	$(call logged,SYNTH_SRAM=$(SYNTH_SRAM) tclsh tools/equiv.tcl swath_deskew $(EQUIV_NETLIST) $(EQUIV_HINTS) $(EQUIV_DIR) $(RTL_SOURCES),$(EQUIV_DIR).log)

# Equivalence of a layout netlist with the synthesized one, which make equiv proves equal to the RTL:
# make equiv-netlists EQUIV_NETLIST=NET EQUIV_DIR=DIR
EQUIV_REFERENCE ?= $(SYNTH_NETLIST)

equiv-netlists: $(EQUIV_REFERENCE) $(EQUIV_NETLIST)
	$(call logged,SYNTH_SRAM=$(SYNTH_SRAM) tclsh tools/equiv_netlists.tcl swath_deskew $(EQUIV_REFERENCE) $(EQUIV_NETLIST) $(EQUIV_DIR) $(EQUIV_HINTS),$(EQUIV_DIR).log)

# The gate groups netlist with one clock gate's enable moved to another word's or inverted, each of which the job
# must fail on and name that gate: make equiv-failing SYNTH_DIR=DIR EQUIV_FAILING_DIR=DIR
EQUIV_GROUPS ?= $(SYNTH_DIR)/swath_deskew_groups.v
EQUIV_FAILING_DIR ?= $(SYNTH_DIR)/equiv_failing
EQUIV_FAILING_GATE := u_front.u_control.row_offset_gate_0

equiv-failing: equiv-gate-moved-failing equiv-gate-inverted-failing

equiv-gate-moved-failing equiv-gate-inverted-failing: equiv-gate-%-failing:
	@test -f $(EQUIV_GROUPS) || { echo "equiv failing: no netlist $(EQUIV_GROUPS)"; exit 1; }
	@mkdir -p $(EQUIV_FAILING_DIR)
	python3 tests/cases/clock_gate_enable_wrong.py $* $(EQUIV_GROUPS) $(EQUIV_FAILING_DIR)/$*.v $(EQUIV_FAILING_GATE)
	! $(call logged,tclsh tools/equiv.tcl swath_deskew $(EQUIV_FAILING_DIR)/$*.v $(EQUIV_HINTS) $(EQUIV_FAILING_DIR)/$* \
		$(RTL_SOURCES),$(EQUIV_FAILING_DIR)/$*.log)
	grep -q "Verdict: INCONCLUSIVE (exit 2)" $(EQUIV_FAILING_DIR)/$*.log
	grep -q "diagnosis: suspect: $(EQUIV_FAILING_GATE) (sg13g2_slgcp_1)" $(EQUIV_FAILING_DIR)/$*.log
	@echo "equiv case $*: the job failed and named $(EQUIV_FAILING_GATE)"

.PHONY: equiv-failing equiv-gate-moved-failing equiv-gate-inverted-failing

# The layout netlist with one clock gate's enable inverted, which the proof against synthesis must fail on:
# make equiv-netlists-failing EQUIV_NETLIST=NET EQUIV_FAILING_DIR=DIR
equiv-netlists-failing: $(EQUIV_REFERENCE) $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_FAILING_DIR)
	python3 tests/cases/clock_gate_enable_wrong.py inverted $(EQUIV_NETLIST) $(EQUIV_FAILING_DIR)/netlists_inverted.v \
		$(EQUIV_FAILING_GATE)
	! $(call logged,tclsh tools/equiv_netlists.tcl swath_deskew $(EQUIV_REFERENCE) $(EQUIV_FAILING_DIR)/netlists_inverted.v \
		$(EQUIV_FAILING_DIR)/netlists_inverted $(EQUIV_HINTS),$(EQUIV_FAILING_DIR)/netlists_inverted.log)
	grep -q "Verdict: \(NOT EQUIVALENT\|INCONCLUSIVE\)" $(EQUIV_FAILING_DIR)/netlists_inverted.log
	@echo "equiv netlists case: the proof failed on the inverted enable of $(EQUIV_FAILING_GATE)"

.PHONY: equiv-netlists-failing

.PHONY: synth synth-unit equiv equiv-netlists

# A row loop's centre gate held open, which changes no output, proved equal to the unchanged RTL: make
# equiv-centre-gate-open, in a folder of its own. The netlist of the patched RTL is taken as built, so
# that the proof's reference stays the unchanged RTL.
CENTRE_GATE_DIR ?= build/centre_gate_open
CENTRE_GATE_RTL = $(patsubst rtl/%,$(CENTRE_GATE_DIR)/rtl/%,$(RTL_SOURCES))

equiv-centre-gate-open: tests/cases/loop_centre_gate_open.patch
	rm -rf $(CENTRE_GATE_DIR)/rtl && mkdir -p $(CENTRE_GATE_DIR)
	cp -r rtl $(CENTRE_GATE_DIR)/rtl
	patch -p1 -d $(CENTRE_GATE_DIR) -i $(abspath tests/cases/loop_centre_gate_open.patch)
	$(MAKE) synth gate-groups SYNTH_DIR=$(CENTRE_GATE_DIR)/synth STAMPS=$(CENTRE_GATE_DIR)/stamps \
		PNR_DIR=$(CENTRE_GATE_DIR)/pnr RTL_SOURCES="$(CENTRE_GATE_RTL)"
	$(MAKE) equiv EQUIV_NETLIST=$(CENTRE_GATE_DIR)/synth/swath_deskew_groups.v EQUIV_HINTS=$(CENTRE_GATE_DIR)/synth/hints \
		EQUIV_DIR=$(CENTRE_GATE_DIR)/equiv -o $(CENTRE_GATE_DIR)/synth/swath_deskew_groups.v

.PHONY: equiv-centre-gate-open
