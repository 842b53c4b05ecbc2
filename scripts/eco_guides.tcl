# Detour check and direct guides for the incremental global routes of the
# lending revision: the ECO's (scripts/eco_lending.tcl) and the routed
# repair's (scripts/eco_repair.tcl). The caller sets ::new_cells (names of
# the cells whose nets are checked), ::eco_direct_limit and, if not one,
# ::eco_guide_margin before its first detailed route.

# Detours of the incremental global route. The length of a net's guides is
# the area of the gcells they cover over the gcell's width; a net of new
# cells detours when that length exceeds twice the rectilinear minimum
# spanning tree of its pins (cell centres) and 150 um. The tree, not the
# box of the pins, is the measure, so that a net of many pins spread over
# the block (the scan enable net of the new flops, 40 pins) is not counted.
# Routes round a macro (run 24: 2.6 to 3.4 mm of guides for 190 to 550 um
# of span) and local ones through the policer's mouth, where the global
# router sent them (run 47: 28 nets with 0.6 to 1.2 mm of guides
# for 100 to 360 um of tree, up to 248 fF on a flop's output, -3.9 ns at the
# routed revision) are both caught.
#
# A detoured net gets direct guides (eco_direct_guides) and the check runs
# again; more than eco_direct_limit detours, or one left after the rewrite,
# stops the stage. The detailed router then settles the overflow of those
# boxes by rip-up and reroute of the nets there (its violations count like
# any other).
proc eco_tree_length {points} {
  set rest [lrange $points 1 end]
  lassign [lindex $points 0] x0 y0
  set distances [lmap point $rest { lassign $point x y; expr {abs($x - $x0) + abs($y - $y0)} }]
  set total 0
  while {[llength $rest]} {
    set best 0
    for {set index 1} {$index < [llength $distances]} {incr index} {
      if {[lindex $distances $index] < [lindex $distances $best]} { set best $index }
    }
    set total [expr {$total + [lindex $distances $best]}]
    lassign [lindex $rest $best] bx by
    set rest [lreplace $rest $best $best]
    set distances [lreplace $distances $best $best]
    set updated {}
    foreach point $rest distance $distances {
      lassign $point x y
      lappend updated [expr {min($distance, abs($x - $bx) + abs($y - $by))}]
    }
    set distances $updated
  }
  return $total
}
proc eco_guide_length {net gcell} {
  set covered {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [expr {[$box xMin] / $gcell}]} {$x <= ([$box xMax] - 1) / $gcell} {incr x} {
      for {set y [expr {[$box yMin] / $gcell}]} {$y <= ([$box yMax] - 1) / $gcell} {incr y} {
        dict set covered "$x $y" 1
      }
    }
  }
  return [expr {[dict size $covered] * $gcell}]
}
# A net in direct (a dict) has had its guides replaced: it detours if they
# reach more than ::eco_guide_margin + 1 gcells beyond its pins' cells.
proc eco_check_detours {new_cells {direct {}}} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { utl::error FLW 979 "eco: the block has no gcell grid after the global route" }
  set xs [$grid getGridX]
  if {[llength $xs] < 3} { utl::error FLW 979 "eco: the gcell grid has [llength $xs] columns" }
  set gcell [expr {[lindex $xs 2] - [lindex $xs 1]}]
  set nets {}
  foreach name $new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 980 "eco: no instance $name" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets $net 1
    }
  }
  set detours {}
  set detour_nets {}
  set checked 0
  foreach net [dict keys $nets] {
    set points {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] < 2} continue
    set length [eco_guide_length $net $gcell]
    if {$length == 0} { utl::error FLW 981 "eco: net [$net getName] of a new cell has no guides" }
    incr checked
    if {[dict exists $direct $net]} {
      set cells [concat [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
      set guides [lmap guide [$net getGuides] {$guide getBox}]
      set beyond [expr {max([tcl::mathfunc::min {*}[lmap b $cells {$b xMin}]] - [tcl::mathfunc::min {*}[lmap b $guides {$b xMin}]],
        [tcl::mathfunc::min {*}[lmap b $cells {$b yMin}]] - [tcl::mathfunc::min {*}[lmap b $guides {$b yMin}]],
        [tcl::mathfunc::max {*}[lmap b $guides {$b xMax}]] - [tcl::mathfunc::max {*}[lmap b $cells {$b xMax}]],
        [tcl::mathfunc::max {*}[lmap b $guides {$b yMax}]] - [tcl::mathfunc::max {*}[lmap b $cells {$b yMax}]])}]
      set margin [expr {[info exists ::eco_guide_margin] ? $::eco_guide_margin : 1}]
      if {$beyond > ($margin + 1) * $gcell} {
        lappend detour_nets $net
        lappend detours [format "%s guides reach %.0f um beyond its pins' cells" [$net getName] [expr {double($beyond) / $dbu}]]
      }
      continue
    }
    set tree [eco_tree_length $points]
    if {$length > 2 * $tree + 150 * $dbu} {
      lappend detour_nets $net
      lappend detours [format "%s %.0f um of guides for %.0f um of tree" [$net getName] \
        [expr {double($length) / $dbu}] [expr {double($tree) / $dbu}]]
    }
  }
  puts "eco: guides of $checked nets of new cells read, [llength $detours] detours"
  foreach line $detours { puts "eco:   detour: $line" }
  return $detour_nets
}
# Guides of a detoured net replaced: on each routing layer of the flow, one
# box over the box of its pins' cells and ::eco_guide_margin gcells round it
# (one if unset), on gcell lines and inside the die; the pin access guides
# (connected to a pin) stay. No guide is marked congested.
#
# A box that meets a macro leaves the router only the macro's edge and
# corner inside it: on run 47's ECO the detailed route with such boxes
# stalled in one of its iterations for over 40 minutes. The box is
# therefore cut back to the macro's edge on the side that keeps most of it
# and still holds the pins' cells; if no side does, the net keeps the
# global route's guides (eco_direct_box returns an empty list). With
# ::eco_cut_at_macros set to 0 such a net always keeps them.
proc eco_direct_box {net gcell} {
  set block [ord::get_db_block]
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  if {[llength $boxes] < 2} { utl::error FLW 983 "eco: net [$net getName] has fewer than two pins" }
  set cx0 [tcl::mathfunc::min {*}[lmap b $boxes { $b xMin }]]
  set cy0 [tcl::mathfunc::min {*}[lmap b $boxes { $b yMin }]]
  set cx1 [tcl::mathfunc::max {*}[lmap b $boxes { $b xMax }]]
  set cy1 [tcl::mathfunc::max {*}[lmap b $boxes { $b yMax }]]
  set die [$block getDieArea]
  set margin [expr {[info exists ::eco_guide_margin] ? $::eco_guide_margin : 1}]
  set x0 [expr {max([$die xMin], ($cx0 / $gcell - $margin) * $gcell)}]
  set y0 [expr {max([$die yMin], ($cy0 / $gcell - $margin) * $gcell)}]
  set x1 [expr {min([$die xMax], (($cx1 + $gcell - 1) / $gcell + $margin) * $gcell)}]
  set y1 [expr {min([$die yMax], (($cy1 + $gcell - 1) / $gcell + $margin) * $gcell)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    if {!($x1 > [$macro xMin] && $x0 < [$macro xMax] && $y1 > [$macro yMin] && $y0 < [$macro yMax])} continue
    if {[info exists ::eco_cut_at_macros] && !$::eco_cut_at_macros} { return {} }
    set best {}
    foreach cut [list \
        [list $x0 $y0 [$macro xMin] $y1 [expr {$cx1 <= [$macro xMin]}]] \
        [list [$macro xMax] $y0 $x1 $y1 [expr {$cx0 >= [$macro xMax]}]] \
        [list $x0 $y0 $x1 [$macro yMin] [expr {$cy1 <= [$macro yMin]}]] \
        [list $x0 [$macro yMax] $x1 $y1 [expr {$cy0 >= [$macro yMax]}]]] {
      lassign $cut nx0 ny0 nx1 ny1 holds
      if {!$holds} continue
      set area [expr {double($nx1 - $nx0) * ($ny1 - $ny0)}]
      if {$best eq {} || $area > [lindex $best 0]} { set best [list $area $nx0 $ny0 $nx1 $ny1] }
    }
    if {$best eq {}} { return {} }
    lassign $best - x0 y0 x1 y1
  }
  return [list $x0 $y0 $x1 $y1]
}
proc eco_direct_guides {net gcell} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set box [eco_direct_box $net $gcell]
  if {$box eq {}} { utl::error FLW 983 "eco: net [$net getName] has no direct box clear of the macros" }
  lassign $box x0 y0 x1 y1
  set bottom [$tech findLayer $::env(MIN_ROUTING_LAYER)]
  set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  if {$bottom eq "NULL" || $top eq "NULL"} {
    utl::error FLW 983 "eco: routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) not in the technology"
  }
  set kept {}
  foreach guide [$net getGuides] {
    if {![$guide isConnectedToTerm]} continue
    set box [$guide getBox]
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  $net clearGuides
  foreach item $kept {
    lassign $item layer via gx0 gy0 gx1 gy1
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $gx0 $gy0 $gx1 $gy1] 0]
    $guide setIsConnectedToTerm 1
  }
  set layers 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] < [$bottom getRoutingLevel] || [$layer getRoutingLevel] > [$top getRoutingLevel]} continue
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    incr layers
  }
  set dbu [$tech getDbUnitsPerMicron]
  puts [format "eco: direct guides for %s on %d layers, (%.1f %.1f) to (%.1f %.1f), %d pin guides kept" \
    [$net getName] $layers [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [llength $kept]]
}
proc eco_settle_detours {new_cells} {
  set detours [eco_check_detours $new_cells]
  if {[llength $detours] == 0} return
  if {[llength $detours] > $::eco_direct_limit} {
    utl::error FLW 982 "eco: the global route detours [llength $detours] nets of new cells (at most $::eco_direct_limit get direct guides)"
  }
  set xs [[[ord::get_db_block] getGCellGrid] getGridX]
  set gcell [expr {[lindex $xs 2] - [lindex $xs 1]}]
  set direct {}
  set kept 0
  foreach net $detours {
    if {[eco_direct_box $net $gcell] eq {}} {
      puts "eco: [$net getName] keeps its guides: no direct box clear of the macros holds its pins"
      incr kept
      continue
    }
    eco_direct_guides $net $gcell
    dict set direct $net 1
  }
  set left [eco_check_detours $new_cells $direct]
  if {[llength $left] > $kept} {
    utl::error FLW 982 "eco: [llength $left] nets of new cells still detour after their guides were replaced, $kept of them kept for want of a box"
  }
}
# The check runs once, before the first detailed route
if {[info commands orontes_stock_detailed_route] eq ""} {
  rename detailed_route orontes_stock_detailed_route
  proc detailed_route {args} {
    if {![info exists ::eco_detours_checked]} {
      set ::eco_detours_checked 1
      eco_settle_detours $::new_cells
    }
    uplevel 1 [list orontes_stock_detailed_route {*}$args]
  }
}

