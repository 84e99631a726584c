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

# Equivalence with the RTL: the placed, scan-stitched netlist (equiv), the synthesized one
# (equiv-synth), and the placed one with two registers' inputs swapped, which must be found
# (equiv-bad). Revision B's rules in doppler.mk use the same jobs. eqcheck refuses paths through
# links and inputs in its own folder, so each job runs in the real build folder with its inputs one
# below.
EQUIV_NETLIST ?= $(LAYOUT_DIR)/3_place.v
EQUIV_ROOT = $(realpath $(BUILD))/equiv
EQUIV_WALL_S := 420
EQUIV_SWAP := u_ring_node.ring_out_data[0] u_ring_node.ring_out_data[1]
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(STD_LIB_SLOW) $(SRAM_LIBS_SLOW)))

# Job in folder $(1) for netlist $(2) against RTL $(3), with synthesis stages $(4) as hints
# The reference names array bits as the netlist does (--names slang), which pairs the registers at
# once. The RTL leaves a value free where the power detector reads its three-entry ring past the end
# (an index that the reset never lets it reach), and synthesis picks one there, so the reference's
# x is taken as don't care.
define equiv_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top correlator --names slang --lib $(STD_LIB_SLOW) $(foreach l,$(SRAM_LIBS_SLOW),--lib $(l)) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_output_port.py scan_out $(2) $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	printf '%s\n' "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'correlator'" \
	  "verilog_design2_top: 'correlator'" \
	  "liberty_files: [$(EQUIV_LIBS)]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: $(EQUIV_WALL_S)" > $(1)/job.yaml
endef

# Only exit 0 passes: 1 is a difference, 2 an undecided proof.
define equiv_run
	cd $(1) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -E "Verdict|difference" equiv.log; exit $$status
endef

# The job in $(1) with the data inputs of registers $(2) swapped passes only on exit 1
define equiv_swapped_run
	$(PYTHON) scripts/swap_register_inputs.py $(patsubst %,'%',$(2)) $(1)/in/net.v $(1)/in/swapped.v
	mv $(1)/in/swapped.v $(1)/in/net.v
	cd $(1) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -E "Verdict|difference" equiv.log; \
	  if [ $$status -eq 1 ]; then echo "caught the swapped inputs of $(2)"; \
	  else echo "FAIL $@: exit $$status, where the swapped inputs should give 1"; exit 1; fi
endef

.PHONY: equiv equiv-synth equiv-final equiv-bad

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST) | $(BUILD)/equiv
	$(call equiv_job,$(EQUIV_ROOT)/placed,$(EQUIV_NETLIST),$(RTL_FILES),$(BUILD)/synth/stages)
	$(call equiv_run,$(EQUIV_ROOT)/placed)

equiv-synth: $(SYNTH_NETLIST) | $(BUILD)/equiv
	$(call equiv_job,$(EQUIV_ROOT)/synth,$(SYNTH_NETLIST),$(RTL_FILES),$(BUILD)/synth/stages)
	$(call equiv_run,$(EQUIV_ROOT)/synth)

# The final netlist, after the ECO, as make signoff builds it
equiv-final: $(SYNTH_NETLIST) | $(BUILD)/equiv
	test -f $(LAYOUT_DIR)/8_eco.v || { echo "FAIL $@: no final netlist $(LAYOUT_DIR)/8_eco.v"; exit 1; }
	$(call equiv_job,$(EQUIV_ROOT)/final,$(LAYOUT_DIR)/8_eco.v,$(RTL_FILES),$(BUILD)/synth/stages)
	$(call equiv_run,$(EQUIV_ROOT)/final)

equiv-bad: $(EQUIV_NETLIST) $(SYNTH_NETLIST) | $(BUILD)/equiv
	$(call equiv_job,$(EQUIV_ROOT)/bad,$(EQUIV_NETLIST),$(RTL_FILES),$(BUILD)/synth/stages)
	$(call equiv_swapped_run,$(EQUIV_ROOT)/bad,$(EQUIV_SWAP))

# The tools that the project needs
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) signoff openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@test -d "$(KIT_REF)" || { echo "missing kit: $(KIT_REF)"; exit 1; }
	$(SYNTH_TOOL) --version
	$(PNR_TOOL) -version
	$(EQUIV_TOOL) --version
	signoff --version
