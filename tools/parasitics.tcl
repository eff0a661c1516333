# The platform's wire values, then the extraction rules. With -flow the rules
# stay in force when a stage sources the platform's file again, so that the
# estimates of placement, the tree and global routing foretell the
# extraction of the routed wires.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
