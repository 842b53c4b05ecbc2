# Moves of added cells off the violations that the lending revision's ECO
# route left, in an OpenROAD run of their own (make eco, after
# scripts/eco_lending.tcl, when its rip-up rounds left violations and it
# wrote 5_eco_unclean.odb instead of 5_eco_routed.odb)
#
# The database is read afresh, and the moves (eco_moves::settle,
# scripts/eco_moves.tcl, up to two rounds) and then the rip-up rounds
# (scripts/eco_ripup.tcl) run on the router's report of the last route,
# REPORTS_DIR/5_eco_drc.rpt. The stage fails (FLW-976) if violations
# remain. The cells that may move are those that the ECO's report
# (REPORTS_DIR/5_eco_cells.txt) lists as added; they are counted already,
# so the revision's count does not change.
#
# Reads RESULTS_DIR/5_eco_unclean.odb, 5_eco_routed.sdc and the reports
# above; writes 5_eco_routed.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_unclean.odb 5_eco_routed.sdc
source $::env(ORONTES_FLOW_DIR)/pre_grt.tcl
source [file join [file dirname [info script]] incremental_route.tcl]
source [file join [file dirname [info script]] eco_ripup.tcl]
source [file join [file dirname [info script]] eco_moves.tcl]
set ::repair_label eco
source [file join [file dirname [info script]] repair_common.tcl]
eco_routing_settings
set ::incremental_route::defer_antennas 1

set path $::env(REPORTS_DIR)/5_eco_cells.txt
if {![file readable $path]} { utl::error FLW 988 "eco_settle: the ECO's report $path is missing" }
set channel [open $path]
set movable [dict create]
set summary 0
foreach line [split [read $channel] \n] {
  if {[regexp {^added (\S+) } $line -> name]} {
    dict set movable $name 1
  } elseif {[regexp {^summary added (\d+) } $line -> count]} {
    set summary $count
  }
}
close $channel
if {$summary == 0 || $summary != [dict size $movable]} {
  utl::error FLW 988 "eco_settle: $path lists [dict size $movable] added cells against its summary ($summary)"
}
puts "eco_settle: [dict size $movable] added cells may move"

eco_moves::settle 5_eco $movable 2
eco_ripup::clean 5_eco
orfs_write_db $::env(RESULTS_DIR)/5_eco_routed.odb
