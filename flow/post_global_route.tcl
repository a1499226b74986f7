# HOLD AFTER THE LAST ROUTE CHANGE
# The global route's own repair ends before its detailed placement, power
# recovery and antenna repair, which moved the clock net of hist_1's clock
# buffer in r14 and left that memory's data inputs 0.48 ns short of hold on
# the global route's estimate (0.218 ns on sign-off's extraction). Hold is
# repaired once more here, on the routes that detailed routing will follow.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
