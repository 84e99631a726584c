# Revision B1: synthesis of its RTL for the proofs (its layout is revision B's, changed by the ECO)

$(eval $(call content_stamp,doppler_b1_synth,$(DOPPLER_B1_PATCHES) $(DOPPLER_PATCHES) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl))

$(DOPPLER_B1_SYNTH_NETLIST): $(STAMPS)/doppler_b1_synth.sha256 $(DOPPLER_B1_SRC)/applied
	mkdir -p $(DOPPLER_B1_DIR)/synth
	$(SYNTH_TOOL) tools/synth.tcl $(DOPPLER_B1_DIR)/synth $(FUNC_SDC) $(DOPPLER_B1_RTL_FILES) > $(DOPPLER_B1_DIR)/synth/synth.log 2>&1 \
	  || { tail -40 $(DOPPLER_B1_DIR)/synth/synth.log; exit 1; }
	grep -E "^(Chip area|Number of cells|wns|tns)" $(DOPPLER_B1_DIR)/synth/synth.log || true
