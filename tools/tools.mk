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
$(eval $(call content_stamp,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256 | $(BUILD)/synth
	$(SYNTH_TOOL) tools/synth.tcl $(BUILD)/synth $(FUNC_SDC) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -40 $(BUILD)/synth/synth.log; exit 1; }
	grep -E "^(Chip area|Number of cells|wns|tns)" $(BUILD)/synth/synth.log || true

# Equivalence of the placed netlist, scan stitched, against the RTL. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real build folder with its inputs one below.
EQUIV_NETLIST ?= $(LAYOUT_DIR)/3_place.v
EQUIV_DIR = $(realpath $(BUILD))/equiv
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)))

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST) | $(BUILD)/equiv
	rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top correlator --lib $(STD_LIB_SLOW) $(foreach l,$(SRAM_LIBS_SLOW),--lib $(l)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_output_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'correlator'" \
	  "verilog_design2_top: 'correlator'" \
	  "liberty_files: [$(EQUIV_LIBS)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 900" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -E "Verdict|difference" equiv.log; exit $$status

# The tools that the project needs
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) signoff openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@test -d "$(KIT_REF)" || { echo "missing kit: $(KIT_REF)"; exit 1; }
	$(SYNTH_TOOL) --version
	$(PNR_TOOL) -version
	$(EQUIV_TOOL) --version
	signoff --version
