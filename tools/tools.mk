# SYNTHESIS
# gatesyn runs tools/synth.tcl with the netlist to write, the SDC and the RTL;
# its reports go beside the netlist. The cell libraries that it reads are
# listed in tools/synth_libraries.tcl.
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_SCRIPTS = tools/synth.tcl tools/synth_libraries.tcl

# Synthesis is redone for a new release of gatesyn or a new command line.
SYNTHESIS_STAMP = $(shell gatesyn --version 2>&1) $(SYNTHESIS)

# A clock-gating exception that names no register is only a warning
# (SEQ-012), and it would let gates into the units that must keep their
# multiplexers, so the log is read for it: $(call synthesis-log-check,LOG)
synthesis-log-check = ! grep 'SEQ-012' $(1)

# RANDOM START
# One bench run with every register and memory of the design's top drawn at
# random in two states from a seed, with the bench's defines and any design
# source outside rtl/: $(call random-start-sim,SEED,PLUSARGS,DEFINES,SOURCES)
random-start-sim = poppy sim -f tb/files.f $(addprefix -D ,$(3)) $(4) --top tsr_tb --threads 4 --build-threads 4 --seed $(1) \
  --two-state=random:$(1) --two-state-module $(DESIGN_TOP) $(2)

# LAYOUT
# laypnr runs the stock flow's stages and the flow's own scripts. It takes
# OpenROAD's commands, so every script under flow/ also runs in openroad.
LAYPNR = /usr/local/bin/laypnr
LAYOUT_SCRIPT = $(LAYPNR) -exit
LAYOUT_FLOW = $(call layout-flow,$(LAYOUT_DIR),$(RESULTS),$(REPORTS))

# The stock flow's stages in a folder of their own, with its results and
# reports: $(call layout-flow,FOLDER,RESULTS,REPORTS)
layout-flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(1)) \
  RESULTS_DIR=$(abspath $(2)) \
  REPORTS_DIR=$(abspath $(3)) \
  LOG_DIR=$(abspath $(1)/logs) \
  OBJECTS_DIR=$(abspath $(1)/objects) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(NUM_CORES) \
  OUTLINE_FILE=$(abspath $(OUTLINE_FILE)) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
  LAYER_PARASITICS_FILE=$(abspath tools/estimates.tcl) \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/route_repair.tcl)

# The platform bars the scan flops and clock gates, which the design needs,
# and allows DFFHQx4, which has no scan twin.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL*

# Routing and its repairs may also use the delay cells HB1xp67 to HB4xp67 for
# hold, once the tree and the port buffers stand. The global route step sets
# the barred cells anew, so a hook cannot free them there.
LAYOUT_DONT_USE_ROUTING = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  AOI31xp67_* INVxp67_* NAND2xp67_* NOR2xp67_* OAI31xp67_* DFFHQx4_* DFFLQ* DHL* DLL*

# The tree builder spends skew on setup unless it is bounded. 50 ps keeps
# every sink within 40 ps of the mean arrival with room for routing.
LAYOUT_CTS_ARGS = -max_skew 50

# Every layout stage is redone for a new release of laypnr, a new list of
# barred cells or new tree settings.
LAYOUT_STAMP = $(shell $(LAYPNR) -version 2>&1) $(LAYOUT_DONT_USE) $(LAYOUT_DONT_USE_ROUTING) $(LAYOUT_CTS_ARGS)

# CLOSURE STAGE
# The repair that the closure stage (flow/close.mk) runs in laypnr on the
# routed database.
CLOSE_REPAIR_SCRIPT = tools/close_repair.tcl

# TIMING VIEWS
# Layout tool settings that flow/timing_model.tcl sources before it writes a
# Liberty view.
TIMING_MODEL_SETTINGS = $(abspath tools/timing_model.tcl)

# FOUR-STATE RUN
# One bench run in the four-state simulator (make sim-fourstate TEST=spill):
# $(call fourstate-sim,PLUSARGS,DEFINES,SOURCES)
fourstate-sim = poppy sim -f tb/files.f $(addprefix -D ,$(2)) $(3) --top tsr_tb --seed 1 $(1)

# TOOL CHECK
# The four tools that the project names, checked before the landing test.
PROJECT_TOOLS = gatesyn laypnr poppy eqcheck
.PHONY: tools-check
tools-check:
	@for tool in $(PROJECT_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
