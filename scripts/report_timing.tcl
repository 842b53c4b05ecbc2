# Setup and hold of a placed database at one corner, against one mode's SDC
# (TIMING_ODB, TIMING_SDC, TIMING_CORNER: slow or fast, TIMING_LIB_DIR: the flow's
# run-time SRAM Liberty)

set corner $::env(TIMING_CORNER)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
read_liberty $cells/$corner_lib.lib
foreach lib [glob $::env(TIMING_LIB_DIR)/*_$corner.lib] {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# Parasitics: TIMING_SPEF if given, else estimated from the global routes
# (TIMING_PARASITICS global_routing) or from the placement (the default)
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
} elseif {[info exists ::env(TIMING_PARASITICS)] && $::env(TIMING_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The SDC comes after the parasitics, so that its reference pins for the
# port budgets are chosen on the loaded wires. After the tree
# (TIMING_PROPAGATED 1) port budgets count from the built
# tree and clocks are propagated
set propagated [expr {[info exists ::env(TIMING_PROPAGATED)] && $::env(TIMING_PROPAGATED) eq "1"}]
if {$propagated} { set ::clock_tree_built 1 }
read_sdc $::env(TIMING_SDC)
if {$propagated} { set_propagated_clock [all_clocks] }

report_worst_slack -max -digits 3
report_tns -digits 3
puts "setup violating endpoints [sta::endpoint_violation_count max]"
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew input_pins} -digits 3
report_checks -path_delay min -digits 3
