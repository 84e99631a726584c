# Synthesis of revision B from the patched copy of the sources, with the base's synthesis script

$(eval $(call content_stamp,doppler_synth,$(DOPPLER_PATCHES) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl))

$(DOPPLER_SYNTH_NETLIST): $(STAMPS)/doppler_synth.sha256 $(DOPPLER_SRC)/applied
	mkdir -p $(DOPPLER_DIR)/synth
	$(SYNTH_TOOL) tools/synth.tcl $(DOPPLER_DIR)/synth $(FUNC_SDC) $(DOPPLER_RTL_FILES) > $(DOPPLER_DIR)/synth/synth.log 2>&1 \
	  || { tail -40 $(DOPPLER_DIR)/synth/synth.log; exit 1; }
	grep -E "^(Chip area|Number of cells|wns|tns)" $(DOPPLER_DIR)/synth/synth.log || true

# Equivalence of revision B's synthesized and placed netlists with its RTL, in the base's jobs
# (tools.mk)
DOPPLER_EQUIV_NETLIST := $(DOPPLER_LAYOUT_DIR)/3_place.v

# The faulty copy swaps the same two ring outputs as the base's. Swaps inside the rotation, and of
# bits 0 and 1 of the NCO frequency in the ring node's shadow settings, ended undecided within the
# budget (tools/README.rst).
DOPPLER_EQUIV_SWAP := u_ring_node.ring_out_data[0] u_ring_node.ring_out_data[1]

.PHONY: doppler-equiv doppler-equiv-synth doppler-equiv-final doppler-equiv-bad

doppler-equiv: $(DOPPLER_EQUIV_NETLIST) $(DOPPLER_SYNTH_NETLIST) | $(BUILD)/equiv
	$(call equiv_job,$(EQUIV_ROOT)/doppler_placed,$(DOPPLER_EQUIV_NETLIST),$(DOPPLER_RTL_FILES),$(DOPPLER_DIR)/synth/stages)
	$(call equiv_run,$(EQUIV_ROOT)/doppler_placed)

doppler-equiv-synth: $(DOPPLER_SYNTH_NETLIST) | $(BUILD)/equiv
	$(call equiv_job,$(EQUIV_ROOT)/doppler_synth,$(DOPPLER_SYNTH_NETLIST),$(DOPPLER_RTL_FILES),$(DOPPLER_DIR)/synth/stages)
	$(call equiv_run,$(EQUIV_ROOT)/doppler_synth)

# The final netlist, after the ECO and the last fixes, as make signoff-doppler builds it
doppler-equiv-final: $(DOPPLER_SYNTH_NETLIST) | $(BUILD)/equiv
	test -f $(DOPPLER_LAYOUT_DIR)/9_fix.v || { echo "FAIL $@: no final netlist $(DOPPLER_LAYOUT_DIR)/9_fix.v"; exit 1; }
	$(call equiv_job,$(EQUIV_ROOT)/doppler_final,$(DOPPLER_LAYOUT_DIR)/9_fix.v,$(DOPPLER_RTL_FILES),$(DOPPLER_DIR)/synth/stages)
	$(call equiv_run,$(EQUIV_ROOT)/doppler_final)

doppler-equiv-bad: $(DOPPLER_EQUIV_NETLIST) $(DOPPLER_SYNTH_NETLIST) | $(BUILD)/equiv
	$(call equiv_job,$(EQUIV_ROOT)/doppler_bad,$(DOPPLER_EQUIV_NETLIST),$(DOPPLER_RTL_FILES),$(DOPPLER_DIR)/synth/stages)
	$(call equiv_swapped_run,$(EQUIV_ROOT)/doppler_bad,$(DOPPLER_EQUIV_SWAP))
