# Delay-waveform correlator: build, checks and hand-off views
BUILD ?= build
SIGNOFF_CONFIG := signoff/correlator.toml
RTL_FILES := rtl/correlator_pkg.sv $(sort $(filter-out rtl/correlator_pkg.sv,$(wildcard rtl/*.sv)))
FUNC_SDC := flow/constraints/correlator_func.sdc
SHIFT_SDC := flow/constraints/correlator_shift.sdc
SYNTH_NETLIST := $(BUILD)/synth/correlator.v
STAMPS := $(BUILD)/stamps
LAYOUT_DIR ?= $(BUILD)/layout
PYTHON ?= python3

.PHONY: all ci model model-test cases-check synth bench early signoff tools-check clean FORCE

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

# Whole sign-off from a clean checkout, outside CI: the layout to the routed database, a first
# extraction and antenna check of it by the sign-off command, the ECO stage on those parasitics, the
# GDS, the whole sign-off run and the own checks of the final netlist and GDS. The final layout's
# utilization counts the clock trees, the repair and hold buffers and the ECO's cells, about 7 points
# over the placed netlist's, so its figure is only bounded loosely here. The specification's figure
# (the netlist's cells with scan flip-flops over the core outside the macros) is held to its target
# on the placed design by check-floorplan.
PRE_ECO_DIR = $(LAYOUT_DIR)/pre_eco

signoff:
	$(MAKE) finish
	mkdir -p $(PRE_ECO_DIR)
	cp $(LAYOUT_DIR)/7_final.def $(PRE_ECO_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) -D layout=$(PRE_ECO_DIR) --only parasitics,antenna -j 8 --out $(BUILD)/signoff-pre-eco \
	  || test -f $(BUILD)/signoff-pre-eco/parasitics/slow_1p08V_125C.spef
	$(MAKE) eco ECO_SPEF_DIR=$(realpath $(BUILD))/signoff-pre-eco/parasitics
	$(MAKE) gds LAYOUT_LAST=8_eco
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(BUILD)/signoff/correlator; status=$$?; \
	  $(MAKE) checks CHECK_NETLIST=$(LAYOUT_DIR)/8_eco.v CHECK_DEF=$(LAYOUT_DIR)/8_eco.def \
	    FIGURES_CLOCK_TREE=expected UTILIZATION_RANGE="50 60" && exit $$status
