# REPAIR AFTER THE ECO
# The routed repair of the flow, with setup also repaired to a margin past
# zero, because the sign-off's setup slack came out 12.3 ps above this
# step's own figure on the ECO's trial e4.
source [file join [file dirname [info script]] .. flow hold_cells.tcl]
repair_routed_timing -rounds 3 -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
