# AREA AND POWER RECOVERY
# Once setup and hold are repaired on the global routes, cells on paths with
# slack to spare are sized down or moved to a higher Vt. The stock step for
# this stops on its power report when two corners are loaded, so it runs
# here. The repair on extracted wires after routing takes back what routing
# costs.
global_route -start_incremental
repair_timing -recover_power 100
detailed_placement
global_route -end_incremental
