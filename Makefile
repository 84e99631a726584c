# Delay-waveform correlator: build, checks and hand-off views
BUILD ?= build
SIGNOFF_CONFIG := signoff/correlator.toml
RTL_FILES := rtl/correlator_pkg.sv $(sort $(filter-out rtl/correlator_pkg.sv,$(wildcard rtl/*.sv)))
FUNC_SDC := flow/constraints/correlator_func.sdc
SHIFT_SDC := flow/constraints/correlator_shift.sdc
SYNTH_NETLIST := $(BUILD)/synth/correlator.v
STAMPS := $(BUILD)/stamps
PYTHON ?= python3

.PHONY: all ci model model-test cases-check synth bench early tools-check clean FORCE

all: synth

$(BUILD)/synth $(BUILD)/equiv $(BUILD)/layout $(STAMPS):
	mkdir -p $@

# A stage is redone when the content of its inputs changes, not their dates: it depends
# on a stamp that is rewritten only when the checksums of those inputs change.
define content_stamp
$(STAMPS)/$(1).sha256: FORCE | $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include tools/tools.mk
include tools/layout.mk
include tools/checks.mk

# Every check of a landing
ci:
	bash scripts/ci.sh

# Reference model and the bench's cases
model:
	$(PYTHON) model/generate_cases.py

model-test:
	$(PYTHON) model/test_model.py

# The committed cases must be what the model generates now
cases-check: model
	git diff --exit-code --stat -- tests/cases

synth: $(SYNTH_NETLIST)

# Bench, coverage and mutants on the RTL, through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff-bench

# Constraints and taps of the placed design in every mode and corner
early: $(LAYOUT_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def --out $(BUILD)/signoff-early

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equiv $(BUILD)/layout $(BUILD)/signoff* $(STAMPS) $(BUILD)/ci
