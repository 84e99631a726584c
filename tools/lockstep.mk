# Bench runs in lockstep with release 1.2's RTL, in poppy, one run at a time: a run with --threads 1
# still keeps a second thread busy, so one run holds the check to two threads.
# Registers start at 0 on both sides, as in the SRAM access rule (checks.mk).
LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_SIM := poppy sim --threads 1 --build-threads 1 -nospecify --timescale 1ns/1ps --x-initial 0 \
  --top correlator_tb --top lockstep_compare
LOCKSTEP := SIMULATE="$(LOCKSTEP_SIM)" $(PYTHON) scripts/lockstep_check.py --jobs 1 \
  --allow tests/power/lockstep_allow.txt
LOCKSTEP_OPTIONS ?=

.PHONY: lockstep lockstep-bad doppler-lockstep

lockstep:
	$(LOCKSTEP) $(LOCKSTEP_OPTIONS) --design design.json --patch tests/power/release_1_2_rtl.patch \
	  --build $(LOCKSTEP_DIR)/base

doppler-lockstep: $(DOPPLER_SRC)/applied
	$(LOCKSTEP) $(LOCKSTEP_OPTIONS) --design design_doppler.json --patch tests/power/release_1_2_doppler_rtl.patch \
	  --build $(LOCKSTEP_DIR)/doppler

# Each listed fault must fail the check with its expected line. A planted fault runs with
# --keep-going, and the same bench run of the design without it must not give that line.
lockstep-bad:
	@mkdir -p $(LOCKSTEP_DIR)/bad
	@rm -f $(LOCKSTEP_DIR)/bad/clean_*.log
	@while read -r fault kind test expected; do \
	  case "$$fault" in ''|'#'*) continue;; esac; \
	  patch=tests/power/lockstep_bad/$$fault.patch; \
	  out=$(LOCKSTEP_DIR)/bad/$$fault; \
	  case "$$kind" in \
	    plant) given="--keep-going --plant $$patch --patch tests/power/release_1_2_rtl.patch";; \
	    release) given="--patch $$patch";; \
	    stale) sed '0,/^source /s/^\(source [^ ]*\) [0-9a-f]*$$/\1 '"$$(printf '0%.0s' $$(seq 64))"'/' \
	             tests/power/release_1_2_rtl.patch > $$out.patch; given="--patch $$out.patch";; \
	    *) echo "FAIL lockstep-bad: fault $$fault has kind $$kind"; exit 1;; \
	  esac; \
	  if [ "$$kind" = plant ]; then \
	    clean=$(LOCKSTEP_DIR)/bad/clean_$$test; \
	    test -f $$clean.log || $(LOCKSTEP) --design design.json --patch tests/power/release_1_2_rtl.patch \
	      --keep-going --tests $$test --build $$clean > $$clean.log 2>&1; \
	    grep -Eq "^(PASS|FAIL) $$test \(" $$clean.log || { echo "FAIL lockstep-bad: no verdict of the clean $$test run, see $$clean.log"; exit 1; }; \
	    if grep -Eq "$$expected" $$clean.log; then \
	      echo "FAIL lockstep-bad: the design without $$fault already gives '$$expected', see $$clean.log"; exit 1; fi; \
	  fi; \
	  if $(LOCKSTEP) --design design.json $$given --tests $$test --build $$out > $$out.log 2>&1; then \
	    echo "FAIL lockstep-bad: the check passed the $$fault fault, see $$out.log"; exit 1; fi; \
	  grep -Eq "$$expected" $$out.log || { echo "FAIL lockstep-bad: $$fault failed without '$$expected', see $$out.log"; exit 1; }; \
	  echo "caught $$fault: $$(grep -E -m1 "$$expected" $$out.log)"; \
	done < tests/power/lockstep_bad/faults.txt
	@echo "PASS lockstep-bad: the lockstep check failed on every planted fault"
