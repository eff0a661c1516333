# ONE-LANE 8K60 DERIVATIVE
# Release 3.0: the same RTL with one stripe lane, in an outline of its own.
DESIGN_TOP = woodpecker_tsr_8k60
export DESIGN_LANES = 1
DESIGN_BUILD_DIR = build/woodpecker_tsr_8k60
DESIGN_RTL = $(sort $(wildcard rtl/*.sv)) rtl/derivative/woodpecker_tsr_8k60.sv

# The wrapper holds the block as u_tsr, so every instance path starts there.
export DESIGN_PREFIX = u_tsr/

# CLOCK
export CORE_PERIOD_PS = 740.7

# FLOORPLAN
# One lane's SRAM row is too narrow for a 2:1 core at 62% utilization. The
# core is as tall as the current SRAM column (94.6 um) and a logic band
# below it, and as wide as the area then needs. The outline was written by
# flow/outline.tcl (rule band) from the first synthesis and frozen.
OUTLINE_FILE = flow/designs/woodpecker_tsr_8k60.outline.mk
export OUTLINE_RULE = band
export OUTLINE_BAND = 64
export OUTLINE_SIDE_SITES = 43

# With no second lane there is no centre line. The region keeps 4 um off the
# core's east edge, below the prior SRAMs at the east end of the row.
export ACCUMULATE_LINE = east
export ACCUMULATE_GAP = 4

# PICTURES
LAYOUT_PICTURE = runs/placed_8k60.png
CONGESTION_PICTURE = runs/congestion_8k60.png
