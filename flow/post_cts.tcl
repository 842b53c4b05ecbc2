# After the tree: port budgets against the built tree, then timing repair

# The SDC measures port delays from the registers' mean clock arrival once the
# tree exists, so it is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(ORONTES_SDC)
estimate_parasitics -placement

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
