# Revision B1: synthesis of its RTL for the proofs (its layout is revision B's, changed by the ECO)

$(eval $(call content_stamp,doppler_b1_synth,$(DOPPLER_B1_PATCHES) $(DOPPLER_PATCHES) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl))

$(DOPPLER_B1_SYNTH_NETLIST): $(STAMPS)/doppler_b1_synth.sha256 $(DOPPLER_B1_SRC)/applied
	mkdir -p $(DOPPLER_B1_DIR)/synth
	$(SYNTH_TOOL) tools/synth.tcl $(DOPPLER_B1_DIR)/synth $(FUNC_SDC) $(DOPPLER_B1_RTL_FILES) > $(DOPPLER_B1_DIR)/synth/synth.log 2>&1 \
	  || { tail -40 $(DOPPLER_B1_DIR)/synth/synth.log; exit 1; }
	grep -E "^(Chip area|Number of cells|wns|tns)" $(DOPPLER_B1_DIR)/synth/synth.log || true

# The ECO stage on revision B's final routed database, run with laypnr, and its GDS
$(DOPPLER_B1_LAYOUT_DIR)/10_b1.odb: flow/doppler_b1_eco.tcl flow/net_paths.tcl $(LAYOUT_COMMON) $(DOPPLER_B1_START) $(DOPPLER_B1_LAYOUT_DIR)/eco_nets.tcl
	mkdir -p $(DOPPLER_B1_LAYOUT_DIR)/logs
	RESULTS_DIR=$(DOPPLER_B1_LAYOUT_DIR) REPORTS_DIR=$(DOPPLER_B1_LAYOUT_DIR)/reports SDC_FILE=$(LAYOUT_SDC) \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_START_ODB=$(DOPPLER_B1_START) ECO_NETS=$(DOPPLER_B1_LAYOUT_DIR)/eco_nets.tcl \
	  taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -exit -no_splash -threads 4 -log $(DOPPLER_B1_LAYOUT_DIR)/logs/10_b1.log \
	  flow/doppler_b1_eco.tcl

doppler-b1-eco: $(DOPPLER_B1_LAYOUT_DIR)/10_b1.odb
	$(MAKE) gds LAYOUT_DIR=$(DOPPLER_B1_LAYOUT_DIR) LAYOUT_LAST=10_b1

# Timing of the paths through the new nets, on the parasitics of B1's sign-off run, with laypnr
$(DOPPLER_B1_LAYOUT_DIR)/reports/b1_paths.rpt: flow/doppler_b1_paths.tcl flow/net_paths.tcl $(DOPPLER_B1_LAYOUT_DIR)/10_b1.odb \
  $(BUILD)/signoff/correlator_doppler_b1/parasitics/slow_1p08V_125C.spef
	RESULTS_DIR=$(DOPPLER_B1_LAYOUT_DIR) REPORTS_DIR=$(DOPPLER_B1_LAYOUT_DIR)/reports SDC_FILE=$(LAYOUT_SDC) \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) B1_SPEF_DIR=$(abspath $(BUILD))/signoff/correlator_doppler_b1/parasitics \
	  taskset -c $(LAYOUT_CPUS) $(LAYOUT_TOOL) -exit -no_splash -threads 4 -log $(DOPPLER_B1_LAYOUT_DIR)/logs/b1_paths.log \
	  flow/doppler_b1_paths.tcl

doppler-b1-paths: $(DOPPLER_B1_LAYOUT_DIR)/reports/b1_paths.rpt
	cat $<

# Equivalence of B1's final netlist with its RTL, in the base's job (tools.mk)
.PHONY: doppler-b1-equiv doppler-b1-paths
doppler-b1-equiv: $(DOPPLER_B1_LAYOUT_DIR)/10_b1.odb $(DOPPLER_B1_SYNTH_NETLIST) | $(BUILD)/equiv
	$(call equiv_job,$(EQUIV_ROOT)/doppler_b1_final,$(DOPPLER_B1_LAYOUT_DIR)/10_b1.v,$(DOPPLER_B1_RTL_FILES),$(DOPPLER_B1_DIR)/synth/stages)
	$(call equiv_run,$(EQUIV_ROOT)/doppler_b1_final)

# The same proof against revision B's RTL must find the change (exit 1)
.PHONY: doppler-b1-equiv-bad
doppler-b1-equiv-bad: $(DOPPLER_B1_LAYOUT_DIR)/10_b1.odb $(DOPPLER_SYNTH_NETLIST) | $(BUILD)/equiv
	$(call equiv_job,$(EQUIV_ROOT)/doppler_b1_bad,$(DOPPLER_B1_LAYOUT_DIR)/10_b1.v,$(DOPPLER_RTL_FILES),$(DOPPLER_DIR)/synth/stages)
	cd $(EQUIV_ROOT)/doppler_b1_bad && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -E "Verdict|difference" equiv.log | head -5; \
	  if [ $$status -eq 1 ]; then echo "caught B1's change against revision B's RTL"; \
	  else echo "FAIL $@: exit $$status, where a difference should give 1"; exit 1; fi

# Pictures of the change, with openroad
$(DOPPLER_B1_LAYOUT_DIR)/reports/b1_change.png: flow/doppler_b1_picture.tcl $(DOPPLER_B1_LAYOUT_DIR)/10_b1.odb
	RESULTS_DIR=$(DOPPLER_B1_LAYOUT_DIR) REPORTS_DIR=$(DOPPLER_B1_LAYOUT_DIR)/reports QT_QPA_PLATFORM=offscreen \
	  taskset -c $(LAYOUT_CPUS) $(LAYOUT_VIEWER) -exit -no_splash -threads 4 -log $(DOPPLER_B1_LAYOUT_DIR)/logs/picture.log \
	  flow/doppler_b1_picture.tcl

.PHONY: doppler-b1-pictures
doppler-b1-pictures: $(DOPPLER_B1_LAYOUT_DIR)/reports/b1_change.png
