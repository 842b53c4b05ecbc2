# Antenna repair on the global routes, ahead of detailed routing
#
# A repair after detailed routing inserts its diodes into a routed block and
# the router then starts again from its first iteration (run 14: 2,006
# diodes, and the second detailed route had 2,555 violations left after its
# 7th iteration against 189 in the first). Here the diodes go in before
# detailed routing, with a margin of 30% on the ratio so that the detailed
# router's own layer choices stay inside the rule. Each round's incremental
# route may keep a little overflow where the diodes crowd (run 18 stopped
# with GRT-0232 in its 4th round without -allow_congestion); the detailed
# router resolves it.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion

# Repair after the diodes
# The diodes and the reroutes around them lengthened nets that the repair at
# global routing had already passed: run 18 ended with 654 pins over the
# slew limit, on nets whose global-route estimate was then within 10% of
# sign-off's extraction. The nets are buffered once more on the final
# global routes, and the new nets get their own antenna repair.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
repair_antennas -iterations 2 -ratio_margin 30 -allow_congestion

# Checks
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
