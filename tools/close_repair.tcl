# REPAIR IN THE CLOSURE STAGE
# The routed repair of the flow, with setup also repaired to a margin past
# zero (flow/close.mk gives the margin and its reason).
source [file join [file dirname [info script]] .. flow hold_cells.tcl]
repair_routed_timing -rounds 3 -setup_margin $::env(CLOSE_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
