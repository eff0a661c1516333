# HAND-OFF VIEWS
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_CHECKS = $(VIEWS_DIR)/checks
VIEW = $(VIEWS_DIR)/$(DESIGN_TOP)
VIEW_CORNERS = ss ff
VIEW_SRAM_LEFS = $(foreach sram,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(sram).lef)

# The block's signal routing and grid end on M7 (flow/config.mk, flow/pdn.tcl).
VIEW_TOP_LAYER = M7
# Largest difference between a slack through the Liberty and the same slack
# in flat timing of the routed block.
LIBERTY_TOLERANCE_PS = 3
VIEW_THREADS = 4

VIEW_FILES = $(VIEW).gds $(VIEW).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).lib) \
  $(VIEW).v $(VIEW).spef $(VIEWS_DIR)/sdc/$(DESIGN_TOP)_func.sdc $(VIEWS_DIR)/sdc/$(DESIGN_TOP)_shift.sdc \
  $(VIEW).pins $(VIEWS_DIR)/box_report.txt
VIEW_MODES = func shift
VIEW_READBACKS = $(VIEW_CHECKS)/lef_readback.pass $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/liberty_$(corner).pass) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_CHECKS)/sdc_$(mode).pass)

.PHONY: views views-selftest view-layout

# The views read the routed layout as it stands and never rebuild it, so a
# list of its files with their sizes and times stands in for them as a
# prerequisite.
VIEW_LAYOUT_FILES = $(addprefix $(FINAL_RESULTS)/,6_final.gds 6_final.def 6_final.spef 6_final.v) $(RESULTS)/3_place.def
VIEW_LAYOUT = $(VIEW_CHECKS)/layout.txt

view-layout:

$(VIEW_LAYOUT): view-layout | $(VIEW_CHECKS)
	@ls -l --time-style=full-iso $(VIEW_LAYOUT_FILES) > $@.new || { rm -f $@.new; echo "no routed layout in $(FINAL_RESULTS)"; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

views: $(VIEW_FILES) $(VIEW_READBACKS) views-selftest
	@cat $(VIEW_CHECKS)/gds_cells.log $(VIEW_CHECKS)/lef_readback.log | grep -E '^(gds|size|pins|obstruction|CHECK)'
	@for corner in $(VIEW_CORNERS); do grep -v 'Warning\|STA-' $(VIEW_CHECKS)/liberty_$$corner.log; done

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/block_$(corner).txt)

$(VIEW_CHECKS) $(VIEWS_DIR)/sdc:
	mkdir -p $@

# GDS
# The flow's GDS, whose SRAM cells must carry the LEF's names.
$(VIEW).gds: $(VIEW_LAYOUT) checks/gds_cells.py
	python3 checks/gds_cells.py $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.def --top $(DESIGN_TOP) $(addprefix --lef ,$(VIEW_SRAM_LEFS)) \
	  > $(VIEW_CHECKS)/gds_cells.log 2>&1 || { cat $(VIEW_CHECKS)/gds_cells.log; exit 1; }
	cp $(FINAL_RESULTS)/6_final.gds $@

# LEF
$(VIEW).lef: $(VIEW_LAYOUT) flow/abstract.tcl flow/read_layout.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FINAL_RESULTS)/6_final.def LEF=$@ TOP_LAYER=$(VIEW_TOP_LAYER) \
	  $(LAYOUT_SCRIPT) -threads $(VIEW_THREADS) flow/abstract.tcl > $(VIEW_CHECKS)/abstract.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEW_CHECKS)/abstract.log; exit 1; }

$(VIEW_CHECKS)/lef_readback.pass: $(VIEW).lef $(VIEW_LAYOUT) checks/lef_readback.tcl flow/read_layout.tcl
	LEF=$< LAYOUT_DEF=$(FINAL_RESULTS)/6_final.def TOP_LAYER=$(VIEW_TOP_LAYER) DESIGN_TOP=$(DESIGN_TOP) \
	  openroad -no_splash -exit checks/lef_readback.tcl > $(VIEW_CHECKS)/lef_readback.log 2>&1 \
	  || { grep -E '^(FAIL|CHECK)|rror' $(VIEW_CHECKS)/lef_readback.log; exit 1; }
	touch $@

# LIBERTY
# One session for each corner, from the functional constraints without their
# drivers, derived here so that they follow the committed file.
$(VIEWS_DIR)/sdc/model_func.sdc: constraints/func.sdc | $(VIEWS_DIR)/sdc
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

$(VIEW)_%.lib: $(VIEW_LAYOUT) $(VIEWS_DIR)/sdc/model_func.sdc flow/timing_model.tcl flow/read_layout.tcl $(TIMING_MODEL_SETTINGS)
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$(echo $* | tr a-z A-Z) LAYOUT_DEF=$(FINAL_RESULTS)/6_final.def SPEF=$(FINAL_RESULTS)/6_final.spef \
	  SDC=$(VIEWS_DIR)/sdc/model_func.sdc MODEL_SETTINGS=$(TIMING_MODEL_SETTINGS) MODEL=$@ \
	  $(LAYOUT_SCRIPT) -threads $(VIEW_THREADS) flow/timing_model.tcl > $(VIEW_CHECKS)/model_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEW_CHECKS)/model_$*.log; exit 1; }

# Flat timing of the routed block at one corner: the figures that the
# Liberty must give back.
$(VIEW_CHECKS)/block_%.txt: $(VIEW_LAYOUT) constraints/func.sdc checks/block_timing.tcl checks/port_groups.tcl \
    flow/read_layout.tcl
	CORNER=$$(echo $* | tr a-z A-Z) LAYOUT_DEF=$(FINAL_RESULTS)/6_final.def SPEF=$(FINAL_RESULTS)/6_final.spef SDC=constraints/func.sdc FIGURES=$@ \
	  openroad -no_splash -threads $(VIEW_THREADS) -exit checks/block_timing.tcl > $(VIEW_CHECKS)/block_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEW_CHECKS)/block_$*.log; exit 1; }

# The chip stand-in holds the design's own top.
VIEW_STAND_IN = $(VIEW_CHECKS)/views_top.v

$(VIEW_STAND_IN): tests/cases/views_top.v | $(VIEW_CHECKS)
	sed 's/^  woodpecker_tsr u_tsr (/  $(DESIGN_TOP) u_tsr (/' $< > $@
	grep -q '^  $(DESIGN_TOP) u_tsr ($$' $@

$(VIEW_CHECKS)/liberty_%.pass: $(VIEW)_%.lib $(VIEW_CHECKS)/block_%.txt $(VIEW_STAND_IN) constraints/func.sdc \
    checks/liberty_readback.tcl checks/port_groups.tcl flow/read_layout.tcl signoff/pending $(SIGNOFF_CONFIG)
	CORNER=$$(echo $* | tr a-z A-Z) MODEL=$< FIGURES=$(VIEW_CHECKS)/block_$*.txt TOP_NETLIST=$(VIEW_STAND_IN) \
	  SDC=constraints/func.sdc TOLERANCE_PS=$(LIBERTY_TOLERANCE_PS) PENDING_FILE=signoff/pending \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) DESIGN_TOP=$(DESIGN_TOP) \
	  sta -no_splash -exit checks/liberty_readback.tcl > $(VIEW_CHECKS)/liberty_$*.log 2>&1 \
	  || { grep -v 'Warning\|STA-' $(VIEW_CHECKS)/liberty_$*.log; exit 1; }
	touch $@

# NETLIST AND PARASITICS
# The kit has one set of extraction rules, so the flow's SPEF serves both
# corners.
$(VIEW).v: $(VIEW_LAYOUT)
	cp $(FINAL_RESULTS)/6_final.v $@

$(VIEW).spef: $(VIEW_LAYOUT)
	cp $(FINAL_RESULTS)/6_final.spef $@

# CONSTRAINTS
# The block's own constraints of each mode, as signed off, resolved on the
# routed block so that they stand alone: the core period written out and
# each port budget's reference register named. Each view is then read in a
# plain Tcl shell with no environment.
VIEW_CLOCK_PERIOD_func = $(CORE_PERIOD_PS)
VIEW_CLOCK_PERIOD_shift = 10000

$(VIEWS_DIR)/sdc/$(DESIGN_TOP)_%.sdc: constraints/%.sdc $(VIEW_LAYOUT) flow/view_sdc.tcl flow/read_layout.tcl $(SDC_HELPER) \
    | $(VIEWS_DIR)/sdc $(VIEW_CHECKS)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FINAL_RESULTS)/6_final.def SPEF=$(FINAL_RESULTS)/6_final.spef SDC=$< \
	  DESIGN_TOP=$(DESIGN_TOP) VIEW_SDC=$@ \
	  openroad -no_splash -threads $(VIEW_THREADS) -exit flow/view_sdc.tcl > $(VIEW_CHECKS)/view_sdc_$*.log 2>&1 \
	  || { rm -f $@; grep -v 'Warning' $(VIEW_CHECKS)/view_sdc_$*.log | tail -20; exit 1; }
	grep '^\(FAIL\|clk\|pclk\)' $(VIEW_CHECKS)/view_sdc_$*.log

$(VIEW_CHECKS)/sdc_%.pass: $(VIEWS_DIR)/sdc/$(DESIGN_TOP)_%.sdc checks/sdc_readback.tcl
	env -i PATH="$$PATH" tclsh checks/sdc_readback.tcl $< $(VIEW_CLOCK_PERIOD_$*) > $(VIEW_CHECKS)/sdc_$*.log 2>&1; \
	  status=$$?; cat $(VIEW_CHECKS)/sdc_$*.log; test $$status -eq 0
	touch $@

# PIN ORDER
$(VIEW).pins: $(VIEW_LAYOUT) flow/pin_order.tcl flow/read_layout.tcl doc/interface.rst
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FINAL_RESULTS)/6_final.def INTERFACE_NOTE=doc/interface.rst PIN_ORDER=$@ \
	  $(LAYOUT_SCRIPT) -threads $(VIEW_THREADS) flow/pin_order.tcl > $(VIEW_CHECKS)/pin_order.log 2>&1; \
	  status=$$?; grep '^\(FAIL\|PIN ORDER\)' $(VIEW_CHECKS)/pin_order.log; \
	  test $$status -eq 0 || { rm -f $@; exit 1; }

# PLACEMENT BOX
$(VIEWS_DIR)/box_report.txt: $(VIEW_LAYOUT) checks/box_report.tcl checks/load_layout.tcl
	LAYOUT_DEF=$(RESULTS)/3_place.def OUTLINE_FILE=$(OUTLINE_FILE) openroad -no_splash -exit checks/box_report.tcl > $@.log 2>&1; \
	  status=$$?; grep '^\(lane\|FAIL\|CHECK\)' $@.log > $@; cat $@; \
	  test $$status -eq 0 || { rm -f $@; exit 1; }

# SELF-TEST
# The GDS check and the pin order, LEF, Liberty and SDC read-backs each fail
# on a view with one fault: an SRAM moved in the DEF, a swapped pair of
# stream pins, a moved pin, a setup arc 20 ps too short, and the period of
# another design. The SDC read-back also fails on the project's own
# functional constraints.
views-selftest: $(VIEW).gds $(VIEW).lef $(VIEW)_ss.lib $(VIEW_CHECKS)/block_ss.txt $(VIEW_STAND_IN) $(VIEWS_DIR)/sdc/$(DESIGN_TOP)_func.sdc
	LAYOUT_SCRIPT="$(LAYOUT_SCRIPT) -threads $(VIEW_THREADS)" PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(FINAL_RESULTS)/6_final.def \
	  GDS=$(VIEW).gds SRAM_LEFS="$(VIEW_SRAM_LEFS)" DESIGN_TOP=$(DESIGN_TOP) \
	  LEF=$(VIEW).lef TOP_LAYER=$(VIEW_TOP_LAYER) MODEL=$(VIEW)_ss.lib FIGURES=$(VIEW_CHECKS)/block_ss.txt \
	  TOP_NETLIST=$(VIEW_STAND_IN) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	  TOLERANCE_PS=$(LIBERTY_TOLERANCE_PS) SELFTEST_DIR=$(VIEW_CHECKS)/selftest \
	  VIEW_SDC=$(VIEWS_DIR)/sdc/$(DESIGN_TOP)_func.sdc CLOCK_PERIOD=$(CORE_PERIOD_PS) \
	  tclsh checks/views_selftest.tcl
