# Layout stages, floorplan to global route, run with the place-and-route tool laypnr; pictures with openroad

LAYOUT_TOOL ?= laypnr
LAYOUT_VIEWER ?= openroad
LAYOUT_CPUS ?= 0-3
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/correlator.v
LAYOUT_SDC ?= flow/constraints/correlator_func.sdc
LAYOUT_UTILIZATION_TOLERANCE ?= 1.0

LAYOUT_ENV = RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(LAYOUT_DIR)/reports \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC)
LAYOUT_RUN = $(LAYOUT_ENV) taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -exit -no_splash -threads 4
LAYOUT_COMMON = flow/common.tcl

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST)
	mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/1_floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/2_pdn.log flow/pdn.tcl

$(LAYOUT_DIR)/3_place.odb: flow/place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_pdn.odb $(wildcard $(LAYOUT_SDC))
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/3_place.log flow/place.tcl

$(LAYOUT_DIR)/4_groute.odb: flow/groute.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_place.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/4_groute.log flow/groute.tcl

$(LAYOUT_DIR)/reports/congestion.png: flow/picture.tcl $(LAYOUT_DIR)/4_groute.odb
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen taskset -c $(LAYOUT_CPUS) $(LAYOUT_VIEWER) -exit -no_splash \
	  -threads 4 -log $(LAYOUT_DIR)/logs/picture.log flow/picture.tcl

.PHONY: floorplan pdn place groute layout-pictures check-floorplan check-floorplan-bad

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
groute: $(LAYOUT_DIR)/4_groute.odb
layout-pictures: $(LAYOUT_DIR)/reports/congestion.png

LAYOUT_CHECK = python3 scripts/check_floorplan.py --settings $(LAYOUT_COMMON) --interface doc/interface.rst \
  --tolerance $(LAYOUT_UTILIZATION_TOLERANCE)

check-floorplan: $(LAYOUT_DIR)/3_place.odb
	$(LAYOUT_CHECK) --def $(LAYOUT_DIR)/3_place.def --chains $(LAYOUT_DIR)/reports/scan_chains.rpt

# Each listed fault is planted in a copy of the placed design, and the check must fail on it
# with the listed reason.
check-floorplan-bad: $(LAYOUT_DIR)/3_place.odb
	python3 scripts/plant_floorplan_faults.py --cases tests/cases/floorplan_bad/faults.txt \
	  --def $(LAYOUT_DIR)/3_place.def --chains $(LAYOUT_DIR)/reports/scan_chains.rpt \
	  --settings $(LAYOUT_COMMON) --out $(LAYOUT_DIR)/floorplan_bad \
	  --check "$(LAYOUT_CHECK)"

# Constraints complete and matched, macros legal, supplies connected, before routing
.PHONY: check-placed
check-placed: $(LAYOUT_DIR)/3_place.odb flow/check_placed.tcl
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/check_placed.log flow/check_placed.tcl

# The check must fail on constraints with an exception that matches nothing
.PHONY: check-placed-bad
check-placed-bad: $(LAYOUT_DIR)/3_place.odb flow/check_placed.tcl
	if $(LAYOUT_ENV) SDC_FILE=tests/cases/placed_bad/unmatched.sdc taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -exit -no_splash \
	  -threads 4 -log $(LAYOUT_DIR)/logs/check_placed_bad.log flow/check_placed.tcl; then \
	  echo "the placed-design check passed constraints that match nothing"; exit 1; fi
	grep -q "FAULT constraints" $(LAYOUT_DIR)/logs/check_placed_bad.log
