# HOLD ON EXTRACTED WIRES
# After detailed routing, the layout tool extracts the routed wires and
# repairs what misses the routed hold margin, then routes and extracts again.
source [file join [file dirname [info script]] .. flow hold_cells.tcl]
repair_routed_timing -rounds 3 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
