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

# Enable duty of the register groups in the sustained run, with the counters bound into the unchanged testbench
DUTY_DIR ?= build/power

enable-duty:
	@mkdir -p $(DUTY_DIR)
	$(SIMULATE_BENCH) tb/enable_duty.sv +run=sustained +period_ns=8.695 > $(DUTY_DIR)/enable_duty.log 2>&1 \
		|| { tail -20 $(DUTY_DIR)/enable_duty.log; exit 1; }
	grep -q "^BENCH PASS" $(DUTY_DIR)/enable_duty.log
	@grep "^duty:" $(DUTY_DIR)/enable_duty.log

.PHONY: enable-duty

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
