# Detour check and direct guides for the incremental global routes of the
# lending revision: the ECO's (scripts/eco_lending.tcl) and the routed
# repair's (scripts/eco_repair.tcl). The caller sets ::new_cells (names of
# the cells whose nets are checked), ::eco_direct_limit and, if not one,
# ::eco_guide_margin before its first detailed route.

# Detours of the incremental global route. In run 24 the guides of twelve
# nets of new cells ran 2.6 to 3.4 mm for 190 to 550 um of span, round a
# macro, and the routed nets failed sign-off's slack and slew after two
# hours of detailed routing. The length of a net's guides is the area of
# the gcells they cover over the gcell's width. A net of new cells whose
# guides exceed three times its span and 200 um, and reach more than 300 um
# beyond the box of its pins, stops the stage before the first detailed
# route: a route round one of the macros, which are 400 to 680 um across,
# goes that far out. (With the length alone, the scan enable net of the
# new flops, 40 pins, was counted a detour; its guides reach 145 to 176 um
# beyond its pins' box.)
#
# A detoured net gets direct guides (eco_direct_guides) and the check runs
# again; more than eco_direct_limit detours, or one left after the rewrite,
# stops the stage. With the gates pulled together and the layer adjustments
# at zero (below), one net was left on run 24's database: bit 20 of
# p2_threshold_value, whose register stands by desc_mem1's north-west
# corner, where the edges between it and the new inverter 57 um north of it
# had no track left; its guides ran 2,677 um round desc_mem1. A one-net
# overflow that the global router settles only by a 2.6 mm detour is left
# to the detailed router, which resolves it by rip-up and reroute of the
# nets there (its violations then count like any other).
proc eco_guide_length {net gcell} {
  set covered {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    upvar guide_box guide_box
    if {![info exists guide_box]} {
      set guide_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $guide_box x0 y0 x1 y1
      set guide_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    for {set x [expr {[$box xMin] / $gcell}]} {$x <= ([$box xMax] - 1) / $gcell} {incr x} {
      for {set y [expr {[$box yMin] / $gcell}]} {$y <= ([$box yMax] - 1) / $gcell} {incr y} {
        dict set covered "$x $y" 1
      }
    }
  }
  return [expr {[dict size $covered] * $gcell}]
}
proc eco_check_detours {new_cells} {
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
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set pin_x0 [tcl::mathfunc::min {*}$xs]
    set pin_x1 [tcl::mathfunc::max {*}$xs]
    set pin_y0 [tcl::mathfunc::min {*}$ys]
    set pin_y1 [tcl::mathfunc::max {*}$ys]
    set span [expr {$pin_x1 - $pin_x0 + $pin_y1 - $pin_y0}]
    unset -nocomplain guide_box
    set length [eco_guide_length $net $gcell]
    if {$length == 0} { utl::error FLW 981 "eco: net [$net getName] of a new cell has no guides" }
    incr checked
    lassign $guide_box x0 y0 x1 y1
    set beyond [expr {max($pin_x0 - $x0, $x1 - $pin_x1, $pin_y0 - $y0, $y1 - $pin_y1)}]
    if {$length > 3 * $span + 200 * $dbu && $beyond > 300 * $dbu} {
      lappend detour_nets $net
      lappend detours [format "%s %.0f um of guides for %.0f um of span, %.0f um beyond its pins" [$net getName] \
        [expr {double($length) / $dbu}] [expr {double($span) / $dbu}] [expr {double($beyond) / $dbu}]]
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
proc eco_direct_guides {net gcell} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  if {[llength $boxes] < 2} { utl::error FLW 983 "eco: net [$net getName] has fewer than two pins" }
  set x0 [tcl::mathfunc::min {*}[lmap b $boxes { $b xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap b $boxes { $b yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap b $boxes { $b xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap b $boxes { $b yMax }]]
  set die [$block getDieArea]
  set margin [expr {[info exists ::eco_guide_margin] ? $::eco_guide_margin : 1}]
  set x0 [expr {max([$die xMin], ($x0 / $gcell - $margin) * $gcell)}]
  set y0 [expr {max([$die yMin], ($y0 / $gcell - $margin) * $gcell)}]
  set x1 [expr {min([$die xMax], (($x1 + $gcell - 1) / $gcell + $margin) * $gcell)}]
  set y1 [expr {min([$die yMax], (($y1 + $gcell - 1) / $gcell + $margin) * $gcell)}]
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
  foreach net $detours { eco_direct_guides $net $gcell }
  set left [eco_check_detours $new_cells]
  if {[llength $left]} {
    utl::error FLW 982 "eco: [llength $left] nets of new cells still detour after their guides were replaced"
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

