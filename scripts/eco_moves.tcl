# Added cells moved off the violations that an ECO route leaves
#
# Run 50's ECO ended its route with a met1 short between the D and SCE pins
# of the new flop lend_strict[1], under new gates in the rows above and
# below, and three rip-up rounds left it: a reroute does not change a
# cell's access to its own pins. An added cell whose box meets a violation
# is therefore moved just past it on its row and legalized alone with two
# free sites on either side. Its nets get guides over its old and new
# place, their wires go with those of the cells near the violation, and the
# route runs again. Added cells are counted already, so a move leaves the
# revision's count as it is.

namespace eval eco_moves {}

# A cell on a net of more than 24 pins (a clock leaf, the scan enable, a
# reset) stays: a move would take the wires of that whole net, and the
# reroute of such nets after a trial move of the flop above held one
# detailed-route iteration on a single worker for over 30 minutes.
proc eco_moves::on_large_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 24} { return 1 }
  }
  return 0
}

# Added cells (names in the dict movable) whose box, grown by 0.5 um, meets
# a violation's box, cells on large nets aside; returns a dict of instance
# to the violations it meets
proc eco_moves::at_violations {violations movable} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set grow [expr {round(0.5 * $dbu)}]
  set found [dict create]
  foreach violation $violations {
    lassign $violation x1 y1 x2 y2
    set vx1 [expr {round($x1 * $dbu)}]
    set vy1 [expr {round($y1 * $dbu)}]
    set vx2 [expr {round($x2 * $dbu)}]
    set vy2 [expr {round($y2 * $dbu)}]
    foreach name [dict keys $movable] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { utl::error FLW 987 "eco: no instance $name to move" }
      if {[on_large_net $inst]} continue
      set box [$inst getBBox]
      if {[$box xMax] + $grow < $vx1 || [$box xMin] - $grow > $vx2
          || [$box yMax] + $grow < $vy1 || [$box yMin] - $grow > $vy2} continue
      dict lappend found $inst $violation
    }
  }
  return $found
}

# Guides over the gcells of a box on every routing layer of the flow, for
# each net of inst (supply nets aside)
proc eco_moves::widen_guides {inst box} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set xs [[$block getGCellGrid] getGridX]
  set gcell [expr {[lindex $xs 2] - [lindex $xs 1]}]
  lassign $box bx0 by0 bx1 by1
  set die [$block getDieArea]
  set x0 [expr {max([$die xMin], ($bx0 / $gcell) * $gcell)}]
  set y0 [expr {max([$die yMin], ($by0 / $gcell) * $gcell)}]
  set x1 [expr {min([$die xMax], (($bx1 + $gcell - 1) / $gcell) * $gcell)}]
  set y1 [expr {min([$die yMax], (($by1 + $gcell - 1) / $gcell) * $gcell)}]
  set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      if {[$layer getRoutingLevel] < $bottom || [$layer getRoutingLevel] > $top} continue
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
  }
}

# Moves inst clear of the violations it meets; returns the distance in um
proc eco_moves::move {inst violations} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set old [$inst getBBox]
  set ox0 [$old xMin]
  set oy0 [$old yMin]
  set ox1 [$old xMax]
  set oy1 [$old yMax]
  set vx1 [tcl::mathfunc::min {*}[lmap v $violations {lindex $v 0}]]
  set vx2 [tcl::mathfunc::max {*}[lmap v $violations {lindex $v 2}]]
  set gap [expr {round(1.0 * $dbu)}]
  lassign [$inst getLocation] x y
  if {($vx1 + $vx2) / 2.0 * $dbu <= ($ox0 + $ox1) / 2.0} {
    set shift [expr {round($vx2 * $dbu) - $ox0 + $gap}]
  } else {
    set shift [expr {round($vx1 * $dbu) - $ox1 - $gap}]
  }
  $inst setLocation [expr {$x + $shift}] $y
  dpl::set_padding_inst $inst 2 2
  incremental_route::legalize_alone [list $inst]
  set new [$inst getBBox]
  eco_moves::widen_guides $inst [list [expr {min($ox0, [$new xMin])}] [expr {min($oy0, [$new yMin])}] \
    [expr {max($ox1, [$new xMax])}] [expr {max($oy1, [$new yMax])}]]
  incremental_route::clear_cell_wires $inst
  incremental_route::clear_around $inst [expr {round(2.0 * $dbu)}]
  lassign [$inst getLocation] nx ny
  return [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
}

# Up to rounds moves and routes, while a violation meets an added cell
proc eco_moves::settle {label movable rounds} {
  set path $::env(REPORTS_DIR)/${label}_drc.rpt
  for {set round 1} {$round <= $rounds} {incr round} {
    set violations [eco_ripup::violations $path]
    set at [at_violations $violations $movable]
    if {[dict size $at] == 0} {
      puts "$label: move round $round, [llength $violations] violations, none at an added cell"
      return
    }
    foreach inst [dict keys $at] {
      set distance [move $inst [dict get $at $inst]]
      set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
      lassign [$inst getLocation] x y
      puts [format "%s: move round %d, %s moved %.2f um to (%.2f %.2f) off %d violations" $label $round \
        [$inst getName] $distance [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength [dict get $at $inst]]]
    }
    set cleared [eco_ripup::clear $violations 2.0]
    puts "$label: move round $round, [llength $violations] violations, [dict size $at] added cells moved,\
      wires of $cleared more nets removed"
    eco_ripup::route $label move$round
  }
}

# The rip-up rounds (scripts/eco_ripup.tcl); returns 1 if they leave no
# violation, and 0 if they fail with FLW-976, which has written the
# database as 5_eco_unclean.odb. Any other error stops the stage.
proc eco_moves::rip_up {label} {
  if {![catch {eco_ripup::clean $label} message]} { return 1 }
  if {$message ne "FLW-0976"} { error $message $::errorInfo $::errorCode }
  return 0
}

# The rip-up rounds first; if violations remain, the moves, then the
# rip-up rounds again, whose failure stops the stage. The routed repair
# rounds (route_round, scripts/repair_common.tcl) take this order in their
# own run. The ECO makes its moves in an OpenROAD run of their own
# (scripts/eco_settle.tcl), on the database that its rip-up rounds wrote:
# run 55 moved the gate under lend_strict[1] straight after the ECO route,
# and run 56 after its three rip-up rounds, in the same run each time, and
# the short at the flop's D and SCE pins stayed through the reroute both
# times. The same move made on run 50's database after its three rip-up
# rounds, read afresh (5_eco_unclean.odb), was routed clean in the move's
# own reroute, at 4 and at 12 threads. The router's first iteration after
# the move found 264 violations in run 56 and 263 in those trials, with
# the same pin access and guide counts in their logs.
proc eco_moves::clean {label movable} {
  if {[rip_up $label]} return
  puts "$label: violations remain after the rip-up rounds; the added cells at them move"
  settle $label $movable 2
  eco_ripup::clean $label
}
