# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree is built, so that the port delays
# count from the registers' mean clock arrival, and setup and hold are then
# repaired against it.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
