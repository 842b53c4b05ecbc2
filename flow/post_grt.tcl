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
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
