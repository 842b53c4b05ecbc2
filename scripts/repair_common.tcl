# Procedures shared by the timing repair round on the base's detailed route
# (scripts/timing_repair.tcl) and the lending revision's repair on its
# routed database (scripts/eco_repair.tcl): timing reports, snapshots of
# nets and cells, legalisation with wire removal, and the route of what
# changed.

# Worst of both corners, where sign-off reads each corner on its own
proc report_round {label} {
  puts "$::repair_label: $label"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  puts "$::repair_label: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}


# Each net's pins and each cell's place and master before a change
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc take_snapshot {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_signature $net]
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [list $nets $cells]
}

proc cell_unchanged {cells inst} {
  set name [$inst getName]
  return [expr {[dict exists $cells $name]
    && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# Legalisation and wire removal after a change
# Only new and resized cells move in legalisation. The wires of every net
# whose pins changed or moved go, so that the detailed router connects them
# again, and so do the wires of every net on a cell within 5 um of a new,
# resized or moved cell, in the same or an adjacent row: on run 18 the
# detailed router stopped on a reset pin next to a new buffer, on a net that
# the repair had not touched (DRT-1231, no access point).
proc legalise_and_clear {snapshot} {
  lassign $snapshot nets cells
  set block [ord::get_db_block]

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![cell_unchanged $cells $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  source $::env(ORONTES_FLOW_DIR)/tie_padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets $name] && [dict get $nets $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }

  set bin 20000
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend grid "[$box yMin],[expr {[$box xMin] / $bin}]" $inst
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach 5000
  set neighbour_nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [cell_unchanged $cells $inst]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
      for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
        if {![dict exists $grid "$y,$column"]} continue
        foreach other [dict get $grid "$y,$column"] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set neighbour_nets [$net getName] $net
          }
        }
      }
    }
  }
  set cleared 0
  dict for {name net} $neighbour_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr cleared
  }
  puts "$::repair_label: $changed nets new or changed, wires of $cleared more nets on neighbouring cells removed"
}

proc route_changed {stem} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
  set drt_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$drt_args
}


# SRAM outputs with antenna diodes
# The SRAM views limit their outputs to a fanout of 4 and the resizer counts
# the diodes as loads, so it split the diodes off behind a buffer of their
# own, away from the gates that they protect. Sign-off does not count diodes
# as fanout, so these nets are left as they are.
proc hold_sram_diode_nets {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {[string match *__diode_* [[[$load getInst] getMaster] getName]]} {
          set_dont_touch [get_nets [$net getName]]
          incr held
          break
        }
      }
    }
  }
  puts "$::repair_label: $held SRAM output nets with diodes held"
}
