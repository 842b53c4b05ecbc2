# Orontes-TM, the flow's constraints: functional mode with the test controls free

source constraints/func.sdc

# Scan enable
# The flow lets scan_en switch, so that repair buffers its net to every scan
# flop like any other net. Under the functional mode's case analysis it was
# left unbuffered. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# Test mode
# Freed for the same reason, since its port buffer and the wire to both reset
# bypass muxes were otherwise left out. It is static in every mode, so its
# paths are not timed here: the floorplan's repair spent minutes on the reset
# fanout behind the bypass muxes before any buffering existed.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
