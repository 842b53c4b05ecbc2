# Repair after the diodes, ahead of detailed routing
#
# The diodes and the reroutes around them lengthened nets that the repair at
# global routing had already passed: run 18 ended with 654 pins over the
# slew limit, on nets whose global-route estimate was then within 10% of
# sign-off's extraction. The nets are buffered once more on the final global
# routes, in an OpenROAD run of its own, because the parasitics estimate
# fails (EST-0104) in the run that repaired the antennas. The new nets then get
# their own antenna repair.
source $::env(ORONTES_FLOW_DIR)/pre_grt.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH)

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Timing after the diodes
# Their reroutes also cost setup: run 20 read -0.031 ns after the repair at
# global routing and -3.72 ns after the diodes, on a net that a detour had
# loaded with 0.46 pF.
estimate_parasitics -global_routing
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

repair_antennas -iterations 2 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/pre_drt_antennas.log
