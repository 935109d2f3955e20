# Simulator commands for the scan and reset checks

# Simulate with the kit's cell and SRAM models, whose timing blocks are left out so that a netlist runs from X
SIMULATE_UNTIMED := poppy sim --threads 4 -nospecify

# Resets from a random start state of the block, each reset alone and both together
# The block's own assertions hold only from a reset on, and the random state runs before the reset, so they are dropped.
RESET_RANDOM_DIR := build/reset_random
RESET_RANDOM_SEEDS := 1 2 3 4 5 6
SIMULATE_RANDOM_START = $(SIMULATE) --two-state=random:$$seed --two-state-module swath_deskew --two-state-no-assert \
	-f tb/swath_deskew.f tests/reset_random_tb.sv --top reset_random_tb --seed $$seed

reset-random:
	@mkdir -p $(RESET_RANDOM_DIR)
	@for kind in core ring both; do for seed in $(RESET_RANDOM_SEEDS); do \
		log=$(RESET_RANDOM_DIR)/$$kind.$$seed.log; \
		$(SIMULATE_RANDOM_START) +reset=$$kind > $$log 2>&1; status=$$?; \
		grep "^reset random: $$kind reset" $$log; \
		if [ $$status -ne 0 ] || ! grep -q "^reset random: PASS" $$log; then tail -20 $$log; exit 1; fi; \
	done; done

# The row offsets without their ring reset, which the random start check must find
reset-random-failing:
	@rm -rf $(RESET_RANDOM_DIR)/failing && mkdir -p $(RESET_RANDOM_DIR)/failing
	@cp -r rtl tb tests $(RESET_RANDOM_DIR)/failing/
	patch -p1 -d $(RESET_RANDOM_DIR)/failing -i $(abspath tests/cases/reset_random_offset.patch)
	cd $(RESET_RANDOM_DIR)/failing && seed=1 && ! $(SIMULATE_RANDOM_START) +reset=ring > reset_random.log 2>&1
	grep -q "^reset random: FAIL .*OFFSET" $(RESET_RANDOM_DIR)/failing/reset_random.log
	@echo "reset random: the offsets without their reset were found"

# The same resets on the derivative, whose REVISION holds base-layer release 4
RESET_RANDOM_1024X64_DIR := $(RESET_RANDOM_DIR)/1024x64
SIMULATE_RANDOM_START_1024X64 = $(SIMULATE) --two-state=random:$$seed --two-state-module swath_deskew --two-state-no-assert \
	-f designs/swath_deskew_1024x64.f tests/reset_random_tb.sv --top reset_random_tb --seed $$seed +release=4

reset-random-1024x64:
	@mkdir -p $(RESET_RANDOM_1024X64_DIR)
	@for kind in core ring both; do for seed in $(RESET_RANDOM_SEEDS); do \
		log=$(RESET_RANDOM_1024X64_DIR)/$$kind.$$seed.log; \
		$(SIMULATE_RANDOM_START_1024X64) +reset=$$kind > $$log 2>&1; status=$$?; \
		grep "^reset random: $$kind reset" $$log; \
		if [ $$status -ne 0 ] || ! grep -q "^reset random: PASS" $$log; then tail -20 $$log; exit 1; fi; \
	done; done

# The derivative's row offsets without their ring reset, which the check must find
reset-random-1024x64-failing:
	@rm -rf $(RESET_RANDOM_1024X64_DIR)/failing && mkdir -p $(RESET_RANDOM_1024X64_DIR)/failing
	@cp -r rtl designs tb tests $(RESET_RANDOM_1024X64_DIR)/failing/
	patch -p1 -d $(RESET_RANDOM_1024X64_DIR)/failing -i $(abspath tests/cases/reset_random_offset_1024x64.patch)
	cd $(RESET_RANDOM_1024X64_DIR)/failing && seed=1 && ! $(SIMULATE_RANDOM_START_1024X64) +reset=ring > reset_random.log 2>&1
	grep -q "^reset random: FAIL .*OFFSET" $(RESET_RANDOM_1024X64_DIR)/failing/reset_random.log
	@echo "reset random 1024x64: the offsets without their reset were found"

.PHONY: reset-random-1024x64 reset-random-1024x64-failing

# Every run of the design's bench at the 125 MHz grade's period, as sign-off's 125 MHz configuration runs it.
# The runs and their checks are the locked testbench's own, so no failing case goes with this target.
BENCH_125_PERIOD := 8.000
BENCH_125_DIR ?= build/bench_125

bench-125:
	@mkdir -p $(BENCH_125_DIR)
	@for run in $(BENCH_RUNS); do \
		echo "bench at $(BENCH_125_PERIOD) ns: $$run"; \
		log=$(BENCH_125_DIR)/bench_$$run.log; \
		$(SIMULATE_BENCH) $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_125_PERIOD) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		tail -1 $$log; \
		[ "$$(tail -1 $$log)" = "BENCH PASS" ] || exit 1; \
	done

.PHONY: bench-125

# Bench runs on a patched copy of the sources, each of which must fail with its own message
BENCH_CASES_DIR := build/bench_cases

define bench_failing
	@rm -rf $(BENCH_CASES_DIR)/$(1) && mkdir -p $(BENCH_CASES_DIR)/$(1)
	@cp -r rtl model tb $(BENCH_CASES_DIR)/$(1)/
	$(if $(2),patch -p1 -d $(BENCH_CASES_DIR)/$(1) -i $(abspath $(2)))
	cd $(BENCH_CASES_DIR)/$(1) && ! $(SIMULATE_BENCH) $(3) +period_ns=8.695 > bench.log 2>&1
	grep -q "$(4)" $(BENCH_CASES_DIR)/$(1)/bench.log
	@echo "bench case $(1): failed as it must"
endef

bench-failing: bench-refresh-failing bench-reset-zero-failing bench-resend-failing bench-restart-failing \
	bench-history-failing bench-speed-limit-failing

bench-refresh-failing:
	$(call bench_failing,refresh,tests/cases/status_load_stuck.patch,+run=drop,did not hold 170 to 410 ns before)

bench-reset-zero-failing:
	$(call bench_failing,reset_zero,tests/cases/status_copy_kept_in_core_reset.patch,+run=ring,in a core reset)

bench-resend-failing:
	$(call bench_failing,resend,tests/cases/config_no_resend.patch,+run=reset,MISMATCH reset cycle)

bench-restart-failing:
	$(call bench_failing,restart,tests/cases/preset_not_cancelled.patch,+run=alternate,MISMATCH alternate cycle)

bench-history-failing:
	$(call bench_failing,history,tests/cases/history_cleared_model.patch,+run=short,MISMATCH short)

# A mirror at 0.995 pitch per column raised by 0.5% at a tick, above the accepted speed
bench-speed-limit-failing:
	$(call bench_failing,speed_limit,,+run=speed_change +limit_speed=0.995,full sweep tag 49)

.PHONY: reset-random reset-random-failing bench-failing bench-refresh-failing bench-reset-zero-failing
.PHONY: bench-resend-failing bench-restart-failing bench-history-failing bench-speed-limit-failing

# Enable duty of the register groups in the sustained run, with the counters bound into the unchanged testbench.
# A derivative names its own counters, sources and run in its make include.
DUTY_DIR ?= build/power
DUTY_COUNTERS ?= tb/enable_duty.sv
DUTY_SIMULATE_BENCH ?= $(SIMULATE_BENCH)
DUTY_RUN ?= +run=sustained

enable-duty:
	@mkdir -p $(DUTY_DIR)
	$(DUTY_SIMULATE_BENCH) $(DUTY_COUNTERS) $(DUTY_RUN) +period_ns=8.695 > $(DUTY_DIR)/enable_duty.log 2>&1 \
		|| { tail -20 $(DUTY_DIR)/enable_duty.log; exit 1; }
	grep -q "^BENCH PASS" $(DUTY_DIR)/enable_duty.log
	@grep "^duty:" $(DUTY_DIR)/enable_duty.log

# The other memory organization's counters, which name a swath buffer level that these sources lack and
# must not build
DUTY_OTHER_COUNTERS ?= tests/four_macro/enable_duty.sv
DUTY_OTHER_LEVEL ?= g_lane

enable-duty-failing:
	@mkdir -p $(DUTY_DIR)
	! $(DUTY_SIMULATE_BENCH) $(DUTY_OTHER_COUNTERS) $(DUTY_RUN) +period_ns=8.695 > $(DUTY_DIR)/enable_duty_failing.log 2>&1
	grep "error: $(DUTY_OTHER_LEVEL) is not declared" $(DUTY_DIR)/enable_duty_failing.log

.PHONY: enable-duty enable-duty-failing

# Registers that must hold while their load enable is low, each loaded wrongly in a copy of the RTL,
# and the stall run without its last-word stalls
bench-failing: bench-committed-failing bench-offsets-failing bench-reciprocal-failing bench-tracker-failing \
	bench-queue-take-failing bench-queue-head-failing bench-stall-cover-failing

bench-committed-failing:
	$(call bench_failing,committed,tests/cases/config_committed_reload.patch,+run=short,MISMATCH short cycle [0-9]*: pixel_valid 0. model 1)

bench-offsets-failing:
	$(call bench_failing,offsets,tests/cases/offset_staged_on_column.patch,+run=alternate,MISMATCH alternate cycle [0-9]*: head .*model line 92 word 0 )

bench-reciprocal-failing:
	$(call bench_failing,reciprocal,tests/cases/reciprocal_loaded_early.patch,+run=speeds,MISMATCH speeds cycle [0-9]*: head .*model line 8 word 47 )

bench-tracker-failing:
	$(call bench_failing,tracker,tests/cases/tracker_numerator_on_rejected_tick.patch,+run=ticks,MISMATCH ticks cycle [0-9]*: head .*model line 8 word 26 )

bench-queue-take-failing:
	$(call bench_failing,queue_take,tests/cases/output_queue_take_ready_only.patch,+run=stall +seed=2,MISMATCH stall cycle [0-9]*: pixel_valid 0. model 1)

bench-queue-head-failing:
	$(call bench_failing,queue_head,tests/cases/output_queue_head_in_stall.patch,+run=stall +seed=2,MISMATCH stall cycle [0-9]*: head .*model line 0 word 13 )

bench-stall-cover-failing:
	$(call bench_failing,stall_cover,tests/cases/stall_last_words_off.patch,+run=stall +seed=2,no last word of a forward line held for more cycles)

.PHONY: bench-committed-failing bench-offsets-failing bench-reciprocal-failing bench-tracker-failing
.PHONY: bench-queue-take-failing bench-queue-head-failing bench-stall-cover-failing

# The testbench's clocks must not fall at 0 ns. In a four-state simulator a clock that starts unknown and is
# set low falls there, so the stimulus draws random numbers before the first cycle and runs apart from Verilator.
bench-clock-start:
	@mkdir -p $(BENCH_CASES_DIR)/clock_start
	$(SIMULATE_BENCH) tests/cases/bench_clock_start_edge.sv +run=stall +seed=2 +period_ns=8.695 \
		> $(BENCH_CASES_DIR)/clock_start/bench.log 2>&1 || { grep "clock start" $(BENCH_CASES_DIR)/clock_start/bench.log; exit 1; }
	@grep "clock start" $(BENCH_CASES_DIR)/clock_start/bench.log

# The clocks declared without a start value, which the check must find
bench-failing: bench-clock-start-failing

bench-clock-start-failing:
	$(call bench_failing,clock_unset,tests/cases/bench_clocks_unset.patch,$(abspath tests/cases/bench_clock_start_edge.sv) +run=stall +seed=2,clock start: the stimulus drew random numbers)

.PHONY: bench-clock-start bench-clock-start-failing

# Gated clocks of the row loops and the sample history, bound into the testbench and held in every cycle of
# every run to the model's gate conditions
LOOP_GATES_DIR ?= build/loop_gates
LOOP_GATES_PERIOD ?= 8.695

bench-loop-gates:
	@mkdir -p $(LOOP_GATES_DIR)
	@failed=""; for run in $(BENCH_RUNS); do \
		log=$(LOOP_GATES_DIR)/bench_$$run.log; \
		$(SIMULATE_BENCH) tests/loop_gates.sv $$(echo $$run | tr ',' ' ') +period_ns=$(LOOP_GATES_PERIOD) > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "loop gates: $$run: pass"; \
		else echo "loop gates: $$run: FAIL"; grep -v "^PROGRESS" $$log | grep -m 4 "loop gates: "; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "loop gates: failed in$$failed"; exit 1; fi

# Row 5's centre gate held open, which changes no port and which the loop gate check must find
bench-failing: bench-loop-gates-failing

bench-loop-gates-failing:
	$(call bench_failing,loop_gates,tests/cases/loop_centre_gate_row_open.patch,$(abspath tests/loop_gates.sv) +run=sustained,loop gates: cycle [0-9]*: row 5 centre gate pulsed 1 times. the model's gate is closed)

# The row angle and reciprocal gates that the relief added, each held open and held shut
bench-failing: bench-row-angle-gate-open-failing bench-row-angle-gate-shut-failing \
	bench-reciprocal-gate-open-failing bench-reciprocal-gate-shut-failing

bench-row-angle-gate-open-failing:
	$(call bench_failing,row_angle_gate_open,tests/cases/loop_row_angle_gate_open.patch,$(abspath tests/loop_gates.sv) +run=sustained,loop gates: cycle [0-9]*: row 0 row angle gate pulsed 1 times)

bench-row-angle-gate-shut-failing:
	$(call bench_failing,row_angle_gate_shut,tests/cases/loop_row_angle_gate_shut.patch,$(abspath tests/loop_gates.sv) +run=sustained,loop gates: cycle [0-9]*: row 0 row angle gate pulsed 0 times)

bench-reciprocal-gate-open-failing:
	$(call bench_failing,reciprocal_gate_open,tests/cases/reciprocal_gate_open.patch,$(abspath tests/loop_gates.sv) +run=sustained,loop gates: cycle [0-9]*: lane 0 reciprocal gate pulsed 1 times)

bench-reciprocal-gate-shut-failing:
	$(call bench_failing,reciprocal_gate_shut,tests/cases/reciprocal_gate_shut.patch,$(abspath tests/loop_gates.sv) +run=sustained,loop gates: cycle [0-9]*: lane 0 reciprocal gate pulsed 0 times)

.PHONY: bench-loop-gates bench-loop-gates-failing bench-row-angle-gate-open-failing bench-row-angle-gate-shut-failing
.PHONY: bench-reciprocal-gate-open-failing bench-reciprocal-gate-shut-failing

# The same check at the 125 MHz grade's period
LOOP_GATES_125_DIR ?= build/loop_gates_125

bench-loop-gates-125:
	$(MAKE) --no-print-directory bench-loop-gates LOOP_GATES_PERIOD=$(BENCH_125_PERIOD) LOOP_GATES_DIR=$(LOOP_GATES_125_DIR)

.PHONY: bench-loop-gates-125

# The row angle registered without its reload after a row offset write, which a preset landing before the
# second column of a sweep that turned must find
bench-failing: bench-row-angle-failing

bench-row-angle-failing:
	$(call bench_failing,row_angle,tests/cases/row_angle_no_reload.patch,+run=speeds,MISMATCH speeds cycle [0-9]*: head .*model line 64 word 0 )

.PHONY: bench-row-angle-failing

# Sweeps that start deep inside the grid, with a column every 48 cycles, in a bench of their own held to the
# model, at both grades' periods
DEEP_STARTS_DIR ?= build/deep_starts
SIMULATE_DEEP_STARTS = $(SIMULATE) -f tb/swath_deskew.f model/swath_deskew_model.sv tests/deep_starts_tb.sv --top deep_starts_tb

bench-deep-starts:
	@mkdir -p $(DEEP_STARTS_DIR)
	@for period in 8.695 $(BENCH_125_PERIOD); do \
		log=$(DEEP_STARTS_DIR)/deep_starts_$$period.log; \
		$(SIMULATE_DEEP_STARTS) +period_ns=$$period > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep "^PROGRESS" $$log; \
		[ "$$(tail -1 $$log)" = "BENCH PASS" ] || exit 1; \
	done

# The RTL of bench-row-angle-failing, whose missing reload the deep starts must find in the first sweep
bench-failing: bench-deep-starts-failing

bench-deep-starts-failing:
	@rm -rf $(BENCH_CASES_DIR)/deep_starts && mkdir -p $(BENCH_CASES_DIR)/deep_starts/tests
	@cp -r rtl model tb $(BENCH_CASES_DIR)/deep_starts/
	@cp tests/deep_starts_tb.sv $(BENCH_CASES_DIR)/deep_starts/tests/
	patch -p1 -d $(BENCH_CASES_DIR)/deep_starts -i $(abspath tests/cases/row_angle_no_reload.patch)
	cd $(BENCH_CASES_DIR)/deep_starts && ! $(SIMULATE_DEEP_STARTS) +period_ns=8.695 > bench.log 2>&1
	grep -q "^MISMATCH deep_starts cycle [0-9]*: head .*model line 0 word " $(BENCH_CASES_DIR)/deep_starts/bench.log
	@echo "bench case deep_starts: failed as it must"

.PHONY: bench-deep-starts bench-deep-starts-failing

# Every run of both memory organizations at the functional period, in this simulator and in its Verilator mode,
# which sign-off's bench check runs. The derivative's runs are those of its design description, which pass
# +revision=40, and the eight-macro block runs with the testbench's default REVISION.
BENCH_ORGANIZATIONS_DIR ?= build/bench_organizations
BENCH_ORGANIZATIONS_PERIOD := 8.695
DERIVATIVE_DESIGN := designs/swath_deskew_1024x64.json
DERIVATIVE_FILES := designs/swath_deskew_1024x64.f
BENCH_1024X64_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(DERIVATIVE_DESIGN)'))['bench']['plusargs']))")
BENCH_BUILD_JOBS ?= 4
VERILATE_BENCH = $(VERILATE) --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_BUILD_JOBS)

BENCH_512X64_SOURCES = -f tb/swath_deskew.f model/swath_deskew_model.sv tb/swath_deskew_tb.sv
BENCH_1024X64_SOURCES = -f $(DERIVATIVE_FILES) model/swath_deskew_model.sv tb/swath_deskew_tb.sv
LOOP_GATES_1024X64_SOURCES = $(BENCH_1024X64_SOURCES) tests/loop_gates.sv
DEEP_STARTS_1024X64_SOURCES = -f $(DERIVATIVE_FILES) model/swath_deskew_model.sv tests/deep_starts_tb.sv

# Runs of one bench, each with its verdict and cycles: $(call bench_organization_runs,NAME,COMMAND,RUNS)
define bench_organization_runs
	@mkdir -p $(BENCH_ORGANIZATIONS_DIR)/$(1)
	@failed=""; for run in $(3); do \
		log=$(BENCH_ORGANIZATIONS_DIR)/$(1)/$$run.log; \
		$(2) $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_ORGANIZATIONS_PERIOD) > $$log 2>&1; status=$$?; \
		cycles=$$(sed -n 's/^PROGRESS [^:]*: \([0-9]*\) cycles, .*/\1/p' $$log | tail -1); \
		if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; \
		then echo "$(1): $$run: PASS, $$cycles cycles"; \
		else echo "$(1): $$run: FAIL"; grep -m 4 '^MISMATCH\|loop gates: \|rror' $$log; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): failed in$$failed"; exit 1; fi
endef

# Build a bench in Verilator as $(BENCH_ORGANIZATIONS_DIR)/NAME/obj/bench: $(call verilate_bench,NAME,SOURCES,TOP)
define verilate_bench
	@mkdir -p $(BENCH_ORGANIZATIONS_DIR)/$(1)
	@echo "$(1): building"
	$(VERILATE_BENCH) --top-module $(3) --Mdir $(BENCH_ORGANIZATIONS_DIR)/$(1)/obj -o bench $(2) \
		> $(BENCH_ORGANIZATIONS_DIR)/$(1)/build.log 2>&1 || { tail -20 $(BENCH_ORGANIZATIONS_DIR)/$(1)/build.log; exit 1; }
endef

bench-organizations-derivative:
	@test -f $(DERIVATIVE_FILES) || { echo "bench organizations: no file list $(DERIVATIVE_FILES)"; exit 1; }
	@echo "$(BENCH_1024X64_RUNS)" | grep -q '+revision=40' \
		|| { echo "bench organizations: the runs of $(DERIVATIVE_DESIGN) do not pass +revision=40"; exit 1; }

bench-organizations: bench-organizations-512x64 bench-organizations-1024x64

bench-organizations-512x64:
	$(call bench_organization_runs,512x64,$(SIMULATE) $(BENCH_512X64_SOURCES) --top swath_deskew_tb,$(BENCH_RUNS))
	$(call verilate_bench,512x64_verilator,$(BENCH_512X64_SOURCES),swath_deskew_tb)
	$(call bench_organization_runs,512x64_verilator,$(BENCH_ORGANIZATIONS_DIR)/512x64_verilator/obj/bench,$(BENCH_RUNS))

# The derivative's bench, its loop gate check and its deep start bench, which reads no REVISION
bench-organizations-1024x64: bench-organizations-derivative
	$(call bench_organization_runs,1024x64,$(SIMULATE) $(BENCH_1024X64_SOURCES) --top swath_deskew_tb,$(BENCH_1024X64_RUNS))
	$(call bench_organization_runs,1024x64_loop_gates,$(SIMULATE) $(LOOP_GATES_1024X64_SOURCES) --top swath_deskew_tb,$(BENCH_1024X64_RUNS))
	$(call bench_organization_runs,1024x64_deep_starts,$(SIMULATE) $(DEEP_STARTS_1024X64_SOURCES) --top deep_starts_tb,+seed=1)
	$(call verilate_bench,1024x64_verilator,$(BENCH_1024X64_SOURCES),swath_deskew_tb)
	$(call bench_organization_runs,1024x64_verilator,$(BENCH_ORGANIZATIONS_DIR)/1024x64_verilator/obj/bench,$(BENCH_1024X64_RUNS))
	$(call verilate_bench,1024x64_loop_gates_verilator,$(LOOP_GATES_1024X64_SOURCES),swath_deskew_tb)
	$(call bench_organization_runs,1024x64_loop_gates_verilator,$(BENCH_ORGANIZATIONS_DIR)/1024x64_loop_gates_verilator/obj/bench,$(BENCH_1024X64_RUNS))
	$(call verilate_bench,1024x64_deep_starts_verilator,$(DEEP_STARTS_1024X64_SOURCES),deep_starts_tb)
	$(call bench_organization_runs,1024x64_deep_starts_verilator,$(BENCH_ORGANIZATIONS_DIR)/1024x64_deep_starts_verilator/obj/bench,+seed=1)

# A failed run whose every mismatch is a REVISION read or its ring byte: $(call revision_alone,LOG,READ,EXPECTED)
revision_alone = grep -q '^MISMATCH .*: REVISION $(2) .*, expected $(3)$$' $(1) \
	&& ! grep '^MISMATCH' $(1) | grep -v ': REVISION $(2) .*, expected $(3)$$\|: ring out 0 $(2), model 0 $(3) care ff$$'

# The derivative's runs without +revision=40, whose ring and reset runs must fail on REVISION alone (0x40 read
# against the default 0x30) while the other ten pass
bench-failing: bench-organizations-failing

comma := ,
BENCH_1024X64_DEFAULT_RUNS = $(subst $(comma)+revision=40,,$(BENCH_1024X64_RUNS))

bench-organizations-failing: bench-organizations-derivative
	@rm -rf $(BENCH_ORGANIZATIONS_DIR)/failing && mkdir -p $(BENCH_ORGANIZATIONS_DIR)/failing
	@test -n "$(filter +run=ring,$(BENCH_1024X64_DEFAULT_RUNS))" -a -n "$(filter +run=reset,$(BENCH_1024X64_DEFAULT_RUNS))" \
		|| { echo "bench organizations case: no ring or reset run in $(DERIVATIVE_DESIGN)"; exit 1; }
	@for run in $(BENCH_1024X64_DEFAULT_RUNS); do \
		log=$(BENCH_ORGANIZATIONS_DIR)/failing/1024x64_$$run.log; \
		$(SIMULATE) $(BENCH_1024X64_SOURCES) --top swath_deskew_tb \
			$$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_ORGANIZATIONS_PERIOD) > $$log 2>&1; status=$$?; \
		case $$run in \
		+run=ring|+run=reset) \
			if [ $$status -ne 0 ] && $(call revision_alone,$$log,40,30); \
			then echo "bench organizations case 1024x64 without +revision: $$run failed on REVISION alone, as it must"; \
			else echo "bench organizations case 1024x64 without +revision: $$run did not fail on REVISION alone"; exit 1; fi;; \
		*) \
			if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; \
			then echo "bench organizations case 1024x64 without +revision: $$run passed"; \
			else echo "bench organizations case 1024x64 without +revision: $$run failed"; grep -m 4 '^MISMATCH' $$log; exit 1; fi;; \
		esac; \
	done

.PHONY: bench-organizations bench-organizations-512x64 bench-organizations-1024x64
.PHONY: bench-organizations-failing bench-organizations-derivative
