# Procedures shared by the timing repair round on the base's detailed route
# (scripts/timing_repair.tcl) and the lending revision's rounds (the ECO,
# scripts/eco_lending.tcl, the routed repair, scripts/eco_repair.tcl, and
# the closure round, scripts/eco_closure.tcl): timing reports, snapshots of
# nets and cells, legalisation with wire removal, the route of what changed,
# the nets held during a repair and the revision's routing and timing
# set-up.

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

  set changed [clear_changed_wires $nets]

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

# Wires of every net whose pins changed or moved since the snapshot of nets;
# returns the count of such nets
proc clear_changed_wires {nets} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets $name] && [dict get $nets $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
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

# Nets held during a repair
# Every clock net is held, and so is every other net that the rule does not
# free: "cells" frees the nets with a pin on a cell named in names, "nets"
# the nets named in names. The SRAM output nets with diodes are held first,
# and they and every other net held before are left out of the list that is
# returned for release.
proc hold_nets {rule names} {
  if {$rule ni {cells nets}} { error "hold_nets: no rule $rule" }
  hold_sram_diode_nets
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    if {[$net getSigType] ne "CLOCK"} {
      if {$rule eq "nets" && [dict exists $names [$net getName]]} continue
      if {$rule eq "cells" && [net_on_cells $net $names]} continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

proc net_on_cells {net names} {
  foreach iterm [$net getITerms] {
    if {[dict exists $names [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}


# Routing settings of the lending revision's rounds
# The incremental global route keeps the overflow that the new nets leave
# (GRT-0115), and the antenna repair's own global route then marked the
# guides congested, which stopped the next detailed route (DRT-0352) on run
# 22's database. Every antenna repair therefore allows that congestion, as
# the flow's repair before detailed routing does (flow/pre_drt.tcl). The
# flow's layer adjustments (flow/pre_grt.tcl), meant for routing the block
# from nothing, are zero.
#
# The repair names a new diode ANTENNA_n with n one more than the number of
# diodes in the block, and when that name is taken its instance is not
# made and OpenROAD stops with signal 11 (RepairAntennas::setDiodeLoc, in
# the lending ECO on runs 45 and 47, whose sweep had removed 4 of the
# base's 4,727 diodes). Each repair therefore runs with an unplaced,
# unconnected placeholder under every free name below the highest, which
# goes again right after it; on run 47's ECO the repair then inserted 9
# diodes on the 7 nets over the rule.
proc diode_name_placeholders {} {
  set block [ord::get_db_block]
  set highest 0
  set master "NULL"
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] - index]} {
      if {$index > $highest} { set highest $index }
      set master [$inst getMaster]
    }
  }
  set placeholders {}
  for {set index 1} {$index <= $highest} {incr index} {
    if {[$block findInst ANTENNA_$index] eq "NULL"} {
      set inst [odb::dbInst_create $block $master ANTENNA_$index]
      if {$inst eq "NULL"} { utl::error FLW 978 "eco: no placeholder for ANTENNA_$index" }
      lappend placeholders $inst
    }
  }
  return $placeholders
}

proc eco_routing_settings {} {
  if {[info commands ::orontes_stock_repair_antennas] eq ""} {
    rename ::repair_antennas ::orontes_stock_repair_antennas
    proc ::repair_antennas {args} {
      if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
      set placeholders [diode_name_placeholders]
      set failed [catch {uplevel 1 [list orontes_stock_repair_antennas {*}$args]} result options]
      foreach inst $placeholders {
        odb::dbInst_destroy $inst
      }
      if {$failed} { return -options $options $result }
      return $result
    }
  }
  foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Set-up of a round on the routed revision's extraction
# The functional mode's constraints are timed, as sign-off times that mode:
# the flow's own constraints (constraints/flow.sdc) let scan_en switch, and
# in run 26 the routed repair then spent itself on 194 scan-enable endpoints
# at -0.32 ns that no mode of sign-off times so (the shift mode passes them
# with 9 ns to spare on the base). The parasitics are the kit's extraction
# at maximum RC for the slow corner and minimum for the fast one, each
# written by scripts/extract_spef.tcl in a run of its own (REPAIR_SPEF_SLOW,
# REPAIR_SPEF_FAST).
proc eco_round_setup {} {
  eco_routing_settings

  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }

  foreach corner {slow fast} {
    set spef $::env(REPAIR_SPEF_[string toupper $corner])
    if {![file exists $spef] || [file size $spef] == 0} {
      utl::error FLW 985 "$::repair_label: no parasitics at $spef"
    }
    read_spef -corner $corner $spef
  }
}

# Route of a round's changes on the routed revision
# The incremental global route of run 27's repair sent 7 nets of new and
# resized cells round desc_mem1 or pol_mem1 (2.5 to 3.4 mm of guides for 105
# to 520 um of span), and the flow's finish report then read -5.30 ns and
# slews of up to 5 ns on them. Before the first detailed route, the nets of
# new_cells are therefore checked as the ECO checks its own
# (scripts/eco_guides.tcl), and up to 40 detoured nets get direct guides.
# In run 28 the direct guides held one gcell round the pins. One net's pins
# stood on both sides of desc_mem1's top left corner, and its box left the
# router only the corner itself: the first route ended with 5 shorts on
# met1 and met2 there after 20 iterations. Three gcells (about 21 um) give
# such a net room round the corner, and up to 30 iterations let the routes
# of the channel's mouth settle. Cells of new_cells at violations that the
# rip-up rounds leave move off them (eco_moves::clean), as in the ECO: each is
# counted against the revision's limit already, as added or changed.
proc route_round {snapshot new_cells stem} {
  legalise_and_clear $snapshot
  set ::new_cells $new_cells
  set ::eco_direct_limit 40
  set ::eco_guide_margin 3
  set ::env(DETAILED_ROUTE_END_ITERATION) 30
  incremental_route::finish $stem
  set movable [dict create]
  foreach name $new_cells { dict set movable $name 1 }
  eco_moves::clean $stem $movable
}
