# Team tools: synthesis, place and route, simulation and equivalence
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STD_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_LIBS_SLOW := $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

# Synthesis
$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl | $(BUILD)/synth
	$(SYNTH_TOOL) tools/synth.tcl $(BUILD)/synth $(FUNC_SDC) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -40 $(BUILD)/synth/synth.log; exit 1; }
	grep -E "^(Chip area|Number of cells|wns|tns)" $(BUILD)/synth/synth.log || true

# Equivalence reference from the RTL, scan ports taken off
$(BUILD)/equiv/ref.v: $(RTL_FILES) | $(BUILD)/equiv
	$(SYNTH_TOOL) ref --top correlator --lib $(STD_LIB_SLOW) $(foreach l,$(SRAM_LIBS_SLOW),--lib $(l)) \
	  --remove-port scan_out -o $@ $(RTL_FILES) > $(BUILD)/equiv/ref.log 2>&1 || { tail -20 $(BUILD)/equiv/ref.log; exit 1; }
