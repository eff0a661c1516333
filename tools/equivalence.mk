# EQUIVALENCE
EQUIVALENCE_NETLIST = $(ECO_RESULTS)/6_final.v
EQUIVALENCE_DIR = $(BUILD_DIR)/equivalence
EQUIVALENCE_INPUTS = $(EQUIVALENCE_DIR)/inputs

SYNTHESIS_REFERENCE = gatesyn ref --top woodpecker_tsr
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

# JOB
# Registers are compared free, not paired, because synthesis drops flops that
# are constant or unread. The control rule is off because clk and pclk are
# asynchronous; the crossings are left to the crossing check of sign-off.
define EQUIVALENCE_JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'woodpecker_tsr'
verilog_design2_top: 'woodpecker_tsr'
liberty_files: [$(EQUIVALENCE_LIBERTY_LIST)]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0}
$(if $(wildcard $(RELEASE_SYNTH_DIR)/stages/hints.lec),hints: ['inputs/stages'])
budget_wall_s: 900
budget_rss_gb: 8
threads: 4
report_json: 'report.json'
endef

.PHONY: equivalence

equivalence: $(EQUIVALENCE_DIR)/proved

$(EQUIVALENCE_INPUTS):
	mkdir -p $@

# INPUTS
$(EQUIVALENCE_INPUTS)/reference.v: $(call stamp,reference,$(RELEASE_RTL_FILES) tools/equivalence.mk,$(shell gatesyn --version 2>&1)) \
  | $(EQUIVALENCE_INPUTS)
	$(SYNTHESIS_REFERENCE) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_SCAN_OUTPUTS)) \
	  --findings $(EQUIVALENCE_INPUTS)/findings.txt -o $@ $(RELEASE_RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || (tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1)

$(EQUIVALENCE_INPUTS)/netlist.v: $(EQUIVALENCE_NETLIST) $(call stamp,netlist,tools/equivalence_netlist.py) | $(EQUIVALENCE_INPUTS)
	python3 tools/equivalence_netlist.py $< $@ \
	  $(addprefix --remove-port ,$(EQUIVALENCE_SCAN_OUTPUTS)) \
	  $(foreach pattern,$(EQUIVALENCE_PHYSICAL_CELLS),--drop-cells '$(pattern)')

# PROOF
# The checker refuses a path through a symbolic link, and build/ is one, so
# it runs from the real folder. A failed or open proof removes the stamp.
$(EQUIVALENCE_DIR)/proved: $(EQUIVALENCE_INPUTS)/reference.v $(EQUIVALENCE_INPUTS)/netlist.v \
  $(call stamp,proof,tools/equivalence.mk,$(shell eqcheck --version 2>&1))
	rm -rf $@ $(EQUIVALENCE_INPUTS)/stages $(EQUIVALENCE_DIR)/report.json
	$(file > $(EQUIVALENCE_DIR)/job.yaml,$(EQUIVALENCE_JOB))
	if [ -f $(RELEASE_SYNTH_DIR)/stages/hints.lec ]; then \
	  cp -rl $(RELEASE_SYNTH_DIR)/stages $(EQUIVALENCE_INPUTS)/stages 2>/dev/null \
	    || cp -r $(RELEASE_SYNTH_DIR)/stages $(EQUIVALENCE_INPUTS)/stages; \
	fi
	folder=$$(realpath $(EQUIVALENCE_DIR)) && cd "$$folder" || exit 1; \
	$(EQUIVALENCE) job.yaml > eqcheck.out 2>&1; \
	status=$$?; \
	verdict=$$(grep -o 'Verdict: .*' eqcheck.out | tail -1 | cut -c10-); \
	{ \
	  echo "netlist  $(EQUIVALENCE_NETLIST)"; \
	  echo "result   $$(if [ $$status -eq 0 ]; then echo proved; else echo "not proved (exit $$status)"; fi)"; \
	  echo "verdict  $${verdict:-none}"; \
	  echo "wall     $$(grep -o '"wall_s":[0-9]*' report.json 2>/dev/null | head -1 | cut -d: -f2) s"; \
	  echo "memory   $$(grep -o '"peak_rss_mb":[0-9]*' report.json 2>/dev/null | cut -d: -f2) MB"; \
	} > summary.txt; \
	cat summary.txt; \
	if [ $$status -ne 0 ]; then tail -20 eqcheck.out; exit 1; fi
	touch $@
