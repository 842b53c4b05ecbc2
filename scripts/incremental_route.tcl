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

namespace eval incremental_route {
  # Set by a caller whose antenna repair runs in an OpenROAD run of its own
  # (scripts/eco_antennas.tcl): finish then leaves the antenna rounds out
  variable defer_antennas 0
}

proc incremental_route::route_arguments {label} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/${label}_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  return $arguments
}

# Rerouted nets can break the antenna rule again: the flow's repair and a
# detailed route, up to MAX_REPAIR_ANTENNAS_ITER_DRT times. Returns the
# number of rounds.
proc incremental_route::antenna_rounds {label} {
  set rounds 0
  while {[check_antennas -report_file $::env(REPORTS_DIR)/${label}_antennas.log] \
      && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}[route_arguments $label]
    incr rounds
  }
  return $rounds
}

# Tie cells keep a free site on either side (flow/tie_padding.tcl), but an
# antenna repair can put a diode against one (run 42), and a larger master
# can grow into one
proc incremental_route::crowded_ties {} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set gap [$site getWidth]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set crowded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set box [$inst getBBox]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$other ne $inst && $x0 < [$box xMax] + $gap && $x1 > [$box xMin] - $gap} {
        lappend crowded $inst
        break
      }
    }
  }
  return $crowded
}

# The wires of a cell's nets (supply nets aside) go, so that the detailed
# route connects them again; returns the number of nets
proc incremental_route::clear_cell_wires {inst} {
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# The given cells alone are legalized, with every other placed cell locked
# where it is
proc incremental_route::legalize_alone {insts} {
  set block [ord::get_db_block]
  set movable [dict create]
  foreach inst $insts {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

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
  set route_arguments [route_arguments $label]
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
  variable defer_antennas
  if {$defer_antennas} {
    puts "$label: detailed route done, antenna rounds left to a run of their own"
    return
  }
  puts "$label: detailed route done, [antenna_rounds $label] antenna rounds"
}
