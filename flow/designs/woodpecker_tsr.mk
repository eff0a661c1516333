# TWO-LANE BLOCK
# Release 2.0, the 1.5 GHz speed grade of the two-lane block.
DESIGN_TOP = woodpecker_tsr
DESIGN_LANES = 2
DESIGN_BUILD_DIR = build
DESIGN_RTL = $(sort $(wildcard rtl/*.sv))

# Instances lie at the top of the flat netlist.
export DESIGN_PREFIX =

# CLOCK
export CORE_PERIOD_PS = 666.7
