# Layout stages, floorplan to GDS, run with the place-and-route tool laypnr; pictures with openroad, GDS with KLayout

LAYOUT_TOOL ?= laypnr
LAYOUT_VIEWER ?= openroad
LAYOUT_CPUS ?= 0-3
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/correlator.v
LAYOUT_SDC ?= flow/constraints/correlator_func.sdc
LAYOUT_UTILIZATION_TOLERANCE ?= 1.0

LAYOUT_HOOKS ?= tools/layout_hooks.tcl
PYTHON_EXE ?= python3

LAYOUT_ENV = RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(LAYOUT_DIR)/reports \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
LAYOUT_RUN = $(LAYOUT_ENV) taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -exit -no_splash -threads 4
LAYOUT_COMMON = flow/common.tcl

# Revision B takes its floorplan from the base's database (LAYOUT_FLOORPLAN and LAYOUT_BASE_DEF).
LAYOUT_FLOORPLAN ?= flow/floorplan.tcl
LAYOUT_BASE_DEF ?=

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_FLOORPLAN) flow/spares.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(LAYOUT_BASE_DEF)
	mkdir -p $(LAYOUT_DIR)/logs
	BASE_FLOORPLAN_DEF=$(LAYOUT_BASE_DEF) $(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/1_floorplan.log $(LAYOUT_FLOORPLAN)

$(LAYOUT_DIR)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/2_pdn.log flow/pdn.tcl

# Revision B's placement stage (LAYOUT_PLACE) runs the base's and then gives back the room that its
# floorplan held.
LAYOUT_PLACE ?= flow/place.tcl
$(LAYOUT_DIR)/3_place.odb: flow/place.tcl $(LAYOUT_PLACE) $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_pdn.odb $(wildcard $(LAYOUT_SDC))
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/3_place.log $(LAYOUT_PLACE)

# Revision B builds its clock trees in the global-route stage, and its ECO keeps the repair
# settings of its tree stage (LAYOUT_GROUTE, LAYOUT_CTS, LAYOUT_ECO, with their shared procedures
# in LAYOUT_STAGE_DEPS).
LAYOUT_GROUTE ?= flow/groute.tcl
LAYOUT_CTS ?= flow/cts.tcl
LAYOUT_ECO ?= flow/eco.tcl
LAYOUT_STAGE_DEPS ?=

$(LAYOUT_DIR)/4_groute.odb: $(LAYOUT_GROUTE) $(LAYOUT_STAGE_DEPS) $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_place.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/4_groute.log $(LAYOUT_GROUTE)

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_CTS) $(LAYOUT_STAGE_DEPS) $(LAYOUT_COMMON) $(LAYOUT_DIR)/4_groute.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/5_cts.log $(LAYOUT_CTS)

$(LAYOUT_DIR)/6_route.odb: flow/route.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/5_cts.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/6_route.log flow/route.tcl

$(LAYOUT_DIR)/7_final.odb: flow/finish.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/6_route.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/7_final.log flow/finish.tcl

# Timing ECO on the parasitics of a sign-off run of the final database, in two rounds: the second
# reads sign-off's extraction of the first round's routed database (ECO_SIGNOFF_CONFIG, with the
# layout variable pointed at a copy of its DEF).
ECO_SPEF_DIR ?= build/signoff/correlator/parasitics
ECO_SIGNOFF_CONFIG ?= signoff/correlator.toml
ECO_REVISION ?= base
ECO_POST_DIR = $(abspath $(BUILD))/signoff-post-eco/$(ECO_REVISION)
$(LAYOUT_DIR)/8_eco.odb: $(LAYOUT_ECO) flow/setup_margin.tcl flow/clock_power.tcl flow/touch_up.tcl $(LAYOUT_COMMON) \
  $(LAYOUT_DIR)/7_final.odb
	ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_OUTPUT=8_eco_first $(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/8_eco.log $(LAYOUT_ECO)
	mkdir -p $(LAYOUT_DIR)/post_eco
	cp $(LAYOUT_DIR)/8_eco_first.def $(LAYOUT_DIR)/post_eco/final.def
	signoff run $(ECO_SIGNOFF_CONFIG) -D layout=$(LAYOUT_DIR)/post_eco --only parasitics -j 4 --out $(ECO_POST_DIR) \
	  || test -f $(ECO_POST_DIR)/parasitics/slow_1p08V_125C.spef
	TOUCH_SPEF_DIR=$(ECO_POST_DIR)/parasitics TOUCH_REVISION=$(ECO_REVISION) $(LAYOUT_RUN) \
	  -log $(LAYOUT_DIR)/logs/8_touch.log flow/touch_up.tcl

# Last routing violations that the ECO left, routed again by name
$(LAYOUT_DIR)/9_fix.odb: flow/fix_routes.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/8_eco.odb
	$(LAYOUT_RUN) -log $(LAYOUT_DIR)/logs/9_fix.log flow/fix_routes.tcl

# GDS of the last stage's DEF with the kit's layouts of the cells and memories; final.def and
# final.gds are what sign-off reads. LAYOUT_LAST=8_eco takes the ECO's database.
LAYOUT_LAST ?= 7_final
LAYOUT_KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYOUT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LAYOUT_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
$(LAYOUT_DIR)/final.gds: scripts/def_to_gds.py $(LAYOUT_DIR)/$(LAYOUT_LAST).odb
	cp $(LAYOUT_DIR)/$(LAYOUT_LAST).def $(LAYOUT_DIR)/final.def
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(LAYOUT_DIR)/final.def \
	  --lef $(LAYOUT_KIT_LEF)/sg13g2_tech.lef --lef $(LAYOUT_KIT_LEF)/sg13g2_stdcell.lef \
	  $(foreach m,$(LAYOUT_MACROS),--lef $(firstword $(wildcard $(LAYOUT_KIT_LEF)/$(m).lef $(LAYOUT_SRAM)/lef/$(m).lef))) \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(foreach m,$(LAYOUT_MACROS),--gds $(LAYOUT_SRAM)/gds/$(m).gds) \
	  --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --out $@

$(LAYOUT_DIR)/reports/congestion.png: flow/picture.tcl $(LAYOUT_DIR)/6_route.odb
	$(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen taskset -c $(LAYOUT_CPUS) $(LAYOUT_VIEWER) -exit -no_splash \
	  -threads 4 -log $(LAYOUT_DIR)/logs/picture.log flow/picture.tcl

.PHONY: floorplan pdn place groute cts route finish eco fix gds layout-pictures check-floorplan check-floorplan-bad

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
fix: $(LAYOUT_DIR)/9_fix.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
groute: $(LAYOUT_DIR)/4_groute.odb
cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/6_route.odb
finish: $(LAYOUT_DIR)/7_final.odb
eco: $(LAYOUT_DIR)/8_eco.odb
gds: $(LAYOUT_DIR)/final.gds
layout-pictures: $(LAYOUT_DIR)/reports/congestion.png

LAYOUT_UTILIZATION_TARGET ?=
LAYOUT_CHECK = python3 scripts/check_floorplan.py --settings $(LAYOUT_COMMON) --interface doc/interface.rst \
  --tolerance $(LAYOUT_UTILIZATION_TOLERANCE) $(if $(LAYOUT_UTILIZATION_TARGET),--target $(LAYOUT_UTILIZATION_TARGET))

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

# Overflow of every global route that detailed routing follows, from the stage logs of a level
# (OVERFLOW_LEVEL, OVERFLOW_LOGS), with signoff/pending's overflow:LEVEL row keeping a miss open;
# the reading must pass an incremental route that ended clean and fail on laypnr's excerpts of
# routes that ended with overflow (tools/overflow_cases)
ROUTE_OVERFLOW = $(PYTHON) tools/route_overflow.py
OVERFLOW_CASES := tools/overflow_cases
.PHONY: routing-overflow routing-overflow-levels routing-overflow-bad
routing-overflow:
	$(ROUTE_OVERFLOW) --level $(OVERFLOW_LEVEL) $(OVERFLOW_LOGS)

routing-overflow-levels:
	$(MAKE) --no-print-directory routing-overflow OVERFLOW_LEVEL=correlator \
	  OVERFLOW_LOGS="$(foreach s,6_route 8_eco 8_touch,$(LAYOUT_DIR)/logs/$(s).log)"
	$(MAKE) --no-print-directory routing-overflow OVERFLOW_LEVEL=correlator_doppler \
	  OVERFLOW_LOGS="$(foreach s,6_route 8_eco 8_touch 9_fix,$(DOPPLER_LAYOUT_DIR)/logs/$(s).log)"
	$(MAKE) --no-print-directory routing-overflow OVERFLOW_LEVEL=correlator_doppler_b1 \
	  OVERFLOW_LOGS="$(DOPPLER_B1_LAYOUT_DIR)/logs/10_b1.log"

routing-overflow-bad:
	@$(ROUTE_OVERFLOW) --level case --pending /dev/null $(OVERFLOW_CASES)/incremental_clean.log | grep "^PASS"
	@for case in full_route incremental_left; do \
	  if $(ROUTE_OVERFLOW) --level case --pending /dev/null $(OVERFLOW_CASES)/$$case.log > /dev/null; then \
	    echo "FAIL routing-overflow-bad: the reading passed $$case.log"; exit 1; fi; \
	  echo "caught $$case: $$($(ROUTE_OVERFLOW) --level case --pending /dev/null $(OVERFLOW_CASES)/$$case.log | grep '^FAIL')"; done
	@mkdir -p $(BUILD)/overflow_bad
	@sed '2a [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.' \
	  $(OVERFLOW_CASES)/incremental_clean.log > $(BUILD)/overflow_bad/left_at_end.log
	@if $(ROUTE_OVERFLOW) --level case --pending /dev/null $(BUILD)/overflow_bad/left_at_end.log > /dev/null; then \
	  echo "FAIL routing-overflow-bad: the reading passed a route that ended with 3 tracks"; exit 1; fi
	@if $(ROUTE_OVERFLOW) --level case --pending /dev/null $(BUILD)/overflow_bad/missing.log > /dev/null 2>&1; then \
	  echo "FAIL routing-overflow-bad: the reading passed a missing log"; exit 1; fi
	@echo "PASS routing-overflow-bad: the reading failed on routes that ended with overflow and on a missing log"
