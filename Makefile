include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
NUM_CORES = 6

# DESIGN
# Two macros are built from the same RTL: the two-lane block (the default)
# and the one-lane 8K60 derivative (make DESIGN=woodpecker_tsr_8k60). Each
# has its settings in flow/designs/ and a build folder of its own.
DESIGN ?= woodpecker_tsr
include flow/designs/$(DESIGN).mk
export DESIGN_TOP
BUILD_DIR ?= $(DESIGN_BUILD_DIR)

# RTL
# Releases 2.0 and 3.0 are built from rtl/ through every stage. Releases 1.0
# to 1.3 are built from their tags (README).
RTL_FILES = $(DESIGN_RTL)
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
LAYOUT_DIR = $(BUILD_DIR)/flow
RESULTS = $(LAYOUT_DIR)/results
REPORTS = $(LAYOUT_DIR)/reports

# STAGE INPUTS
# The netlist and the stage databases are passed on by date. The stock flow's
# scripts and the tool's release count as settings of every layout stage.
SDC_HELPER = /opt/signoff/sdc.tcl
SYNTH_INPUTS = flow/designs/$(DESIGN).mk $(RTL_FILES) constraints/func.sdc $(SDC_HELPER) $(SYNTHESIS_SCRIPTS)
STOCK_FLOW_FILES = $(FLOW_HOME)/Makefile $(wildcard $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/scripts/*.mk) \
  $(PLATFORM_DIR)/config.mk
LAYOUT_SETTINGS = flow/config.mk flow/designs/$(DESIGN).mk $(OUTLINE_FILE) constraints/func.sdc constraints/flow_free.sdc $(SDC_HELPER) tools/estimates.tcl \
  $(STOCK_FLOW_FILES)
FLOORPLAN_SCRIPTS = flow/revision_keep.tcl flow/pins.txt flow/pins.tcl flow/scan_swap.tcl flow/sram_row.tcl flow/macros.tcl \
  flow/regions.tcl flow/pdn.tcl flow/port_registers.tcl flow/stream_pins.tcl flow/free_sites.tcl flow/spares.tcl flow/write_def.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/scan_link.tcl flow/place_report.tcl
CTS_SCRIPTS = flow/cts_pre.tcl flow/cts.tcl flow/port_buffer.tcl flow/scan_reorder.tcl flow/scan_link.tcl flow/hold_cells.tcl flow/free_sites.tcl \
  flow/revision_ties.tcl
ROUTE_SCRIPTS = flow/hold_cells.tcl tools/route_repair.tcl

# STAGE STAMPS
# A stage is redone when the content of its inputs changes, not their dates,
# so that a fresh checkout over a build folder restored from a cache redoes
# nothing. Each stamp is named by the hash of its stage's inputs and replaces
# the stage's older stamps when it is made. An edit that is undone before the
# next build therefore redoes nothing either.
STAMP_DIR = $(BUILD_DIR)/stamps
stamp = $(STAMP_DIR)/$(1).$(shell { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-16)

$(STAMP_DIR)/%:
	mkdir -p $(@D)
	rm -f $(STAMP_DIR)/$(basename $*).*
	touch $@

# A stage that fails leaves no output that looks current.
.DELETE_ON_ERROR:

.PHONY: outline synth floorplan place cts route finish congestion-map place-timing cts-timing clean-layout

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,synth,$(SYNTH_INPUTS),$(SYNTHESIS_STAMP))
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) $@ constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	cat $(SYNTH_DIR)/synth_hier.txt

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

# The outline was frozen with the RTL. This writes it afresh from the
# current netlist, for comparison only.
outline: $(SYNTH_NETLIST) flow/outline.tcl flow/sram_row.tcl
	mkdir -p $(LAYOUT_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) OUTLINE_FILE=$(LAYOUT_DIR)/outline.mk \
	  $(LAYOUT_SCRIPT) flow/outline.tcl > $(LAYOUT_DIR)/outline.log 2>&1 || (tail -20 $(LAYOUT_DIR)/outline.log; exit 1)
	diff $(OUTLINE_FILE) $(LAYOUT_DIR)/outline.mk || true

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(call stamp,layout,$(LAYOUT_SETTINGS),$(LAYOUT_STAMP))
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cat constraints/func.sdc constraints/flow_free.sdc > $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(call stamp,floorplan,$(FLOORPLAN_SCRIPTS))
	$(LAYOUT_FLOW) do-floorplan
	$(call write-def,$@)

# PLACEMENT
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(call stamp,place,$(PLACE_SCRIPTS))
	$(LAYOUT_FLOW) do-place
	$(call write-def,$@)

# Each stage's database also goes out as DEF, which other tools read.
define write-def
	DATABASE=$(1) DEF=$(1:.odb=.def) $(LAYOUT_SCRIPT) flow/write_def.tcl > $(1:.odb=.def).log 2>&1 \
	  || (tail -20 $(1:.odb=.def).log; exit 1)
endef

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call stamp,cts,$(CTS_SCRIPTS))
	$(LAYOUT_FLOW) do-cts
	$(call write-def,$@)

# ROUTING
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: private LAYOUT_DONT_USE = $(LAYOUT_DONT_USE_ROUTING)
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(call stamp,route,$(ROUTE_SCRIPTS))
	$(LAYOUT_FLOW) do-route
	$(call write-def,$@)

# FINISH
finish: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(LAYOUT_FLOW) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(LAYOUT_FLOW) -o $(abspath $(RESULTS)/6_final.def) -o $(abspath $(LAYOUT_DIR)/logs/6_report.log) $(abspath $@)

# REPORTS
# The layout picture is drawn from the final layout (flow/close.mk).

# Global routing's overflow over the die, drawn from its congestion report.
SRAM_LEFS = $(foreach sram,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(sram).lef)

congestion-map: $(RESULTS)/5_route.odb flow/congestion_map.py
	python3 flow/congestion_map.py $(RESULTS)/4_cts.def $(REPORTS)/congestion.rpt $(LAYOUT_DIR)/congestion.ppm $(SRAM_LEFS)
	magick $(LAYOUT_DIR)/congestion.ppm -resize 800x -colors 16 $(CONGESTION_PICTURE)

# Workload power by unit, class and clock gate, and cell area by class, from
# a sign-off run's power table, activity and layout, with the synthesized
# netlist for the cells that the layout resized. That netlist is the one that
# the sign-off run reads.
SIGNOFF_RUN_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN_TOP)
POWER_TABLES ?= $(BUILD_DIR)/power_area.rst

.PHONY: power-tables
power-tables:
	openroad -python -no_splash -exit flow/power_area.py $(SIGNOFF_RUN_DIR) $(SYNTH_NETLIST) \
	  signoff/$(DESIGN_TOP).limits.toml $(POWER_TABLES)

place-timing: $(RESULTS)/3_place.odb flow/timing.tcl
	$(call report-timing,$<,0,$(LAYOUT_DIR)/timing/place)

cts-timing: $(RESULTS)/4_cts.odb flow/timing.tcl
	$(call report-timing,$<,1,$(LAYOUT_DIR)/timing/cts)

# Setup at SS and hold at FF, by path class.
define report-timing
	mkdir -p $(3)
	for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(1) CLOCK_TREE_BUILT=$(2) CORNER=$$corner SDC=constraints/func.sdc OUT_DIR=$(3) \
	    $(LAYOUT_SCRIPT) flow/timing.tcl > $(3)/timing_$$corner.log 2>&1 || { tail -20 $(3)/timing_$$corner.log; exit 1; }; \
	done
	cat $(3)/summary_SS.txt $(3)/summary_FF.txt
endef

clean-layout:
	rm -rf $(RESULTS) $(REPORTS) $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/objects $(LAYOUT_DIR)/timing
include flow/close.mk
include checks/checks.mk
include checks/netlist.mk
include checks/route.mk
include flow/views.mk
include tools/netlist_sim.mk
include tools/equivalence.mk
