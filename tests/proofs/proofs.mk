# Proofs that four surviving mutants change no output, each on the smallest unit that holds its claim

PROOF_DIR ?= build/proofs

# Copy the unit's sources, and again with the mutant, whose modules take the suffix _mutant, then run the proof:
# $(1) folder, $(2) proof, $(3) sources, $(4) mutant patch, $(5) modules of the mutant copy as a|b,
# $(6) patches of both copies or empty, $(7) tasks of the proof or empty for all. The target then judges the
# verdicts in proof.log.
define prove
	@rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1)/reference/rtl $(PROOF_DIR)/$(1)/mutant/rtl
	cp $(3) $(PROOF_DIR)/$(1)/reference/rtl/
	$(foreach both,$(6),patch -s -p1 -d $(PROOF_DIR)/$(1)/reference -i $(abspath $(both));)
	cp $(foreach module,$(subst |, ,$(5)),$(PROOF_DIR)/$(1)/reference/rtl/$(module).sv) $(PROOF_DIR)/$(1)/mutant/rtl/
	patch -s -p1 -d $(PROOF_DIR)/$(1)/mutant -i $(abspath $(4))
	sed -i -E 's/\b($(5))\b/\1_mutant/g' $(PROOF_DIR)/$(1)/mutant/rtl/*.sv
	cp tests/proofs/$(2).sby tests/proofs/$(2).sv $(PROOF_DIR)/$(1)/
	cd $(PROOF_DIR)/$(1) && sby -f $(2).sby $(7) > proof.log 2>&1 || true
	@grep -E "Assert failed|summary: (engine|successful)|DONE" $(PROOF_DIR)/$(1)/proof.log
endef

# The tracker's divider quotient without its reset
DIVIDER_SOURCES := rtl/serial_divider.sv rtl/encoder_tracker.sv
DIVIDER_MUTANT := tests/proofs/divider_quotient_unreset.patch

proof-divider-quotient:
	$(call prove,divider_quotient,divider_quotient,$(DIVIDER_SOURCES),$(DIVIDER_MUTANT),serial_divider|encoder_tracker,,prove)
	grep -q "DONE (PASS" $(PROOF_DIR)/divider_quotient/proof.log

# The velocity taken before the divider loads its quotient, on which the proof must not pass, and in which a
# search from the reset must find the outputs parting
proof-divider-quotient-failing:
	$(call prove,divider_quotient_failing,divider_quotient,$(DIVIDER_SOURCES),$(DIVIDER_MUTANT),serial_divider|encoder_tracker,tests/cases/tracker_velocity_before_load.patch)
	! grep -q "\[divider_quotient_prove\] DONE (PASS" $(PROOF_DIR)/divider_quotient_failing/proof.log
	grep -q "\[divider_quotient_search\] DONE (FAIL" $(PROOF_DIR)/divider_quotient_failing/proof.log
	grep -q "Assert failed in divider_quotient: .*_equal" $(PROOF_DIR)/divider_quotient_failing/proof.log
	@echo "proof case divider_quotient: failed as it must"

# Bit 93 of the column register inverted at its output
COLUMN_SOURCES := rtl/swath_deskew_pkg.sv rtl/input_capture.sv rtl/sweep_control.sv rtl/serial_divider.sv
COLUMN_MUTANT := tests/proofs/column_sample_inverted.patch

proof-column-samples:
	$(call prove,column_samples,column_samples,$(COLUMN_SOURCES),$(COLUMN_MUTANT),input_capture)
	grep -q "DONE (PASS" $(PROOF_DIR)/column_samples/proof.log

# The column register reloaded by an early column before the history takes it, which the proof must find
proof-column-samples-failing:
	$(call prove,column_samples_failing,column_samples,$(COLUMN_SOURCES),$(COLUMN_MUTANT),input_capture,tests/cases/column_load_early.patch)
	grep -q "DONE (FAIL" $(PROOF_DIR)/column_samples_failing/proof.log
	grep -q "Assert failed in column_samples: .*samples_taken_equal" $(PROOF_DIR)/column_samples_failing/proof.log
	@echo "proof case column_samples: failed as it must"

# The last valid stage of lane 0 without its reset
LANE_SOURCES := rtl/swath_deskew_pkg.sv rtl/interpolator_lane.sv
LANE_MUTANT := tests/proofs/lane_valid_unreset.patch

proof-lane-valid:
	$(call prove,lane_valid,lane_valid,$(LANE_SOURCES),$(LANE_MUTANT),interpolator_lane)
	grep -q "DONE (PASS" $(PROOF_DIR)/lane_valid/proof.log

# The write request through one more register without a reset, which the proof must find
proof-lane-valid-failing:
	$(call prove,lane_valid_failing,lane_valid,$(LANE_SOURCES),$(LANE_MUTANT),interpolator_lane,tests/cases/lane_request_unreset.patch)
	grep -q "DONE (FAIL" $(PROOF_DIR)/lane_valid_failing/proof.log
	grep -q "Assert failed in lane_valid: .*valid_equal" $(PROOF_DIR)/lane_valid_failing/proof.log
	@echo "proof case lane_valid: failed as it must"

# The row angle gate of row 0's loop held open, with the loop's own gate properties left out of both copies
ROW_ANGLE_SOURCES := rtl/swath_deskew_pkg.sv rtl/serial_divider.sv rtl/sweep_control.sv rtl/angle_normalizer.sv \
	rtl/clock_gate.sv rtl/address_loop.sv
ROW_ANGLE_MUTANT := tests/proofs/row_angle_gate_open.patch
ROW_ANGLE_BOTH := tests/proofs/address_loop_properties.patch

proof-row-angle:
	$(call prove,row_angle,row_angle,$(ROW_ANGLE_SOURCES),$(ROW_ANGLE_MUTANT),address_loop,$(ROW_ANGLE_BOTH),prove)
	grep -q "DONE (PASS" $(PROOF_DIR)/row_angle/proof.log

# The loops without the reload after a row offset write, on which the proof must not pass, and in which a
# search from the reset must find the held row angle apart from the loop angle plus the new offset
proof-row-angle-failing:
	$(call prove,row_angle_failing,row_angle,$(ROW_ANGLE_SOURCES),$(ROW_ANGLE_MUTANT),address_loop,$(ROW_ANGLE_BOTH) tests/cases/row_angle_no_reload.patch)
	! grep -q "\[row_angle_prove\] DONE (PASS" $(PROOF_DIR)/row_angle_failing/proof.log
	grep -q "\[row_angle_search\] DONE (FAIL" $(PROOF_DIR)/row_angle_failing/proof.log
	grep -q "Assert failed in row_angle: row_angle_" $(PROOF_DIR)/row_angle_failing/proof.log
	@echo "proof case row_angle: failed as it must"

proofs: proof-divider-quotient proof-column-samples proof-lane-valid proof-row-angle

proofs-failing: proof-divider-quotient-failing proof-column-samples-failing proof-lane-valid-failing \
	proof-row-angle-failing

.PHONY: proofs proofs-failing proof-divider-quotient proof-divider-quotient-failing
.PHONY: proof-column-samples proof-column-samples-failing proof-lane-valid proof-lane-valid-failing
.PHONY: proof-row-angle proof-row-angle-failing

# The column samples and lane valid proofs on the derivative, whose package the shared units take
DERIVATIVE_PACKAGE := rtl/four_macro/swath_deskew_pkg.sv
COLUMN_1024X64_SOURCES := $(DERIVATIVE_PACKAGE) $(filter-out rtl/swath_deskew_pkg.sv,$(COLUMN_SOURCES))
LANE_1024X64_SOURCES := $(DERIVATIVE_PACKAGE) $(filter-out rtl/swath_deskew_pkg.sv,$(LANE_SOURCES))

# Fail unless the proof read the derivative's package: $(call derivative_package,FOLDER)
derivative_package = grep -q "MACRO_ADDRESS_BITS = 10;" $(PROOF_DIR)/$(1)/reference/rtl/swath_deskew_pkg.sv \
	|| { echo "proof $(1): the package is not the derivative's"; exit 1; }

proof-column-samples-1024x64:
	$(call prove,column_samples_1024x64,column_samples,$(COLUMN_1024X64_SOURCES),$(COLUMN_MUTANT),input_capture)
	$(call derivative_package,column_samples_1024x64)
	grep -q "DONE (PASS" $(PROOF_DIR)/column_samples_1024x64/proof.log

proof-column-samples-1024x64-failing:
	$(call prove,column_samples_1024x64_failing,column_samples,$(COLUMN_1024X64_SOURCES),$(COLUMN_MUTANT),input_capture,tests/cases/column_load_early.patch)
	$(call derivative_package,column_samples_1024x64_failing)
	grep -q "DONE (FAIL" $(PROOF_DIR)/column_samples_1024x64_failing/proof.log
	grep -q "Assert failed in column_samples: .*samples_taken_equal" $(PROOF_DIR)/column_samples_1024x64_failing/proof.log
	@echo "proof case column_samples_1024x64: failed as it must"

proof-lane-valid-1024x64:
	$(call prove,lane_valid_1024x64,lane_valid,$(LANE_1024X64_SOURCES),$(LANE_MUTANT),interpolator_lane)
	$(call derivative_package,lane_valid_1024x64)
	grep -q "DONE (PASS" $(PROOF_DIR)/lane_valid_1024x64/proof.log

proof-lane-valid-1024x64-failing:
	$(call prove,lane_valid_1024x64_failing,lane_valid,$(LANE_1024X64_SOURCES),$(LANE_MUTANT),interpolator_lane,tests/cases/lane_request_unreset.patch)
	$(call derivative_package,lane_valid_1024x64_failing)
	grep -q "DONE (FAIL" $(PROOF_DIR)/lane_valid_1024x64_failing/proof.log
	grep -q "Assert failed in lane_valid: .*valid_equal" $(PROOF_DIR)/lane_valid_1024x64_failing/proof.log
	@echo "proof case lane_valid_1024x64: failed as it must"

proofs-1024x64: proof-column-samples-1024x64 proof-lane-valid-1024x64

proofs-1024x64-failing: proof-column-samples-1024x64-failing proof-lane-valid-1024x64-failing

.PHONY: proofs-1024x64 proofs-1024x64-failing proof-column-samples-1024x64 proof-column-samples-1024x64-failing
.PHONY: proof-lane-valid-1024x64 proof-lane-valid-1024x64-failing
