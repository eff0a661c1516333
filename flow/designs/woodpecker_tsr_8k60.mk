# ONE-LANE 8K60 DERIVATIVE
# Release 3.0: the same RTL with one stripe lane, in an outline of its own.
DESIGN_TOP = woodpecker_tsr_8k60
DESIGN_LANES = 1
DESIGN_BUILD_DIR = build/woodpecker_tsr_8k60
DESIGN_RTL = $(sort $(wildcard rtl/*.sv)) rtl/derivative/woodpecker_tsr_8k60.sv

# The wrapper holds the block as u_tsr, so every instance path starts there.
export DESIGN_PREFIX = u_tsr/

# CLOCK
export CORE_PERIOD_PS = 740.7
