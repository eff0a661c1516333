# TWO-LANE BLOCK
# Release 2.0, the 1.5 GHz speed grade of the two-lane block.
DESIGN_TOP = woodpecker_tsr
export DESIGN_LANES = 2
DESIGN_BUILD_DIR = build
DESIGN_RTL = $(sort $(wildcard rtl/*.sv))

# Instances lie at the top of the flat netlist.
export DESIGN_PREFIX =

# CLOCK
export CORE_PERIOD_PS = 666.7

# FLOORPLAN
# The 2:1 outline was frozen with the RTL (flow/outline.tcl, rule aspect).
OUTLINE_FILE = flow/outline.mk
export OUTLINE_RULE = aspect

# Each lane's accumulate region keeps 12 um off the die's centre line, on
# its own side, so that the stream unit and the buses from its port
# registers to both lanes pass between the two regions.
export ACCUMULATE_LINE = centre
export ACCUMULATE_GAP = 12

# PICTURES
LAYOUT_PICTURE = runs/placed.png
CONGESTION_PICTURE = runs/congestion_final.png
