# Incremental routing of a routed database, shared by the clock balance
# (scripts/clock_balance.tcl) and the lending revision's physical ECO
# (scripts/eco_lending.tcl). The caller runs global_route -start_incremental
# before its edits and destroys the wires of every net whose pins it changed
# or moved; incremental_route::finish then ends the global route, routes in
# detail and repairs antennas, as the flow's detailed routing stage does.
#
# The detailed router can stop on an old pin near the change that has lost
# its access point (DRT-1231), on a net that must be routed again. The nets
# on the cells within 5 um of that pin then lose their wires too (clock and
# supply nets aside), and the route runs again, up to four times in all.

namespace eval incremental_route {}

proc incremental_route::clear_around {inst reach} {
  set box [$inst getBBox]
  set cleared 0
  foreach other [[ord::get_db_block] getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set near [$other getBBox]
    if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach} continue
    if {[$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# label names the reports (REPORTS_DIR/label_congestion.rpt, _drc.rpt,
# _antennas.log); checkpoint, if not empty, is a database written after the
# global route, so that the detailed route can be read or tried again alone
proc incremental_route::finish {label {checkpoint ""}} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/${label}_congestion.rpt
  if {$checkpoint ne ""} {
    orfs_write_db $checkpoint
  }
  set route_arguments [list -output_drc $::env(REPORTS_DIR)/${label}_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  foreach attempt {1 2 3 4} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_arguments} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+)/\w+ does not have access point} $output]
    if {$attempt == 4 || $pins eq {}} {
      utl::error FLW 962 "$label: detailed routing failed: $message"
    }
    foreach {- name} $pins {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { utl::error FLW 963 "$label: no instance $name" }
      puts "$label: pin access lost on $name, wires of\
        [clear_around $inst [expr {5 * $dbu}]] nets around it removed"
    }
  }
  # Rerouted nets can break the antenna rule again
  set rounds 0
  while {[check_antennas -report_file $::env(REPORTS_DIR)/${label}_antennas.log] \
      && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_arguments
    incr rounds
  }
  puts "$label: detailed route done, $rounds antenna rounds"
}
