# Own checks beside sign-off: scan shift, four-state simulation with poppy, TopMetal2, block figures,
# SRAM accesses of the workload

CHECKS_DIR ?= $(BUILD)/checks
CHECK_NETLIST ?= $(LAYOUT_DIR)/3_place.v
CHECK_CHAINS ?= $(LAYOUT_DIR)/reports/scan_chains.rpt
CHECK_DEF ?= $(LAYOUT_DIR)/3_place.def
CHECK_GDS ?= $(LAYOUT_DIR)/final.gds
CHECK_CPUS ?= 0-3
UTILIZATION_RANGE ?= 50 56
FIGURES_CLOCK_TREE ?= optional
FOUR_STATE_SEED ?= 1

# The placement stage writes its netlist, DEF and scan report beside its database
$(LAYOUT_DIR)/3_place.v $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/reports/scan_chains.rpt: $(LAYOUT_DIR)/3_place.odb ;

.PHONY: checks checks-bad scan-sim scan-sim-bad four-state-sim four-state-sim-bad check-topmetal2 \
  check-topmetal2-bad block-figures block-figures-bad sram-access sram-access-bad doppler-sram-access

checks: scan-sim four-state-sim check-topmetal2 block-figures
checks-bad: scan-sim-bad four-state-sim-bad check-topmetal2-bad block-figures-bad

# Scan shift through every chain, in Verilator with cell models made from the slow Liberty
SCAN_SIM = taskset -c $(CHECK_CPUS) $(PYTHON) scripts/scan_shift_sim.py --liberty $(STD_LIB_SLOW) --jobs 4

scan-sim: $(CHECK_NETLIST) $(CHECK_CHAINS)
	$(SCAN_SIM) --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --build $(CHECKS_DIR)/scan_sim

# Each listed fault is planted in a copy of the netlist, and the simulation must fail on it with the listed line
scan-sim-bad: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(CHECKS_DIR)/scan_bad
	@while read -r fault chain expected; do \
	  case "$$fault" in ''|'#'*) continue;; esac; \
	  out=$(CHECKS_DIR)/scan_bad/$$fault; \
	  $(PYTHON) tests/cases/scan_bad/plant.py $$fault $$chain --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --out $$out.v || exit 1; \
	  if $(SCAN_SIM) --netlist $$out.v --chains $(CHECK_CHAINS) --build $$out > $$out.log 2>&1; then \
	    echo "FAIL scan-sim-bad: the simulation passed the $$fault fault"; exit 1; fi; \
	  grep -Eq "$$expected" $$out.log || { echo "FAIL scan-sim-bad: $$fault failed without '$$expected', see $$out.log"; exit 1; }; \
	  echo "caught $$fault: $$(grep -E "$$expected" $$out.log)"; \
	done < tests/cases/scan_bad/faults.txt
	@echo "PASS scan-sim-bad: the scan shift simulation failed on every planted fault"

# Four-state simulation of the netlist from X with the kit's cell models, timing off
FOUR_STATE_SIM = SIMULATE="taskset -c $(CHECK_CPUS) poppy sim -nospecify --top four_state_tb --seed $(FOUR_STATE_SEED)" \
  bash scripts/four_state_sim.sh

four-state-sim: $(CHECK_NETLIST)
	$(FOUR_STATE_SIM) $(CHECK_NETLIST) $(CHECKS_DIR)/four_state

four-state-sim-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/four_state_bad
	@while read -r fault output expected; do \
	  case "$$fault" in ''|'#'*) continue;; esac; \
	  out=$(CHECKS_DIR)/four_state_bad/$$fault; \
	  $(PYTHON) tests/cases/four_state_bad/plant.py $$fault $$output --netlist $(CHECK_NETLIST) --out $$out.v || exit 1; \
	  if $(FOUR_STATE_SIM) $$out.v $$out > $$out.log 2>&1; then \
	    echo "FAIL four-state-sim-bad: the simulation passed the $$fault fault"; exit 1; fi; \
	  grep -Eq "$$expected" $$out/run.log || { echo "FAIL four-state-sim-bad: $$fault failed without '$$expected', see $$out/run.log"; exit 1; }; \
	  echo "caught $$fault on $$output: $$(grep -E -m1 "$$expected" $$out/run.log)"; \
	done < tests/cases/four_state_bad/faults.txt
	@echo "PASS four-state-sim-bad: the four-state simulation failed on every planted fault"

# No TopMetal2 in the block's GDS, and the kit's TM2.bR measured
check-topmetal2:
	$(PYTHON) scripts/check_topmetal2.py --gds $(CHECK_GDS) --top correlator

# Each listed layout must give its verdict and TM2.bR count
check-topmetal2-bad:
	@mkdir -p $(CHECKS_DIR)/topmetal2_bad
	$(PYTHON) tests/cases/topmetal2_bad/write_gds.py tests/cases/topmetal2_bad/cases.txt $(CHECKS_DIR)/topmetal2_bad
	@while read -r name verdict violations boxes; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  out=$(CHECKS_DIR)/topmetal2_bad/$$name; \
	  $(PYTHON) scripts/check_topmetal2.py --gds $$out.gds > $$out.log 2>&1; status=$$?; \
	  grep -q "^$$verdict TopMetal2 check" $$out.log && [ $$status -eq $$([ $$verdict = PASS ] && echo 0 || echo 1) ] \
	    || { echo "FAIL check-topmetal2-bad: $$name did not give $$verdict, see $$out.log"; exit 1; }; \
	  grep -q "^topmetal2: TM2.bR violations $$violations$$" $$out.log \
	    || { echo "FAIL check-topmetal2-bad: $$name did not give $$violations TM2.bR violations, see $$out.log"; exit 1; }; \
	  echo "$$name: $$verdict with $$violations TM2.bR violations, as expected"; \
	done < tests/cases/topmetal2_bad/cases.txt
	@echo "PASS check-topmetal2-bad: every layout gave its verdict"

# Outline, utilization, and clock skew and insertion delay at the slow corner once a tree is built
USED_SPARES ?=
figures_with = taskset -c $(CHECK_CPUS) env UTILIZATION_RANGE="$(UTILIZATION_RANGE)" SDC_FILE=$(FUNC_SDC) USED_SPARES="$(1)" \
  openroad -exit -no_splash -threads 4 scripts/block_figures.tcl
FIGURES = $(call figures_with,$(USED_SPARES))

block-figures: $(CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)
	FIGURES_DEF=$(CHECK_DEF) FIGURES_REPORT=$(CHECKS_DIR)/block_figures.txt CLOCK_TREE=$(FIGURES_CLOCK_TREE) \
	  $(FIGURES) > $(CHECKS_DIR)/block_figures.log 2>&1; status=$$?; \
	  sed -n '/^block figures/,$$p' $(CHECKS_DIR)/block_figures.log; \
	  grep -q "^PASS block figures" $(CHECKS_DIR)/block_figures.log || { tail -5 $(CHECKS_DIR)/block_figures.log; exit 1; }; \
	  exit $$status

# Each listed fault is planted in a copy of the placed DEF, and the figures must fail on it, a tree expected
block-figures-bad: $(CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)/figures_bad
	@while read -r fault expected; do \
	  case "$$fault" in ''|'#'*) continue;; esac; \
	  out=$(CHECKS_DIR)/figures_bad/$$fault; \
	  $(PYTHON) tests/cases/figures_bad/plant.py $$fault $(CHECK_DEF) $$out.def || exit 1; \
	  if FIGURES_DEF=$$out.def FIGURES_REPORT=$$out.txt CLOCK_TREE=expected $(FIGURES) > $$out.log 2>&1; then \
	    echo "FAIL block-figures-bad: the figures passed the $$fault fault"; exit 1; fi; \
	  grep -Eq "$$expected" $$out.log || { echo "FAIL block-figures-bad: $$fault failed without '$$expected', see $$out.log"; exit 1; }; \
	  echo "caught $$fault: $$(grep -E -m1 "$$expected" $$out.log)"; \
	done < tests/cases/figures_bad/faults.txt
	@out=$(CHECKS_DIR)/figures_bad/used; \
	  if FIGURES_DEF=$(CHECK_DEF) FIGURES_REPORT=$$out.txt CLOCK_TREE=optional \
	    $(call figures_with,spare_north_2_9) > $$out.log 2>&1; then \
	    echo "FAIL block-figures-bad: an unused spare passed as used"; exit 1; fi; \
	  grep -q "used spare spare_north_2_9 pin A is not on a logic net" $$out.log \
	    || { echo "FAIL block-figures-bad: the unused spare failed for another reason, see $$out.log"; exit 1; }; \
	  echo "caught used: $$(grep -m1 "used spare" $$out.log)"
	@echo "PASS block-figures-bad: the block figures failed on every planted fault"

# SRAM accesses of the workload, counted at the macro pins by a probe beside the bench, against the
# counts that the function needs. Registers start at 0: from X, the RTL's assertions fail at every
# edge before the power-up reset and poppy exits 1, with the same counts.
SRAM_ACCESS_SIM = taskset -c $(CHECK_CPUS) poppy sim --threads 1 -nospecify --timescale 1ns/1ps --x-initial 0 \
  --top correlator_tb --top sram_access_probe

sram-access:
	SIMULATE="$(SRAM_ACCESS_SIM)" $(PYTHON) scripts/sram_access.py --test workload --build $(CHECKS_DIR)/sram_access

# Revision B's accesses on the same workload, from its sources
doppler-sram-access: doppler-source
	SIMULATE="$(SRAM_ACCESS_SIM)" $(PYTHON) scripts/sram_access.py --design design_doppler.json --test workload \
	  --build $(CHECKS_DIR)/doppler_sram_access

# A probe line taken out of the run's log, and a read count raised by one, must each fail
sram-access-bad:
	@test -f $(CHECKS_DIR)/sram_access/run.log || { echo "FAIL sram-access-bad: no log, make sram-access first"; exit 1; }
	@out=$(CHECKS_DIR)/sram_access_bad; mkdir -p $$out; \
	  grep -v "u_power_detector.u_bank1 port A" $(CHECKS_DIR)/sram_access/run.log > $$out/missing.log; \
	  awk '$$2 == "u_accumulator.u_set1_bank0" && $$7 == "read" { $$8 = $$8 + 1 } { print }' \
	    $(CHECKS_DIR)/sram_access/run.log > $$out/off_by_one.log; \
	  for fault in missing off_by_one; do \
	    if $(PYTHON) scripts/sram_access.py --test workload --build $$out/$$fault --log $$out/$$fault.log \
	      > $$out/$$fault.out 2>&1; then echo "FAIL sram-access-bad: the $$fault log passed"; exit 1; fi; \
	    grep -E "^(missing|difference):" $$out/$$fault.out \
	      || { echo "FAIL sram-access-bad: $$fault failed without its line, see $$out/$$fault.out"; exit 1; }; \
	  done
	@echo "PASS sram-access-bad: the check failed on the missing line and on the read count off by one"
