FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = $(DESIGN_TOP)
export DESIGN_NICKNAME = $(DESIGN_TOP)
export PLATFORM = asap7
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES
# LVT is named first, so that flops, taps, fill and clock buffers take it;
# SLVT is there for the repairs.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAMS = fakeram_256x128 fakeram7_64x256 fakeram_256x64
SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# FLOORPLAN
# The outline was frozen with the RTL.
include $(OUTLINE_FILE)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/revision_keep.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/port_registers.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.62
# Slew is repaired 20% inside the Liberty limit at every stage. The scan
# enable's buffer tree came out up to 7% over it at SS once extracted.
export SLEW_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# CLOCK TREE
# The stock repair after the tree is skipped: the hook repairs once the SDC
# has been read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
# The hook reads the flow's constraints again: the functional ones, with the
# scan enable and test mode left free (constraints/flow_free.sdc).
export FUNC_SDC = $(RESULTS_DIR)/1_2_yosys.sdc
# Hold is repaired 11 ps past zero before routing, and 7 ps past zero on the
# extracted wires once routed; the SRAM inputs get 7 ps more before routing
# (constraints/flow_free.sdc). The figures come from the correlation of the
# flow's estimate with the sign-off's extraction, derived in the
# specification's timing budget.
export HOLD_SLACK_MARGIN = 11
export ROUTED_HOLD_MARGIN = 7
# Setup is repaired 12 ps past zero before routing. The specification asks
# 2% of the period (14.8 ps) at sign-off, and the sign-off's slack came out
# 5.5 to 5.8 ps above the flow's last figure on the release 1.0 layout and
# the first trial with gated pipelines.
export SETUP_SLACK_MARGIN = 12

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISH
# The kit's SRAM models have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
