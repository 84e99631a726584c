# COUNTS and FRAMES of the bench runs against the reference model, read by a probe beside the bench
# in poppy, two runs at a time on four cores. Registers start at 0, as in the SRAM access rule.
STATUS_COUNTERS_DIR := $(BUILD)/status_counters
STATUS_COUNTERS_TESTS := workload,epoch_phases,errors,dropped_pass,stall,period_64,saturation,resets,minimum_resets
STATUS_COUNTERS_DOPPLER_TESTS := $(STATUS_COUNTERS_TESTS),doppler_loads,doppler_resets,doppler_extremes
STATUS_COUNTERS_SIM := taskset -c $(CHECK_CPUS) poppy sim --threads 1 --build-threads 1 -nospecify \
  --timescale 1ns/1ps --x-initial 0 --top correlator_tb --top status_counters_probe
STATUS_COUNTERS := SIMULATE="$(STATUS_COUNTERS_SIM)" $(PYTHON) tests/status_counters/check_status_counters.py --jobs 2

.PHONY: status-counters status-counters-bad doppler-status-counters

status-counters:
	$(STATUS_COUNTERS) --tests $(STATUS_COUNTERS_TESTS) --build $(STATUS_COUNTERS_DIR)/base

# Each listed fault is applied to a copy of the RTL, and the check must fail on it with the listed line
status-counters-bad:
	@rm -rf $(STATUS_COUNTERS_DIR)/bad && mkdir -p $(STATUS_COUNTERS_DIR)/bad
	@while read -r fault patch tests expected; do \
	  case "$$fault" in ''|'#'*) continue;; esac; \
	  out=$(STATUS_COUNTERS_DIR)/bad/$$fault; \
	  mkdir -p $$out && cp -r rtl $$out/ && patch -d $$out -p1 --quiet < $$patch || exit 1; \
	  if $(STATUS_COUNTERS) --rtl $$out/rtl --tests $$tests --build $$out/runs > $$out.log 2>&1; then \
	    echo "FAIL status-counters-bad: the check passed the $$fault fault, see $$out.log"; exit 1; fi; \
	  grep -Eq "$$expected" $$out.log || { echo "FAIL status-counters-bad: $$fault failed without '$$expected', see $$out.log"; exit 1; }; \
	  echo "caught $$fault: $$(grep -E -m1 "$$expected" $$out.log)"; \
	  grep -E "^  [a-z_]+: the bench did not pass|^FAIL status counters" $$out.log | sed 's/^ */  /'; \
	done < tests/status_counters/faults.txt
	@echo "PASS status-counters-bad: the check failed on every listed fault"

doppler-status-counters: $(DOPPLER_SRC)/applied
	$(STATUS_COUNTERS) --design design_doppler.json --rtl $(DOPPLER_SRC)/rtl --bench $(DOPPLER_SRC)/tb/correlator_tb.sv \
	  --model $(DOPPLER_SRC)/model --tests $(STATUS_COUNTERS_DOPPLER_TESTS) --build $(STATUS_COUNTERS_DIR)/doppler
