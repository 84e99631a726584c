# Synthesis of revision B from the patched copy of the sources, with the base's synthesis script

$(eval $(call content_stamp,doppler_synth,$(DOPPLER_PATCHES) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl))

$(DOPPLER_SYNTH_NETLIST): $(STAMPS)/doppler_synth.sha256 $(DOPPLER_SRC)/applied
	mkdir -p $(DOPPLER_DIR)/synth
	$(SYNTH_TOOL) tools/synth.tcl $(DOPPLER_DIR)/synth $(FUNC_SDC) $(DOPPLER_RTL_FILES) > $(DOPPLER_DIR)/synth/synth.log 2>&1 \
	  || { tail -40 $(DOPPLER_DIR)/synth/synth.log; exit 1; }
	grep -E "^(Chip area|Number of cells|wns|tns)" $(DOPPLER_DIR)/synth/synth.log || true
