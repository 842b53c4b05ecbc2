# Timing and design-rule repair on the routed database, as an ECO round
#
# Global routing keeps a few hundred units of overflow, so the flow does not
# repair there; timing read from the global routes was far worse than after
# the tree (run 14: setup -3.36 ns at ss). This round works on the detailed
# routes: it extracts parasitics, repairs slew, capacitance, setup and hold
# with the routed wires in place, legalizes only the new and resized cells,
# takes the wires off every net whose pins changed or moved, routes those
# nets globally and then in detail, and repairs antennas again.
#
# Environment: ECO_ODB_IN, ECO_ODB_OUT, and the flow's variables (libraries
# of both corners, RCX_RULES, ORONTES_SDC, margins, DONT_USE_CELLS).

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ODB_IN)] 5_1_grt.sdc
source $::env(ORONTES_FLOW_DIR)/tie_padding.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc report_round {label} {
  puts "eco_repair: $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  puts "eco_repair: setup violating endpoints [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
}

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(ORONTES_SDC)
set_propagated_clock [all_clocks]
extract
report_round "before repair"

# Snapshot of every signal net's pins and their cells' places
proc net_state {net} {
  set state {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend state "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] { lappend state [$bterm getName] }
  return [lsort $state]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_state $net]
}

# Only new and resized cells move in legalisation
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -sequence "unbuffer,sizeup,swap,buffer,clone,split" -verbose
foreach inst $fixed {
  if {$inst ne "" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
detailed_placement
check_placement -verbose

# Wires off every net whose pins changed or whose cells moved or changed size
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_state $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
}
puts "eco_repair: $changed nets changed and lose their detailed wires"
global_route -end_incremental -allow_congestion
global_connect

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
set iterations 0
while {[check_antennas] && $iterations < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  incr iterations
}
extract
report_round "after repair"
write_db $::env(ECO_ODB_OUT)
