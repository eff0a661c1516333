# The platform's wire values, then the extraction rules. With -flow the rules
# stay in force when a stage sources the platform's file again, so that the
# estimates of placement, the tree and global routing foretell the
# extraction of the routed wires.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# Inputs of one gate on one net are timed one by one, as the sign-off timer
# does. Timed as switching together, an AO332x1 of the APB write path read
# 15 ps fast at hold and an OA332x1 of the read path 10 ps slow at setup on
# the release 1.0 layout, and repair padded both.
set_joint_inputs 0
