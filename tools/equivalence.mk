# EQUIVALENCE
EQUIVALENCE_NETLIST = $(FINAL_RESULTS)/6_final.v
EQUIVALENCE_DIR = $(BUILD_DIR)/equivalence
EQUIVALENCE_INPUTS = $(EQUIVALENCE_DIR)/inputs

SYNTHESIS_REFERENCE = gatesyn ref --top $(DESIGN_TOP)
EQUIVALENCE = eqcheck --config

# LIBRARIES
EQUIVALENCE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBERTY = \
  $(foreach vt,LVT SLVT, \
    $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(EQUIVALENCE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach sram,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(EQUIVALENCE_LIB_DIR)/$(sram).lib)
equivalence_list_separator := ', '
EQUIVALENCE_LIBERTY_LIST = $(subst ' ',$(equivalence_list_separator),$(foreach lib,$(EQUIVALENCE_LIBERTY),'$(lib)'))

# The RTL ties scan_out low and the layout drives it from the chain tails, so
# both sides lose the port. Taps, fill and decaps carry no logic.
EQUIVALENCE_SCAN_OUTPUTS = scan_out
EQUIVALENCE_PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*

# JOBS
# The final netlist is proved in two steps: the RTL against its synthesis,
# with that synthesis's stages as hints, then the synthesized netlist against
# the final layout's netlist, whose registers carry the same names.
# Registers are compared free, not paired, because synthesis drops flops that
# are constant or unread. The control rule is off because clk and pclk are
# asynchronous; the crossings are left to the crossing check of sign-off.
# $(call equivalence-job,GOLDEN,CANDIDATE,HINTS,REPORT)
define equivalence-job
input_paths:
  - ['inputs/$(1)', 'inputs/reference.v.boxes']
  - ['inputs/$(2)', 'inputs/reference.v.boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(EQUIVALENCE_LIBERTY_LIST)]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0}
$(3)
budget_wall_s: 900
budget_rss_gb: 8
threads: 4
report_json: '$(4)'
endef

.PHONY: equivalence

equivalence: $(EQUIVALENCE_DIR)/proved

$(EQUIVALENCE_INPUTS):
	mkdir -p $@

# INPUTS
$(EQUIVALENCE_INPUTS)/reference.v: $(call stamp,reference,$(RTL_FILES) tools/equivalence.mk,$(shell gatesyn --version 2>&1)) \
  | $(EQUIVALENCE_INPUTS)
	$(SYNTHESIS_REFERENCE) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_SCAN_OUTPUTS)) \
	  --findings $(EQUIVALENCE_INPUTS)/findings.txt -o $@ $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || (tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1)

$(EQUIVALENCE_INPUTS)/netlist.v: $(EQUIVALENCE_NETLIST) $(call stamp,netlist,tools/equivalence_netlist.py) | $(EQUIVALENCE_INPUTS)
	python3 tools/equivalence_netlist.py $< $@ \
	  $(addprefix --remove-port ,$(EQUIVALENCE_SCAN_OUTPUTS)) \
	  $(foreach pattern,$(EQUIVALENCE_PHYSICAL_CELLS),--drop-cells '$(pattern)')

$(EQUIVALENCE_INPUTS)/synth.v: $(SYNTH_NETLIST) $(call stamp,synth_netlist,tools/equivalence_netlist.py) | $(EQUIVALENCE_INPUTS)
	python3 tools/equivalence_netlist.py $< $@ $(addprefix --remove-port ,$(EQUIVALENCE_SCAN_OUTPUTS))

# PROOF
# The checker refuses a path through a symbolic link, and build/ is one, so
# it runs from the real folder. A failed or open proof removes the stamp.
# $(call equivalence-step,NAME)
define equivalence-step
	folder=$$(realpath $(EQUIVALENCE_DIR)) && cd "$$folder" || exit 1; \
	$(EQUIVALENCE) $(1).yaml > $(1).out 2>&1; \
	status=$$?; \
	verdict=$$(grep -o 'Verdict: .*' $(1).out | tail -1 | cut -c10-); \
	{ \
	  echo "step     $(1)"; \
	  echo "result   $$(if [ $$status -eq 0 ]; then echo proved; else echo "not proved (exit $$status)"; fi)"; \
	  echo "verdict  $${verdict:-none}"; \
	  echo "wall     $$(grep -o '"wall_s":[0-9]*' $(1).json 2>/dev/null | head -1 | cut -d: -f2) s"; \
	  echo "memory   $$(grep -o '"peak_rss_mb":[0-9]*' $(1).json 2>/dev/null | cut -d: -f2) MB"; \
	} >> summary.txt; \
	if [ $$status -ne 0 ]; then cat summary.txt; tail -20 $(1).out; exit 1; fi
endef

$(EQUIVALENCE_DIR)/proved: $(EQUIVALENCE_INPUTS)/reference.v $(EQUIVALENCE_INPUTS)/synth.v $(EQUIVALENCE_INPUTS)/netlist.v \
  $(call stamp,proof,tools/equivalence.mk,$(shell eqcheck --version 2>&1))
	rm -rf $@ $(EQUIVALENCE_INPUTS)/stages $(EQUIVALENCE_DIR)/*.json $(EQUIVALENCE_DIR)/summary.txt
	test -f $(SYNTH_DIR)/stages/hints.lec || { echo "no synthesis stages in $(SYNTH_DIR)"; exit 1; }
	cp -rl $(SYNTH_DIR)/stages $(EQUIVALENCE_INPUTS)/stages 2>/dev/null \
	  || cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_INPUTS)/stages
	$(file > $(EQUIVALENCE_DIR)/rtl_synth.yaml,$(call equivalence-job,reference.v,synth.v,hints: ['inputs/stages'],rtl_synth.json))
	$(file > $(EQUIVALENCE_DIR)/synth_layout.yaml,$(call equivalence-job,synth.v,netlist.v,,synth_layout.json))
	echo "netlist  $(EQUIVALENCE_NETLIST)" > $(EQUIVALENCE_DIR)/summary.txt
	$(call equivalence-step,rtl_synth)
	$(call equivalence-step,synth_layout)
	cat $(EQUIVALENCE_DIR)/summary.txt
	touch $@
