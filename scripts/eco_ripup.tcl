# Rip-up and reroute for the lending revision's physical ECO
# (scripts/eco_lending.tcl), after incremental_route::finish.
#
# The detailed router can end an incremental route with a few violations
# that its own iterations do not remove (on run 22's database the route
# after the antenna repair stood at one violation for iterations 7 and 8).
# Each round here reads the router's report of the last detailed route,
# takes the wires of every net that a violation names and of every net on
# the cells within 2 um of a violation (clock and supply nets aside), and
# routes again on the guides the global route left; rerouted nets that
# break the antenna rule get the flow's repair and one more route. From the
# second round on, each violation's spot is also barred to the reroute
# (bar, below), and in the third a macro's free edge near a violation too
# (bar_macro_edges). The stage fails if violations remain after it.

namespace eval eco_ripup {}

# The router's report (detailed_route -output_drc): one entry for each
# violation, a "violation type:" line, a "srcs:" line and a "bbox" line.
# Returns a list of {x1 y1 x2 y2 layer sources} in microns. A missing
# report or a line of another form stops the stage.
proc eco_ripup::violations {path} {
  if {![file exists $path]} { utl::error FLW 974 "eco: the router's report $path is missing" }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set result {}
  set entries 0
  set sources ""
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s*violation type:} $line]} {
      incr entries
      set sources ""
    } elseif {[regexp {^\s*srcs:(.*)$} $line - sources]} {
      set sources [string trim $sources]
    } elseif {[regexp {^\s*congestion information:} $line]} {
      continue
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
        $line - x1 y1 x2 y2 layer]} {
      lappend result [list $x1 $y1 $x2 $y2 $layer $sources]
    } else {
      utl::error FLW 975 "eco: unparsed line in $path: $line"
    }
  }
  if {[llength $result] != $entries} {
    utl::error FLW 975 "eco: $path has $entries violations but [llength $result] boxes"
  }
  return $result
}

proc eco_ripup::clear_net {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} { return 0 }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}

# Wires of the nets that the violations name and of the nets on the cells
# within reach (microns) of each violation; returns the count of nets cleared
proc eco_ripup::clear {violations reach} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set cleared 0
  set boxes {}
  foreach violation $violations {
    lassign $violation x1 y1 x2 y2 layer sources
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source - name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 977 "eco: the router's report names net $name, which the block lacks" }
        incr cleared [clear_net $net]
      }
    }
    lappend boxes [list [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
      [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach near $boxes {
      lassign $near bx1 by1 bx2 by2
      if {[$box xMax] < $bx1 || [$box xMin] > $bx2 || [$box yMax] < $by1 || [$box yMin] > $by2} continue
      foreach iterm [$inst getITerms] {
        incr cleared [clear_net [$iterm getNet]]
      }
      break
    }
  }
  return $cleared
}

# Obstructions over the violations' boxes, each on its own layer and grown
# by margin (microns), for the length of one reroute. A short at a macro's
# corner has no cell within reach, so clear takes only its two nets, and
# the router put them back the same way: run 45's route at desc_mem1's
# north-west corner (met2), the lending ECO on run 45's base and the clock
# balance of run 47 there again. With the spot barred the nets take another
# track; the obstructions go before anything else reads the database.
proc eco_ripup::bar {violations margin} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set made {}
  foreach violation $violations {
    lassign $violation x1 y1 x2 y2 layer_name
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend made [odb::dbObstruction_create $block $layer \
      [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
      [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
  }
  return $made
}

# For violations within 1 um of a macro, the macro's own area within reach
# (microns) of the violation, on the violation's layer, where it holds no
# signal pin of the macro. The kit's SRAMs leave about 1.4 um free between
# their edge and their ring, and routes run in that strip up to the corner
# (run 47's balance: two met2 nets inside desc_mem1's north-west corner,
# which stayed there with the spot alone barred). The nets whose guides on
# that layer cross such an area lose their wires with it. Returns
# {obstructions cleared}.
proc eco_ripup::bar_macro_edges {violations reach} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set near [expr {round(1.0 * $dbu)}]
  set made {}
  set cleared 0
  foreach violation $violations {
    lassign $violation x1 y1 x2 y2 layer_name
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set vx1 [expr {round($x1 * $dbu)}]
    set vy1 [expr {round($y1 * $dbu)}]
    set vx2 [expr {round($x2 * $dbu)}]
    set vy2 [expr {round($y2 * $dbu)}]
    set r [expr {round($reach * $dbu)}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMax] < $vx1 - $near || [$box xMin] > $vx2 + $near || [$box yMax] < $vy1 - $near || [$box yMin] > $vy2 + $near} continue
      set ax1 [expr {max([$box xMin], $vx1 - $r)}]
      set ay1 [expr {max([$box yMin], $vy1 - $r)}]
      set ax2 [expr {min([$box xMax], $vx2 + $r)}]
      set ay2 [expr {min([$box yMax], $vy2 + $r)}]
      if {$ax1 >= $ax2 || $ay1 >= $ay2} continue
      set pin_inside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMax] >= $ax1 && [$pin xMin] <= $ax2 && [$pin yMax] >= $ay1 && [$pin yMin] <= $ay2} { set pin_inside 1 }
      }
      if {$pin_inside} continue
      lappend made [odb::dbObstruction_create $block $layer $ax1 $ay1 $ax2 $ay2]
      foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach guide [$net getGuides] {
          if {[$guide getLayer] ne $layer} continue
          set g [$guide getBox]
          if {[$g xMax] >= $ax1 && [$g xMin] <= $ax2 && [$g yMax] >= $ay1 && [$g yMin] <= $ay2} {
            incr cleared [clear_net $net]
            break
          }
        }
      }
    }
  }
  return [list $made $cleared]
}

proc eco_ripup::route {label round} {
  set path $::env(REPORTS_DIR)/${label}_drc.rpt
  set route_arguments [incremental_route::route_arguments $label]
  file delete $path
  detailed_route {*}$route_arguments
  if {$::incremental_route::defer_antennas} return
  set rounds 0
  while {[check_antennas -report_file $::env(REPORTS_DIR)/${label}_ripup${round}_antennas.log] && $rounds < 1} {
    repair_antennas
    file delete $path
    detailed_route {*}$route_arguments
    incr rounds
  }
}

proc eco_ripup::clean {label} {
  set path $::env(REPORTS_DIR)/${label}_drc.rpt
  foreach round {1 2 3} {
    set violations [violations $path]
    if {$violations eq {}} {
      puts "$label: no routing violations left"
      return
    }
    set cleared [clear $violations 2.0]
    set barred {}
    if {$round > 1} {
      set barred [bar $violations 0.3]
    }
    if {$round == 3} {
      lassign [bar_macro_edges $violations 5.0] edges edge_nets
      lappend barred {*}$edges
      incr cleared $edge_nets
    }
    puts "$label: rip-up round $round, [llength $violations] violations, wires of $cleared nets removed,\
      [llength $barred] spots barred"
    if {$cleared == 0} { break }
    route $label $round
    foreach obstruction $barred {
      odb::dbObstruction_destroy $obstruction
    }
  }
  set violations [violations $path]
  if {$violations ne {}} {
    orfs_write_db $::env(RESULTS_DIR)/5_eco_unclean.odb
    utl::error FLW 976 "$label: [llength $violations] routing violations remain after rip-up (5_eco_unclean.odb)"
  }
  puts "$label: no routing violations left"
}
