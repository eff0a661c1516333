# CLOSURE STAGE
# The routed database of the layout stages ($(RESULTS)/5_route.odb) takes a
# scripted repair of the last setup and hold misses on its extracted wires,
# with every cell that it leaves alone kept where it stands; the stock flow's
# finish then extracts, reports and writes the GDS in $(CLOSE_DIR). This is
# the final layout, which the sign-off and every check of the routed block
# read.
CLOSE_DIR = $(BUILD_DIR)/close
CLOSE_RESULTS = $(CLOSE_DIR)/results
CLOSE_REPORTS = $(CLOSE_DIR)/reports
CLOSE_FLOW = $(call layout-flow,$(CLOSE_DIR),$(CLOSE_RESULTS),$(CLOSE_REPORTS))
CLOSE_SCRIPTS = flow/close.tcl flow/hold_cells.tcl $(CLOSE_REPAIR_SCRIPT)

# Setup is repaired 6 ps past zero. The sign-off's setup slack came out
# above the routed repair's own figure on release 1.2's ECO (12.3 ps on its
# trial e4), so 6 ps leaves room without padding paths that meet.
CLOSE_SETUP_MARGIN = 6

FINAL_RESULTS = $(CLOSE_RESULTS)
FINAL_REPORTS = $(CLOSE_REPORTS)

.PHONY: close close-run picture

close: $(CLOSE_RESULTS)/6_final.gds

$(CLOSE_RESULTS)/5_route.odb: $(RESULTS)/5_route.odb $(call stamp,close,$(CLOSE_SCRIPTS) $(LAYOUT_SETTINGS),$(LAYOUT_STAMP))
	mkdir -p $(CLOSE_RESULTS) $(CLOSE_REPORTS) $(CLOSE_DIR)/logs
	cp $(RESULTS)/5_route.odb $(CLOSE_RESULTS)/5_base.odb
	cp $(RESULTS)/5_route.sdc $(CLOSE_RESULTS)/5_base.sdc
	CLOSE_SETUP_MARGIN=$(CLOSE_SETUP_MARGIN) CLOSE_REPAIR_SCRIPT=$(abspath $(CLOSE_REPAIR_SCRIPT)) \
	  $(CLOSE_FLOW) run RUN_SCRIPT=$(abspath flow/close.tcl) RUN_LOG_NAME_STEM=5_close \
	  > $(CLOSE_DIR)/logs/close.out 2>&1 || (tail -30 $(CLOSE_DIR)/logs/close.out; exit 1)
	test -f $@ || (tail -30 $(CLOSE_DIR)/logs/close.out; exit 1)
	$(call write-def,$@)

$(CLOSE_RESULTS)/6_final.odb: $(CLOSE_RESULTS)/5_route.odb
	$(CLOSE_FLOW) do-finish

$(CLOSE_RESULTS)/6_final.gds: $(CLOSE_RESULTS)/6_final.odb
	$(CLOSE_FLOW) -o $(abspath $(CLOSE_RESULTS)/6_final.def) -o $(abspath $(CLOSE_DIR)/logs/6_report.log) $(abspath $@)

# A script of one's own on the closure stage's database, in the stage's
# settings: make close-run SCRIPT=file.tcl
close-run:
	$(CLOSE_FLOW) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=run

# The layout picture: the final layout without its wires.
picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(FINAL_RESULTS)/6_final.gds $(call stamp,picture,flow/picture.tcl)
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(FINAL_RESULTS)/6_final.def IMAGE=$(abspath $(CLOSE_DIR)/placed.png) \
	  openroad -no_init -exit flow/picture.tcl > $(CLOSE_DIR)/picture.log 2>&1 || (tail -20 $(CLOSE_DIR)/picture.log; exit 1)
	magick $(CLOSE_DIR)/placed.png -resize 1200x -colors 32 $@
