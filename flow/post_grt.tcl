# Antenna repair after global routing, with a 30% margin on the ratios
#
# Diodes from a repair after detailed routing cost another detailed route
# each, so they are inserted here, on the global routes.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
