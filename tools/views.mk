# Hand-off views of one revision's final layout, written and read back with laypnr

VIEWS_DESIGN ?= correlator
VIEWS_DIR ?= $(BUILD)/views/$(VIEWS_DESIGN)
VIEWS_WORK ?= $(BUILD)/views-work/$(notdir $(VIEWS_DIR))
VIEWS_STAGE ?= 8_eco
VIEWS_CPUS ?= $(LAYOUT_CPUS)

VIEWS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN), .gds .lef .v _func.sdc _shift.sdc _spares.csv \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))
SPARE_LIST = $(PYTHON) scripts/spare_list.py --settings flow/common.tcl

VIEWS_ENV = RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(VIEWS_WORK)/reports VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_WRAPPER=$(VIEWS_WORK)/wrapper.v LAYOUT_HOOKS=$(LAYOUT_HOOKS)
VIEWS_RUN = taskset -c $(VIEWS_CPUS) $(LAYOUT_TOOL) -exit -no_splash -threads 4

.PHONY: views views-revision views-check views-bad

# The final layout is only read here: no rule of the layout stages is a prerequisite, so that a
# newer flow script never rebuilds another revision's database from this target.
# Both revisions, each from its own final layout
views:
	$(MAKE) --no-print-directory views-revision LAYOUT_DIR=$(LAYOUT_DIR) VIEWS_DESIGN=correlator \
	  VIEWS_DIR=$(BUILD)/views/correlator
	$(MAKE) --no-print-directory views-revision LAYOUT_DIR=$(DOPPLER_LAYOUT_DIR) VIEWS_DESIGN=correlator \
	  VIEWS_DIR=$(BUILD)/views/correlator_doppler VIEWS_STAGE=9_fix
	$(MAKE) --no-print-directory views-revision LAYOUT_DIR=$(DOPPLER_B1_LAYOUT_DIR) VIEWS_DESIGN=correlator \
	  VIEWS_DIR=$(BUILD)/views/correlator_doppler_b1 VIEWS_STAGE=10_b1

views-revision:
	@for file in $(VIEWS_STAGE).odb $(VIEWS_STAGE).v final.gds; do \
	  test -s $(LAYOUT_DIR)/$$file || { echo "FAIL views: $(LAYOUT_DIR)/$$file is missing"; exit 1; }; done
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/logs
	rm -f $(VIEWS_FILES) $(VIEWS_WORK)/wrapper.v
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/$(VIEWS_DESIGN).gds
	cp $(LAYOUT_DIR)/$(VIEWS_STAGE).v $(VIEWS_DIR)/$(VIEWS_DESIGN).v
	$(SPARE_LIST) --def $(LAYOUT_DIR)/final.def --out $(VIEWS_DIR)/$(VIEWS_DESIGN)_spares.csv
	$(VIEWS_ENV) $(VIEWS_RUN) -log $(VIEWS_WORK)/logs/abstract.log flow/views_abstract.tcl
	sed '/^set_driving_cell/d' $(FUNC_SDC) > $(VIEWS_WORK)/func_without_drivers.sdc
	! grep -n set_driving_cell $(VIEWS_WORK)/func_without_drivers.sdc
	for corner in slow fast; do \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_WORK)/func_without_drivers.sdc \
	    $(VIEWS_RUN) -log $(VIEWS_WORK)/logs/corner_$$corner.log flow/views_corner.tcl || exit 1; done
	$(VIEWS_ENV) VIEWS_MODE=func VIEWS_SDC=$(FUNC_SDC) $(VIEWS_RUN) -log $(VIEWS_WORK)/logs/mode_func.log flow/views_mode.tcl
	$(VIEWS_ENV) VIEWS_MODE=shift VIEWS_SDC=$(SHIFT_SDC) $(VIEWS_RUN) -log $(VIEWS_WORK)/logs/mode_shift.log flow/views_mode.tcl
	$(MAKE) --no-print-directory views-check

# Every view present, the GDS equal to the layout's, and each view read back in a session of its own
views-check:
	@for file in $(VIEWS_FILES); do \
	  test -s $$file || { echo "FAIL views: $$file is missing or empty"; exit 1; }; done
	@cmp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/$(VIEWS_DESIGN).gds
	@ls -l $(VIEWS_FILES) | awk '{printf "%14d  %s\n", $$5, $$NF}'
	@$(VIEWS_ENV) $(VIEWS_RUN) -log $(VIEWS_WORK)/logs/check_netlist.log flow/views_check_netlist.tcl > /dev/null; \
	  status=$$?; grep -E "^(views|FAULT views|PASS views):" $(VIEWS_WORK)/logs/check_netlist.log; \
	  grep -q "^PASS views" $(VIEWS_WORK)/logs/check_netlist.log && [ $$status -eq 0 ] \
	    || { tail -5 $(VIEWS_WORK)/logs/check_netlist.log; exit 1; }
	@$(VIEWS_ENV) $(VIEWS_RUN) -log $(VIEWS_WORK)/logs/check_abstract.log flow/views_check_abstract.tcl > /dev/null; \
	  status=$$?; grep -E "^(views|FAULT views|PASS views):" $(VIEWS_WORK)/logs/check_abstract.log; \
	  grep -q "^PASS views" $(VIEWS_WORK)/logs/check_abstract.log && [ $$status -eq 0 ] \
	    || { tail -5 $(VIEWS_WORK)/logs/check_abstract.log; exit 1; }

# The read-back must fail on a LEF and on a Liberty file cut in half. Each case gets a copy of the
# good views with that one file truncated.
VIEWS_BAD_CASES := $(VIEWS_DESIGN).lef $(VIEWS_DESIGN)_slow_1p08V_125C.lib

views-bad:
	@for file in $(VIEWS_BAD_CASES); do \
	  bad=$(VIEWS_WORK)/bad/$$file; rm -rf $$bad && mkdir -p $$bad || exit 1; \
	  cp $(VIEWS_DIR)/$(VIEWS_DESIGN).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).lib) $$bad/ || exit 1; \
	  head -c $$(( $$(stat -c %s $(VIEWS_DIR)/$$file) / 2 )) $(VIEWS_DIR)/$$file > $$bad/$$file; \
	  if $(VIEWS_ENV) VIEWS_DIR=$$bad $(VIEWS_RUN) -log $$bad/check_abstract.log flow/views_check_abstract.tcl > /dev/null 2>&1; then \
	    echo "FAIL views-bad: the read-back passed a truncated $$file"; exit 1; fi; \
	  grep -q "^PASS views" $$bad/check_abstract.log && { echo "FAIL views-bad: PASS line with a truncated $$file"; exit 1; }; \
	  grep -E "ERROR.*$$file" $$bad/check_abstract.log \
	    || { echo "FAIL views-bad: no error names the truncated $$file, see $$bad/check_abstract.log"; exit 1; }; \
	done
	@echo "PASS views-bad: the read-back failed on every truncated view"
	@sed -e '/^ *- spare_north_2_11 /d' -e 's/( spare_north_2_11 [^)]*) //g' $(LAYOUT_DIR)/final.def > $(VIEWS_WORK)/bad/no_spare.def
	@if $(SPARE_LIST) --def $(VIEWS_WORK)/bad/no_spare.def --out $(VIEWS_WORK)/bad/spares.csv > $(VIEWS_WORK)/bad/spares.log; then \
	  echo "FAIL views-bad: the spare list passed a layout without spare_north_2_11"; exit 1; fi
	@grep "spare_north_2_11 is missing" $(VIEWS_WORK)/bad/spares.log
	@echo "PASS views-bad: the spare list failed on a layout without a spare"

# Pin order page against a layout's final DEF
PIN_ORDER_DEF ?= $(LAYOUT_DIR)/final.def
PIN_ORDER = $(PYTHON) scripts/pin_order.py

.PHONY: check-pin-order check-pin-order-bad

check-pin-order:
	@mkdir -p $(VIEWS_WORK)
	$(PIN_ORDER) --def $(PIN_ORDER_DEF) --out $(VIEWS_WORK)/pin_order.rst
	@diff -u doc/pin_order.rst $(VIEWS_WORK)/pin_order.rst \
	  && echo "PASS check-pin-order: $(PIN_ORDER_DEF) gives the committed pin order" \
	  || { echo "FAIL check-pin-order: $(PIN_ORDER_DEF) differs from doc/pin_order.rst"; exit 1; }

# Each listed pair of pins trades places in a copy of the DEF, and the check must fail on it
check-pin-order-bad:
	@mkdir -p $(VIEWS_WORK)/pin_order_bad
	@while read -r first second; do \
	  case "$$first" in ''|'#'*) continue;; esac; \
	  out=$(VIEWS_WORK)/pin_order_bad/$$first-$$second; \
	  $(PYTHON) tests/cases/pin_order_bad/swap_pins.py "$$first" "$$second" $(PIN_ORDER_DEF) $$out.def || exit 1; \
	  if $(MAKE) --no-print-directory check-pin-order PIN_ORDER_DEF=$$out.def VIEWS_WORK=$$out > $$out.log 2>&1; then \
	    echo "FAIL check-pin-order-bad: the check passed $$first and $$second swapped"; exit 1; fi; \
	  grep -Fq "$$first" $$out.log && grep -q "^FAIL check-pin-order" $$out.log \
	    || { echo "FAIL check-pin-order-bad: the check failed without naming $$first, see $$out.log"; exit 1; }; \
	  echo "caught $$first and $$second swapped:"; grep -E "^[-+][a-z]" $$out.log; \
	done < tests/cases/pin_order_bad/swaps.txt
	@echo "PASS check-pin-order-bad: the check failed on every swapped pair"
