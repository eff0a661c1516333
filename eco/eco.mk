# RELEASE 1.2 ECO
# The routed database of release 1.1 ($(RESULTS)/5_route.odb, built by the
# layout stages from release 1.1's RTL, its DEF checked against the hash of
# the release run's in eco/base_route.sha256) takes the netlist patch in
# eco/netlist.patch; the stock flow's finish then extracts, reports and
# writes the GDS in $(ECO_DIR).
ECO_DIR = $(BUILD_DIR)/eco
ECO_RESULTS = $(ECO_DIR)/results
ECO_REPORTS = $(ECO_DIR)/reports
ECO_FLOW = $(call layout-flow,$(ECO_DIR),$(ECO_RESULTS),$(ECO_REPORTS))
ECO_SCRIPTS = eco/netlist.patch eco/eco.tcl eco/spares.tcl flow/hold_cells.tcl tools/eco_repair.tcl

# RELEASE 1.3 METAL STAGE (below)
METAL_DIR = $(BUILD_DIR)/metal
METAL_RESULTS = $(METAL_DIR)/results
METAL_REPORTS = $(METAL_DIR)/reports
METAL_FLOW = $(call layout-flow,$(METAL_DIR),$(METAL_RESULTS),$(METAL_REPORTS))
METAL_SCRIPTS = eco/metal.patch eco/metal.tcl eco/metal_patch.tcl

# The final layout, release 1.3's, which the sign-off and every check of the
# routed block read.
FINAL_RESULTS = $(METAL_RESULTS)
FINAL_REPORTS = $(METAL_REPORTS)

# Setup is repaired 6 ps past zero after the ECO, so that the sign-off's
# figure, 12.3 ps above the repair's own on trial e4, clears the release's
# target of 14.8 ps with room.
ECO_SETUP_MARGIN = 6

.PHONY: eco eco-patch eco-patch-check eco-run eco-map eco-cells picture

eco: $(ECO_RESULTS)/6_final.gds

# PATCH
# The patch is written on the base's nets in eco/patch.sv, synthesized and
# turned into cells and connections by eco/make_patch.py. The committed
# eco/netlist.patch must equal a fresh one.
ECO_PATCH_CELLS = $(ECO_DIR)/patch/patch_cells.v

$(ECO_PATCH_CELLS): $(call stamp,eco_synth,eco/patch.sv eco/patch.sdc $(ECO_SYNTHESIS_SCRIPTS),$(ECO_SYNTHESIS_STAMP))
	mkdir -p $(@D)
	$(ECO_SYNTHESIS) $@ eco/patch.sdc eco/patch.sv > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

eco-patch: $(ECO_PATCH_CELLS) eco/make_patch.py eco/patch_map.txt
	python3 eco/make_patch.py $(ECO_PATCH_CELLS) eco/patch_map.txt eco/netlist.patch

eco-patch-check: $(ECO_PATCH_CELLS) eco/make_patch.py eco/patch_map.txt
	python3 eco/make_patch.py $(ECO_PATCH_CELLS) eco/patch_map.txt $(ECO_DIR)/patch/netlist.patch
	diff -q eco/netlist.patch $(ECO_DIR)/patch/netlist.patch \
	  || { echo "eco/netlist.patch is not what eco/patch.sv gives: run make eco-patch"; exit 1; }

# PATCHED NETLIST
# Release 1.1's synthesized netlist with the patch: the netlist that the
# layout's equivalence is judged against.
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/woodpecker_tsr.v

$(ECO_SYNTH_NETLIST): $(SYNTH_NETLIST) eco/netlist.patch eco/patch_netlist.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) BASE_NETLIST=$(SYNTH_NETLIST) ECO_PATCH=eco/netlist.patch NETLIST=$@ \
	  openroad -no_splash -exit eco/patch_netlist.tcl > $(@D)/patch.log 2>&1 || (tail -20 $(@D)/patch.log; exit 1)

# ECO STAGE
# A stage that starts from a released database checks the DEF beside it
# against the release run's hash, then takes a copy of the database and its
# SDC: $(call stage-start,FROM,HASH_FILE,RELEASE,FOLDER,TO)
define stage-start
	cd $(dir $(1)) && sha256sum --check --quiet $(abspath $(2)) \
	  || { echo "the rebuilt layout is not $(3)"; exit 1; }
	mkdir -p $(4)/results $(4)/reports $(4)/logs
	cp $(1).odb $(5).odb
	cp $(1).sdc $(5).sdc
endef

$(ECO_RESULTS)/5_route.odb: $(RESULTS)/5_route.odb $(call stamp,eco,$(ECO_SCRIPTS) $(LAYOUT_SETTINGS),$(LAYOUT_STAMP))
	$(call stage-start,$(RESULTS)/5_route,eco/base_route.sha256,release 1.1's routed layout,$(ECO_DIR),$(ECO_RESULTS)/5_base)
	ECO_PATCH=$(abspath eco/netlist.patch) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=5_eco \
	  > $(ECO_DIR)/logs/eco.out 2>&1 || (tail -30 $(ECO_DIR)/logs/eco.out; exit 1)
	test -f $@ || (tail -30 $(ECO_DIR)/logs/eco.out; exit 1)
	$(call write-def,$@)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_FLOW) -o $(abspath $(ECO_RESULTS)/6_final.def) -o $(abspath $(ECO_DIR)/logs/6_report.log) $(abspath $@)

# A script of one's own on the ECO's database, in the stage's settings:
# make eco-run SCRIPT=file.tcl
eco-run:
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=run

# Release 1.2's cells (red) and spare islands (blue) over the SRAMs, with the
# spares that release 1.3 uses (green).
eco-map: $(FINAL_RESULTS)/6_final.gds flow/eco_map.py flow/congestion_map.py
	python3 flow/eco_map.py $(RESULTS)/5_route.def $(FINAL_RESULTS)/6_final.def $(ECO_DIR)/eco_map.ppm \
	  --used eco/metal.patch $(SRAM_LEFS)
	magick $(ECO_DIR)/eco_map.ppm -resize 1000x -colors 16 runs/eco_cells.png

# The layout picture: the final layout without its wires. Release 1.3 keeps
# release 1.2's cells where they stood.
picture: runs/placed.png

runs/placed.png: $(FINAL_RESULTS)/6_final.gds $(call stamp,picture,flow/picture.tcl)
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_RESULTS)/6_final.def IMAGE=$(abspath $(ECO_DIR)/placed.png) \
	  openroad -no_init -exit flow/picture.tcl > $(ECO_DIR)/picture.log 2>&1 || (tail -20 $(ECO_DIR)/picture.log; exit 1)
	magick $(ECO_DIR)/placed.png -resize 1200x -colors 32 $@

# The ECO's cells by kind, with area and power from a sign-off run.
ECO_CELL_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

eco-cells:
	python3 flow/eco_cells.py $(RESULTS)/5_route.def $(ECO_RESULTS)/6_final.def eco/netlist.patch \
	  $(SIGNOFF_RUN_DIR)/power/instances.tsv $(ECO_CELL_LEFS)

# RELEASE 1.3 METAL PATCH
# Release 1.2's final database, its DEF checked against the hash of the
# release run's in eco/eco_final.sha256, takes the connections of
# eco/metal.patch with every cell and the fill where they stand. Only the
# touched nets are routed again; the stock flow's report step then extracts,
# reports and writes the GDS in $(METAL_DIR).

.PHONY: metal metal-layers

metal: $(METAL_RESULTS)/6_final.gds

$(METAL_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.gds $(call stamp,metal,$(METAL_SCRIPTS) $(LAYOUT_SETTINGS),$(LAYOUT_STAMP))
	$(call stage-start,$(ECO_RESULTS)/6_final,eco/eco_final.sha256,release 1.2's final layout,$(METAL_DIR),$(METAL_RESULTS)/6_base)
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	METAL_PATCH=$(abspath eco/metal.patch) $(METAL_FLOW) run RUN_SCRIPT=$(abspath eco/metal.tcl) RUN_LOG_NAME_STEM=6_metal \
	  > $(METAL_DIR)/logs/metal.out 2>&1 || (tail -30 $(METAL_DIR)/logs/metal.out; exit 1)
	test -f $@ || (tail -30 $(METAL_DIR)/logs/metal.out; exit 1)

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_FLOW) do-6_final.sdc do-6_report

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb
	$(METAL_FLOW) -o $(abspath $(METAL_RESULTS)/6_final.def) -o $(abspath $(METAL_DIR)/logs/6_report.log) $(abspath $@)

# Routing and via layers whose wiring differs from release 1.2's.
metal-layers: $(METAL_RESULTS)/6_final.gds flow/def_layers.py
	python3 flow/def_layers.py $(ECO_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.def | tee $(METAL_REPORTS)/layers.txt
