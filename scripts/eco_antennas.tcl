# Antenna repair and fill of the lending revision's physical ECO, in an
# OpenROAD run of its own (make eco, after scripts/eco_lending.tcl)
#
# The routed ECO is read afresh, as the flow's detailed routing stage reads
# its database, and the flow's rounds run (scripts/incremental_route.tcl):
# the repair and a detailed route, up to MAX_REPAIR_ANTENNAS_ITER_DRT times,
# each repair with placeholders under the diode names that the ECO's sweep
# freed (diode_name_placeholders, scripts/repair_common.tcl); then the
# rip-up and reroute of any violation left (scripts/eco_ripup.tcl), which
# fails the stage if one remains. Tie cells that a diode crowds
# (flow/tie_padding.tcl) are legalized alone and their nets routed again.
# The fill goes in last.
#
# Reads RESULTS_DIR/5_eco_routed.odb and 5_eco_fill.tcl; writes 5_route.odb,
# 5_route.sdc and REPORTS_DIR/5_eco_antennas.txt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_routed.odb 5_eco_routed.sdc
source $::env(ORONTES_FLOW_DIR)/pre_grt.tcl
source [file join [file dirname [info script]] incremental_route.tcl]
source [file join [file dirname [info script]] eco_ripup.tcl]
set ::repair_label eco
source [file join [file dirname [info script]] repair_common.tcl]
eco_routing_settings

set fill_file $::env(RESULTS_DIR)/5_eco_fill.tcl
if {![file readable $fill_file]} { utl::error FLW 980 "eco_antennas: $fill_file is missing" }
source $fill_file

set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    utl::error FLW 981 "eco_antennas: fill cell [$inst getName] before the antenna repair"
  }
}
set report [open $::env(REPORTS_DIR)/5_eco_antennas.txt w]
proc say {text} {
  global report
  puts "eco_antennas: $text"
  puts $report $text
  flush $report
}

set diodes_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sky130_fd_sc_hd__diode_*]]
set rounds [incremental_route::antenna_rounds 5_eco]
set diodes [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sky130_fd_sc_hd__diode_*]]
say "$rounds antenna rounds, [expr {$diodes - $diodes_before}] diodes added"
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas_left.log]} {
  utl::error FLW 982 "eco_antennas: nets still break the antenna rule after $rounds rounds"
}

if {$rounds > 0} {
  set crowded [incremental_route::crowded_ties]
  if {[llength $crowded]} {
    incremental_route::legalize_alone $crowded
    set cleared 0
    foreach inst $crowded {
      incr cleared [incremental_route::clear_cell_wires $inst]
    }
    say "[llength $crowded] tie cells crowded by a diode legalized, wires of $cleared nets removed"
    detailed_route {*}[incremental_route::route_arguments 5_eco]
  }
  if {[llength [incremental_route::crowded_ties]]} {
    utl::error FLW 983 "eco_antennas: tie cells still crowded after legalization"
  }
  eco_ripup::clean 5_eco
}

# Fill again. In run 23 the base's fill put back in its places broke the new
# cells' padding (27 cells), and the filler then filled those gaps a second
# time. With the tie cells' padding the filler reproduces the base's fill by
# name and place wherever the gaps are the same.
filler_placement $fill_masters
set fill_same 0
foreach item $::eco_fill_saved {
  lassign $item name master x y
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]} { incr fill_same }
}
say "$fill_same of [llength $::eco_fill_saved] fill cells of the base again in their places"
global_connect
check_placement -verbose
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
